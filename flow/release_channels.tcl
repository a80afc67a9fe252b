# ----------------------------------------------------------------------------
# release_channels.tcl : channel density limits off before legalization
# ----------------------------------------------------------------------------

# Global placement keeps channels A and B partly free through blockages with
# a highest density. The detailed placer takes any blockage as full and would
# empty the channels, so the limits go once the cells have their places.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "release_channels: $released density limits removed"
