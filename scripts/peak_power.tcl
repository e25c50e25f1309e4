# Power of one level over windows of the workload, one VCD a window
#   LEVEL=cfar_partition SCOPE=dill_cfar_tb/dut/u_part0 VCDS="a.vcd b.vcd" OUT_DIR=power TABLE=u_part0.tsv \
#     sta -no_init -no_splash -exit scripts/peak_power.tcl
#   LEVEL=cfar_partition CAPS_OUT=caps.tsv sta -no_init -no_splash -exit scripts/peak_power.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set level [setting LEVEL cfar_partition]
set scope [setting SCOPE dill_cfar_tb/dut/u_part0]
set vcds [setting VCDS ""]
set out_dir [setting OUT_DIR ""]
set table [setting TABLE ""]
set caps [setting CAPS_OUT ""]
set partition cfar_partition
set name "peak_power $level [expr {$caps eq "" ? [lindex [split $scope /] end] : "capacitances"}]"

proc stop {text} {
  puts "FAIL $::name: $text"
  exit 1
}
if {$caps eq "" && ($out_dir eq "" || $table eq "" || ![llength $vcds])} { stop "VCDS, OUT_DIR and TABLE are needed" }

# Views at the corner of the sign-off power check: the typical Liberty of the platform, the typical
# parasitics that sign-off extracted from the same layout, and the level's functional constraints
set netlist [setting NETLIST $root/build/$level/[expr {$level eq "dill_cfar" ? "7_eco" : "6_final"}].v]
set spef [setting SPEF $root/build/signoff/$level.full/parasitics/typ_1p20V_25C.spef]
set sdc [setting SDC $root/constraints/$level/func.sdc]
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set liberty [list [setting CELL_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {$level ne $partition} {
  lappend liberty [setting PARTITION_LIB $root/build/$partition/abstract/${partition}_typ.lib]
}
foreach path [list {*}$vcds $netlist $spef $sdc {*}$liberty] {
  if {![file readable $path]} { stop "$path is missing" }
}

# The timer's activity propagation does not pass a macro's clock-to-output arcs, which leaves the
# SRAMs' read data and the partitions' outputs, and every pin behind them, without activity. The
# macros are therefore read from copies whose clock-to-output arcs are combinational, which changes
# neither their power tables nor their slews.
set views_dir [file normalize [expr {$caps eq "" ? "$out_dir/views_[file rootname $table]" : "${caps}_views"}]]
file mkdir $views_dir
set views [lmap path $liberty {
  if {[string match "*sg13g2_stdcell*" [file tail $path]]} { set path } else {
    set input [open $path]
    set text [read $input]
    close $input
    set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$count == 0} { stop "$path has no clock-to-output arc" }
    set copy [file join $views_dir [file tail $path]]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    set copy
  }
}]
if {[catch {
  foreach path $views { read_liberty $path }
  read_verilog $netlist
  link_design $level
  read_spef $spef
} message]} {
  stop "the design does not load: $message"
}
file delete -force $views_dir
set scene [sta::cmd_scene]

# The parasitics must be those of this netlist: every driver with a load takes its net's wire. A
# clock buffer that the tree left without a sink, and a spare cell's open output, have no wire and
# stay out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated} $report -> partial]} { stop "the parasitic annotation can't be read" }
set unannotated [lmap line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} { continue }
  set pin [get_pins -quiet $driver]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1} { continue }
  set driver
}]
if {$partial > 0 || [llength $unannotated]} {
  stop "$spef does not fit $netlist: [llength $unannotated] loaded drivers without parasitics, $partial in part\
    (first [join [lrange $unannotated 0 2] {, }])"
}

# Capacitance of every net with its pins, which weighs its toggles in the search for the window
if {$caps ne ""} {
  set output [open $caps w]
  puts $output "net\tcap_ff"
  foreach net [get_nets *] {
    puts $output "[get_full_name $net]\t[format %.4f [expr {[$net capacitance $scene max] * 1e15}]]"
  }
  close $output
  puts "PASS $name: [llength [get_nets *]] nets written to [file tail $caps]"
  exit 0
}

# Drivers and loads of the functional constraints. No clock stays defined, so that the flops see the
# tree's own slews and every pin takes the window's activity, clock pins too. The reader needs a
# clock for its checks, so one stands while it reads.
set input [open $sdc]
foreach line [split [read $input] \n] {
  if {[regexp {^(set_driving_cell|set_load) } $line]} { eval $line }
}
close $input

# Every signal pin of a cell, which must take its activity from the window
set cell_pins {}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend cell_pins $pin }
  }
}
if {![llength $cell_pins]} { stop "no cell pin in $netlist" }

# Every window's VCD comes from one run and has the same header, so each reading sets every pin again
foreach vcd $vcds {
  set window [file rootname [file tail $vcd]]
  create_clock -name window -period [setting PERIOD_NS 5.714] [get_ports clk]
  if {[catch { read_vcd -scope $scope $vcd } message]} { stop "read_vcd of $window failed: $message" }
  delete_clock [get_clocks window]
  set missing [lmap pin $cell_pins {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { continue }
    get_full_name $pin
  }]
  if {[llength $missing]} {
    stop "[llength $missing] of [llength $cell_pins] pins have no activity from $window (first\
      [join [lrange $missing 0 4] {, }])"
  }

  # Each instance's power; the partition copies at the top count with their own runs
  file mkdir $out_dir/$window
  set total 0.0
  set rows 0
  set output [open $out_dir/$window/$table w]
  puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell eq $partition} { continue }
    set power [sta::instance_power $inst $scene]
    puts $output [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    set total [expr {$total + [lindex $power end]}]
    incr rows
  }
  close $output
  if {!($total > 0.0)} { stop "the total power over $window is $total W" }
  puts [format "PASS %s %s: %.3f mW on %d instances, all %d pins annotated" $name $window [expr {$total * 1e3}]\
    $rows [llength $cell_pins]]
}
exit 0
