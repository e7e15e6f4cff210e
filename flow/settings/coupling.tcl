# Coupling gate before detailed routing. The core reset tree is guarded whole, and
# this clock's tree above its leaves.
set coupling_clock clk_core
