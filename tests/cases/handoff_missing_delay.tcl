# Bad input for the hand-off SDC check: a copy of the slice's SDC without the
# setup input delay of in_valid
lassign $argv source_path bad_path

set source [open $source_path]
set bad [open $bad_path w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match {set_input_delay * -max *\[get_ports {in_valid}\]} $line]} {
    incr dropped
    continue
  }
  puts $bad $line
}
close $source
close $bad

if {$dropped != 1} {
  error "handoff case: $source_path has $dropped setup input delays of in_valid, not one"
}
