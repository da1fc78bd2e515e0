# Metal revision of the grade top: the ID register reads version 2, made
# with spares on the base's routed database

read_db $::env(METAL_START_DB)
source [file join [file dirname [info script]] .. .. scripts metal_eco.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set start_places [cell_places]
global_route -start_incremental

# ID of the base and of the revision
set identity_before 0x5A5D0108
set identity_after 0x5A5D0208

# Read mux of hrdata
# Every port has its buffer, and the logic gate behind it gives the bit. The
# result is that gate, its output net and the pin on that net that leads to
# the port.
proc read_gate {bit} {
  global block
  set bterm [$block findBTerm "hrdata\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "metal: no port hrdata\[$bit\]"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    error "metal: hrdata\[$bit\] has no port buffer"
  }
  lassign [logic_net [[$driver getInst] findITerm A]] net load
  return [list [[net_driver $net] getInst] $net $load]
}

# The ID select is the net that feeds the gates of exactly those bits of
# 31:8 that the old ID sets. The low byte also carries the status register,
# whose bits share gates with ID's.
set ones {}
for {set bit 8} {$bit < 32} {incr bit} {
  set gates($bit) [lindex [read_gate $bit] 0]
  if {($identity_before >> $bit) & 1} {
    lappend ones $bit
  }
}
set select ""
foreach iterm [input_pins $gates(8)] {
  set net [$iterm getNet]
  set fed {}
  for {set bit 8} {$bit < 32} {incr bit} {
    foreach pin [input_pins $gates($bit)] {
      if {[$pin getNet] eq $net} {
        lappend fed $bit
        break
      }
    }
  }
  if {$fed eq $ones} {
    set select $net
    break
  }
}
if {$select eq ""} {
  error "metal: no net of the base selects ID alone"
}
puts "metal: [$select getName] selects ID, feeding hrdata bits $ones"

# Bits that change
# A bit that ID no longer sets takes its select pin from a tie-low net. A
# bit that it newly sets gets a spare OR2 between its gate and the port
# buffer, with the select as the second input.
set changes [expr {$identity_before ^ $identity_after}]
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($changes >> $bit) & 1)} {
    continue
  }
  lassign [read_gate $bit] gate net load
  lassign [cell_centre $gate] x y
  if {($identity_after >> $bit) & 1} {
    set or_gate [take_spare OR2x2_ASAP7_75t_R $x $y "hrdata\[$bit\] set by ID"]
    set merged [new_net metal_hrdata_$bit]
    move_pin [$or_gate findITerm A] $net
    move_pin [$or_gate findITerm B] $select
    move_pin $load $merged
    move_pin [$or_gate findITerm Y] $merged
  } else {
    set pins {}
    foreach iterm [input_pins $gate] {
      if {[$iterm getNet] eq $select} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} {
      error "metal: [$gate getName] takes the ID select on [llength $pins] pins, where it must on one"
    }
    move_pin [lindex $pins 0] [nearest_tie_low $x $y]
  }
}

# Routing of the touched nets
route_touched M2 M7 $::env(METAL_REPORTS)/route_drc.rpt
finish_change $start_places $::env(METAL_REPORTS)
write_db $::env(METAL_DB)
