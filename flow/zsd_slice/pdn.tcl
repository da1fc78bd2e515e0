# Power grid: M1 and M2 rails, M5 straps that also cross the macros' M4
# supply stripes, M6 straps that are the slice's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps every 1.8 um and M6 straps of each net every 2.7 um, three and two
# times as dense as usual, for the slice's 0.75% share of the static drop. A
# vectorless estimate of the placed slice dropped 2.1% with both at 5.4 um,
# mostly in the rails and via stacks between the M5 straps, 0.73% with M5 at
# 1.8 um and 0.59% with M6 at 2.7 um as well.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3

# M6 straps stand symmetric about the core's horizontal centre line, VDD on
# the line's pitch and VSS halfway between, so that the slice's one abstract
# serves both the R0 and the MX copies at the top. The offset places a
# strap's centre line here, not its edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set strap_pitch 2.7
set strap_width 0.288
set vdd_straps [expr {int(($core_height - 2.0) / $strap_pitch) + 1}]
set first_vdd [expr {($core_height - ($vdd_straps - 1) * $strap_pitch) / 2}]
add_pdn_stripe -grid core -layer M6 -nets VDD -width $strap_width -pitch $strap_pitch \
  -offset $first_vdd -number_of_straps $vdd_straps
add_pdn_stripe -grid core -layer M6 -nets VSS -width $strap_width -pitch $strap_pitch \
  -offset [expr {$first_vdd + $strap_pitch / 2}] -number_of_straps [expr {$vdd_straps - 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}
