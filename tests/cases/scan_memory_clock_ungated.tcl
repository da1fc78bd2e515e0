# Bad input for the scan check: each memory clock gate of the low-power slice
# takes its enable straight from the SRAM port's own enable, without the
# scan_en term, so scan data reaching that enable opens the gate in shift.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 fakeregfile_128x64}} {
    continue
  }
  foreach {clock enable} [dict get {fakeram_256x64 {clk ce_in} fakeregfile_128x64 {wclk wen_in rclk ren_in}} $master] {
    set gate ""
    foreach iterm [[[$inst findITerm $clock] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$clock is not driven by a clock gate"
    }
    set gate_enable [$gate findITerm ENA]
    $gate_enable disconnect
    $gate_enable connect [[$inst findITerm $enable] getNet]
    incr gates
  }
}
if {$gates != 16} {
  error "$gates memory clock gates changed, 16 expected"
}
puts "$gates memory clock gates enabled by their ports alone"

write_db $::env(BAD_DB)
