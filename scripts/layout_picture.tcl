# Picture of a layout from its DEF, for openroad -gui run with QT_QPA_PLATFORM=offscreen.
# Environment: DEF, PNG, and optionally LEFS (further LEF files, such as a partition's abstract),
# WIDTH in pixels and SUPPLY=1 to draw the power grid.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x{32,48}_c2_bm_bist.lef] {
  read_lef $lef
}
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set supply [expr {[info exists ::env(SUPPLY)] && $::env(SUPPLY)}]
save_image -width $width \
  -display_option [list Nets/Power $supply] -display_option [list Nets/Ground $supply] \
  -display_option {Misc/Instances/Names false} \
  $::env(PNG)
