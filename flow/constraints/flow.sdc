source $::env(FLOW_DIR)/constraints/func.sdc

# The flow leaves scan_en free, so that repair also covers the shift paths
# (hold above all). scan_mode stays at 0 as in func: it is static in every
# test, and shift-mode sign-off times the reset bypass that it selects.
unset_case_analysis [get_ports scan_en]

# Flow only: a fanout limit makes repair_design build buffer trees on the
# reset nets (thousands of sinks each), where it otherwise strings a chain of
# 25 buffers.
set_max_fanout 16 [current_design]
