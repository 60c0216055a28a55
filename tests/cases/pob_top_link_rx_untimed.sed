/^set_input_delay .*\[get_ports link_rx_\*\]$/d
