# The tap cells under the guides are fixed, and the legalizer's check fails on
# fixed cells under a blockage, so the guides and the soft blockage of the
# middle channel go once global placement is done.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
