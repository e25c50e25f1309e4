# Edits that an ECO list may name, each on the routed database before legalization

# Another size of a cell
proc eco_resize {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_resize: no cell $name" }
  set old [[$inst getMaster] getName]
  if {![replace_cell $name $cell]} { error "eco_resize: $name ($old) can't become $cell" }
  eco_note resize $name $old $cell
}

# A buffer after a net's driver, or before some of its loads
proc eco_buffer {cell name args} {
  set options [dict merge {-net "" -pins ""} $args]
  set net [dict get $options -net]
  set pins [dict get $options -pins]
  if {$pins ne ""} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name $name -net_name ${name}_net]
  } elseif {$net ne ""} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets $net] -buffer_name $name -net_name ${name}_net]
  } else {
    error "eco_buffer: give -net or -pins"
  }
  eco_note buffer [get_full_name $buffer] $cell $net $pins
}

# A copy of a gate beside it, with its inputs, that takes over some of its loads
proc eco_clone {name loads {clone ""}} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_clone: no cell $name" }
  if {$clone eq ""} { set clone eco_clone_$name }
  set copy [odb::dbInst_create $block [$inst getMaster] $clone]
  $copy setLocation {*}[$inst getLocation]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      [$copy findITerm $pin] connect $net
    }
  }
  if {[llength $outputs] != 1} { error "eco_clone: $name drives [llength $outputs] nets, not one" }
  set output [lindex $outputs 0]
  set old [[$inst findITerm $output] getNet]
  set net [odb::dbNet_create $block ${clone}_net]
  [$copy findITerm $output] connect $net
  foreach load $loads {
    lassign [split $load /] cell pin
    set iterm [[$block findInst $cell] findITerm $pin]
    if {[$iterm getNet] ne $old} { error "eco_clone: $load is not a load of $name" }
    $iterm disconnect
    $iterm connect $net
  }
  eco_note clone $name $clone $loads
}

# Setup on named endpoints by cell sizes along their worst paths: each cell of the worst path is
# tried at the other sizes of its kind, and a size stays if the endpoints gain and no scene's setup
# or hold falls below both its figure before and the floor
proc eco_repair_setup {endpoints args} {
  set options [dict merge {-margin 0.0 -hold_floor 0.03 -rounds 10} $args]
  set margin [dict get $options -margin]
  set hold_floor [dict get $options -hold_floor]
  set pins [get_pins $endpoints]
  for {set round 1} {$round <= [dict get $options -rounds]} {incr round} {
    lassign [eco_worst_path $pins] slack path
    if {$slack >= $margin} { break }
    set gained 0
    foreach name [eco_path_cells $path] {
      set inst [[ord::get_db_block] findInst $name]
      set now [[$inst getMaster] getName]
      set best $now
      set best_slack [lindex [eco_worst_path $pins] 0]
      set limits [eco_scene_slacks]
      foreach cell [eco_sizes $now] {
        replace_cell $name $cell
        set trial [lindex [eco_worst_path $pins] 0]
        if {$trial > $best_slack + 0.001 && [eco_within $limits [eco_scene_slacks] $margin $hold_floor]} {
          set best $cell
          set best_slack $trial
        }
      }
      replace_cell $name $best
      if {$best ne $now} {
        eco_note resize $name $now $best [format "endpoints %.3f ns" $best_slack]
        set gained 1
      }
    }
    if {!$gained} { break }
  }
  eco_note repair_setup [llength $pins] endpoints [format "worst %.3f ns" [lindex [eco_worst_path $pins] 0]]
}

# Hold on named pins by a delay cell before each
proc eco_repair_hold {pins cell} {
  set index 0
  foreach pin $pins {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_${index}_net]
    eco_note hold_buffer [get_full_name $buffer] $cell $pin
    incr index
  }
}

# Worst setup path to a set of pins over every scene: {slack path}
proc eco_worst_path {pins} {
  set worst ""
  foreach scene [lmap each [sta::scenes] { $each name }] {
    foreach pin $pins {
      set path [find_timing_paths -path_delay max -scene $scene -to $pin]
      if {$path eq ""} { continue }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path]
      }
    }
  }
  if {$worst eq ""} { error "eco: no timed path ends at [get_full_name $pins]" }
  return $worst
}

# Cells that drive the data path, launching register and macros aside
proc eco_path_cells {path} {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { continue }
    lappend cells [$inst getName]
  }
  return $cells
}

# Other sizes of a cell's kind, from the name's drive suffix, without the barred cells
proc eco_sizes {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> kind]} { return {} }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name ne $cell && [regexp "^[string map {. \\.} $kind]_\[0-9\]+\$" $name]
          && [llength [get_lib_cells -quiet */$name]] && ![get_property [lindex [get_lib_cells */$name] 0] dont_use]} {
        lappend sizes $name
      }
    }
  }
  return [lsort -unique $sizes]
}

# Setup and hold of every scene, and whether a trial keeps each above both its figure before and
# the floor
proc eco_scene_slacks {} {
  set slacks {}
  foreach scene [lmap each [sta::scenes] { $each name }] {
    dict set slacks $scene [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return $slacks
}
proc eco_within {before after setup_floor hold_floor} {
  dict for {scene slacks} $after {
    lassign [dict get $before $scene] setup hold
    lassign $slacks new_setup new_hold
    if {$new_setup < min($setup, $setup_floor) - 1e-4 || $new_hold < min($hold, $hold_floor) - 1e-4} {
      return 0
    }
  }
  return 1
}

# Log of the edits, into the stage's figures
proc eco_note {kind args} {
  global eco_edits_done
  lappend eco_edits_done [list $kind {*}$args]
  eco_record edit $kind {*}$args
}
