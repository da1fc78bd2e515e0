# Bad input for the scan check: slice chain 3 gets an inverter at its input,
# and chain 6 loses its second flop, so both differ from the stitch report.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

# The SI pin that a net reaches, through the port buffers
proc reach_si {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [reach_si [[$inst findITerm Y] getNet]]
    }
  }
  error "[$net getName] reaches no SI pin"
}
proc first_flop {block chain} {
  [reach_si [[$block findBTerm "scan_in\[$chain\]"] getNet]] getInst
}
proc next_flop {flop} {
  [reach_si [[$flop findITerm QN] getNet]] getInst
}

# Chain 3: an inverter between scan_in[3] and the first flop
set flop [first_flop $block 3]
set input [$flop findITerm SI]
set old [$input getNet]
set net [odb::dbNet_create $block scan_case_inverted]
set cell [odb::dbInst_create $block $inverter scan_case_inverter]
$input disconnect
$input connect $net
[$cell findITerm A] connect $old
[$cell findITerm Y] connect $net
$cell setLocation {*}[$flop getLocation]
$cell setPlacementStatus PLACED

# Chain 6: the third flop takes its scan input from the first
set first [first_flop $block 6]
set second [next_flop $first]
set third [next_flop $second]
set input [$third findITerm SI]
$input disconnect
$input connect [[$first findITerm QN] getNet]

write_db $::env(BAD_DB)
