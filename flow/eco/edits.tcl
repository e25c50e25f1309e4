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

# Netlist patch of a functional change, as scripts/eco_patch.py writes it: new cells, each on a
# free spare cell of its master where one stands (spare_*), their connections, the inputs that move
# to the new logic, and the logic that is left without loads
set eco_buffer_cells {^sg13g2_(buf|dlygate)[a-z0-9]*_[0-9]+$}
set eco_max_fanout 8
set eco_fanout_buffer sg13g2_buf_4
set eco_state_cells {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)}

proc eco_patch_begin {} {
  global eco_patch_names eco_patch_new eco_patch_dropped
  set eco_patch_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_patch_names [string map {\\ {}} [$inst getName]] $inst
  }
  set eco_patch_new {}
  set eco_patch_dropped {}
  set eco_patch_loaded {}
}

proc eco_patch_inst {name} {
  global eco_patch_names
  if {![dict exists $eco_patch_names $name]} { error "eco patch: no cell $name in the layout" }
  return [dict get $eco_patch_names $name]
}

proc eco_patch_cell {name master} {
  global eco_patch_names eco_patch_new
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco patch: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  dict set eco_patch_names $name $inst
  lappend eco_patch_new $inst
}

# Net of a patch source: cell:NAME/PIN or pin:NAME/PIN (an output, given a net if it has none) or
# port:NAME
proc eco_patch_net {source} {
  set block [ord::get_db_block]
  if {![regexp {^(cell|pin|port):(.*)$} $source -> kind name]} { error "eco patch: source $source" }
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco patch: no port $name" }
    return [eco_patch_port_net [$bterm getNet]]
  }
  set slash [string last / $name]
  set iterm [[eco_patch_inst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
  if {$iterm eq "NULL"} { error "eco patch: no pin $name" }
  if {[$iterm getNet] eq "NULL"} {
    set index [llength [$block getNets]]
    while {[$block findNet eco_net_$index] ne "NULL"} { incr index }
    set net [odb::dbNet_create $block eco_net_$index]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# An input port's signal as the logic reads it: behind the port's buffer, which sign-off wants
# between every port and its logic
proc eco_patch_port_net {net} {
  global eco_buffer_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp $eco_buffer_cells [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { return [$output getNet] }
  }
  return $net
}

proc eco_patch_connect {name pin source} {
  global eco_patch_loaded
  set iterm [[eco_patch_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco patch: $name has no pin $pin" }
  set net [eco_patch_net $source]
  $iterm disconnect
  $iterm connect $net
  if {![string match cell:* $source]} { dict lappend eco_patch_loaded [$net getName] [list $name $pin] }
}

# An input that moves to new logic. A chain of buffers that serves it alone, such as hold cells
# before a register, stays in front of it and takes the new signal at its head.
proc eco_patch_sink {name pin source} {
  global eco_buffer_cells eco_patch_dropped
  set iterm [[eco_patch_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco patch: $name has no pin $pin" }
  while {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2
         && [llength [[$iterm getNet] getBTerms]] == 0} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp $eco_buffer_cells [[[$driver getInst] getMaster] getName]]} { break }
    set iterm [[$driver getInst] findITerm A]
  }
  set net [eco_patch_net $source]
  if {[$iterm getNet] eq $net} { return }
  if {[$iterm getNet] ne "NULL"} { lappend eco_patch_dropped [$iterm getNet] }
  $iterm disconnect
  $iterm connect $net
}

proc eco_patch_port {name source} {
  global eco_buffer_cells eco_patch_dropped
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco patch: no port $name" }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp $eco_buffer_cells [[[$driver getInst] getMaster] getName]]} {
    error "eco patch: port $name is not driven by a buffer"
  }
  eco_patch_sink [string map {\\ {}} [[$driver getInst] getName]] A $source
}

proc eco_patch_remove {name} {
  global eco_patch_dropped
  set inst [eco_patch_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend eco_patch_dropped [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}

# Spares, places of new cells, and the sweep of the logic that the moved inputs left without loads
proc eco_patch_end {} {
  global eco_patch_new eco_patch_dropped eco_state_cells eco_patch_loaded eco_max_fanout eco_fanout_buffer
  global eco_metal_only
  set block [ord::get_db_block]

  # Free spares by master: spare_* cells whose outputs drive nothing
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set free 0
      }
    }
    if {$free} { dict lappend spares [[$inst getMaster] getName] $inst }
  }

  # Cells next to placed ones first, each on the nearest free spare of its master or else at the
  # mean place of its neighbours, so that legalization puts it beside them
  set used 0
  set placed 0
  set on_spare {}
  set pending $eco_patch_new
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set centre [eco_patch_centre $inst]
      if {$centre eq "" && [llength $waiting] + 1 < [llength $pending]} {
        lappend waiting $inst
        continue
      }
      if {$centre eq ""} {
        set core [$block getCoreArea]
        set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
      }
      lassign $centre x y
      set master [[$inst getMaster] getName]
      if {$eco_metal_only} {
        set master [eco_spare_master $master [dict keys $spares]]
        if {$master eq "" || ![llength [dict get $spares $master]]} {
          error "metal-only ECO: no free spare for [$inst getName] ([[$inst getMaster] getName])"
        }
      }
      set spare [eco_patch_nearest [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] $x $y]
      if {$spare ne ""} {
        dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $spare]
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} { continue }
          set pin [[$iterm getMTerm] getName]
          $iterm disconnect
          [$spare findITerm $pin] connect $net
        }
        eco_note spare [$spare getName] $master for [$inst getName]
        dict set on_spare [$inst getName] [$spare getName]
        odb::dbInst_destroy $inst
        incr used
      } else {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr placed
      }
    }
    set pending $waiting
  }

  # Fanout: a net of the layout that the patch loads past the cells' limit gives the patch's loads
  # to buffers of their own, a limit's worth each
  set buffers 0
  dict for {name loads} $eco_patch_loaded {
    set net [$block findNet $name]
    if {[eco_patch_loads $net] <= $eco_max_fanout} { continue }
    set pins {}
    foreach load $loads {
      lassign $load cell pin
      if {[dict exists $on_spare $cell]} { set cell [dict get $on_spare $cell] }
      lappend pins $cell/$pin
    }
    if {$eco_metal_only} {
      error "metal-only ECO: $name would take [llength $pins] patch loads past the fanout limit"
    }
    for {set first 0} {$first < [llength $pins]} {incr first $eco_max_fanout} {
      set last [expr {$first + $eco_max_fanout - 1}]
      insert_buffer -buffer_cell $eco_fanout_buffer -load_pins [get_pins [lrange $pins $first $last]] \
        -buffer_name eco_fanout_$buffers -net_name eco_fanout_${buffers}_net
      incr buffers
    }
  }
  eco_note patch [llength $eco_patch_new] new_cells $used on_spares $placed placed $buffers fanout_buffers
}


# Logic that the moved inputs left without loads, from the nets that they were taken from, for a
# change that may remove cells: the patch leaves it in place by default, so that no start cell
# moves or goes. Antenna diodes on such a net go with its driver.
proc eco_patch_sweep {} {
  global eco_patch_dropped eco_state_cells
  set swept 0
  set nets $eco_patch_dropped
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0 || [eco_patch_loads $net] > 0} { continue }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp $eco_state_cells [$master getName]] || [$inst isDoNotTouch]
          || [string match spare_* [$inst getName]]} { continue }
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ([eco_patch_loads [$iterm getNet]] > 0 || [llength [[$iterm getNet] getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {$loaded} { continue }
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} { continue }
        if {[$iterm isInputSignal]} {
          lappend next $pin_net
        } else {
          lappend eco_patch_dropped $pin_net
          foreach load [$pin_net getITerms] {
            if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
              odb::dbInst_destroy [$load getInst]
            }
          }
        }
      }
      odb::dbInst_destroy $inst
      incr swept
    }
    set nets $next
  }
  foreach net [lsort -unique $eco_patch_dropped] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  eco_note sweep $swept cells
}

# Mean place of the placed cells that share a net with a cell, or empty where none is placed
proc eco_patch_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
      }
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Loads of a net, antenna diodes aside
proc eco_patch_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
  }
  return $loads
}

proc eco_patch_nearest {cells x y} {
  set best ""
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# Metal-only rounds: every cell of the change is a spare of the clusters, rewired. The base layers
# stay as they are, so nothing is added, removed, moved or resized, and no diode is inserted.
set eco_metal_only 0
set eco_spare_families {
  {^sg13g2_nand2_[0-9]+$} {^sg13g2_nor2_[0-9]+$} {^sg13g2_inv_[0-9]+$} {^sg13g2_buf_[0-9]+$}
  {^sg13g2_mux2_[0-9]+$} {^sg13g2_sdfrbpq?_[0-9]+$} {^sg13g2_tiehi$} {^sg13g2_tielo$}
}

proc eco_metal_only {} {
  global eco_metal_only
  set eco_metal_only 1
  eco_patch_begin
  eco_record metal_only spares [llength [eco_free_spares]] free
}

# Spare master that stands for a master of the change: the same function at another drive, or a
# scan flop with its scan pins held for a plain one. Empty where no spare kind fits.
proc eco_spare_master {master spare_masters} {
  global eco_spare_families
  if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} {
    set master [string map {sg13g2_dfrbp sg13g2_sdfrbp} $master]
  }
  foreach family $eco_spare_families {
    if {![regexp $family $master]} { continue }
    foreach spare $spare_masters {
      if {[regexp $family $spare]} { return $spare }
    }
  }
  return ""
}

# Spare cells whose outputs drive nothing
proc eco_free_spares {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_patch_loads [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {!$used} { lappend free $inst }
  }
  return $free
}

# A spare taken by name for a cell of a hand-written patch. It must be free and of the master given.
proc eco_spare {name master} {
  set inst [eco_patch_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco_spare: $name is [[$inst getMaster] getName], not $master"
  }
  if {$inst ni [eco_free_spares]} { error "eco_spare: $name is not free" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
  }
  eco_note spare $name $master
  return $inst
}

# Net of a source: net:NAME, or an output pin cell:NAME/PIN (given a net if it has none)
proc eco_source_net {source} {
  if {[regexp {^net:(.*)$} $source -> name]} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
  }
  return [eco_patch_net $source]
}

# An input pin of a spare or of a layout cell onto the net of a source
proc eco_wire {pin source} {
  set slash [string last / $pin]
  set inst [eco_patch_inst [string range $pin 0 $slash-1]]
  set iterm [$inst findITerm [string range $pin $slash+1 end]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco_wire: $pin is no input pin" }
  set net [eco_source_net $source]
  set before [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
  $iterm disconnect
  $iterm connect $net
  eco_note wire $pin [$net getName] from $before
}

# A new register joins a scan chain between two cells: it takes the next cell's shift input, and
# the next cell takes its output. Any hold cells in front of the next cell's input stay there.
proc eco_scan_insert {flop previous next} {
  set next_input [[eco_patch_inst $next] findITerm SCD]
  set net [$next_input getNet]
  set driver [$net getFirstOutput]
  set source [string map {\\ {}} [[$driver getInst] getName]]
  while {$source ne $previous} {
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
      error "eco_scan_insert: $next does not follow $previous"
    }
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    set source [string map {\\ {}} [[$driver getInst] getName]]
  }
  eco_wire $flop/SCD net:[$net getName]
  eco_wire $next/SCD cell:$flop/Q
  eco_note scan_insert $flop after $previous before $next
}

# The round's cells against the start: any added, removed, moved, turned or resized cell fails a
# metal-only round. Fill counts too, since it is part of the base layers.
proc eco_metal_only_check {eco_start_cells} {
  set now [eco_cells]
  set differ {}
  dict for {name cell} $eco_start_cells {
    if {![dict exists $now $name]} {
      lappend differ "$name removed"
    } elseif {[dict get $now $name] ne $cell} {
      lappend differ "$name changed from $cell to [dict get $now $name]"
    }
  }
  dict for {name cell} $now {
    if {![dict exists $eco_start_cells $name]} { lappend differ "$name added" }
  }
  eco_record metal_only cells_differing [llength $differ]
  if {[llength $differ]} {
    error "metal-only ECO: [llength $differ] cells differ from the start, first [lrange $differ 0 4]"
  }
}
