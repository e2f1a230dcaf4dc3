set_load -pin_load 10.000 [get_ports {res_data[0]}]
set_load -pin_load 5.000 [get_ports {in_ready[0]}]
