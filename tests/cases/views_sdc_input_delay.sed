/-max .*get_ports {scan_in\[0\]}/s/^set_input_delay 6\.000000 /set_input_delay 6.010000 /
