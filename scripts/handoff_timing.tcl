# Timing of the routed top at one corner under one constraint file, for the hand-off constraints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set folder $::env(OUT)
file mkdir $folder

# Layout and timing views of the corner, with the partition as its abstract
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_lef $::env(ABSTRACT_DIR)/cfar_partition.lef
read_liberty $::env(ABSTRACT_DIR)/cfar_partition_$corner.lib
read_def $::env(DEF)
read_spef $::env(SPEF)

# The committed constraints measure port budgets from the built clock tree; the hand-off ones
# must stand alone, so they get neither the flag nor propagated clocks from here
set committed [expr {[info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""}]
if {$committed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$committed} {
  set_propagated_clock [all_clocks]
}

# Port delays that count from a reference register, with the ports and clock of each
namespace eval handoff {
  variable found {}

  proc record {line command args} {
    variable found
    set clock ""
    set pin ""
    set side ""
    set value ""
    set objects {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -clock { set clock [lindex $args [incr i]] }
        -reference_pin { set pin [get_full_name [lindex $args [incr i]]] }
        -max - -min { set side [string range $word 1 end] }
        -add_delay { }
        default {
          if {[string match -* $word]} {
            error "line $line: option $word is not handled"
          } elseif {$value eq ""} {
            set value $word
          } else {
            set objects $word
          }
        }
      }
    }
    if {$side eq "" || $value eq ""} {
      error "line $line: a delay from a reference must give -max or -min and one value"
    }
    set ports [lmap port $objects { get_full_name $port }]
    lappend found [list delay $line $command $side $value $clock $pin {*}$ports]
  }
}

# Clock latency at a reference register, late and early, from its clock's rising edge
proc reference_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [format %.6f [expr {$late - $edge}]] [format %.6f [expr {$early - $edge}]]]
}

if {$committed} {
  set input [open $::env(SDC)]
  set lines [split [read $input] \n]
  close $input
  set references [open $::env(REFERENCES) w]
  set start 0
  set logical ""
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    set text [lindex $lines [expr {$number - 1}]]
    if {$logical eq ""} {
      set start $number
    }
    if {[regexp {\\$} $text]} {
      append logical [string range $text 0 end-1] " "
      continue
    }
    append logical $text
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $logical -> name clock]} {
      set words [set ::$name]
      if {[llength $words] == 4} {
        set pin [lindex $words 3]
        puts $references [join [list helper $start $name $clock [get_full_name $pin] {*}[reference_arrival $pin $clock]] \t]
      } else {
        puts $references [join [list helper $start $name $clock {} {} {}] \t]
      }
    } elseif {[regexp {^\s*(set_input_delay|set_output_delay)\s+(.*\{\*\}\$\w+.*)$} $logical -> command rest]} {
      uplevel #0 [list eval "::handoff::record $start $command $rest"]
    }
    set logical ""
  }
  foreach entry $::handoff::found {
    puts $references [join $entry \t]
  }
  close $references
}

# Slack at every port and endpoint
set table [open $folder/ports.tsv w]
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  puts $table [join [list $port [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $table
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 6
}
set output [open $folder/setup.end w]
puts $output $text
close $output
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 6
}
set output [open $folder/hold.end w]
puts $output $text
close $output
puts "handoff timing: $::env(SDC) at the $corner corner, tables in $folder"
