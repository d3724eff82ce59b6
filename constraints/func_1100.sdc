# Crabapple-CTX functional mode, 1.1 GHz grade
# As the 1.0 GHz functional mode but for core_clk's period and the scan port
# budgets that are a share of it. Port delays stay in nanoseconds, since the
# neighbors' delays do not shrink with the clock.

# Clocks
# 1.1 GHz, rounded down to the picosecond
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1551.3 [get_ports rx_clk$lane]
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

# Scan enable is held low outside shift, so the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# West core_clk inputs
set_input_delay {*}$core_outside -min 0 [get_ports pt_in*]
set_input_delay {*}$core_outside -max 500 [get_ports pt_in*]
set_input_delay {*}$core_outside -min 0 [get_ports tod_in*]
set_input_delay {*}$core_outside -max 550 [get_ports tod_in*]

# East core_clk ports
set_output_delay {*}$core_outside -min 0 [get_ports pt_out*]
set_output_delay {*}$core_outside -max 500 [get_ports pt_out*]
set_output_delay {*}$core_outside -min 0 [get_ports {line_data* line_valid}]
set_output_delay {*}$core_outside -max 450 [get_ports {line_data* line_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports line_ready]
set_input_delay {*}$core_outside -max 500 [get_ports line_ready]

# Register port on mgmt_clk
set mgmt_inputs [get_ports {mgmt_req mgmt_we mgmt_addr* mgmt_wdata*}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_err mgmt_rdata*}]
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_input_delay {*}$mgmt_outside -max 5000 $mgmt_inputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs
set_output_delay {*}$mgmt_outside -max 5000 $mgmt_outputs

# SerDes lanes, valid window against rx_clk at the pin
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -min 150 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -max 600 [get_ports rx_data$lane*]
}

# Scan chains 0 to 15 on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [format {scan_in[%d]} $chain]
  lappend core_scan_out [format {scan_out[%d]} $chain]
}
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
# 30% of the period, as the tester's budget
set_input_delay {*}$core_outside -max 272.7 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max 272.7 [get_ports $core_scan_out]

# Scan chains 16 to 19 on their lane's rx_clk
foreach lane {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set chain [expr {16 + $lane}]
  set_input_delay {*}$rx_outside -min 0 [get_ports [format {scan_in[%d]} $chain]]
  set_input_delay {*}$rx_outside -max 465 [get_ports [format {scan_in[%d]} $chain]]
  set_output_delay {*}$rx_outside -min 0 [get_ports [format {scan_out[%d]} $chain]]
  set_output_delay {*}$rx_outside -max 465 [get_ports [format {scan_out[%d]} $chain]]
}

# Scan chain 20 on mgmt_clk
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[20]}]
set_input_delay {*}$mgmt_outside -max 3000 [get_ports {scan_in[20]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[20]}]
set_output_delay {*}$mgmt_outside -max 3000 [get_ports {scan_out[20]}]

# Lane crossings
foreach lane {0 1 2 3} {
  # The Gray write pointer passes a synchronizer and the buffer words are read only behind it, so the specification's 800 ps bounds the crossing in place of a period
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
