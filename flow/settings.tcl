# floorplan
set core_utilization 0.56
set core_margin_x 20.16
set core_margin_y 22.68
set macro_halo 10.0
set channel_width 100.0

# outline, fixed at RTL freeze
set core_width 1667.52
set core_height 1115.10

# scan
set core_chains 7
set axi_chains 1

# placement and routing
# The placer packs each unit around its pins and memories at this density
# instead of spreading the design evenly, which shortens the loop paths.
set place_density 0.72
set routing_layers Metal2-Metal5
# clock nets that drive only clock cells
set clock_layers Metal4-Metal5
set max_wire_length 450

# setup margin and gate at global route
set route_margin 0.15
set route_gate 0.3

# margins kept for revision B
set hold_margin 0.06

# Setup margin of the repair rounds on extracted routes. With none, the
# rounds stop at any positive slack (+0.011 ns at sign-off on the first
# release 1.2 run) below the release 1.1 figure of +0.023 ns.
set repair_setup_margin 0.05
set slew_margin 35

# setup margin at the clock tree
set setup_margin 0.3

# The clk_axi delay chain is sized on the placement estimate, which puts
# clk_axi about 0.04 ns earlier than the extracted routes do.
set clock_gap_target 0.07
