# Slow-corner timing of the placed slice, by the committed functional constraints

foreach lib $::env(SLICE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DIR)/3_place.odb
read_sdc constraints/tbu_slice_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_worst_slack -min

# Endpoints below zero, for the flow-slack check
source flow/negative_endpoints.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
