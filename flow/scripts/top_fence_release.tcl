# Fence and channel halo release before legalization

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set halos 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
    incr halos
  }
}
utl::info FLW 966 "released $released cells from the placement fences and removed $halos channel halos"

# The core reset register, held in the middle of the spine for global placement
set reset_free 0
foreach inst [$block getInsts] {
  if {[string match {u_reset_control/core_rst$*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr reset_free
  }
}
utl::info FLW 990 "core reset register released: $reset_free"
