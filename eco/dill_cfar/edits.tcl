# Top ECO edits

# None on this layout. The round of run R24 cloned the reset mux of the previous layout, whose cell
# names this one no longer has; its worst paths here are met with margin (runs/r24_top_eco.rst).
