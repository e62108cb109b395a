source flow/setup.tcl
load_stage scan

global_placement -timing_driven -routability_driven -density $place_density

# chains by location, once the flops have their places
source flow/scan_stitch.tcl

save_stage global
