# Sign-off of the compact derivative: B1's patched RTL in the compact outline
include = "signoff/divcomb_compact.limits.toml"
name = "divcomb_compact"
design = "eco/divcomb_b1.json"

# The routed layout; -D layout=build/compact/flow/8_place_detail serves the checks that need no routing
[vars]
layout = "build/compact/flow/final"

[files]
synth = "build/compact/flow/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Alignment buffers
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_file.done_level"]
reason = "the request level enters clk_core and the done level returns to clk_reg, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_addr", "u_reg_port.req_wdata", "u_reg_port.req_write"]
reason = "held from before the request level rises until it falls, and read in clk_core only while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rd_word"]
to = ["u_reg_port.reg_rdata"]
reason = "held from before the done level rises, and taken into reg_rdata in each cycle of the wait, last at the edge at which reg_ack rises from the synchronized done level"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reg_port.u_core_reset.stage1", "u_reg_port.u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset asserts at once and is released through a synchronizer in clk_core, and through one in clk_reg that clears the returning done level. In clk_reg only the reg_ack flop takes its decision from that clear. The request level and the read data follow reg_ack, and the next request waits on a registered copy of the done level, so an assertion near a clk_reg edge is taken in one flop"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_port.u_reg_reset.stage1", "u_reg_port.u_reg_reset.stage2"]
modes = ["func"]
reason = "the register port reset asserts at once and is released through a synchronizer in clk_reg"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and their chains are swapped in and stitched after the floorplan and global placement, and scan_en is 0 in operation"
