# Metal revision of the grade slice: STEAL_THRESHOLD resets to 8, made with
# spares on the base's routed database

read_db $::env(METAL_START_DB)
source [file join [file dirname [info script]] .. .. scripts metal_eco.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set start_places [cell_places]
global_route -start_incremental

# Bit 3 of the threshold register
# Synthesis keeps each register's polarity and the scan swap keeps D, so the
# flop stores the bit itself (QN is its complement) and reset must drive D
# to 1. Its logic gate ANDs the write data with the released reset and a
# third input that is high in reset or on a write. The reset's pin is tied
# high and the data pin takes the data or the reset from a spare OR2, so the
# address decode, the slice's tightest configuration path, gains no gate and
# the hold buffers after the gate stay on every path.
set flop [find_inst {u_config.steal_threshold\\\[3\\\]*}]
lassign [logic_net [$flop findITerm D]] data_net data_load
set gate [[net_driver $data_net] getInst]
lassign [cell_centre $gate] x y
puts "metal: [$flop getName] takes its next value from [$gate getName] ([[$gate getMaster] getName]) on [$data_net getName]"

set reset_flop [find_inst {reset$_*}]
set reset_pin ""
set write_pin ""
foreach iterm [input_pins $gate] {
  set net [$iterm getNet]
  lassign [net_source $net] source inversions
  if {$source ne "" && [$source getInst] eq $reset_flop && [[$source getMTerm] getName] eq "QN" && $inversions % 2 == 0} {
    set reset_pin $iterm
  }
  if {[source_port $net] eq "cfg_wdata\[3\]"} {
    set write_pin $iterm
  }
}
if {$reset_pin eq "" || $write_pin eq ""} {
  error "metal: [$gate getName] lacks the released reset or the write data cfg_wdata\[3\]"
}
set reset_term [string index [[$reset_pin getMTerm] getName] 0]
if {[string index [[$write_pin getMTerm] getName] 0] ne $reset_term} {
  error "metal: the reset and the write data of [$gate getName] are in different terms"
}

# The reset itself, from the released reset that the gate took
set released [$reset_pin getNet]
set inverter [take_spare INVx2_ASAP7_75t_R $x $y "the reset of bit 3"]
set reset_net [new_net metal_threshold_reset]
move_pin [$inverter findITerm A] $released
move_pin [$inverter findITerm Y] $reset_net

set tie [take_spare TIEHIx1_ASAP7_75t_R $x $y "the reset pin of [$gate getName]"]
set high [new_net metal_threshold_high]
move_pin [$tie findITerm H] $high
move_pin $reset_pin $high

set or_gate [take_spare OR2x2_ASAP7_75t_R $x $y "the write data or the reset of bit 3"]
set written [new_net metal_threshold_data]
move_pin [$or_gate findITerm A] [$write_pin getNet]
move_pin [$or_gate findITerm B] $reset_net
move_pin $write_pin $written
move_pin [$or_gate findITerm Y] $written

# Routing of the touched nets
route_touched M2 M6 $::env(METAL_REPORTS)/route_drc.rpt
finish_change $start_places $::env(METAL_REPORTS)
write_db $::env(METAL_DB)
