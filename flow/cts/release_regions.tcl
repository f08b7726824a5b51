# Placement regions end with placement
#
# The cells that a region held are in place by now. Without the regions the
# tree builder and the repairs put their buffers beside the cells that they
# drive, where inside a region they were kept out of it.
source $::env(FLOW_SOURCE)/place/tie_padding.tcl

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(FLOW_SOURCE)/cts/clock_settings.tcl
