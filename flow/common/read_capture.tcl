# SRAM read registers on a scan flop with the shortest setup from D (doc/timing.rst, Timing plan
# for release 2.1). An SRAM read is the SRAM's clock to output, nearly the whole period at the slow
# corner, into its read register. The scan twin with reset only (sg13g2_sdfrbpq_1) takes about
# 0.32 ns of setup there, the one with set and reset (sg13g2_sdfbbp_1) about 0.21 ns, in the same
# footprint. Each read register, already stitched, is made anew on that cell in its place with the
# same connections, and its inverted output is left open. A register without a reset in the RTL has
# its reset held by the tie-high net, which then holds its set as well. One with a reset has its set
# held by a tie-high cell of its own group of eight, the cells' fanout limit, placed beside the
# group's first register. The number of registers changed must be the count given. The scan
# stitch's own netlist (build/<level>/scan) is written before this change and still names the old
# cell.

# Whether a net is held high by a tie cell, directly or through the buffers that repair put on it
proc read_capture_tied_high {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq "sg13g2_tiehi"} { return 1 }
    if {![regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc read_capture_swap {patterns master_name count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "read_capture_swap: no master $master_name"
  }
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers [list {*}[$inst getLocation] $inst]
        break
      }
    }
  }

  # Registers in rows of 20 um from south to north, each row from west to east, so that a tie cell's
  # eight loads sit together
  set bucket [ord::microns_to_dbu 20.0]
  set registers [lsort -command [list apply {{bucket a b} {
    set rows [expr {[lindex $a 1] / $bucket - [lindex $b 1] / $bucket}]
    if {$rows != 0} { return $rows }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }} $bucket] $registers]

  set changed 0
  set tie_loads 8
  set tie_net ""
  set tie_nets {}
  set ties 0
  foreach register $registers {
    lassign $register x y inst
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    if {$old_master ne "sg13g2_sdfrbpq_1"} {
      error "read_capture_swap: $name is $old_master, not the stitched sg13g2_sdfrbpq_1"
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$reset_net eq "NULL"} {
      error "read_capture_swap: $name has no reset net"
    }
    if {[read_capture_tied_high $reset_net]} {
      set set_net $reset_net
    } else {
      if {$tie_net eq "" || $tie_loads == 8} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] read_capture_tie_$ties]
        set tie_net [odb::dbNet_create $block read_capture_high_$ties]
        [$tie findITerm L_HI] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend tie_nets $tie_net
        set tie_loads 0
        incr ties
      }
      set set_net $tie_net
      incr tie_loads
    }
    set orient [$inst getOrient]
    set fast [odb::dbInst_create $block $master "${name}.read_capture"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$fast findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$fast findITerm SET_B] connect $set_net
    odb::dbInst_destroy $inst
    $fast rename $name
    $fast setOrient $orient
    $fast setLocation $x $y
    $fast setPlacementStatus PLACED
    incr changed
  }
  if {$changed != $count} {
    error "read_capture_swap: $changed registers match $patterns, not $count"
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  return $changed
}
