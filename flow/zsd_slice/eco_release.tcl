# The detailed placer takes the fixed taps under the ECO areas' partial
# blockages for faults, so the blockages go once they have shaped the global
# placement
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
