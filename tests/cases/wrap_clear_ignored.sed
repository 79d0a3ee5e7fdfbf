s/assign clear_wrap = write_control & request_data\[2\];/assign clear_wrap = 1'b0;/
