# Layout settings of the top level dill_cfar from the clock tree on, by stage

# Timing: both corners in one session, each mode from its own constraint file
set timing_corners {slow fast}

# Clock tree: leaves of eight sinks at most, the cells' fanout limit, and a skew bound that keeps
# the builder from spending skew on timing
set cts_cluster_size 8
set cts_max_skew 0.3

# Clock tree: built of the two strongest buffers, as in the partition. With the kit's whole range
# the builder gave the output stage's gated bank a level of sg13g2_buf_2, which clocked its 49
# registers 0.19 ns past the top registers' mean and set the domain's spread with the queue SRAMs
# at 0.607 ns (flat timing, release 2.1's first layout).
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}

# Clock tree: the clock port feeds the top's gate beside it and a trunk buffer, which carries the
# clock along the spine to the partitions' gates and the shift slot counter by the centre. Each
# partition's gate drives a strong buffer to the partition's clock pin and a small one to its
# lockup latches.
set trunk_buffer sg13g2_buf_16
set trunk_buffer_offset 20.0
set partition_clock_buffer sg13g2_buf_16
set lockup_clock_buffer sg13g2_buf_2

# Clock tree: the magnitude port registers are placed in a strip by the clock pin and join the
# top's tree like any other register, since their port budgets count from the mean arrival
set magnitude_group magnitude_ports

# Clock tree: the registers that drive the partitions' resets hang on an early branch of the top's
# tree. The partitions' views time rst_n through their scan-mode reset bypass, which leaves the top
# about 2.5 ns of the period, so these registers are clocked about 0.27 ns ahead of the mean at
# the slow corner. No earlier, because in capture mode they are scan flops on port paths and must
# stay within 0.3 ns of the mean. The aim is on placement estimates, from which the extracted
# routes came out about 0.12 ns earlier, much as the mean did.
set reset_clock_advance 0.27
set reset_clock_tolerance 0.02
set reset_tap_distance 1400.0

# Partition resets: a head at the centre of the partitions' rst_n pins, a buffer or, where the core
# reset reaches them inverted, an inverter, and a buffer beside each pin
set partition_reset_head {sg13g2_buf_16 sg13g2_inv_16}
set partition_reset_buffer sg13g2_buf_8

# Clock tree: each queue SRAM's two clock pins get a pair of buffers of their own, fed from the
# tree net that clocks them about 0.30 ns ahead of the top's registers at the slow corner. The
# read registers are aimed after their own SRAM, so the advance sets only the domain's spread and
# the SRAMs' input hold, which is left to hold repair. The window is narrower than the spread
# allows on placement estimates, since the extracted routes moved the advance by up to 0.04 ns
# either way; at 0.33 ns the extracted wires of release 3.0 put one SRAM 0.39 ns ahead and the
# domain's spread at 0.571 ns (R112).
set sram_clock_advance 0.30
set sram_clock_window {0.27 0.33}
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_tap_distance 2400.0

# Clock tree: the queue read registers' gates, each behind a chain that clocks its registers this
# far after its bank's SRAM on placement estimates. The read is the SRAM's clock to output into
# these registers, and the two clocks move nearly together from the tree's estimates to the
# extracted routes (the skew between them within 0.03 ns either way flat in release 2.1's layouts)
# while the registers' mean moves by 0.13 ns, so the registers are aimed at their SRAM. Flat, each
# 0.01 ns of this skew is 0.01 ns of read slack (+0.094 ns at 0.474 ns, +0.131 ns at 0.514 ns,
# +0.166 ns at 0.555 ns), and the latest read registers set the domain's spread with the SRAMs,
# 0.55 ns at most, so the aim is the middle of that band. The chain is of the smallest buffer,
# about 0.07 ns a step, until the aim is reached, and then each of its buffers takes the size
# that brings the registers nearest the aim. A trial that made up the rest by moving the last
# buffer away from the gate read 0.05 ns off once routed.
set read_register_gates {u_det_queue.u_cg_bank0_read.u_icg u_det_queue.u_cg_bank1_read.u_icg}
set read_register_srams {u_det_queue.u_bank0.u_macro u_det_queue.u_bank1.u_macro}
set read_sram_skew 0.515
set read_chain_buffer sg13g2_buf_1
set read_chain_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set read_chain_limit 3

# Routing: the band of the read registers' clock on the extracted wires, at the slow corner in func
# (midway between early and late arrivals): their mean at least this far after their SRAM, or the
# reads have less than 0.10 ns, and their latest at most this far after the earlier queue SRAM, or
# the domain spreads over more than 0.55 ns with the SRAMs (flat timing read 0.551 ns where this
# figure was 0.550 ns)
set read_scene func_slow
set read_skew_band {0.48 0.545}

# Clock tree: the register ring's registers in the scan modes, which take the gated clock through
# the clock mux, within this of the top registers' mean
set ring_clock_tolerance 0.05
set ring_tap_distance 1400.0

# Clock tree: buffers tried on a branch, far one at the tap and near one by the sinks, and the
# slowest edges allowed at the slow corner, at the sinks and at the head's input after the wire
set branch_far_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set branch_near_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set branch_buffer_delay 0.3
set branch_slew_limit 0.12
set branch_wire_slew_limit 0.3
set branch_taps 5
set branch_tap_spread 0.1
set branch_tap_fanout 8
set branch_rounds 5

# Clock tree: the shift slot counter's chain, buffers of about 0.1 ns each at the slow corner
set slot_chain_buffer sg13g2_buf_2
set slot_chain_step 0.1
set slot_chain_limit 20

# Clock tree: a clock net that still drives its sinks straight from a port, gate or mux gets one
# buffer, so that every clock has a built tree
set small_tree_buffer sg13g2_buf_4

# Clock tree: the free registers' head buffer, and the chain that brings them level with the flops
# behind bank gates
set free_clock_buffer sg13g2_buf_8
set free_chain_buffer sg13g2_buf_4
set free_chain_step 0.1
set free_chain_limit 12

# Repair after the tree. The hold margin is the one that IHP's SRAM inputs needed at sign-off, and
# the delay cells barred before are freed for hold alone.
set setup_margin 0.0
set hold_margin 0.1
set clock_hold_uncertainty 0.05
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_area_limit_pct 2.0
set hold_cell_pattern {^hold[0-9]+$}

# Global route: rounds of rerouting against overflow. The stock 50 ends early once two rounds gain
# little, and a repair round once left one track short at a queue SRAM's pin edge that way.
set global_route_iterations 100

# Global route: room kept free on each layer, most on the crowded lower ones, which shortens
# detailed routing. The sets are tried in turn until one leaves no overflow.
set layer_adjustment_sets {
  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.0}
  {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
}

# Repair at global route: setup is kept with some margin, since some paths came out about 0.1 ns
# slower on the extracted routes
set route_setup_margin 0.1
set route_repair_rounds 2

# Diodes: one beside each partition pin and each gate that a partition drives, and more where the
# global routes break the rules. A diode counts against the cells' fanout limit of eight.
set antenna_diode sg13g2_antennanp
set max_fanout 8
set edge_split_buffer sg13g2_buf_8
set antenna_ratio_margin 10

# Repair on the extracted detailed routes, where these still miss, in a second round too. Hold is
# repaired only here, so its margin covers the 0.05 ns by which sign-off's own extraction has read
# hold worse than ours.
set extracted_hold_margin 0.06

# Routing: slew kept in hand on the extracted wires, in percent of each limit. The long nets from
# the BIST and the write side into both queue SRAMs once came out of detailed routing over the SRAM
# pins' limit of 0.6 ns (A_BIST_EN at 0.610 ns, R115).
set extracted_slew_margin 5
set extracted_repair_rounds 2

# Detailed route: started only from a global route without overflow and with setup missed by no
# more than this
set route_setup_limit -0.1

# Fill: filler cells alone, since the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing views of the other corners beside the one that setup read, the partition's among them,
# then one scene for each mode and corner. A mode takes its name from its constraint file.
proc read_timing_scenes {} {
  global cell_corners sram_corners blocks corner timing_corners
  foreach other $timing_corners {
    if {$other eq $corner} { continue }
    foreach file [kit_liberty $other] {
      read_liberty $file
    }
  }
  read_constraints
  foreach file $::env(SDC) {
    set mode [file rootname [file tail $file]]
    foreach each $timing_corners {
      set libraries [lmap library [get_libs *_[dict get $cell_corners $each]] { get_name $library }]
      lappend libraries {*}[lmap library [get_libs *_[dict get $sram_corners $each]] { get_name $library }]
      foreach name [dict keys $blocks] {
        lappend libraries ${name}_$each
      }
      define_scene ${mode}_$each -mode $mode -liberty [lsort -unique $libraries]
    }
  }
  set_mode [file rootname [file tail [lindex $::env(SDC) 0]]]
}

# Each mode's constraints, read again once the tree is built so that port budgets follow it. The
# budgets' reference is the register nearest clk's mean arrival over every scene of the session,
# and once all scenes exist that can be a ring register, which clk reaches only through the ring's
# clock mux in the scan modes: the functional budgets then lost the tree's latency (mag_tready
# -1.46 ns at the tree stage, R115). The mux is held on ring_clk in every mode while the files are
# read again, and let go after.
proc read_constraints {} {
  set select [get_pins -quiet u_ring_clock_mux.u_mux/S]
  set modes [lmap file $::env(SDC) { file rootname [file tail $file] }]
  set held [expr {[llength $select] && [llength [get_scenes *]] > 0}]
  if {$held} {
    foreach mode $modes {
      set_mode $mode
      set_case_analysis 0 $select
    }
  }
  foreach file $::env(SDC) {
    read_sdc -mode [file rootname [file tail $file]] $file
  }
  if {$held} {
    foreach mode $modes {
      set_mode $mode
      unset_case_analysis $select
    }
    set_mode [lindex $modes 0]
  }
}

# Hold cells, by the name that hold repair gives them, against the area of all cells but fill
proc hold_cells {} {
  global hold_cell_pattern
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} { continue }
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

# Setup and hold of every scene, as "scene name value" lines
proc scene_timing {} {
  set lines {}
  foreach scene [lmap each [sta::scenes] { $each name }] {
    foreach {name value} [list \
      setup_wns_ns [sta::worst_slack -max -scene $scene] \
      setup_tns_ns [sta::total_negative_slack -max -scene $scene] \
      hold_wns_ns [sta::worst_slack -min -scene $scene] \
      hold_tns_ns [sta::total_negative_slack -min -scene $scene]] {
      lappend lines [format "%s %s %.3f" $scene $name $value]
    }
  }
  return $lines
}

# Clock arrival at a pin for a rise of the clock at its root, midway between early and late.
# Empty where the pin sees the falling edge.
proc rise_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Clock latency inside a hardened block, from the clock tree paths of its timing view at the
# given slew on its clock pin: {min max} in ns
proc block_clock_latency {view pin_name slew} {
  global block_views
  if {![info exists block_views] || ![dict exists $block_views $view]} {
    set file [open $view]
    dict set block_views $view [read $file]
    close $file
  }
  set text [dict get $block_views $view]
  if {![regexp -indices "pin\\(\"$pin_name\"\\) \\x7b" $text where]} {
    error "$view has no pin $pin_name"
  }
  set pin_text [string range $text [lindex $where 0] end]
  set latency {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" \
        $pin_text -> template values]} {
      error "$view: no ${kind}_clock_tree_path on $pin_name"
    }
    set index [list 0.0]
    if {$template ne "scalar"} {
      regexp "lu_table_template\\($template\\) \\x7b\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" \
        $text -> index
      set index [split $index ,]
    }
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index $i+1]
      if {$slew <= $high || $i == [llength $index] - 2} {
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
        set value [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
        break
      }
    }
    lappend latency $value
  }
  return $latency
}

# Registers on port paths: those that an input port reaches and those that feed an output port,
# case-analysis inputs and the clocks aside. Returns their clock pins.
proc port_registers {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set pins {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} { continue }
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $name} {
        lappend pins {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[get_property $pin direction] eq "input"} { lappend pins $pin }
    }
  }
  set registers {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} { dict set registers [get_full_name $pin] $pin }
  }
  return [dict values $registers]
}

# Clock figures of one scene of the functional mode, where clk clocks every register of the core:
# the top's own registers with the magnitude port registers also on their own, the port registers'
# offsets from the mean, the partitions' clock pins and registers by their timing views, the SRAM
# clock pins, and the skews of the specification
proc clock_figures {scene magnitude_registers port_pins} {
  global blocks
  set magnitude [lmap inst $magnitude_registers {$inst getName}]
  set top {}
  set early {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} { continue }
    set arrival [rise_arrival $pin $scene]
    if {$arrival eq ""} { continue }
    lappend top $arrival
    if {[$inst getName] in $magnitude} { lappend early $arrival }
  }
  set mean [mean $top]
  set lines {}
  lappend lines [format "%s register_latency_mean_ns %.3f" $scene $mean]
  lappend lines [format "%s register_latency_range_ns %.3f %.3f" $scene [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  lappend lines [format "%s magnitude_latency_range_ns %.3f %.3f" $scene [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  lappend lines [format "%s register_skew_ns %.3f" $scene [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top]}]]

  set offsets {}
  foreach pin $port_pins {
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} { lappend offsets [expr {$arrival - $mean}] }
  }
  lappend lines [format "%s port_register_offset_ns %.3f %.3f (%d registers)" $scene \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]

  set corner [lindex [split $scene _] end]
  set all $top
  set macros $top
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} { continue }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_clock]} { continue }
      set arrival [rise_arrival $pin $scene]
      if {$arrival eq ""} { continue }
      if {[dict exists $blocks [$master getName]]} {
        set view [file dirname [dict get $blocks [$master getName]]]/[$master getName]_$corner.lib
        lassign [block_clock_latency $view [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]] low high
        lappend all [expr {$arrival + $high}]
        lappend macros [expr {$arrival + $low}]
        lappend lines [format "%s partition_clock_ns %s %.3f registers %.3f inner_macros %.3f" $scene \
          [get_full_name $pin] $arrival [expr {$arrival + $high}] [expr {$arrival + $low}]]
      } else {
        lappend macros $arrival
        lappend lines [format "%s sram_advance_ns %s %.3f" $scene [get_full_name $pin] [expr {$mean - $arrival}]]
      }
    }
  }
  lappend macros {*}$all
  lappend lines [format "%s hierarchy_skew_ns %.3f" $scene [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  lappend lines [format "%s hierarchy_skew_with_macros_ns %.3f" $scene \
    [expr {[tcl::mathfunc::max {*}$macros] - [tcl::mathfunc::min {*}$macros]}]]
  return $lines
}

# Port registers of one scene against the mean of their own clock, for every clock of the scene's
# mode: in the scan modes the ring registers and the scan flops take the gated clocks. Clock gates
# and macros are left out, as in the mean.
proc port_offset_figures {scene} {
  set mode [lindex [split $scene _] 0]
  set_mode $mode
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} { continue }
      set arrival [rise_arrival $pin $scene $name]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {[llength $arrivals]} { dict set means $name [mean $arrivals] }
  }
  set offsets {}
  foreach pin [port_registers] {
    if {[[sta::sta_to_db_inst [$pin instance]] findITerm GCLK] ne "NULL"} { continue }
    dict for {name mean} $means {
      set arrival [rise_arrival $pin $scene $name]
      if {$arrival ne ""} { dict lappend offsets $name [expr {$arrival - $mean}] }
    }
  }
  set lines {}
  dict for {name values} $offsets {
    lappend lines [format "%s port_register_offset_by_clock_ns %s %.3f %.3f (%d registers)" $scene $name \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  set_mode [file rootname [file tail [lindex $::env(SDC) 0]]]
  return $lines
}

# Magnitude port registers, from the placement group that holds them by the clock pin
proc magnitude_registers {} {
  global magnitude_group
  set registers {}
  foreach inst [[[ord::get_db_block] findGroup $magnitude_group] getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" && [$inst findITerm CLK] ne "NULL"} { lappend registers $inst }
  }
  return $registers
}

# Clock tree: the chain at the top gate's output that sets the top's registers ahead of the
# partitions' registers, by the timing views' latency inside them
set top_register_advance 0.30
set top_chain_buffer sg13g2_buf_8
set top_chain_step 0.1
set top_chain_limit 10
