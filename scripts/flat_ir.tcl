# Flat static IR drop of dill_cfar with every partition copy's own grid and cells, one case a session
#   CASE=func openroad -no_init -no_splash -exit scripts/flat_ir.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set case [setting CASE func]
set out_dir [setting FLAT_IR_DIR $root/build/own_checks/flat_ir]
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set partition [setting PARTITION cfar_partition]
set top_def [setting TOP_DEF $root/build/dill_cfar/7_eco.def]
# Netlists and parasitics for the shift case are taken from beside each DEF
set partition_def [setting PARTITION_DEF $root/build/$partition/6_final.def]
set partition_lef [setting PARTITION_LEF $root/build/$partition/6_final.lef]
set taps [setting TAPS $root/build/dill_cfar/2_pdn.taps]
set top_power [setting TOP_POWER $root/build/signoff/dill_cfar.full/power/instances.tsv]
set partition_power [setting PARTITION_POWER $root/build/signoff/$partition.full/power/instances.tsv]
# The peak window's power, one table for the top and one for each copy
set peak_dir [setting PEAK_POWER_DIR $root/build/peak_window/power/peak]
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Limits of the specification. Sign-off takes power at the typical corner, so the drop is
# judged against its supply. The peak window is taken at its own power.
set supply_v [setting SUPPLY_V 1.2]
set limit_pct 2.0
set scales {func 1.25 shift 1.25 peak 1.0}

# Power in scan shift, one level a session. Each level's netlist is timed with its parasitics and
# its shift constraints, every register output toggles once a shift cycle (one transition each
# 40 ns), and the timer propagates that activity into the logic and takes each instance's power
# from the Liberty energies. A partition's power serves all four copies, because their shift
# clocks are offset only in phase and a static analysis sees the mean.
if {[setting FLAT_IR_PHASE ""] eq "shift_power"} {
  set level [setting SHIFT_LEVEL $partition]
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
  read_lef $partition_lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib }
  set def [expr {$level eq $partition ? $partition_def : $top_def}]
  read_verilog [file rootname $def].v
  link_design $level
  # The top's ECO round extracts its own result; a partition keeps its routing stage's
  set spef [file rootname $def].spef
  if {![file exists $spef]} { set spef [file dirname $def]/5_route.spef }
  read_spef $spef
  # The top's shift constraints make its shift clocks generated clocks by edges, with which the
  # timer's power analysis gave each register about a thousand times its Liberty power. Its tester
  # clock and the top's own shift clock are therefore defined here as plain clocks of the same
  # period and pulse.
  if {$level eq $partition} {
    read_sdc $root/constraints/$level/shift.sdc
    set clock clk
  } else {
    create_clock -name clk -period 10.0 [get_ports clk]
    create_clock -name shift_clk_top -period 40.0 -waveform {0.0 5.0} \
      [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" u_scan_clocking.u_gate_top*] -filter "direction == output"]
    set clock shift_clk_top
  }
  set_power_activity -pins [all_registers -output_pins] -activity 1.0 -clock [get_clocks $clock] -duty 0.5
  set scene [sta::cmd_scene]
  set output [open [setting SHIFT_POWER $out_dir/shift_$level.tsv] w]
  puts $output "instance\tcell\ttotal_w"
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} { continue }
    puts $output "[get_full_name $cell]\t[get_property $cell ref_name]\t[lindex [sta::instance_power $cell $scene] end]"
  }
  close $output
  exit 0
}

file mkdir $out_dir
set summary [open $out_dir/$case.txt w]
set failed 0
proc result {verdict text} {
  global failed summary
  puts "$verdict $text"
  puts $summary "$verdict $text"
  if {$verdict ne "PASS"} { set failed 1 }
}
proc note {text} {
  global summary
  puts "NOTE $text"
  puts $summary "NOTE $text"
}
proc stop {text} {
  global summary
  result FAIL $text
  close $summary
  exit 1
}
if {![dict exists $scales $case]} { stop "flat_ir $case: unknown case (func, shift or peak)" }
set workload_scale [dict get $scales $case]

# Inputs
if {$case eq "peak"} {
  set inputs [list $top_def $partition_def $partition_lef $taps $peak_dir/top.tsv]
} else {
  set inputs [list $top_def $partition_def $partition_lef $taps $top_power $partition_power]
}
foreach path $inputs {
  if {![file readable $path]} { stop "flat_ir $case inputs: $path is missing" }
}
if {$case eq "shift"} {
  set env(FLAT_IR_PHASE) shift_power
  foreach level [list $partition dill_cfar] {
    set env(SHIFT_LEVEL) $level
    set env(SHIFT_POWER) $out_dir/shift_$level.tsv
    if {[catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $out_dir/shift_$level.log }\
      message]} {
      stop "flat_ir shift power: the timing session of $level failed ($message), see $out_dir/shift_$level.log"
    }
  }
  unset env(FLAT_IR_PHASE)
  set partition_power $out_dir/shift_$partition.tsv
  set top_power $out_dir/shift_dill_cfar.tsv
}

# Views and both levels' layouts. The partition's DEF goes into a chip of its own in the same
# database, so that its cells and vias share the kit's masters with the top.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
read_lef $partition_lef
read_def $top_def
set db [ord::get_db]
set block [ord::get_db_block]
odb::dbChip_create $db [$db getTech] flat_ir_partition
read_def -chip flat_ir_partition $partition_def
set inner [[$db findChip flat_ir_partition] getBlock]
note "flat_ir $case layouts: $top_def with $partition_def in every copy"

# Each copy's cells and supply wires, moved into the top by the copy's placement. The kit's
# orientations here are mirrors only, so a transform is a pair of flips and an origin.
set flips {R0 {0 0} MX {0 1} MY {1 0} R180 {1 1}}
set orients {{0 0} R0 {0 1} MX {1 0} MY {1 1} R180}
proc place_point {x y} {
  global flip_x flip_y origin_x origin_y
  list [expr {$flip_x ? $origin_x - $x : $origin_x + $x}] [expr {$flip_y ? $origin_y - $y : $origin_y + $y}]
}
set supplies {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$inner findNet $name] eq "NULL"} { stop "flat_ir $case: no net $name at both levels" }
  dict set supplies $name $net
}
set copies [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} { continue }
  set inst
}]
if {[llength $copies] != 4} { stop "flat_ir $case: [llength $copies] copies of $partition in $top_def, not 4" }
set via_copies {}
foreach copy $copies {
  set prefix [$copy getName]
  lassign [dict get $flips [$copy getOrient]] flip_x flip_y
  lassign [$copy getOrigin] origin_x origin_y
  foreach inst [$inner getInsts] {
    set new [odb::dbInst_create $block [$inst getMaster] $prefix/[$inst getName]]
    lassign [dict get $flips [$inst getOrient]] inner_x inner_y
    $new setOrient [dict get $orients [list [expr {$flip_x ^ $inner_x}] [expr {$flip_y ^ $inner_y}]]]
    $new setOrigin {*}[place_point {*}[$inst getOrigin]]
    $new setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $supplies [$net getName]]} {
        [$new findITerm [[$iterm getMTerm] getName]] connect [dict get $supplies [$net getName]]
      }
    }
  }
  foreach name {VDD VSS} {
    set wire [odb::dbSWire_create [dict get $supplies $name] ROUTED]
    foreach inner_wire [[$inner findNet $name] getSWires] {
      foreach box [$inner_wire getWires] {
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          lassign [place_point {*}[$box getViaXY]] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set inner_via [$box getBlockVia]
            set via_name flat_ir_[$inner_via getName]
            if {![dict exists $via_copies $via_name]} {
              set via [odb::dbVia_create $block $via_name]
              $via setViaGenerateRule [$inner_via getViaGenerateRule]
              $via setViaParams [$inner_via getViaParams]
              dict set via_copies $via_name $via
            }
            set via [dict get $via_copies $via_name]
          }
          odb::dbSBox_create $wire $via $x $y $shape
        } else {
          lassign [place_point [$box xMin] [$box yMin]] x1 y1
          lassign [place_point [$box xMax] [$box yMax]] x2 y2
          odb::dbSBox_create $wire [$box getTechLayer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
            [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] $shape
        }
      }
    }
  }
}
set copy_names [lmap copy $copies { $copy getName }]
foreach copy $copies { odb::dbInst_destroy $copy }
note "flat_ir $case flat database: [llength [$block getInsts]] instances, $partition replaced by its contents in\
  [join $copy_names {, }]"

# Instance power, the partition's for every copy: in func each level's own sign-off figures, in
# shift those of the sessions above, both scaled by the specification's factor. In peak each copy
# has its own table from the window, since the copies work on different lines.
proc read_power {path} {
  set input [open $path]
  gets $input header
  set column [lsearch -exact [split $header \t] total_w]
  if {$column < 0} { error "$path has no total_w column" }
  set rows {}
  set number 1
  while {[gets $input line] >= 0} {
    incr number
    set fields [split $line \t]
    set watts [lindex $fields $column]
    if {![string is double -strict $watts]} { error "$path line $number has no power: $line" }
    dict set rows [lindex $fields 0] $watts
  }
  close $input
  if {![dict size $rows]} { error "$path holds no instance" }
  return $rows
}
set powers {}
if {[catch {
  if {$case eq "peak"} {
    set top_power $peak_dir/top.tsv
    foreach prefix $copy_names {
      if {![file readable $peak_dir/$prefix.tsv]} { error "$peak_dir/$prefix.tsv is missing" }
      dict for {name watts} [read_power $peak_dir/$prefix.tsv] { dict set powers $prefix/$name $watts }
    }
  } else {
    set inner_rows [read_power $partition_power]
    foreach prefix $copy_names {
      dict for {name watts} $inner_rows { dict set powers $prefix/$name $watts }
    }
  }
  dict for {name watts} [read_power $top_power] {
    if {$name ni $copy_names} { dict set powers $name $watts }
  }
} message]} {
  stop "flat_ir $case power: $message"
}
# The layout's names carry DEF escapes, the power reports' do not
set layout_names {}
foreach inst [$block getInsts] { dict set layout_names [string map {\\ {}} [$inst getName]] [$inst getName] }
set total 0.0
set unmatched {}
set unmatched_w 0.0
dict for {name watts} $powers {
  if {![dict exists $layout_names $name]} {
    if {$watts > 0} {
      lappend unmatched $name
      set unmatched_w [expr {$unmatched_w + $watts}]
    }
    continue
  }
  set scaled [expr {$watts * $workload_scale}]
  set_pdnsim_inst_power -inst [dict get $layout_names $name] -power $scaled
  set total [expr {$total + $scaled}]
}
if {![llength $unmatched]} {
  result PASS [format "flat_ir %s power: %.1f mW on %d instances (%.2f times the %s figures), every instance with\
    power found in the layout" $case [expr {$total * 1e3}] [dict size $powers] $workload_scale $case]
} else {
  result FAIL [format "flat_ir %s power: %d instances with %.2f mW are not in the layout (%s)" $case\
    [llength $unmatched] [expr {$unmatched_w * 1e3}] [join [lrange $unmatched 0 4] {, }]]
}

# Feed points: the top's taps, a 2 um square on the grid's top layer for each. The analysis
# takes its sources on the top layer only, so a tap on any other layer fails.
set text [read [set input [open $taps]]]
close $input
set sources {}
foreach {-> name points} [regexp -all -inline {sources\.(\w+) = \[([^\n]*)\]} $text] {
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    dict lappend sources $name [list $layer $x $y]
  }
}

# Drop per rail, each from its taps only
foreach name {VDD VSS} {
  if {![dict exists $sources $name] || [llength [dict get $sources $name]] != 10} {
    result FAIL "flat_ir $case $name: $taps does not give ten taps for $name"
    continue
  }
  set vsrc $out_dir/${case}_$name.vsrc
  set volts [expr {$name eq "VDD" ? $supply_v : 0.0}]
  set layers [lsort -unique [lmap tap [dict get $sources $name] { lindex $tap 0 }]]
  if {$layers ne "TopMetal2"} {
    result FAIL "flat_ir $case $name: taps on [join $layers {, }], not on TopMetal2 alone"
    continue
  }
  set output [open $vsrc w]
  foreach tap [dict get $sources $name] {
    lassign $tap layer x y
    puts $output "$x,$y,2.0,$volts"
  }
  close $output
  set_pdnsim_net_voltage -net $name -voltage $volts
  set voltages $out_dir/${case}_$name.voltage.csv
  if {[catch {
    analyze_power_grid -net $name -vsrc $vsrc -voltage_file $voltages -error_file $out_dir/${case}_$name.error.rpt
  } message]} {
    result FAIL "flat_ir $case $name: the analysis failed: $message"
    continue
  }
  set errors $out_dir/${case}_$name.error.rpt
  if {[file exists $errors] && [file size $errors] > 0} {
    result FAIL "flat_ir $case $name: parts of the grid or instances are not connected, see $errors"
  }
  set worst_drop -1.0
  set input [open $voltages]
  gets $input
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$name eq "VDD" ? $supply_v - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_line $line
    }
  }
  close $input
  if {$worst_drop < 0} {
    result FAIL "flat_ir $case $name: $voltages holds no node"
    continue
  }
  set percent [expr {100.0 * $worst_drop / $supply_v}]
  result [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}] [format "flat_ir %s %s: drop %.3f %% (%.2f mV of %.2f V)\
    at %s, limit %.1f %%" $case $name $percent [expr {$worst_drop * 1e3}] $supply_v $worst_line $limit_pct]
}

close $summary
exit $failed
