# Shift mode with a 400 ps core clock

# Read the committed shift constraints of the top
source [file join [file dirname [info script]] ../../constraints/kamenz_sched/shift.sdc]

# Tighten the core clock, which no scan path or port delay can meet
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
