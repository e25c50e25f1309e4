# dill_cfar placement: the spine's logic, design repair and placed timing at the slow corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl

# Placement is timed in the functional mode at the slow corner
set functional [lsearch -inline -glob $::env(SDC) */func.sdc]
if {$functional eq ""} {
  error "no func.sdc in SDC ($::env(SDC))"
}
read_sdc $functional

# Global placement, then the scan chains stitched by location
global_placement -timing_driven -density $place_density
source $flow_dir/../scan/stitch.tcl

# Spare cells, after the stitch so that no chain takes their flops: clusters of about 1% of the cell
# area on a grid over the spine's rows, clear of the partitions, the queue SRAMs, their halos and
# pin fields, the channels and the magnitude port strip. The logic cells are kept from repair by
# dont_touch. The flop is left free, because the tree builder stops at a dont_touch register, and
# its clock is tied low instead.
source $flow_dir/../common/spare_cells.tcl
lassign [spare_cluster_size $spare_cells] cluster_width cluster_area
set clusters [expr {max(1, int(round($spare_area_share * [dict get [design_area] cell_area_um2] / $cluster_area)))}]
set keep_outs [spare_keep_outs $spare_pin_clearance]
lassign [spare_grid $clusters $cluster_width $keep_outs] pitch columns lines sites
set index 0
foreach site $sites {
  foreach inst [spare_cluster $spare_prefix$index $site $spare_cells] {
    if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
  }
  incr index
}
report_spare_cells 3_place $spare_prefix $pitch $columns $lines
estimate_parasitics -placement

# Port buffers and design repair. The functional constraints hold scan_mode and scan_en at 0,
# which would leave both without a port buffer and scan_en's loads without a buffer tree, so the
# case is lifted for these steps.
unset_case_analysis [get_ports "scan_mode $scan_enable_port"]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports "scan_mode $scan_enable_port"]

# Each input port's first cell takes the master, place and orientation that release 1.1 has, and
# keeps them, with its port net, through every later repair. The abstract LEF's antenna figures of
# an input pin come from that cell and the wire to it, so the chip's LEF stays release 1.1's.
proc port_buffer {port master x y orientation} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] != 1} { error "port plan: $port drives [llength $loads] cells, one expected" }
  set inst [lindex $loads 0]
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
  $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orientation]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
source $flow_dir/port_buffers.tcl

# Legalization
detailed_placement
check_placement -verbose
global_connect
foreach net $supply_nets {
  check_power_grid -net $net -dont_require_terminals
}

# Placed timing
estimate_parasitics -placement
report_stage_timing 3_place

write_stage
