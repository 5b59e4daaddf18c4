s/^      write_dropped_q <= dropped_flag_q;$/    end\n    if (rst_n) begin\n      write_dropped_q <= dropped_flag_q;/
