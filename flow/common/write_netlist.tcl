read_db $::env(LAYOUT_ODB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
