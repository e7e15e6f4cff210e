# Picture of a layout with its power grid and wires, from its DEF

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(FLOW_IN)

save_image -resolution 3.0 $env(PICTURE)
