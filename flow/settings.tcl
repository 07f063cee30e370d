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
# The placer packs each unit's logic to this density around its pins and
# memories and leaves the rest of the core free, in place of spreading a 56%
# design evenly over it. On the loop paths it shortened the wire by 15% and
# took placement from -0.565 to -0.155 ns (runs/placement_loop_core.rst).
set place_density 0.72
set routing_layers Metal2-Metal5

# An x1 driver reaches 0.65 ns of transition at the slow corner with about
# 100 fF, 90 fF of it left for wire after a few pins. On route 4 the routes
# ran 5% (two pins) to 14% (all nets) over their pins' half-perimeter, and a
# wire loads 0.18 fF/um, so nets are buffered beyond 450 um. Shorter nets
# also need fewer antenna diodes.
set max_wire_length 450

# Setup margin of the repair on global-route parasitics, for the change from
# the global routes to the extracted detailed routes: on route 4's netlist
# the calibrated global-route estimate read -0.400 ns and the extraction of
# its detailed routes -0.528 ns.
set route_margin 0.15

# Detailed routing starts only from a global route within this much of
# setup; the repair after routing then works on the extracted routes. The
# global-route estimate reads short nets high, up to twice their extracted
# capacitance under 5 fF: on one netlist the slicer's worst path, 40 stages
# of local nets, read -0.287 ns on it and +0.160 ns on the placement
# estimate, which is within 3% of the extraction on such nets.
set route_gate 0.3

# clock tree
set clock_buffer_distance 200
set clock_leaf_span 150

# Early register groups are delayed by buffers of about 90 ps at the slow
# corner toward the 90th percentile of the built tree's register arrivals,
# and a group within 45 ps of it is left as it is.
set clock_trim_quantile 0.9
set clock_trim_step 0.09
set clock_trim_tolerance 0.045

# Repair margins leave room for revision B's 60 ps hold uncertainty and
# 0.7 ns transition limit: hold is repaired to 60 ps above revision A's
# 40 ps, and transitions to 65% of the 1.0 ns limit.
set hold_margin 0.06
set slew_margin 35

# Setup reads about 0.45 ns worse on global-route parasitics than after the
# clock tree, so the tree stage repairs with part of that as margin.
set setup_margin 0.3

# The clk_axi delay chain is sized on the placement estimate. On route 4's
# final database, with the fitted wire RC, that estimate put clk_axi's mean
# register arrival 0.111 ns ahead of clk_core's where the extracted routes
# put it 0.038 ns ahead, so the chain aims 0.07 ns early.
set clock_gap_target 0.07
