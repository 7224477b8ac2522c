# Netlist of the placed tile for the equivalence check, without the scan outputs, which the
# RTL ties low and the chains now drive

source flow/common/setup.tcl
read_db $::env(OUT_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUT_DIR)/3_place_equiv.v
