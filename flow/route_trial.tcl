set previous 4_place
source $::env(FLOW_DIR)/open.tcl

# TRIAL GLOBAL ROUTE
# A global route of the placed design, kept out of the database, tells early
# whether the signals fit on M2 to M7 beside the grid. Overflow is allowed
# here so that the report shows where and how much.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
# Clock nets are left out above a fanout that only an unbuilt tree has.
global_route -allow_congestion -congestion_iterations $route_iterations -skip_large_fanout_nets $route_skip_fanout -verbose \
    -congestion_report_file $report_dir/5_route_trial_congestion.rpt

# SETUP ON GLOBAL ROUTES
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_stage 5_route_trial
