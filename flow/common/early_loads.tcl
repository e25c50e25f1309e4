# Early drivers for the loads of a high-fanout net that have the least time: a bank clock gate sits
# near the root of the clock tree, so its test enable and its reset-open term must arrive well
# before the flops' scan enables and resets, which hang at the leaves of the same trees.

# Loads of the tree below a net, through buffers and inverters: {iterm parity} pairs, where parity
# is 1 behind an odd number of inverters
proc tree_loads {root} {
  set loads {}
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
      if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] [expr {$parity ^ $flip}]
        lappend nets $output
      }
    }
  }
  return $loads
}

# A new cell of the given master, placed at a point, with its pins connected as given
proc early_cell {master_name name location connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Centre of a list of iterms, in microns
proc iterm_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]
}

# The loads move behind a head buffer on the source net: groups of up to eight loads of one
# parity, nearest first along x, each behind a buffer or an inverter of its own, so that no net
# drives more than the cells' fanout limit of 8
proc early_loads {source loads name head_master buffer_master inverter_master} {
  set block [ord::get_db_block]
  set groups {}
  foreach parity {0 1} {
    set members [lsort -real -index 1 [lmap load [lsearch -all -inline -index 1 $loads $parity] {
      lassign [[lindex $load 0] getAvgXY] found x y
      list [lindex $load 0] $x
    }]]
    for {set i 0} {$i < [llength $members]} {incr i 8} {
      lappend groups [list $parity [lmap member [lrange $members $i [expr {$i + 7}]] {lindex $member 0}]]
    }
  }
  if {[llength $groups] > 8} {
    error "$name: [llength $groups] groups of early loads, more than one head buffer can drive"
  }
  set all [concat {*}[lmap group $groups {lindex $group 1}]]
  set head_net [odb::dbNet_create $block ${name}_head_net]
  early_cell $head_master ${name}_head [iterm_centre $all] [dict create A $source X $head_net]
  set index 0
  foreach group $groups {
    lassign $group parity iterms
    set net [odb::dbNet_create $block ${name}_${index}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    if {$parity} {
      early_cell $inverter_master ${name}_$index [iterm_centre $iterms] [dict create A $head_net Y $net]
    } else {
      early_cell $buffer_master ${name}_$index [iterm_centre $iterms] [dict create A $head_net X $net]
    }
    incr index
  }
  puts "$name: [llength $all] loads behind [llength $groups] early drivers"
}
