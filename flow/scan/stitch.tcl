# Scan stitch by location, sourced after global placement of either level
set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set scan_level $::env(LEVEL)
set scan_dir $::env(BUILD_DIR)/scan
file mkdir $scan_dir

# Shift clocks by their source: a port, or the clock gate that makes them
set scan_chain_count 8
set scan_balance_pct 5.0
set ::scan_clock_names {
  clk                                clk
  u_scan_clocking.u_gate_top.u_icg   shift_clk_top
  u_scan_clocking.u_gate_part0.u_icg shift_clk0
  u_scan_clocking.u_gate_part1.u_icg shift_clk1
  u_scan_clocking.u_gate_part2.u_icg shift_clk2
  u_scan_clocking.u_gate_part3.u_icg shift_clk3
}
set scan_level_clock [dict get {cfar_partition clk dill_cfar shift_clk_top} $scan_level]
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_plain [dict create]
dict for {plain twin} $scan_twins { dict set scan_plain $twin $plain }

# Net tracing helpers
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_is_repeater {master_name} {
  return [regexp {^sg13g2_(buf|inv|dlygate)[a-z0-9]*_[0-9]+$} $master_name]
}

proc scan_clock_name {source} {
  if {[dict exists $::scan_clock_names $source]} { return [dict get $::scan_clock_names $source] }
  return $source
}

# Clock of a register pin, traced back through repeaters; a clock mux is followed through A1, the
# input that scan_mode selects, and a bank's clock gate through CLK, since scan_en opens it in shift
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [scan_clock_name [$bterm getName]] }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[scan_is_repeater $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master_name]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[string match sg13g2_slgcp_* $master_name] && ![dict exists $::scan_clock_names [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [scan_clock_name [$inst getName]]
    }
  }
  error "scan: no clock reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Instance names as the netlist spells them, without the database's escapes
proc scan_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of a port's pin, or of a cell where the pin is not placed yet
proc scan_pin_point {bterm fallback} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [scan_center $fallback]
}

# Swap a register for the master named, keeping its place and connections
proc scan_swap {inst master_name} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  set untouchable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend connections [[$iterm getMTerm] getName] $net
    if {[$net isDoNotTouch]} {
      lappend untouchable $net
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $::scan_block [$::scan_db findMaster $master_name] $name]
  foreach {pin net} $connections {
    set iterm [$swapped findITerm $pin]
    if {$iterm ne "NULL"} { $iterm connect $net }
  }
  foreach net $untouchable { $net setDoNotTouch 1 }
  $swapped setOrient $orient
  $swapped setLocation {*}$location
  $swapped setPlacementStatus $status
  if {$group ne "NULL"} { $group addInst $swapped }
  return $swapped
}

# Scan flops: registers on the level's shift clock become scan twins, scan twins on any other clock
# go back to plain flops
set scan_enable [$::scan_block findNet scan_en]
set flops {}
set swapped_in 0
set swapped_out 0
foreach inst [$::scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  set is_twin [dict exists $scan_plain $master_name]
  if {!$is_twin && ![dict exists $scan_twins $master_name]} { continue }
  set on_clock [expr {[scan_clock_of [$inst findITerm CLK]] eq $scan_level_clock}]
  if {$on_clock && !$is_twin} {
    set inst [scan_swap $inst [dict get $scan_twins $master_name]]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped_in
  } elseif {!$on_clock && $is_twin} {
    set inst [scan_swap $inst [dict get $scan_plain $master_name]]
    incr swapped_out
  }
  if {$on_clock} { lappend flops $inst }
}
set flop_count [llength $flops]
puts "scan: $flop_count flops on $scan_level_clock, $swapped_in swapped to scan twins, $swapped_out swapped back"
if {$flop_count < $scan_chain_count} { error "scan: only $flop_count scan flops" }

# Serpentine over the placed flops. Stripes run across the short side of the flops' extent, about
# one and a half flop pitches wide, so that each chain covers a compact stretch of the block.
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach inst $flops {
  lassign [scan_center $inst] x y
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y)}]
}
set extent_x [expr {max(1.0, $x_max - $x_min)}]
set extent_y [expr {max(1.0, $y_max - $y_min)}]
set stripe [expr {1.5 * sqrt($extent_x * $extent_y / $flop_count)}]
set along_x [expr {$extent_x >= $extent_y}]
set keyed {}
foreach inst $flops {
  lassign [scan_center $inst] x y
  if {$along_x} {
    set index [expr {int(($x - $x_min) / $stripe)}]
    set position [expr {$index % 2 ? $y_max - $y : $y - $y_min}]
  } else {
    set index [expr {int(($y - $y_min) / $stripe)}]
    set position [expr {$index % 2 ? $x_max - $x : $x - $x_min}]
  }
  lappend keyed [list $index $position $inst]
}
set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

# Banks behind a clock gate of their own stay together: a shift path from one gated branch to another
# carries the derates of both branches below their common point, and at 566 flops a chain that
# hopped between banks at random took some 1,400 hold cells. Each bank takes the place of its
# members' mean rank in the serpentine, and keeps their serpentine order; free flops keep their own.
proc scan_bank_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set master_name [[$gate getMaster] getName]
    if {[scan_is_repeater $master_name]} {
      set net [[$gate findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master_name] && ![dict exists $::scan_clock_names [$gate getName]]} {
      return [$gate getName]
    } else {
      return ""
    }
  }
  return ""
}
set rank 0
set bank_ranks {}
set members {}
foreach inst $order {
  set bank [scan_bank_of $inst]
  if {$bank eq ""} { set bank "free:[$inst getName]" }
  dict lappend bank_ranks $bank $rank
  dict lappend members $bank [list $rank $inst]
  incr rank
}
set banked {}
dict for {bank ranks} $bank_ranks {
  lappend banked [list [expr {[tcl::mathop::+ {*}$ranks] / double([llength $ranks])}] $bank]
}
set order {}
foreach item [lsort -real -index 0 $banked] {
  foreach member [lsort -integer -index 0 [dict get $members [lindex $item 1]]] {
    lappend order [lindex $member 1]
  }
}
puts "scan: [llength [lsearch -all -inline -not -glob [dict keys $bank_ranks] free:*]] gated banks kept together"
set dbu_per_micron [$::scan_block getDbUnitsPerMicron]
puts [format "scan: serpentine over %.0f x %.0f um, stripes %.1f um %s" \
  [expr {$extent_x / $dbu_per_micron}] [expr {$extent_y / $dbu_per_micron}] [expr {$stripe / $dbu_per_micron}] \
  [expr {$along_x ? "wide, stepping east" : "high, stepping north"}]]

# Existing path of each chain, from scan_in[k] to the cell that drives scan_out[k]. In the partition
# that path is empty and scan_out[k] is driven by a tie; in the top it passes the partitions and
# lockup latches, and ends at the latch after u_part0.
proc scan_is_tie {iterm} {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master_name]} { return 1 }
  if {[scan_is_repeater $master_name]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [scan_driver $net] ne ""} { return [scan_is_tie [scan_driver $net]] }
  }
  return 0
}

proc scan_existing_path {k} {
  set path {}
  set in_port [$::scan_block findBTerm "scan_in\[$k\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "scan_in\[$k\]"]
    $in_port connect $net
  }
  set out_net [[$::scan_block findBTerm "scan_out\[$k\]"] getNet]
  while {$net ne $out_net} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && $pin eq "scan_in\[$k\]"} {
        lappend path [list [scan_name $inst] [scan_clock_of [$inst findITerm clk]]]
        set next [[$inst findITerm "scan_out\[$k\]"] getNet]
      } elseif {[string match sg13g2_dllrq_* [$master getName]] && $pin eq "D"} {
        lappend path [list [scan_name $inst] [scan_clock_of [$inst findITerm GATE_N]]]
        set next [[$inst findITerm Q] getNet]
      } elseif {[scan_is_repeater [$master getName]]} {
        set next [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
      }
      if {$next ne ""} { break }
    }
    if {$next eq "" || $next eq "NULL"} {
      if {$path eq "" && [scan_is_tie [scan_driver $out_net]]} { return {} }
      error "scan: the path from scan_in\[$k\] ends before scan_out\[$k\]"
    }
    set net $next
  }
  return $path
}

# Chain ends must not be a synchronizer's first stage
proc scan_first_stage {inst} {
  return [regexp {(^|\.)meta_q(\$|\[|$)} [scan_name $inst]]
}

# Cut into balanced chains and stitch each one
set chain_file [open $scan_dir/chains.txt w]
puts $chain_file "# scan chains of $scan_level, written by flow/scan/stitch.tcl"
set start 0
set lengths {}
set held_nets [dict create]
set untouchable_nets [dict create]
set scan_wire 0.0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set length [expr {$flop_count / $scan_chain_count + ($k < $flop_count % $scan_chain_count)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  # Head: the cell whose output feeds the first flop, or scan_in[k]
  set out_port [$::scan_block findBTerm "scan_out\[$k\]"]
  set out_net [$out_port getNet]
  set path [scan_existing_path $k]
  if {$path eq ""} {
    set head_net [[$::scan_block findBTerm "scan_in\[$k\]"] getNet]
    set head_point [scan_pin_point [$::scan_block findBTerm "scan_in\[$k\]"] [lindex $chain 0]]
    set tie [scan_driver $out_net]
    set tie_inst [$tie getInst]
    set emptied {}
    while {$tie_inst ne ""} {
      set upstream [expr {[scan_is_repeater [[$tie_inst getMaster] getName]] ? [[$tie_inst findITerm A] getNet] : ""}]
      odb::dbInst_destroy $tie_inst
      set tie_inst ""
      if {$upstream ne "" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
        set tie_inst [[scan_driver $upstream] getInst]
        lappend emptied $upstream
      }
    }
    foreach net $emptied { odb::dbNet_destroy $net }
  } else {
    set head [scan_driver $out_net]
    set head_point [scan_center [$head getInst]]
    set head_net [odb::dbNet_create $::scan_block scan_head_$k]
    $head disconnect
    $head connect $head_net
  }

  # Direction: the shorter way from the head to scan_out[k]
  lassign $head_point hx hy
  lassign [scan_pin_point $out_port [lindex $chain end]] ox oy
  lassign [scan_center [lindex $chain 0]] fx fy
  lassign [scan_center [lindex $chain end]] lx ly
  set forward [expr {abs($fx - $hx) + abs($fy - $hy) + abs($lx - $ox) + abs($ly - $oy)}]
  set backward [expr {abs($lx - $hx) + abs($ly - $hy) + abs($fx - $ox) + abs($fy - $oy)}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }

  # A first stage at the end changes place with the nearest other flop
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0 && [scan_first_stage [lindex $chain $i]]} {incr i -1} {}
  if {$i < 0} { error "scan: chain $k holds only synchronizer first stages" }
  set last [lindex $chain $i]
  set chain [linsert [lreplace $chain $i $i] end $last]

  # Shift inputs from the previous flop's Q
  set previous $head_net
  set previous_point $head_point
  foreach inst $chain {
    lassign $previous_point px py
    lassign [scan_center $inst] cx cy
    set scan_wire [expr {$scan_wire + abs($cx - $px) + abs($cy - $py)}]
    set previous_point [list $cx $cy]
    set scd [$inst findITerm SCD]
    set held [$scd getNet]
    if {$held ne "NULL"} {
      # the floorplan may have kept the tie net of the unstitched shift inputs from repair
      if {[$held isDoNotTouch]} {
        dict set untouchable_nets [$held getId] 1
        $held setDoNotTouch 0
      }
      dict set held_nets [$held getId] $held
    }
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $::scan_block "[$inst getName].scan_q"]
    }
    set previous [$q getNet]
  }

  # The last Q drives scan_out[k]: the port moves to that net and its old net goes
  $out_port disconnect
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  $out_port connect $previous

  # Chain definition
  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] $length"
  foreach cell $path {
    puts $chain_file [join $cell " "]
  }
  foreach inst $chain {
    puts $chain_file "[scan_name $inst] $scan_level_clock"
  }
}
close $chain_file

# Tie cells that held the shift inputs low until now drive nothing; other nets keep their dont_touch
set removed_ties 0
dict for {id net} $held_nets {
  set driver [scan_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "" &&
      [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setDoNotTouch 0
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed_ties
  } elseif {[dict exists $untouchable_nets $id]} {
    $net setDoNotTouch 1
  }
}
puts "scan: $removed_ties tie cells of the unstitched shift inputs removed"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan: %d chains of %d to %d flops (%.2f%%), %.1f mm of shift wire between cells, written to %s" \
  $scan_chain_count $shortest $longest $spread [expr {$scan_wire / $dbu_per_micron / 1000}] $scan_dir/chains.txt]
if {$spread > $scan_balance_pct} { error "scan: chains differ by more than $scan_balance_pct%" }
write_verilog $scan_dir/$scan_level.v
