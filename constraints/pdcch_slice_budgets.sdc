# RE STREAM
set_input_delay -max 468 {*}$outside [get_ports {re_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {re_*} -filter "direction == input"]
set_output_delay -max 447.5 {*}$outside [get_ports {re_*} -filter "direction == output"]
set_output_delay -min -1.9 {*}$outside [get_ports {re_*} -filter "direction == output"]

# LLR BEATS AND CREDITS
set_input_delay -max 321.3 {*}$outside [get_ports {llr_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {llr_*} -filter "direction == input"]
set_output_delay -max 325.4 {*}$outside [get_ports {llr_*} -filter "direction == output"]
set_output_delay -min -35.4 {*}$outside [get_ports {llr_*} -filter "direction == output"]

# SYMBOL COMMAND
set_input_delay -max 315 {*}$outside [get_ports {sym_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {sym_*} -filter "direction == input"]
set_output_delay -max 156.2 {*}$outside [get_ports {sym_*} -filter "direction == output"]
set_output_delay -min -4.5 {*}$outside [get_ports {sym_*} -filter "direction == output"]

# BEAM STATE
set_input_delay -max 390.3 {*}$outside [get_ports {beam_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {beam_*} -filter "direction == input"]

# TRACKING REPORTS
set_output_delay -max 394 {*}$outside [get_ports {trk_*} -filter "direction == output"]
set_output_delay -min -41.2 {*}$outside [get_ports {trk_*} -filter "direction == output"]

# CPE SUMS AND CORRECTION
set_input_delay -max 392 {*}$outside [get_ports {cpe_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {cpe_*} -filter "direction == input"]
set_output_delay -max 339.2 {*}$outside [get_ports {cpe_*} -filter "direction == output"]
set_output_delay -min -45.7 {*}$outside [get_ports {cpe_*} -filter "direction == output"]

# CONFIGURATION AND STATUS
set_input_delay -max 400.1 {*}$outside [get_ports {cfg_*} -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports {cfg_*} -filter "direction == input"]
set_output_delay -max 285.4 {*}$outside [get_ports {cfg_*} -filter "direction == output"]
set_output_delay -min -32.5 {*}$outside [get_ports {cfg_*} -filter "direction == output"]

# RESET AND SCAN
set_input_delay -max 270 {*}$outside [get_ports {rst_n scan_in*}]
set_input_delay -min 0 {*}$outside [get_ports {rst_n scan_in*}]
set_output_delay -max 406.8 {*}$outside [get_ports {scan_out*}]  ;# no timed flat path, kept
set_output_delay -min 0 {*}$outside [get_ports {scan_out*}]
