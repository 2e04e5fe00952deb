# =============================================================================
# place_post.tcl : keep-outs released after global placement
# =============================================================================

foreach blockage $::rfe_pin_strips {
    odb::dbBlockage_destroy $blockage
}
set ::rfe_pin_strips {}
