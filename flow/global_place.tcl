source flow/setup.tcl
load_stage 4_pdn

set_routing_layers -signal $routing_layers

# Timing-driven weighting only: the resizer's trial buffers are dropped, so
# the placed netlist keeps the synthesized cell area that the floorplan was
# sized for.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

source flow/scan_stitch.tcl

save_stage 5_global_place
