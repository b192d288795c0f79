source $::env(FLOW_DIR)/constraints/func.sdc

# The flow leaves scan_en free, so that repair also covers the shift paths
# (hold above all). scan_mode stays at 0 as in func: it is static in every
# test, and shift-mode sign-off times the reset bypass that it selects.
unset_case_analysis [get_ports scan_en]

# Flow only: a fanout limit makes repair_design build buffer trees on the
# reset nets (thousands of sinks each), where it otherwise strings a chain of
# 25 buffers. The limit stays above the 64 source-select inputs of a trunk
# line, because repair_design splits a net by fanout without regard to where
# the sinks lie, and each part of a split line would run the whole stack.
set_max_fanout 80 [current_design]
