# Clock through an ASAP7 clock gate whose test enable is held, as in shift mode
# From the repository root, with PROBE_FLAVOUR set to R (tile) or L (top):
#   for mode in shift standin low free; do PROBE_MODE=$mode openroad -no_init -threads 2 -exit tests/probes/icg_test_enable/probe.tcl; done

set kit [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set mode [expr { [info exists ::env(PROBE_MODE)] ? $::env(PROBE_MODE) : "shift" }]
set flavour [expr { [info exists ::env(PROBE_FLAVOUR)] ? $::env(PROBE_FLAVOUR) : "R" }]
set vt [dict get {R RVT L LVT} $flavour]
puts "probe: mode $mode, flavour $flavour"

# Kit views at the slow corner
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
read_verilog tests/probes/icg_test_enable/gate.v
link_design [dict get {R gate_rvt L gate_lvt} $flavour]

# Core clock with the data ports on it
create_clock -name clk -period 891 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 100 [get_ports {data_in enable}]
set_output_delay -clock clk 100 [get_ports data_out]

# Test enable as the shift SDC holds it, with the stand-in of the flat and
# view checks on top where asked
switch $mode {
  shift {
    set_case_analysis 1 [get_ports scan_en]
  }
  standin {
    set_case_analysis 1 [get_ports scan_en]
    source scripts/check_common.tcl
    puts "probe: clock_through_test_enabled_gates held [clock_through_test_enabled_gates] pins"
  }
  low {
    set_case_analysis 0 [get_ports scan_en]
  }
  free {
    set_input_delay -clock clk 100 [get_ports scan_en]
  }
  default {
    puts "probe: FAIL: unknown PROBE_MODE $mode"
    exit 1
  }
}

# Logic values and the gate's arcs
foreach pin {gate/SE gate/ENA gate/CLK gate/GCLK flop/CLK} {
  puts "probe: sim value $pin = [sta::pin_sim_logic_value [get_pins $pin]]"
}
report_constant [get_pins gate/SE]
report_constant [get_pins gate/GCLK]
report_edges -from [get_pins gate/CLK] -to [get_pins gate/GCLK]
report_disabled_edges

# Clock at the flop
foreach pin {gate/GCLK flop/CLK} {
  set object [get_pins $pin]
  set clocks [get_full_name [get_property $object clocks]]
  puts "probe: $pin clocks {$clocks} arrival_max_rise [get_property $object arrival_max_rise] arrival_max_fall [get_property $object arrival_max_fall]"
}
report_clock_properties

# Paths through the flop
report_checks -to [get_pins flop/D] -path_delay max -format full_clock_expanded -digits 1
report_checks -to [get_pins flop/D] -path_delay min -format full_clock_expanded -digits 1
report_checks -from [get_pins flop/CLK] -path_delay max -format full_clock_expanded -digits 1
report_checks -unconstrained -to [get_pins flop/D] -format end
check_setup -verbose -no_clock -unconstrained_endpoints
