# Parasitics of the nets of dill_cfar across the partition pins, joined to each copy's inside wire
#   tclsh scripts/stitch_spef.tcl PARTITION_SPEF TOP_SPEF TOP_NETLIST OUT
# The copies are the instances of cfar_partition in the top's netlist.
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/stitch_spef.tcl PARTITION_SPEF TOP_SPEF TOP_NETLIST OUT"
  exit 2
}
lassign $argv partition_spef top_spef top_netlist out
foreach path [list $partition_spef $top_spef $top_netlist] {
  if {![file readable $path]} {
    puts stderr "FAIL stitch_spef: $path is missing"
    exit 1
  }
}
set input [open $top_netlist]
set copies [lsort [regexp -all -inline -line {^\s*cfar_partition\s+\S+\s*\(} [read $input]]]
close $input
set copies [lsort [lmap match $copies { lindex [regexp -inline {cfar_partition\s+(\S+)} $match] 1 }]]
if {![llength $copies]} {
  puts stderr "FAIL stitch_spef: no instance of cfar_partition in $top_netlist"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] spef_stitch.tcl]
set count [write_stitched_spef $partition_spef $top_spef $out.part]
if {!$count} {
  puts stderr "FAIL stitch_spef: no net of $top_spef reaches [join $copies {, }]"
  exit 1
}
file rename -force $out.part $out
puts "stitch_spef: $count nets across the pins of [join $copies {, }] in $out"
