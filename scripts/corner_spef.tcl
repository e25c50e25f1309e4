# Parasitics of a routed level at the slow, typical and fast corners
set stage views
source [file dirname [file normalize [info script]]]/../flow/common/setup.tcl

set folder $::env(SPEF_DIR)
file mkdir $folder
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set nominal $folder/${level}_typ.spef
write_spef $nominal

# The corners scale the extracted capacitance as the sign-off's own extraction does, 12% up at the
# slow corner and 12% down at the fast one, with resistance nominal. The scale goes into the
# header's capacitance unit, so every value stays as extracted.
set input [open $nominal]
set text [read $input]
close $input
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled] != 1} {
    error "corner_spef.tcl: $nominal has no '*C_UNIT 1 PF' line"
  }
  set output [open $folder/${level}_$corner.spef w]
  puts -nonewline $output $scaled
  close $output
}
puts "corner_spef: $folder/${level}_{slow,typ,fast}.spef from [file tail $::env(IN_DB)]"
