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
