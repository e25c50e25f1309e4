# Picture of an ECO region from a DEF, for openroad -gui run with QT_QPA_PLATFORM=offscreen.
# Environment: DEF, PNG, LEFS (the partition's abstract), AREA ("x0 y0 x1 y1" in um) and CELLS,
# whose signal nets are highlighted with the cells.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x{32,48}_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and their nets
set block [ord::get_db_block]
set nets {}
foreach name $::env(CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_picture: no cell $name" }
  select -type Inst -name $name -highlight 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
  }
}
foreach net [dict keys $nets] {
  select -type Net -name $net -highlight 0
}
puts "eco_picture: [llength $::env(CELLS)] cells, [dict size $nets] nets"

save_image -area $::env(AREA) -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1800}] \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  $::env(PNG)
