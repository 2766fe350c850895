# CONGESTION PROBE
# Global route of a placed or tree database with the top's own layer range and adjustments,
# allowed to end congested, so that a top that does not route still gives its congestion report.
read_db $::env(PROBE_DB)
source flow/mcr/grt_pre.tcl
global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(PROBE_REPORT) -verbose
