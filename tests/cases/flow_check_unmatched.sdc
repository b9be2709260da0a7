# a budget on a port that the slice does not have
set_output_delay -clock clk -max 530 [get_ports rsp_ready]
