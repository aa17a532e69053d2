# Output buffer between a scan chain's last flop and its scan_out port
# The chains are stitched after global placement, so the flow's port buffering has already run and the
# last flop's output, which also feeds logic, would meet the port bare. A BUFx2 at the port's pin, moved
# into the core, drives the port alone; detailed placement legalizes it later.
proc scan_port_buffer {block port net} {
  set db [ord::get_db]
  set master [$db findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 944 "scan port buffer: no BUFx2_ASAP7_75t_L in the libraries"
  }
  set name [$port getName]
  regsub -all {[\[\]]} $name _ base
  set inst [odb::dbInst_create $block $master "scan_port_buf_${base}"]
  set out_net [odb::dbNet_create $block "scan_port_net_${base}"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  $port disconnect
  $port connect $out_net

  set box [$port getBBox]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
