# Worst setup and hold slack of the timed design, overall and at each signal port

proc write_slacks {path} {
  set stream [open $path w]
  puts $stream [list worst [worst_slack -max] [worst_slack -min]]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set object [get_ports $port]
    puts $stream [list port $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $stream
}
