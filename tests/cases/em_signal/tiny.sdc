# Clocks and edges of the hand-made block of the electromigration cases
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_input_transition 0.1 [all_inputs]
set_load 0.02 [all_outputs]
