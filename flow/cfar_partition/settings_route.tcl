# Layout settings of the partition cfar_partition from the clock tree on, by stage

# Timing: both corners in one session, each mode from its own constraint file
set timing_corners {slow fast}

# Clock tree: the bank gates' early drivers of scan_en and the core reset, as head, buffer and
# inverter
set early_load_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_inv_4}

# Clock tree: leaves of eight sinks at most, the cells' fanout limit. No buffer distance is given:
# the tree builder takes 40 rows at least, and that made a tree of 18 levels and 1.9 ns against
# 6 levels and 1.0 ns without. Skew is bounded so that the builder spends little of it on timing.
set cts_cluster_size 8
set cts_max_skew 0.2

# Clock tree: built of the two strongest buffers. With the kit's whole range the builder spread
# the registers over 0.22 ns and, with the SRAMs' advance, left 0.07 ns of the 0.6 ns domain skew
# at placement; with these, 0.09 ns and 0.42 ns, and 0.04 ns less latency.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}

# Clock tree: each SRAM's two clock pins get a pair of buffers of their own, fed from the tree
# level that clocks them about 0.42 ns ahead of the registers' mean at the slow corner. The line
# buffer's reads need the advance, since their bank gates sit early in the tree: 0.38 ns gave the
# reads +0.078 ns flat (R112) and 0.42 ns +0.240 ns (R115). The domain's spread with the SRAMs is
# then 0.580 ns, and 0.40 ns left two SRAM data pins over their slew limit after routing (R116). The rest
# of their input hold is left to hold repair. The far buffer drives the long wire from the tap to
# the near one, whose edge at the SRAM is kept under 0.12 ns at the slow corner, well inside the
# 150 ps that sign-off allows at clock pins at the typical one. Their delay is first guessed, then
# measured. Every level of the tree is tried as a tap, because a tree of strong buffers fills most
# of its nets to the fanout limit, and a full net takes no tap.
set sram_clock_advance 0.42
set sram_clock_window {0.39 0.45}
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_far_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set sram_clock_near_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set sram_clock_buffer_delay 0.35
set sram_clock_slew_limit 0.12
set sram_clock_taps 8
set sram_clock_tap_fanout 8
set sram_clock_rounds 5

# Repair after the tree. The margin is the one that IHP's SRAM inputs needed at sign-off, and the
# delay cells barred before are freed for hold alone.
set setup_margin 0.0
set hold_margin 0.1
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_area_limit_pct 2.0
set hold_cell_pattern {^hold[0-9]+$}

# Global route: room kept free on each layer, most on the crowded lower ones, which shortens
# detailed routing. The sets are tried in turn until one leaves no overflow: the lanes' input
# muxes make a band of vertical traffic that Metal2 at 0.65 can't carry.
set layer_adjustment_sets {
  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.0}
  {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
}

# Repair at global route: setup and hold are kept with more margin than after the tree, because
# the lanes' paths lost about 0.1 ns and SRAM inputs up to 0.085 ns from the global routes to the
# extracted detailed routes
set route_setup_margin 0.1
set route_hold_margin 0.15
set route_repair_rounds 2
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed route: started only from a global route without overflow and with setup missed by no
# more than this
set route_setup_limit -0.1

# Fill: filler cells alone, since the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing views of the other corners beside the one that setup read, then one scene for each mode
# and corner. A mode takes its name from its constraint file (func.sdc gives func).
proc read_timing_scenes {} {
  global kit kit_srams cell_corners sram_corners corner timing_corners
  foreach other $timing_corners {
    if {$other eq $corner} { continue }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $other].lib
    foreach sram $kit_srams {
      read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $other].lib
    }
  }
  read_constraints
  foreach file $::env(SDC) {
    set mode [file rootname [file tail $file]]
    foreach each $timing_corners {
      set libraries [lmap library [get_libs *_[dict get $cell_corners $each]] { get_name $library }]
      lappend libraries {*}[lmap library [get_libs *_[dict get $sram_corners $each]] { get_name $library }]
      define_scene ${mode}_$each -mode $mode -liberty [lsort -unique $libraries]
    }
  }
  set_mode [file rootname [file tail [lindex $::env(SDC) 0]]]
}

# Each mode's constraints, read again once the tree is built so that port budgets follow it, with
# the core reset's tree bounded in the modes that clock the synchronizer and the scan enable's in
# the others
proc read_constraints {} {
  foreach file $::env(SDC) {
    set mode [file rootname [file tail $file]]
    read_sdc -mode $mode $file
    set_mode $mode
    if {$mode in {func bist}} { bound_reset_tree } else { bound_scan_tree }
  }
  set_mode [file rootname [file tail [lindex $::env(SDC) 0]]]
}

# Hold cells, by the name that hold repair gives them, against the area of all cells but fill
proc hold_cells {} {
  global hold_cell_pattern fill_cells
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} { continue }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_cell_pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  return [dict create hold_cells $count hold_cell_area_um2 $hold_area cell_area_um2 $cell_area \
    hold_cell_share_pct [expr {100.0 * $hold_area / $cell_area}]]
}
