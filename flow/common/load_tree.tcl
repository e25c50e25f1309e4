# A buffer tree built by place for a net with thousands of loads, such as the core reset: the loads
# in clusters of up to eight by location, each cluster behind a buffer at its centre, and the
# buffers clustered again the same way until one head remains, with an inverter on top where the
# loads see the net inverted. Repair builds such a net as a deep
# chain of small buffers that just meets the functional check.

# Buffers and inverters of the tree below a net, and its loads as {iterm parity} pairs
proc tree_of {root} {
  set loads {}
  set cells {}
  set seen [dict create [$root getName] 0]
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set parity [dict get $seen [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate[a-z0-9]*)_[0-9]+$} $master]} {
        set output [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        lappend loads [list $iterm $parity]
        continue
      }
      lappend cells $inst
      if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] [expr {$parity ^ $flip}]
        lappend nets $output
      }
    }
  }
  list $cells $loads
}

# Clusters of up to eight items ({handle x y}), as few as that allows, split across the longer side
proc clusters_of {items} {
  if {[llength $items] <= 8} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set count [expr {([llength $items] + 7) / 8}]
  set half [expr {int(round([llength $items] * ($count / 2) / double($count)))}]
  concat [clusters_of [lrange $sorted 0 [expr {$half - 1}]]] [clusters_of [lrange $sorted $half end]]
}

# One tree of buffers over iterms, clustered level by level; returns its head
proc cluster_tree {iterms name masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set items [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set level 0
  while 1 {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    foreach cluster [clusters_of $items] {
      set count [incr ::load_tree_cells]
      set net [odb::dbNet_create $block ${name}_net_$count]
      set x 0
      set y 0
      foreach item $cluster {
        lassign $item handle item_x item_y
        if {$level == 0} { $handle connect $net } else { [$handle findITerm A] connect $net }
        incr x $item_x
        incr y $item_y
      }
      set inst [odb::dbInst_create $block $master ${name}_$count]
      [$inst findITerm X] connect $net
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $inst $x $y]
    }
    set items $next
    incr level
    if {[llength $items] == 1} { break }
  }
  lindex $items 0
}

# The tree below a net rebuilt: its buffers and inverters removed, the loads that see the net as it
# is behind one tree, and those that see it inverted behind another with an inverter at its head
proc build_load_tree {root name masters inverter} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [tree_of $root] cells loads
  foreach load $loads { [lindex $load 0] disconnect }
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      $pin disconnect
      if {$net ne "NULL" && $net ne $root && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set ::load_tree_cells 0
  set levels {}
  foreach parity {0 1} {
    set iterms [lmap load [lsearch -all -inline -index 1 $loads $parity] { lindex $load 0 }]
    if {![llength $iterms]} { continue }
    lassign [cluster_tree $iterms ${name}_$parity $masters] head x y
    if {$parity} {
      set count [incr ::load_tree_cells]
      set net [odb::dbNet_create $block ${name}_${parity}_net_$count]
      [$head findITerm A] connect $net
      set head [odb::dbInst_create $block [$db findMaster $inverter] ${name}_${parity}_$count]
      [$head findITerm Y] connect $net
      $head setLocation $x $y
      $head setPlacementStatus PLACED
    }
    [$head findITerm A] connect $root
    lappend levels "[llength $iterms] [expr {$parity ? {inverted} : {direct}}]"
  }
  puts [format "%s: loads of %s (%s) behind %d new cells, in place of %d" $name [$root getName] \
    [join $levels {, }] $::load_tree_cells [llength $cells]]
}
