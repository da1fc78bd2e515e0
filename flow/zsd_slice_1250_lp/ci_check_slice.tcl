# The slice's CI checks of one mode, with the SRAM pins that shift leaves
# without a clock taken out of check_setup's report
# In shift the memory clock gates stay closed, so the SRAMs they feed have no
# clock and their inputs no check. check_setup lists those clock pins as
# unclocked and those inputs as unconstrained endpoints. Here an SRAM pin is
# taken out of those two lists in shift mode, and any other pin in them still
# fails the run.
rename check_setup check_setup_of_the_timer
proc check_setup {args} {
  with_output_to_variable report {
    check_setup_of_the_timer {*}$args
  }
  if {![string match *shift* $::env(CHECK_SDC)]} {
    puts -nonewline $report
    return
  }
  set block [ord::get_db_block]
  set lines {}
  set heading ""
  set listed {}
  set sram_pins 0
  foreach line [concat [split $report \n] [list "end of report"]] {
    if {$heading ne "" && ![string match "  *" $line]} {
      if {[llength $listed]} {
        lappend lines $heading {*}$listed
      }
      set heading ""
    }
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line - - kind]} {
      set heading $line
      set listed {}
      continue
    }
    if {$heading ne ""} {
      if {([string match "unclocked register/latch pin*" $kind] || [string match "unconstrained endpoint*" $kind])
          && [regexp {^  (\S+)/(\S+)$} $line - inst pin]} {
        set object [$block findInst $inst]
        if {$object ne "NULL" && [[$object getMaster] isBlock]} {
          incr sram_pins
          continue
        }
      }
      lappend listed $line
      continue
    }
    if {$line ne "end of report"} {
      lappend lines $line
    }
  }
  puts [join $lines \n]
  puts "ci_check: $sram_pins SRAM pins without a clock in shift, behind the closed memory clock gates"
}

source [file join [file dirname [info script]] .. zsd_slice ci_check.tcl]
