# Timing in the functional view with scan_en held low, then in the flow's
# view with it free, where the scan enable paths are timed at the functional
# period
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_DIR)/scripts/timing_report.tcl
unset_case_analysis [get_ports scan_en]
set functional_stage $stage
set stage ${stage}_scan_free
source $::env(FLOW_DIR)/scripts/timing_report.tcl
set stage $functional_stage
