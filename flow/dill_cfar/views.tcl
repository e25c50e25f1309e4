# dill_cfar timing view of one set of modes at one corner, written from the flat design: the routed
# netlists of both levels, each partition copy with its own parasitics of the corner and the nets
# across the partition pins joined to the copies' inside wire, under the constraints of the mode
# that the view is written in. The partitions are timed through their cells, not through their own
# timing views, so their clock tree and paths are in every arc as the flat design has them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  error "views.tcl: unknown corner $corner (slow, typ or fast)"
}
foreach name {PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF TOP_SPEF STITCHED_SPEF SDC OUT LIBRARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views.tcl: $name is not set"
  }
}
foreach name {PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF TOP_SPEF STITCHED_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "views.tcl: $::env($name) is missing"
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Timing views of the corner; no LEF, so the design is linked for timing only, with its hierarchy
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier dill_cfar
set copies [lsort [lmap cell [get_cells -filter "ref_name == cfar_partition" *] { get_full_name $cell }]]
if {![llength $copies]} {
  error "views.tcl: no instance of cfar_partition in $::env(TOP_NETLIST)"
}
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)
read_spef $::env(STITCHED_SPEF)

# Constraints without driving cells, which would be counted into every arc of the model; the chip
# puts its own drivers on the pins
set constraints [file rootname $::env(OUT)].sdc
set output [open $constraints w]
puts $output "# Written by flow/dill_cfar/views.tcl from $::env(SDC), set_driving_cell left out"
set input [open $::env(SDC)]
set skipping 0
foreach line [split [read $input] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) -cell_name dill_cfar $::env(OUT)
puts "views: [file tail $::env(OUT)] from the flat design of [join $copies {, }] under [file tail $::env(SDC)] at $corner"
