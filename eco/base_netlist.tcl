# Netlist of the derivative's signed-off database, which the patch is computed against
read_db $::env(BASE_DB)
write_verilog $::env(NETLIST)
