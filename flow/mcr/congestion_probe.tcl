# CONGESTION PROBE
# Global route of a tree database with the platform's layer adjustment, allowed to end congested,
# so that a top that does not route still gives its congestion report.
read_db $::env(PROBE_DB)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(PROBE_REPORT) -verbose
