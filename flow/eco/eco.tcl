# ECO rounds on a routed database, for any level

# Parasitics by corner. The rules have one set of nominal values: the slow corner takes the wires'
# capacitance 12% higher and the fast corner 12% lower, as the sign-off does.
set eco_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set eco_capacitance {slow 1.12 typ 1.0 fast 0.88}

# One extraction, written as a SPEF for each corner
proc eco_extract {base} {
  global eco_rules eco_capacitance timing_corners
  extract_parasitics -ext_model_file $eco_rules
  write_spef $base.spef
  set input [open $base.spef]
  set text [read $input]
  close $input
  foreach each $timing_corners {
    set scale [dict get $eco_capacitance $each]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: $base.spef has no C_UNIT line of 1 PF"
    }
    set output [open ${base}_$each.spef w]
    puts -nonewline $output $scaled
    close $output
  }
}

# The timer keeps the first file that it reads under a name, so a session reads one set. Extraction
# drops the router's patches from the database, so a session that writes the database reads the
# parasitics of another.
proc eco_read_parasitics {base} {
  global timing_corners
  foreach each $timing_corners {
    read_spef -name $each ${base}_$each.spef
  }
}

# Scenes of every mode at each corner, each with its corner's parasitics. The libraries of the other
# corners are read here, those of the setup corner came with setup.tcl.
proc eco_scenes {} {
  global cell_corners sram_corners blocks corner timing_corners
  foreach other $timing_corners {
    if {$other eq $corner} { continue }
    foreach file [kit_liberty $other] {
      read_liberty $file
    }
  }
  foreach file $::env(SDC) {
    read_sdc -mode [file rootname [file tail $file]] $file
  }
  foreach file $::env(SDC) {
    set mode [file rootname [file tail $file]]
    foreach each $timing_corners {
      set libraries [lmap library [get_libs *_[dict get $cell_corners $each]] { get_name $library }]
      lappend libraries {*}[lmap library [get_libs *_[dict get $sram_corners $each]] { get_name $library }]
      foreach name [dict keys $blocks] {
        lappend libraries ${name}_$each
      }
      define_scene ${mode}_$each -mode $mode -liberty [lsort -unique $libraries] -spef $each
    }
  }
  set_mode [file rootname [file tail [lindex $::env(SDC) 0]]]
}

# Figures of a step: setup and hold of every scene, one "step scene name value" line each
proc eco_record {step args} {
  global eco_figures
  puts $eco_figures "$step [join $args]"
  puts "$step [join $args]"
  flush $eco_figures
}
proc eco_record_timing {step} {
  foreach scene [lmap each [sta::scenes] { $each name }] {
    foreach {name value} [list \
      setup_wns_ns [sta::worst_slack -max -scene $scene] \
      setup_tns_ns [sta::total_negative_slack -max -scene $scene] \
      hold_wns_ns [sta::worst_slack -min -scene $scene] \
      hold_tns_ns [sta::total_negative_slack -min -scene $scene]] {
      eco_record $step $scene $name [format %.3f $value]
    }
  }
}

# Cells and nets as they stand, to find afterwards what the edits changed. A net is kept as its
# sorted list of pins.
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc eco_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells that are new or of another master than before
proc eco_changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalization of the new and changed cells alone: every other placed cell is locked for the step
# and placed again afterwards, so that the detailed placer moves no neighbour
proc eco_legalize {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nets to route again: those whose pins changed, and those of cells that are new, resized or moved
proc eco_touched_nets {cells nets} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [eco_nets] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $touched]]
}

# Wires of the touched nets, which the incremental routes replace
proc eco_clear_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Router and antenna findings, counted from their reports
proc eco_violations {file} {
  set input [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  return $count
}

# Nets without wires that connect two pins or more
proc eco_unrouted {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  return $unrouted
}

# Fill cells as they stand, and the same cells again afterwards wherever no new or moved cell now
# sits, so that the round leaves the start's fill in place. New gaps get fill of their own.
proc eco_fill_cells {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getSourceType]]
    }
  }
  return $fill
}
proc eco_restore_fill {fill changed} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach cell $fill {
    lassign $cell name master x y orient source
    set master [$db findMaster $master]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $boxes {
      lassign $box box_x box_y box_x_max box_y_max
      if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
        set free 0
        break
      }
    }
    if {!$free} { continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType $source
    incr restored
  }
  return $restored
}
