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
