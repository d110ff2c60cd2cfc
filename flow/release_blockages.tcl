# PARTIAL BLOCKAGES
# The channel and spine blockages cap the global placer's density there. The
# legalizer takes a partial blockage for a hard one and then fails on every cell
# inside, so they are removed once global placement has used them.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 941 "Released $released partial placement blockages."
