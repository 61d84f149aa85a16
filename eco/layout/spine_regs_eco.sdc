# APB CLOCK
create_clock -name pclk -period 10000 [get_ports pclk]

# PORTS
# The inputs come from registers and pins of the routed top, and the outputs go to its read-back registers.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports pclk]]
set_load 2 [all_outputs]
set_input_delay 2000 -clock pclk [delete_from_list [all_inputs] [get_ports pclk]]
set_output_delay 2000 -clock pclk [all_outputs]
