# floorplan
set core_utilization 0.56
set core_aspect 1.5
set core_margin_x 20.16
set core_margin_y 22.68
set macro_halo 10.0
set channel_width 100.0

# scan
set core_chains 7
set axi_chains 1

# placement and routing
set place_density 0.62
set routing_layers Metal2-Metal5

# Repair margins leave room for revision B's 60 ps hold uncertainty and
# 0.7 ns transition limit: hold is repaired to 60 ps above revision A's
# 40 ps, and transitions to 65% of the 1.0 ns limit.
set hold_margin 0.06
set slew_margin 35

# Setup reads about 0.45 ns worse on global-route parasitics than after the
# clock tree, so the tree stage repairs with part of that as margin.
set setup_margin 0.3

# The placement estimate reads clk_core's long tree wires slower than the
# extracted routes do. On the first routed databases clk_axi arrived 0.15 to
# 0.17 ns later against clk_core than the same tree measured at the tree
# stage, so the clk_axi delay chain aims that much early there.
set clock_gap_target 0.15
