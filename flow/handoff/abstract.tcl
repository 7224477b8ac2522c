# Abstract LEF and supply netlist of one level, from sign-off's final layout

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

source flow/handoff/supply_ports.tcl

# Every layer in use is blocked over the die, apart from the pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The supply netlist keeps the physical cells (taps, decaps and fillers), because LVS sees
# their devices and rails.
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
