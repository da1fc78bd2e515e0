# Static IR drop of the routed top, with chosen layers made nearly ideal

# Layout
if {[info exists ::env(DESIGN_DB)]} {
    read_db $::env(DESIGN_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer resistances
# The kit's technology LEF gives none, so every routing layer gets its sheet resistance in ohms
# per square and every cut layer its resistance per cut. IR_SCALE multiplies chosen layers, for
# example "M9 0.01" for a nearly ideal M9 or "M8 0.8 M9 0.8" for straps 1.25 times as wide.
set sheet {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : {}}]
foreach name [dict keys $scale] {
    if {![dict exists $sheet $name]} {
        error "ir_layers.tcl: IR_SCALE names $name, which is no routing or cut layer of the grid"
    }
}
foreach {name ohms} $sheet {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "ir_layers.tcl: the technology has no layer $name"
    }
    if {[dict exists $scale $name]} {
        set ohms [expr {$ohms * [dict get $scale $name]}]
    }
    $layer setResistance $ohms
    utl::info FLW 931 "$name [format %.4g $ohms] ohm"
}

# Instance powers
# A slice draws its whole-run power from the slice's own sign-off report. The spine's cells take
# theirs from the activity-based power table (instance, cell, internal, switching, leakage and
# total watts) when IR_SPINE_POWER names one, and draw nothing otherwise.
set slice_watts $::env(IR_SLICE_W)
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zsd_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
        incr slices
    }
}
if {$slices != 4} {
    error "ir_layers.tcl: found $slices slice instances, not 4"
}

set spine_watts 0.0
set spine_cells 0
if {[info exists ::env(IR_SPINE_POWER)] && $::env(IR_SPINE_POWER) ne ""} {
    set table [open $::env(IR_SPINE_POWER)]
    set header [split [gets $table] "\t"]
    set total_column [lsearch -exact $header total_w]
    if {[lindex $header 0] ne "instance" || $total_column < 0} {
        error "ir_layers.tcl: $::env(IR_SPINE_POWER) has no instance and total_w columns"
    }
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        set name [lindex $fields 0]
        set watts [lindex $fields $total_column]
        if {![string is double -strict $watts]} {
            error "ir_layers.tcl: unparsed power line: $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # Some readers keep the DEF's escapes in a name.
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "ir_layers.tcl: power table names $name, which the layout lacks"
        }
        if {[[$inst getMaster] getName] eq "zsd_slice" || $watts == 0.0} continue
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set spine_watts [expr {$spine_watts + $watts}]
        incr spine_cells
    }
    close $table
}
utl::info FLW 932 [format "slices %d x %.2f mW, spine %.2f mW in %d cells" \
    $slices [expr {$slice_watts * 1e3}] [expr {$spine_watts * 1e3}] $spine_cells]

# Sources
# By default each bump of NET.vsrc in IR_VSRC_DIR (x, y, size and volts) is one 16 um source. When
# IR_SOURCE_POINTS names the sign-off's source table, each of its points on the M9 straps is a
# 1 um source instead, as sign-off feeds the grid. IR_BUMP_SPLIT above 1 repeats every source that
# many times up to the next bump row (IR_BUMP_PITCH apart, 35 um), which shows how much of the drop
# the bump pitch along the M9 straps sets.
proc read_bumps {path} {
    set sources {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [lmap field [split $line ,] {string trim $field}]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            error "ir_layers.tcl: unparsed source line in $path: $line"
        }
        lappend sources $fields
    }
    close $file
    return $sources
}

proc read_points {path net_name volts} {
    set sources {}
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^sources\.(\w+) = \[} $line -> name]} {
            set inside [expr {$name eq $net_name}]
        } elseif {[string trim $line] eq "\]"} {
            set inside 0
        } elseif {$inside} {
            if {![regexp {^\s*\["M9", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> x y]} {
                error "ir_layers.tcl: unparsed source line in $path: $line"
            }
            lappend sources [list $x $y 1.0 $volts]
        }
    }
    close $file
    return $sources
}

proc split_sources {sources split pitch} {
    set top [tcl::mathfunc::max {*}[lmap source $sources {lindex $source 1}]]
    set result {}
    foreach source $sources {
        lassign $source x y size volts
        for {set step 0} {$step < $split} {incr step} {
            set shifted [expr {$y + $pitch * $step / $split}]
            if {$shifted > $top} break
            lappend result [list $x $shifted [expr {min($size, $pitch / $split)}] $volts]
        }
    }
    return $result
}

set out $::env(IR_OUT)
file mkdir $out
set split [expr {[info exists ::env(IR_BUMP_SPLIT)] ? $::env(IR_BUMP_SPLIT) : 1}]
set bump_pitch [expr {[info exists ::env(IR_BUMP_PITCH)] ? $::env(IR_BUMP_PITCH) : 35.0}]
set summary [open [file join $out summary.tsv] w]
puts $summary "net\tpart\tinstance\tx_um\ty_um\tvolts\tdrop_mv\tdrop_pct"

foreach {net_name volts} {VDD 0.7 VSS 0.0} {
    if {[info exists ::env(IR_SOURCE_POINTS)] && $::env(IR_SOURCE_POINTS) ne ""} {
        set sources [read_points $::env(IR_SOURCE_POINTS) $net_name $volts]
    } else {
        set sources [read_bumps [file join $::env(IR_VSRC_DIR) $net_name.vsrc]]
    }
    if {[llength $sources] == 0} {
        error "ir_layers.tcl: no source for $net_name"
    }
    if {$split > 1} {
        set sources [split_sources $sources $split $bump_pitch]
    }
    set vsrc [file join $out $net_name.vsrc]
    set file [open $vsrc w]
    foreach source $sources {
        puts $file [join $source ", "]
    }
    close $file
    utl::info FLW 933 "$net_name: [llength $sources] sources"

    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltages [file join $out $net_name.voltage.csv]
    file delete -force $voltages
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages

    # Worst drop by part
    # The slices are one part each, and the spine's cells one more.
    set worst [dict create]
    set file [open $voltages]
    gets $file
    set rows 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y node_volts
        if {![string is double -strict $node_volts]} {
            error "ir_layers.tcl: unparsed voltage line: $line"
        }
        set part [expr {[string match u_slice_* $inst] ? $inst : "spine"}]
        set drop [expr {abs($node_volts - $volts)}]
        if {![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0]} {
            dict set worst $part [list $drop $inst $x $y $node_volts]
        }
        incr rows
    }
    close $file
    if {$rows == 0 || [dict size $worst] != 5} {
        error "ir_layers.tcl: $voltages holds $rows pins in [dict size $worst] parts, not the slices and the spine"
    }
    foreach part [lsort [dict keys $worst]] {
        lassign [dict get $worst $part] drop inst x y node_volts
        puts $summary [format "%s\t%s\t%s\t%.2f\t%.2f\t%.6f\t%.2f\t%.3f" $net_name $part $inst $x $y \
            $node_volts [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}]]
    }
}
close $summary
