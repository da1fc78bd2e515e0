# Bump table of the compact top, from its M9 straps, with the bank rows of the
# four slices against the bump rows
# Writes BUMP_TOML, the sign-off sources (layer, x, y on the straps under each
# pad), and BUMP_DIR/NET.vsrc. Inputs: ODB_FILE, SLICE_DEF_FILE, MACRO_LEFS,
# BUMP_TOML and BUMP_DIR.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Bump rows
# A 16 um pad keeps 1 um inside the die, as the outer columns do, so the outer
# rows stand 9 um in from the south and north edges. The rows in between are
# spread evenly, as many as keep them at most 35 um apart. On a 224 um die
# that is seven rows about 34.4 um apart, where the released rule of rows
# every 35 um about the centre line gives five, and leaves the south
# weight-bank row fed from one side.
set inset 9.0
set most_apart 35.0
set span [expr {$die_y1 - 2 * $inset}]
set count [expr {int(ceil($span / $most_apart - 1e-9)) + 1}]
set pitch [expr {$span / ($count - 1)}]
set rows {}
for {set i 0} {$i < $count} {incr i} {
  lappend rows [expr {$inset + $i * $pitch}]
}
utl::info FLW 922 [format "bump rows: %d, %.3f um apart, at %s" $count $pitch [join [lmap y $rows {format %.2f $y}] " "]]

# Bank rows
# The slice's macros in the slice's own frame, from its floorplan's DEF and
# the macros' LEFs, grouped into rows by their height range, and then placed
# by each slice's origin and orientation at the top.
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set file [open $::env(SLICE_DEF_FILE)]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> slice_dbu] ||
    ![regexp {DIEAREA \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)} $text -> slice_y0 slice_y1]} {
  error "bumps.tcl: no units or die area in $::env(SLICE_DEF_FILE)"
}
set slice_height [expr {double($slice_y1 - $slice_y0) / $slice_dbu}]
set bank_rows [dict create]
set banks 0
foreach {all name master y} [regexp -all -inline {\n\s*- (\S+) (fakeram_\S+|fakeregfile_\S+) \+ (?:FIXED|FIRM|PLACED) \( -?\d+ (-?\d+) \)} $text] {
  set macro [[ord::get_db] findMaster $master]
  if {$macro eq "NULL"} {
    error "bumps.tcl: no LEF for $master"
  }
  incr banks
  set y0 [expr {double($y) / $slice_dbu}]
  set y1 [expr {$y0 + double([$macro getHeight]) / $dbu}]
  set found 0
  dict for {key range} $bank_rows {
    lassign $range kind low high
    if {$kind eq $master && $y0 < $high && $y1 > $low} {
      dict set bank_rows $key [list $kind [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
      set found 1
    }
  }
  if {!$found} {
    dict set bank_rows [dict size $bank_rows] [list $master $y0 $y1]
  }
}
if {$banks != 12} {
  error "bumps.tcl: $banks banks in $::env(SLICE_DEF_FILE), not 12"
}

set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zsd_slice"} continue
  set origin [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set orient [$inst getOrient]
  dict for {key range} $bank_rows {
    lassign $range master low high
    if {$orient eq "R0"} {
      set bottom [expr {$origin + $low}]
      set top [expr {$origin + $high}]
    } elseif {$orient eq "MX"} {
      set bottom [expr {$origin + $slice_height - $high}]
      set top [expr {$origin + $slice_height - $low}]
    } else {
      error "bumps.tcl: slice [$inst getName] is placed $orient"
    }
    set centre [expr {($bottom + $top) / 2}]
    set below {}
    set above {}
    foreach y $rows {
      if {$y <= $centre} {
        set below $y
      }
      if {$y >= $centre && $above eq ""} {
        set above $y
      }
    }
    set between [expr {$below ne "" && $above ne "" && $above - $below <= $most_apart + 1e-6}]
    if {!$between} {
      incr faults
    }
    utl::info FLW 923 [format "bank row %s %s y %.2f to %.2f: bump rows %s and %s%s" [$inst getName] $master \
      $bottom $top [expr {$below eq "" ? "none" : [format %.2f $below]}] [expr {$above eq "" ? "none" : [format %.2f $above]}] \
      [expr {$between ? "" : ", not between two rows"}]]
  }
}
if {$faults} {
  error "bumps.tcl: $faults bank rows do not lie between two bump rows"
}

# Sources
# Every M9 strap carries one bump a row, and sign-off takes five points on
# the strap under each pad.
set toml [open $::env(BUMP_TOML) w]
puts $toml "\[power\]"
foreach {net_name volts} {VDD 0.70 VSS 0.0} {
  set net [$block findNet $net_name]
  set points {}
  set bumps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      foreach y $rows {
        lappend bumps [format "%.3f, %.3f, 16.0, %.2f" $x $y $volts]
        foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  if {[llength $bumps] == 0} {
    error "bumps.tcl: net $net_name has no M9 strap"
  }
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  set vsrc [open [file join $::env(BUMP_DIR) $net_name.vsrc] w]
  puts $vsrc [join $bumps "\n"]
  close $vsrc
  utl::info FLW 921 "$net_name: [llength $bumps] bumps in [llength $rows] rows"
}
close $toml
