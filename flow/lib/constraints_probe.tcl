# Constraints read against a saved floorplan, for the constraint checks alone

set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
source $flow/lib/kit.tcl
read_db $build/floorplan.odb
read_sdc $::env(SDC)
check_setup -verbose > $::env(PROBE_REPORT)
