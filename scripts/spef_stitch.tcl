# Parasitics of dill_cfar's nets across the partition pins, for timing both levels as one design.
# Sourced by the flat timing check and the views; the caller sets 'copies' (the partition
# instances) in the global namespace.

# Parasitics across partition pins. The top's SPEF ends each such net at the pin and the
# partition's begins it there, and the timer joins neither to the other, so the wire inside the
# partition would be left out, the clock pin's among them. Each such net of the top is written
# again with the inside wire of every copy it reaches, joined at a node in place of the pin.
# Coupling capacitance becomes capacitance to ground, as the timer takes it anyway.
proc spef_nets {path keep} {
  set names {}
  set nets {}
  set input [open $path]
  set section header
  set header {}
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} { set section names; continue }
    if {[string match "\\*D_NET *" $line]} {
      set section net
      lassign [regexp -all -inline {\S+} $line] -> net total
      set block [dict create name $net total $total conn {} cap {} res {}]
      set part conn
      continue
    }
    switch -- $section {
      header { if {[string match "\\**" $line]} { lappend header $line } }
      names { if {[regexp {^(\*[0-9]+) (.+)$} $line -> index name]} { dict set names $index $name } }
      net {
        switch -glob -- $line {
          "\\*CONN" { set part conn }
          "\\*CAP" { set part cap }
          "\\*RES" { set part res }
          "\\*END" {
            if {[{*}$keep $block $names]} { dict set nets [dict get $block name] $block }
            set section between
          }
          default { if {[string trim $line] ne ""} { dict lappend block $part $line } }
        }
      }
    }
  }
  close $input
  return [list $header $names $nets]
}
proc spef_name {token names} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $token -> index rest] && [dict exists $names $index]} {
    return [dict get $names $index]$rest
  }
  return $token
}
proc has_port {block names} {
  foreach line [dict get $block conn] {
    if {[string match "\\*P *" $line]} { return 1 }
  }
  return 0
}
proc reaches_copy {block names} {
  global copies
  foreach line [dict get $block conn] {
    if {[regexp {^\*I (\S+):\S+ } $line -> instance] && [spef_name $instance $names] in $copies} { return 1 }
  }
  return 0
}
# A node of a net: its own internal node, a pin of a copy, or any other pin
proc node_kind {token net names} {
  global copies
  set name [spef_name $token $names]
  if {![regexp {^(.*):([^:]+)$} $name -> prefix suffix]} { return [list port $name] }
  if {$token eq $net || [spef_name [lindex [split $token :] 0] $names] eq [spef_name $net $names]} {
    return [list internal $suffix]
  }
  if {$prefix in $copies} { return [list copy $prefix $suffix] }
  return [list pin $name]
}
proc fields {line} { regexp -all -inline {\S+} $line }
proc stitched_net {block top_names inner inner_names} {
  set net [dict get $block name]
  set name [spef_name $net $top_names]
  set total [dict get $block total]
  set conn {}
  set cap {}
  set res {}
  set joins {}

  # Top side: the copies' pins become joints
  foreach line [dict get $block conn] {
    set words [fields $line]
    set kind [node_kind [lindex $words 1] $net $top_names]
    if {[lindex $kind 0] eq "copy"} {
      dict set joins "[lindex $kind 1] [lindex $kind 2]" [expr {900000 + [dict size $joins]}]
      continue
    }
    lappend conn [join [lreplace $words 1 1 [spef_name [lindex $words 1] $top_names]]]
  }
  set top_node [list apply {{token net names joins name} {
    set kind [node_kind $token $net $names]
    switch [lindex $kind 0] {
      internal { return "$name:[lindex $kind 1]" }
      copy { return "$name:[dict get $joins "[lindex $kind 1] [lindex $kind 2]"]" }
      default { return [lindex $kind 1] }
    }
  }}]
  foreach line [dict get $block cap] {
    set words [fields $line]
    lappend cap "[{*}$top_node [lindex $words 1] $net $top_names $joins $name] [lindex $words end]"
  }
  foreach line [dict get $block res] {
    set words [fields $line]
    lappend res "[{*}$top_node [lindex $words 1] $net $top_names $joins $name]\
      [{*}$top_node [lindex $words 2] $net $top_names $joins $name] [lindex $words 3]"
  }

  # Partition side: each copy's inside wire, its port node on the joint
  set offset 0
  dict for {key joint} $joins {
    lassign $key copy port
    incr offset 1000000
    if {![dict exists $inner $port]} {
      error "$name reaches $copy/$port, which has no net in the partition's parasitics"
    }
    set wire [dict get $inner $port]
    set inner_net [dict get $wire name]
    set total [expr {$total + [dict get $wire total]}]
    set inner_node [list apply {{token net names copy port joint offset name} {
      if {$token eq $port} { return "$name:$joint" }
      set kind [node_kind $token $net $names]
      switch [lindex $kind 0] {
        internal { return "$name:[expr {$offset + [lindex $kind 1]}]" }
        port { return "$name:$joint" }
        default { return "$copy/[lindex $kind end]" }
      }
    }}]
    foreach line [dict get $wire conn] {
      set words [fields $line]
      if {[lindex $words 0] eq "*I"} {
        lappend conn [join [lreplace $words 1 1 "$copy/[spef_name [lindex $words 1] $inner_names]"]]
      }
    }
    foreach line [dict get $wire cap] {
      set words [fields $line]
      lappend cap "[{*}$inner_node [lindex $words 1] $inner_net $inner_names $copy $port $joint $offset $name]\
        [lindex $words end]"
    }
    foreach line [dict get $wire res] {
      set words [fields $line]
      lappend res "[{*}$inner_node [lindex $words 1] $inner_net $inner_names $copy $port $joint $offset $name]\
        [{*}$inner_node [lindex $words 2] $inner_net $inner_names $copy $port $joint $offset $name] [lindex $words 3]"
    }
  }
  set text "*D_NET $name $total\n*CONN\n[join $conn \n]\n*CAP\n"
  set index 0
  foreach line $cap { append text "[incr index] $line\n" }
  append text "*RES\n"
  set index 0
  foreach line $res { append text "[incr index] $line\n" }
  return "$text*END\n"
}

# Writes the top's nets across partition pins, joined to every copy's inside wire, to out, with the
# top's SPEF header, and returns how many were written
proc write_stitched_spef {partition_spef top_spef out} {
  lassign [spef_nets $partition_spef has_port] -> inner_names inner_nets
  set inner {}
  dict for {net wire} $inner_nets {
    foreach line [dict get $wire conn] {
      if {[regexp {^\*P (\S+) } $line -> port]} { dict set inner $port $wire }
    }
  }
  lassign [spef_nets $top_spef reaches_copy] header top_names crossing_nets
  set output [open $out w]
  puts $output [join $header \n]
  dict for {net block} $crossing_nets { puts -nonewline $output [stitched_net $block $top_names $inner $inner_names] }
  close $output
  return [dict size $crossing_nets]
}
