# The transmit outputs' hold is set by the delay cells at their pads and judged by sign-off one corner at a
# time. Repair leaves it alone, since repair_timing can stop where a forwarded clock is the data.
set_false_path -hold -to [get_ports {link_tx_data* link_tx_frame host_tx_data* host_tx_frame}]
