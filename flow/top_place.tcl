# Top after global placement and the scan stitch: the regions let go of
# their cells, which stay where they stand

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
    incr released
  }
}
puts "regions: $released cells released for repair"
