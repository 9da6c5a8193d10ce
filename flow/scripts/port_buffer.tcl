# Buffer for a scan port, placed at the port's pin and kept inside the core;
# the detailed placement that follows legalizes it
proc place_port_buffer { block bterm name } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set core [$block getCoreArea]
  $buffer setLocation [expr { min(max($port_x, [$core xMin]), [$core xMax] - 2000) }] \
    [expr { min(max($port_y, [$core yMin]), [$core yMax] - 2000) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}
