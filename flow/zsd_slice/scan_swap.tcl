# Scan flops: every DFFHQN becomes the SDFH of its size and Vt, with its scan
# enable on scan_en. Scan inputs are joined when the chains are stitched after
# the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set others [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
    }
    # The two masters differ in pins, so the flop is made anew under its name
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
    dict incr others $master
  }
}
utl::info FLW 901 "swapped $swapped flops to SDFH"

# A flop of another kind would stay out of the chains unseen
if {[dict size $others]} {
  error "flops that have no scan twin here: $others"
}
