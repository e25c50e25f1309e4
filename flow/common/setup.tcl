# Kit views by corner, wire parasitics and the stage's input, shared by every level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(LEVEL)
if {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
}

# The SRAM views have their fast corner at -55 C, the cells theirs at -40 C
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
foreach each [expr {[info exists corners] ? $corners : $corner}] {
  if {![dict exists $cell_corners $each]} {
    error "setup.tcl: unknown corner $each (slow, typ or fast)"
  }
}
set kit_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Hardened blocks of lower levels, from their abstract views
set blocks {}
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
  foreach lef [lsort [glob -nocomplain $::env(ABSTRACT_DIR)/*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name ne $level} {
      dict set blocks $name $lef
    }
  }
}

# Physical views, or the stage's input database, which carries its own
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach sram $kit_srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  dict for {name lef} $blocks {
    read_lef $lef
  }
}

# Timing views of one corner: the cells, the SRAMs and the hardened blocks
proc kit_liberty {corner} {
  global kit cell_corners sram_corners kit_srams blocks
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach sram $kit_srams {
    lappend files $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
  }
  dict for {name lef} $blocks {
    set view [file dirname $lef]/${name}_$corner.lib
    if {![file exists $view]} {
      error "setup.tcl: $name has a LEF but no $corner timing view ($view)"
    }
    lappend files $view
  }
  return $files
}

# One corner, or several where the stage sets corners before this file is sourced
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach each $corners {
    foreach file [kit_liberty $each] {
      read_liberty -corner $each $file
    }
  }
} else {
  if {[info exists corners]} {
    set corner [lindex $corners 0]
  }
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
}

# Netlist, for the first stage only
if {![info exists ::env(IN_DB)] || $::env(IN_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $level
}

# Wire parasitics from the kit's flow platform, the same rules for every corner
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells that repair and placement must not add. Latches, clock gates and scan flops come only
# from the netlist and the scan swap, and a stage's hold repair frees the delay cells for itself.
set_dont_use {
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
  sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Hook of the tools folder for this level and stage, where there is one. It holds what only the
# layout tool itself understands, such as the checks by which a stage ends.
if {![info exists stage] && [info exists ::env(OUT_DB)]} {
  set stage [file rootname [file tail $::env(OUT_DB)]]
}
if {[info exists stage]} {
  set hook [file normalize [file dirname [info script]]/../../tools/hooks/$level/$stage.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}
