# Memory clock pins of a routed slice and the cells that drive them, as figure lines for scripts/targets.py
set level $::env(LEVEL)
set stage $::env(STAGE)

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc figure {name value} {
  puts "figure $::level $::stage $name $value"
}

# Names as the sign-off reports give them, without the escapes of the database
proc plain {name} {
  string map {\\ {}} $name
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

# Each clock pin of every SRAM, with the cell that drives its net. The
# distance runs from the centre of the driver's output pin to that of the
# clock pin, along x and then y.
set pins 0
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 fakeregfile_128x64}} {
    continue
  }
  incr srams
  foreach pin_name [dict get {fakeram_256x64 {clk} fakeregfile_128x64 {wclk rclk}} $master] {
    incr pins
    set pin [$inst findITerm $pin_name]
    set name "memory_clock:[plain [$inst getName]]/$pin_name"
    set net [$pin getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
    }
    if {$driver eq ""} {
      figure $name "none none none"
      continue
    }
    lassign [pin_centre $pin] pin_x pin_y
    lassign [pin_centre $driver] driver_x driver_y
    set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    set gate [$driver getInst]
    figure $name "[[$gate getMaster] getName] [plain [$gate getName]] [format %.3f $distance]"
  }
}
figure memory_clock_pins $pins
figure srams $srams
