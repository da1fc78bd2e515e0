# Scan chains of the closed slice, written for the ECO's netlist: each scan
# flop with its cell and the flop or port that feeds its scan input, and the
# flop that feeds each scan output. Repair put buffers and inverter pairs into
# some links, which are traced through.

read_db $::env(ECO_START_DB)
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

set file [open $::env(ECO_CHAINS) w]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    puts $file [list flop [$inst getName] $master [link_source [[$inst findITerm SI] getNet]]]
    incr flops
  }
}
set outputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $file [list output [$bterm getName] [link_source [$bterm getNet]]]
    incr outputs
  }
}
close $file
puts "eco: $flops scan flops and $outputs scan outputs in the closed slice"
