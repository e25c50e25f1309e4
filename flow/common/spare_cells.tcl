# Spare cell clusters for metal-only changes, for any level

# Boxes that a cluster must keep off, in database units: macros with their halos, the field of
# each macro's signal pins and each port pin with a clearance around it, placement blockages,
# regions and fixed cells
proc spare_keep_outs {pin_clearance} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $pin_clearance]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$master isBlock]} {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set field {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      set pin [$iterm getBBox]
      if {$field eq ""} {
        set field [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $field x0 y0 x1 y1
        set field [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
          [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
      }
    }
    if {$field ne ""} {
      lassign $field x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Lower-left corner and orientation of a cluster of the given width centred on a point, snapped
# to the sites of the row under the point, or empty where the cluster would leave its row or
# touch a keep-out
proc spare_site {x y width rows keep_outs} {
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 site_width orient
    if {$y < $row_y0 || $y >= $row_y1} { continue }
    set left [expr {$row_x0 + int(round(($x - $width / 2.0 - $row_x0) / double($site_width))) * $site_width}]
    set right [expr {$left + $width}]
    if {$left < $row_x0 || $right > $row_x1} { continue }
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$left < $x1 && $right > $x0 && $row_y0 < $y1 && $row_y1 > $y0} { return "" }
    }
    return [list $left $row_y0 $orient]
  }
  return ""
}

# Sites of a regular grid over the rows' extent: the widest pitch, in steps of one percent, whose
# grid points offer at least the clusters asked for. Returns the pitch in um, the columns and lines
# of the grid, and the sites.
proc spare_grid {count width keep_outs} {
  set block [ord::get_db_block]
  set rows {}
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set extent_x [expr {$x_max - $x_min}]
  set extent_y [expr {$y_max - $y_min}]
  set pitch [expr {sqrt(double($extent_x) * $extent_y / $count)}]
  while {$pitch > $width} {
    set columns [expr {max(1, int($extent_x / $pitch))}]
    set lines [expr {max(1, int($extent_y / $pitch))}]
    set sites {}
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {$y_min + ($extent_y - $lines * $pitch) / 2 + ($line + 0.5) * $pitch}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_min + ($extent_x - $columns * $pitch) / 2 + ($column + 0.5) * $pitch}]
        set site [spare_site $x $y $width $rows $keep_outs]
        if {$site ne ""} { lappend sites $site }
      }
    }
    if {[llength $sites] >= $count} {
      return [list [ord::dbu_to_microns [expr {int($pitch)}]] $columns $lines $sites]
    }
    set pitch [expr {0.99 * $pitch}]
  }
  error "spare cells: no grid offers $count free sites for clusters"
}

# One cluster at a site: its cells side by side in the order given, every input tied to the tie
# cell that the kind's entry names, outputs left open. A net takes its tie cell's name with _net
# added, since a netlist reader refuses a net and a cell of one name. Returns the instances.
proc spare_cluster {name site cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $site x y orient
  set instances [dict create]
  foreach {kind master_name tie} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cells: no master $master_name" }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    dict set instances $kind $inst
  }
  foreach {kind master_name tie} $cells {
    if {$tie eq ""} { continue }
    set tie_inst [dict get $instances $tie]
    set tie_pin ""
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} { set tie_pin $iterm }
    }
    set net [$tie_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_${tie}_net]
      $tie_pin connect $net
    }
    foreach iterm [[dict get $instances $kind] getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
  }
  return [dict values $instances]
}

# Width of one cluster in database units, and its area in um2
proc spare_cluster_size {cells} {
  set db [ord::get_db]
  set width 0
  set area 0.0
  foreach {kind master_name tie} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cells: no master $master_name" }
    incr width [$master getWidth]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $width $area]
}

# Clusters, kinds, area and grid of the spare cells into the stage's report folder and the log,
# with each cluster's place for the change that takes them
proc report_spare_cells {stage prefix pitch columns lines} {
  set block [ord::get_db_block]
  set kinds [dict create]
  set places [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name]} { continue }
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cluster [string range $name 0 [expr {[string last _ $name] - 1}]]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $places $cluster]} {
      lassign [dict get $places $cluster] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set places $cluster $corners
  }
  set figures [design_area]
  set entries {}
  lappend entries "spare_clusters [dict size $places]"
  lappend entries "spare_grid [format %.2f $pitch] um pitch, $columns columns by $lines lines"
  dict for {master count} $kinds {
    lappend entries "spare_kind $master $count"
  }
  lappend entries [format "spare_area_um2 %.1f" $area]
  lappend entries [format "spare_share_pct %.2f" [expr {100.0 * $area / [dict get $figures cell_area_um2]}]]
  dict for {cluster box} $places {
    lassign $box x0 y0 x1 y1
    lappend entries [format "cluster %s %.2f %.2f %.2f %.2f" $cluster [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  set output [open [stage_reports $stage]/spare_cells.txt w]
  foreach line $entries {
    puts $output $line
    if {![string match cluster* $line]} { puts "$stage: $line" }
  }
  close $output
}
