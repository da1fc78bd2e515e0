# Scan flops: every DFFHQN of the spine becomes the SDFH of its size and Vt, with its scan enable on
# scan_en. The first stages of the two reset synchronizers clear asynchronously and stay unscanned,
# because no ASAP7 scan flop has an asynchronous reset.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unscanned [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan_swap.tcl: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
        }

        # The two masters differ in pins, so the flop is made anew under its own name.
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$inst isCore] && [regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict lappend unscanned $master [$inst getName]
    }
}
utl::info FLW 911 "swapped $swapped flops to SDFH"

# Only the reset synchronizers' first stages may stay out of the chains.
dict for {master names} $unscanned {
    foreach name $names {
        if {![string match {u_*reset_sync[./]meta_stage*} $name]} {
            error "scan_swap.tcl: $name ($master) has no scan twin here"
        }
    }
}
