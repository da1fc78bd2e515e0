# Spare cell groups of the compact top: the grade top's, kept 10 um clear of
# the channels' ends in the spine
# The clock entry buffer and the slice trunk stand at the north end of the
# channel between the south slices, and on the first compact top the
# detailed placer scattered a group set there into the slices' halo. For
# the grid's choice only, each channel end is blocked as deep as the rows
# along the slices that the spine keeps for its port buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(10.0 * $dbu)}]
set channel_ends {}
foreach {west east row} {u_slice_0 u_slice_1 south u_slice_2 u_slice_3 north} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  if {$row eq "south"} {
    set y0 [$west_box yMax]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [$west_box yMin]
    set y0 [expr {$y1 - $depth}]
  }
  lappend channel_ends [odb::dbBlockage_create $block [$west_box xMax] $y0 [$east_box xMin] $y1]
}

source [file join [file dirname [info script]] .. stonefish_zsd_1250 spares.tcl]

foreach blockage $channel_ends {
  odb::dbBlockage_destroy $blockage
}
