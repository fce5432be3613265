# Functional mode, 1.05 GHz grade (952 ps)

# Clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port budgets by interface, environment and test ports
source [file join [file dirname [info script]] func_ports.sdc]
