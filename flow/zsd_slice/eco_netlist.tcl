# Scan netlist of the changed RTL. Every flop that the closed slice holds
# becomes its scan cell there, in the same place of the same chain, so that
# the patch leaves the chains alone. A new flop joins the chain right after
# the closed slice's flop whose name it shares most of, which keeps the
# number of chains.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design zsd_slice

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set file [open $::env(ECO_CHAINS)]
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

# Chains close over the flops that the change removes
foreach name $removed {
  set before [dict get $sources $name]
  dict for {sink source} $sources {
    if {$source eq [list flop $name]} {
      dict set sources $sink $before
    }
  }
  dict unset sources $name
}

# New flops
proc shared_length {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

set added {}
set tails {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend added [$inst getName]
  }
}
foreach name [lsort -dictionary $added] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "eco: new flop $name is a $master, which has no scan twin here"
  }
  make_scan_flop $name SDFHx${size}_ASAP7_75t_$vt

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
  puts "eco: new scan flop $name follows $previous"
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

dict for {sink source} $sources {
  lassign $source kind from
  if {$kind eq "port"} {
    set net [[$block findBTerm $from] getNet]
  } else {
    set net [flop_output $from]
  }
  if {[string match scan_out* $sink]} {
    # The RTL ties the scan outputs low
    set port [$block findBTerm $sink]
    set tie [$port getNet]
    $port disconnect
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    $port connect $net
  } else {
    [[$block findInst $sink] findITerm SI] connect $net
  }
}

puts "eco: [llength $added] new scan flops, [llength $removed] flops removed"
write_verilog $::env(ECO_SCAN_NETLIST)
