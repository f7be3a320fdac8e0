# qsa_top constraints (ps, fF); the shift and bist files set qsa_mode and source this one
if {![info exists qsa_mode]} {
  set qsa_mode func
}
source /opt/signoff/sdc.tcl

# Clocks
# Shift runs both clocks at 10 ns and gives every port half of that outside.
if {$qsa_mode eq "shift"} {
  set core_period 10000
  set ingress_budget 5000
  set verdict_budget 5000
  set test_budget 5000
} else {
  set core_period 1176
  set ingress_budget 470
  set verdict_budget 610
  set test_budget 588
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Functional and BIST runs hold the scan controls off; shift holds them on. The place-and-route flow
# runs without SIGNOFF_MODE and leaves test_scan_en and test_mode free, so that the scan links get hold
# repair and the test_mode net, which reaches all eight slices, gets a port buffer and slew repair.
if {$qsa_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports test_scan_en]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_scan_en]
}
# The BIST mode times the March engines with the run request held high.
if {$qsa_mode eq "bist"} {
  set_case_analysis 1 [get_ports test_bist_run]
}

# Port drive and load
# The hand-off timing views are written with QSA_VIEWS set and no drivers, because a view would otherwise
# count the clock port's driver into every arc.
if {![info exists ::env(QSA_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Ingress ports, core_clk
set core_outside [at_mean_arrival core_clk]

# Hold at the core_clk inputs
# The flow repairs hold at the core_clk inputs against an external delay 20 ps below the budget's. Its
# estimate of a capturing flop's clock is the least certain part of those paths, and run top-9 lost
# 24 ps of hold on test_scan_in between global and detailed routing, where the flow had met its margin.
# Sign-off reads the budget itself.
set input_hold 0
if {![info exists ::env(SIGNOFF_MODE)]} {
  set input_hold -20
}
set ingress_in [get_ports {ing*_valid ing*_data[*]}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_in
set_input_delay {*}$core_outside -min $input_hold $ingress_in
set_output_delay {*}$core_outside -max $ingress_budget [get_ports ing*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing*_ready]

# Verdict port, core_clk
set_input_delay {*}$core_outside -max $verdict_budget [get_ports vrd_ready]
set_input_delay {*}$core_outside -min $input_hold [get_ports vrd_ready]
set_output_delay {*}$core_outside -max $verdict_budget [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vrd_valid vrd_data[*]}]

# Test port, core_clk
# Scan and BIST result pins get half the core period outside, as the tester side is not budgeted.
set core_scan_in {}
set core_scan_out {test_bist_done test_bist_fail}
for {set i 0} {$i < 16} {incr i} {
  lappend core_scan_in "test_scan_in\[$i\]"
  lappend core_scan_out "test_scan_out\[$i\]"
}
set_input_delay {*}$core_outside -max $test_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min $input_hold [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Register port, reg_clk
set reg_outside [at_mean_arrival reg_clk]
set register_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 5000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Test port, reg_clk
# Chain 16 holds the reg_clk flops, so its pins count from reg_clk, with the same budget as the other chains.
set_input_delay {*}$reg_outside -max $test_budget [get_ports {test_scan_in[16]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {test_scan_in[16]}]
set_output_delay {*}$reg_outside -max $test_budget [get_ports {test_scan_out[16]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {test_scan_out[16]}]

# Asynchronous inputs
# Each enters a two-flop synchronizer, so only its arrival within one capture period is bounded and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
if {$qsa_mode ne "bist"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports test_bist_run]
  set_false_path -hold -from [get_ports test_bist_run]
}

# Register port crossings
# The request and response pass through two-flop synchronizers. The access registers on reg_clk load in the
# cycle in which the request rises, the read data on core_clk before the response rises, and both hold until
# the request falls. After a core reset the core takes no access for 31 cycles, longer than the port needs to
# load a response that the reset cleared, so the read data also holds while the port can still sample it.
# Each crossing is therefore bounded to one core period and its hold check dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
