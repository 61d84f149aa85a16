# RE STREAM
set_input_delay -max 406.8 {*}$outside [get_ports {re_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {re_*} -filter "direction == input"]
set_output_delay -max 406.8 {*}$outside [get_ports {re_*} -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports {re_*} -filter "direction == output"]

# LLR BEATS AND CREDITS
set_input_delay -max 406.8 {*}$outside [get_ports {llr_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {llr_*} -filter "direction == input"]
set_output_delay -max 406.8 {*}$outside [get_ports {llr_*} -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports {llr_*} -filter "direction == output"]

# SYMBOL COMMAND
set_input_delay -max 406.8 {*}$outside [get_ports {sym_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {sym_*} -filter "direction == input"]
set_output_delay -max 406.8 {*}$outside [get_ports {sym_*} -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports {sym_*} -filter "direction == output"]

# BEAM STATE
set_input_delay -max 406.8 {*}$outside [get_ports {beam_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {beam_*} -filter "direction == input"]

# TRACKING REPORTS
set_output_delay -max 406.8 {*}$outside [get_ports {trk_*} -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports {trk_*} -filter "direction == output"]

# CPE SUMS AND CORRECTION
set_input_delay -max 406.8 {*}$outside [get_ports {cpe_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {cpe_*} -filter "direction == input"]
set_output_delay -max 406.8 {*}$outside [get_ports {cpe_*} -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports {cpe_*} -filter "direction == output"]

# CONFIGURATION AND STATUS
set_input_delay -max 406.8 {*}$outside [get_ports {cfg_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {cfg_*} -filter "direction == input"]
set_output_delay -max 406.8 {*}$outside [get_ports {cfg_*} -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports {cfg_*} -filter "direction == output"]

# RESET AND SCAN
set_input_delay -max 406.8 {*}$outside [get_ports {rst_n scan_in*}]
set_input_delay -min 0 {*}$outside [get_ports {rst_n scan_in*}]
set_output_delay -max 406.8 {*}$outside [get_ports {scan_out*}]
set_output_delay -min 0 {*}$outside [get_ports {scan_out*}]
