source flow/setup.tcl
load_stage placed

# a trial global route of the placed design; nothing is saved
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $out/reports
global_route -verbose -allow_congestion -congestion_report_file $out/reports/placed_congestion_regions.rpt
