# Power grid of the 1.25 GHz top, with the spine's rails collected on M3 straps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rows and straps
# The M3 and M6 straps exist only in the spine band, because the slices obstruct M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M3 straps collect the rails and take the current up to M6 only where they cross the M6 straps.
# M5 straps, as in the top's grid, need a via stack on every rail, and each stack's M4 pad takes a
# horizontal track in the columns that the spine's east-west nets cross.
add_pdn_stripe -grid top -layer M3 -width 0.162 -spacing 0.09 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# They cross the slices and land on the slices' M6 supply straps. A pair every 10.8 um takes about
# 13% of the M7 tracks, which leaves room for the egress wires over the north slices.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# M8 and M9 straps
# Both are 2.0 um wide, the widest that the kit allows, because most of the drop at the slices
# builds up along them between the bumps. Every M9 strap runs under one column of bumps of its own
# net, and the columns alternate between VSS and VDD. Both nets get as many columns, as far apart
# as the die allows up to 17.5 um, so the bumps of one net are at most 35 um apart, the most that
# the weight-bank rows allow. The outer columns keep their 16 um pads 1 um inside the die.
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 17.28 -offset 4.32
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set span [expr {double([[$block getDieArea] dx]) / $dbu - 2 * (8.0 + 1.0)}]
set columns [expr {2 * int(ceil(($span / 17.5 + 1) / 2.0))}]
set column_pitch [expr {floor($span / ($columns - 1) * 100) / 100}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch [expr {2 * $column_pitch}] \
    -spacing [expr {$column_pitch - 2.0}] -offset [expr {9.0 - $core_x0 - 0.2}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
# One row of cuts keeps each stack's M4 and M5 pads to about one track.
add_pdn_connect -grid top -layers {M3 M6} -max_rows 1
# pdngen's default cuts between M6 and M7, and between M8 and M9, stand closer than the kit's
# via spacing allows, so both connects set their own cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice's supply pins are its M6 straps, joined from the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells zsd_slice -halo 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
