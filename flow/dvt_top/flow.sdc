# Top constraints for the flow (ps, fF)

source $::env(TOP_SDC_DIR)/func.sdc

# Test controls
# The flow leaves scan_en and scan_mode free, so that repair also sees the
# shift paths and fixes their hold. Sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Resets through the scan bypass
# With scan_mode free, each reset pin also reaches every register of its
# domain through the bypass mux after its synchronizer. Those paths exist
# only in shift mode, so they get the shift bound here. The functional path
# to the first synchronizer stage is a few microns and stays far inside the
# functional bound, which sign-off checks.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports s_axi_aresetn]

# Hold margin at the inputs
# Repair keeps 12 ps of hold margin everywhere (HOLD_SLACK_MARGIN) and
# 10 ps more on the paths from input ports. Their budgets count from the
# mean clock arrival, which moves once the tree is routed, and their
# registers sit on branches up to 25 ps later than the mean: at release
# 1.1's sign-off, scan_in[6] to its first flop kept +0.9 ps at FF where the
# flow had repaired to 12 ps.
set_input_delay {*}$core -min -10 $track_inputs
set_input_delay {*}$core -min -10 $core_scan_inputs
set_input_delay {*}$axi -min -10 $axi_inputs
set_input_delay {*}$axi -min -10 [get_ports {scan_in[16]}]
