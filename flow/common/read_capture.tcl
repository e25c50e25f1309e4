# Queue read registers on a scan flop with the shortest setup from D (doc/timing.rst, Timing plan for
# release 2.1). A queue bank's read is the SRAM's clock to output, nearly the whole period at the
# slow corner, into the bank's read register. The scan twin with reset only (sg13g2_sdfrbpq_1)
# takes about 0.32 ns of setup there, the one with set and reset (sg13g2_sdfbbp_1) about 0.21 ns,
# in the same footprint. Each read register, already stitched, is made anew on that cell in its
# place with the same connections; its set is held high by the net that holds its reset, which
# must be the tie-high net (the RTL gives these registers no reset), and its inverted output is
# left open. The number of registers changed must be the count given. The scan stitch's own
# netlist (build/<level>/scan) is written before this change and still names the old cell.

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
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "read_capture_swap: no master $master_name"
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 }
    }
    if {!$hit} { continue }
    set old_master [[$inst getMaster] getName]
    if {$old_master ne "sg13g2_sdfrbpq_1"} {
      error "read_capture_swap: $name is $old_master, not the stitched sg13g2_sdfrbpq_1"
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$reset_net eq "NULL" || ![read_capture_tied_high $reset_net]} {
      error "read_capture_swap: $name's reset is not held high by a tie cell"
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set fast [odb::dbInst_create $block $master "${name}.read_capture"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$fast findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$fast findITerm SET_B] connect $reset_net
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
  return $changed
}
