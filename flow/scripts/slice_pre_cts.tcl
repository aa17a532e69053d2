# Clock wire estimate for the tree builder
# The tree runs mostly on M4 and M5, well below the platform's clock estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# Root gate
# The wrapper's ICGx1 drives the whole gated tree and took 76 ps with a 96 ps output slew at SS
# (runs/slice-cts-2), so the root gate is sized up before the tree is built.
set root_gate [[ord::get_db_block] findInst u_root_gate/u_icg]
if {$root_gate eq "NULL"} {
  utl::error FLW 972 "root clock gate u_root_gate/u_icg not found"
}
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
