source flow/common.tcl
load_checkpoint $build_dir/3_place.odb

# CONGESTION ESTIMATE
# A global route of the placed design, with the layer adjustments that the routing stage will use.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_route_layer-$max_route_layer
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/congestion.rpt
