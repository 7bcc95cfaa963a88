# for the flow's repairs only: every path into or out of a macro must keep 60 ps of setup slack, so the macros'
# clock gates carry a clock of their own, and setup between it and clk is charged 60 ps on top of the 35 ps
# of uncertainty; the gates' enables are charged the same at the gates' clock pins. Sign-off times the macros
# on clk as the mode constraints give it
set macro_gates [get_cells -filter "ref_name =~ ICG*" {u_a.* u_b.* u_c.* u_e0.* u_e1.*}]
create_generated_clock -name clk_macros -source [get_ports clk] -divide_by 1 \
  [get_pins -of_objects $macro_gates -filter "direction == output"]
set_propagated_clock [get_clocks clk_macros]
foreach {from to} {clk clk_macros clk_macros clk clk_macros clk_macros} {
  set_clock_uncertainty -setup 95 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 10 -from [get_clocks $from] -to [get_clocks $to]
}
set_clock_uncertainty -setup 95 [get_pins -of_objects $macro_gates -filter "name == CLK"]
