# Constraints read against a saved layout or a gate netlist, for the constraint checks alone

set flow $::env(FLOW_DIR)
source $flow/lib/kit.tcl
if {[info exists ::env(PROBE_NETLIST)]} {
  read_verilog $::env(PROBE_NETLIST)
  link_design $::env(PROBE_TOP)
} else {
  read_db $::env(PROBE_DB)
}
read_sdc $::env(SDC)
check_setup -verbose > $::env(PROBE_REPORT)
source $flow/lib/bounded_endpoints.tcl
report_bounded_endpoints $::env(PROBE_REPORT) $::env(PROBE_BOUNDS)
