# Scan netlist of the repaired RTL. Every flop that the start database holds
# becomes its scan cell here, in the same place of the same chain, so that the
# patch leaves the chains alone. A flop whose kind changed comes out of
# synthesis under a new name and takes the place of its old one. A flop that
# the repair removes is bridged, and a new flop joins the chain right after the
# flop whose name it shares most of.

foreach lef $::env(REPAIR_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(REPAIR_NETLIST)
link_design stonefish_zsd

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set file [open $::env(REPAIR_CHAINS)]
set chains [split [string trim [read $file]] \n]
close $file

# The cell of a flop is swapped, its nets kept
proc make_scan_flop {name master} {
  global block db scan_enable
  set inst [$block findInst $name]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

proc scan_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "repair: flop [$inst getName] is a $master, which has no scan twin here"
  }
  return SDFHx${size}_ASAP7_75t_$vt
}

# Register name without the kind that synthesis appends
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {}
}

# Plain flops of the netlist that no chain names yet. The reset
# synchronizers' first stages stay out of the chains.
proc plain_flops {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
      lappend flops [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match {u_*reset_sync/meta_stage*} [$inst getName]]} {
      error "repair: [$inst getName] is a $master outside the chains"
    }
  }
  return $flops
}

# Source of each scan input and output
set sources {}
set removed {}
foreach line $chains {
  lassign $line kind name master source
  if {$kind eq "output"} {
    dict set sources $name $master
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  } else {
    make_scan_flop $name $master
  }
  dict set sources $name $source
}

# Flops renamed by a change of kind take the old flop's link and its sink
set added [plain_flops]
set renamed 0
foreach name $removed {
  set matches [lmap flop $added {
    if {[register_name $flop] ne [register_name $name]} continue
    set flop
  }]
  if {[llength $matches] != 1} {
    continue
  }
  set flop [lindex $matches 0]
  make_scan_flop $flop [scan_master [$block findInst $flop]]
  dict set sources $flop [dict get $sources $name]
  dict for {sink source} $sources {
    if {$source eq [list flop $name]} {
      dict set sources $sink [list flop $flop]
    }
  }
  dict unset sources $name
  set removed [lsearch -all -inline -exact -not $removed $name]
  set added [lsearch -all -inline -exact -not $added $flop]
  incr renamed
  puts "repair: $flop takes the chain place of $name"
}

# Chains close over the flops that the repair removes
foreach name $removed {
  set before [dict get $sources $name]
  dict for {sink source} $sources {
    if {$source eq [list flop $name]} {
      dict set sources $sink $before
    }
  }
  dict unset sources $name
  puts "repair: chain bridged over $name"
}

# New flops
proc shared_length {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

set tails {}
foreach name [lsort -dictionary $added] {
  make_scan_flop $name [scan_master [$block findInst $name]]
  set best ""
  set best_length -1
  dict for {sink source} $sources {
    if {[string match scan_out* $sink] || $sink in $added} {
      continue
    }
    set length [shared_length $name $sink]
    if {$length > $best_length} {
      set best $sink
      set best_length $length
    }
  }
  # The flop goes after its neighbour and the new flops that follow it
  set previous $best
  if {[dict exists $tails $best]} {
    set previous [dict get $tails $best]
  }
  dict for {sink source} $sources {
    if {$source eq [list flop $previous]} {
      dict set sources $sink [list flop $name]
    }
  }
  dict set sources $name [list flop $previous]
  dict set tails $best $name
  puts "repair: new scan flop $name follows $previous"
}

# Links
proc flop_output {name} {
  global block
  set output [[$block findInst $name] findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_link_$name"]
  }
  return [$output getNet]
}

proc slice_output {name pin} {
  global block
  set output [[$block findInst $name] findITerm $pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_link_${name}_$pin"]
  }
  return [$output getNet]
}

dict for {sink source} $sources {
  lassign $source kind from pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $from] getNet]
  } elseif {$kind eq "slice"} {
    set net [slice_output $from $pin]
  } else {
    set net [flop_output $from]
  }
  if {[string match scan_out* $sink]} {
    # The RTL ties the spine's scan outputs low, or takes them from a slice
    set port [$block findBTerm $sink]
    set tie [$port getNet]
    $port disconnect
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1 \
        && [string match TIE* [[[[lindex [$tie getITerms] 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    $port connect $net
  } else {
    [[$block findInst $sink] findITerm SI] connect $net
  }
}

puts "repair: [llength $added] new scan flops, $renamed renamed, [llength $removed] removed"
write_verilog $::env(REPAIR_SCAN_NETLIST)
