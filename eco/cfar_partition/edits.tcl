# Partition ECO edits: none
