s/^  assign derand_capture = (phase == 2'd2) && read_q;$/  assign derand_capture = 1'b1;/
