# Hold buffers taken back off setup misses after the routed repair

# The repair at global routing buffers hold on estimated wires, and on the routed top some input
# paths then carry more hold buffers than the fast corner needs (act_data[470] kept 76 ps of hold
# behind three BUFx4 and missed setup by 11 ps). For each setup miss at the slow corner, the hold
# buffers on its path are removed, last first, while the endpoint keeps the margin of hold at the
# fast corner. The changed nets are then routed again.
proc trim_hold_buffers {hold_margin} {
  set block [ord::get_db_block]
  set removed {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [$path endpoint]
    set hold [get_property $endpoint slack_min]
    set buffers {}
    foreach pin [[$path path] pins] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[string match hold* $name] && [get_property $pin direction] eq "output" && [lsearch $buffers $name] < 0} {
        lappend buffers $name
      }
    }
    foreach name [lreverse $buffers] {
      set input [get_pins $name/A]
      set output [get_pins $name/Y]
      set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {$hold - $delay < $hold_margin} {
        break
      }
      set hold [expr {$hold - $delay}]
      lappend removed $name
    }
  }
  set removed [lsort -unique $removed]
  utl::info FLW 937 "[llength $removed] hold buffers removed from setup misses"
  if {![llength $removed]} {
    return
  }

  # Pins of every net before, to find the nets to route again
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max
  report_worst_slack -min
}
