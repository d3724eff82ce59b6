# Crabapple-CTX scan shift mode

# Clocks, every one driven by the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories with a typical view only
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Scan enable is held high, so every flop shifts and every clock gate passes its clock
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Core_clk ports and scan chains 0 to 15
set core_inputs [get_ports {pt_in* tod_in* line_ready}]
set core_outputs [get_ports {pt_out* line_data* line_valid}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports [format {scan_in[%d]} $chain]]
  lappend core_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 3000 $core_outputs

# Register port and scan chain 20 on mgmt_clk
set mgmt_inputs [get_ports {mgmt_req mgmt_we mgmt_addr* mgmt_wdata* scan_in[20]}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_err mgmt_rdata* scan_out[20]}]
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_input_delay {*}$mgmt_outside -max 3000 $mgmt_inputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs
set_output_delay {*}$mgmt_outside -max 3000 $mgmt_outputs

# SerDes lanes and scan chains 16 to 19 on their lane's rx_clk
foreach lane {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set chain [expr {16 + $lane}]
  set rx_inputs [get_ports [list rx_data$lane* [format {scan_in[%d]} $chain]]]
  set rx_output [get_ports [format {scan_out[%d]} $chain]]
  set_input_delay {*}$rx_outside -min 0 $rx_inputs
  set_input_delay {*}$rx_outside -max 3000 $rx_inputs
  set_output_delay {*}$rx_outside -min 0 $rx_output
  set_output_delay {*}$rx_outside -max 3000 $rx_output
}

# Lane crossings
foreach lane {0 1 2 3} {
  # The tester clocks stay asynchronous in shift and the Gray write pointer still passes its synchronizer, so the specification's 800 ps bounds the crossing in place of a period
  set_max_delay -ignore_clock_latency 800 -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # The synchronizer decides where a pointer edge lands, so no hold relation exists between the two clocks
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}

# Register port crossings
# The request level passes a synchronizer and qualifies the held address and data, so the specification's 800 ps bounds the crossing in place of a period
set_max_delay -ignore_clock_latency 800 -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The synchronizer decides where the request edge lands, so no hold relation exists between the two clocks
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The acknowledge level passes a synchronizer and qualifies the held read data, so the specification's 800 ps bounds the crossing in place of a period
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# The synchronizer decides where the acknowledge edge lands, so no hold relation exists between the two clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# Asynchronous resets
foreach reset {core_rst_n mgmt_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3} {
  # The reset asserts asynchronously and is released through a reset synchronizer, so only its delay is bounded, to the specification's 800 ps
  set_max_delay -ignore_clock_latency 800 -from [get_ports $reset]
  # The reset synchronizer takes the release, so the pin has no hold relation to any clock
  set_false_path -hold -from [get_ports $reset]
}
