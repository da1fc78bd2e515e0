# Slice chain lengths from the slice's stitch report

# The report's FLW-0903 lines give each chain's flops. The top sees only the slice's abstract, so
# the stitch stops unless the report names every chain behind the slice's scan_out pins once.
proc slice_chain_lengths {report chains} {
    if {![file readable $report]} {
        error "slice_chains.tcl: cannot stitch without the slice's stitch report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set lengths [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {FLW-0903\] scan chain (\d+): (\d+) flops} $line -> chain flops]} continue
        if {[dict exists $lengths $chain]} {
            error "slice_chains.tcl: cannot stitch from $report, which names chain $chain twice"
        }
        dict set lengths $chain $flops
    }
    if {[dict size $lengths] != $chains} {
        error "slice_chains.tcl: cannot stitch from $report, which has [dict size $lengths] chains where the slice has $chains scan_out pins"
    }
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {![dict exists $lengths $chain] || [dict get $lengths $chain] < 1} {
            error "slice_chains.tcl: cannot stitch from $report, which gives chain $chain no flops"
        }
        lappend result [dict get $lengths $chain]
    }
    return $result
}
