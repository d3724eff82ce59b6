# Small bad layout's clocks

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1551.3 [get_ports rx_clk$lane]
}

# Limit the clock slew so that the slew check applies
set_max_transition -clock_path 60 [all_clocks]
