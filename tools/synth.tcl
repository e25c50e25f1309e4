# Synthesis of one level with gatesyn (run by tools/tools.mk)
set level $::env(LEVEL)
set output $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
# The partition's timing view at the top, once its layout has written one
if {$level eq "dill_cfar" && [info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
    puts "synth.tcl: cfar_partition timed by $::env(PARTITION_LIB)"
} elseif {$level eq "dill_cfar"} {
    puts "synth.tcl: cfar_partition has no timing view yet, so its pins are timed by the black-box estimate"
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells that synthesis must not pick. Clock gates and the lockup latch appear only where the wrappers
# instantiate them, scan flops come with the scan swap and delay cells with hold repair.
# sg13g2_dfrbp_2 is barred as in the kit's own flow platform.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler*
    sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
    sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers pair by name with the RTL, in their own polarity
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources in the order of the file list
set sources {}
set list [open $::env(FILE_LIST)]
foreach line [split [read $list] \n] {
    regsub {//.*} $line {} line
    foreach word $line {
        if {[string match +* $word] || [string match -* $word]} {
            error "synth.tcl: option $word in $::env(FILE_LIST) is not handled"
        }
        lappend sources $word
    }
}
close $list
set options [list -top $::env(TOP)]
if {$level eq "dill_cfar"} {
    lappend options -blackbox cfar_partition
}
if {$level eq "cfar_partition" && [info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend options -parameter LANES=$::env(LANES)
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The top's scan segment is stitched in layout. Until then scan_out comes straight from the lockup
# latches, which open at mid-cycle, so synthesis leaves these ports untimed.
if {$level eq "dill_cfar"} {
    set_false_path -to [get_ports scan_out*]
}

# Kit cells that the wrappers place (clock gates, clock mux, lockup latches) stay as written
set placed [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*"]
puts "synth.tcl: [llength $placed] kit cells instantiated in the RTL kept"
if {[llength $placed]} {
    set_dont_touch $placed
}

# The constraints derate late paths by 5%, which the layout estimate leaves out unless told
set_layout_estimate -figures {derate 0.05}
synthesize -stages $output/stages

# Reports
report_results > $output/results.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_cell_usage > $output/cells.txt
write_netlist $output/$level.v
