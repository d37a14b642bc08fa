# Mahanadi-DVT top, scan shift at 200 MHz (ps, fF)

# Clocks
# The tester runs both clock pins at 200 MHz, with rising edges aligned.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name clk_axi -period 5000 [get_ports clk_axi]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Their setup and hold checks get a margin as well (the specification's
# "SRAM timing margin"): setup x1.5, as the kit's scan flop grows from TT
# to SS, and hold x1.2 for the model's own uncertainty
set_timing_derate -late 1.50 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.20 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.50 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.20 -cell_check [get_lib_cells */fakeregfile_128x64]

# Test controls
# The tester holds scan_en and scan_mode high while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
# Neighbouring blocks drive and load the functional ports. The clock, reset
# and test pins get the same driver from the chip's clock and test control.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# Asynchronous resets
# In scan mode each reset pin also drives its domain's reset directly, past
# the synchronizer. The tester holds both pins steady through a shift, so
# they keep a bound of most of the shift period and no hold relation. The
# zero input delay only gives each path a launching clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$axi 0 [get_ports s_axi_aresetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# Scan chains: 0 to 15 on clk through the tile row, 16 on clk_axi. Each
# side of a port gets 40% of the period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core -max 2000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[16]}]

# Functional ports keep their neighbours during shift, with the same share
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core -max 2000 $track_inputs
set_input_delay {*}$core -min 0 $track_inputs
set tag_outputs [get_ports {tag_valid tag_data[*]}]
set_output_delay {*}$core -max 2000 $tag_outputs
set_output_delay {*}$core -min 0 $tag_outputs
set axi_inputs [get_ports -filter "direction == input && name != s_axi_aresetn" s_axi_*]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
