# A constraint on a port that lonavala_vtx lacks; the flow must stop on it
set_input_delay 5 -clock core_clk [get_ports no_such_port]
