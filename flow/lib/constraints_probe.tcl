# Constraints read against a saved layout, for the constraint checks alone

set flow $::env(FLOW_DIR)
source $flow/lib/kit.tcl
read_db $::env(PROBE_DB)
read_sdc $::env(SDC)
check_setup -verbose > $::env(PROBE_REPORT)
source $flow/lib/bounded_endpoints.tcl
report_bounded_endpoints $::env(PROBE_REPORT) $::env(PROBE_BOUNDS)
