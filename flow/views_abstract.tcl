# Abstract LEF and routed netlist of the final layout

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_db $env(FLOW_IN)

write_abstract_lef $env(VIEW_LEF)
write_verilog $env(VIEW_NETLIST)
