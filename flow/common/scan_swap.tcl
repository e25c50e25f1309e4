# Scan flop swap by odb, for any level

# Replaces every flop whose master is a key of twins by its scan twin under the same name, keeps
# its connections, and joins SCE to enable_net and SCD to low_net. Masters differ in their pins, so
# each flop is made anew rather than swapped in place. Returns the number of flops swapped.
proc swap_scan_flops {twins enable_net low_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters [dict create]
  dict for {plain twin} $twins {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "swap_scan_flops: no master $twin"
    }
    dict set masters $plain $master
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $masters $plain]} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [dict get $masters $plain] "${name}.scan_swap"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SCE] connect $enable_net
    [$scan findITerm SCD] connect $low_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  return $swapped
}
