# Spine scan chains of the routed top, written for the repaired netlist: each
# scan flop with its cell and the flop or port that feeds its scan input, and
# the flop that feeds each of the spine's scan outputs. Repair put buffers and
# inverter pairs into some links, which are traced through. A link may start
# at a slice's scan output. Scan outputs of the top that a slice drives alone
# are left to the netlist.

read_db $::env(REPAIR_START_DB)
set block [ord::get_db_block]

proc link_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan link [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list slice [$inst getName] [[$driver getMTerm] getName]]
    }
    if {[string match TIE* $master]} {
      return [list tie [$inst getName]]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match SDFH* $master] || [[$driver getMTerm] getName] ne "QN" || $inversions % 2} {
      error "scan link [$net getName] starts at [$inst getName] ($master) with $inversions inversions"
    }
    return [list flop [$inst getName]]
  }
}

# Spare flops, whose scan inputs are tied, stay out of the chains
set file [open $::env(REPAIR_CHAINS) w]
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  set source [link_source [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "tie"} {
    incr spares
    continue
  }
  puts $file [list flop [$inst getName] $master $source]
  incr flops
}
set outputs 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set source [link_source [$bterm getNet]]
  if {[lindex $source 0] ne "slice"} {
    puts $file [list output [$bterm getName] $source]
    incr outputs
  }
}
close $file
puts "repair: $flops scan flops, $spares spare flops and $outputs spine scan outputs in the start database"
