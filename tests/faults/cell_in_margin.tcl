# deliberate test bug: moves one standard cell into the south margin, over the switched supply
read_db build/flow_top/place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
    $inst setLocation 300000 1000
    break
  }
}
write_db build/flow_top/place.odb
