# Timing of a routed database at both corners in every mode, on its own extraction: the start of an
# ECO round (REPORT=7_eco_start) or its result (REPORT=7_eco). Figures go to timing.txt in that
# report folder, the parasitics to SPEF_BASE_<corner>.spef.
set level $::env(LEVEL)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/$level
set stage $::env(REPORT)
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/../eco/eco.tcl
set ::clock_tree_built 1

set reports [stage_reports $stage]
set eco_figures [open $reports/timing.txt w]
eco_extract $::env(SPEF_BASE)
eco_read_parasitics $::env(SPEF_BASE)
eco_scenes
eco_record_timing $stage
report_stage_timing $stage
close $eco_figures
