s/(phase == 2'd2 \&\& (crossing_valid_q || map_valid_q))/(phase == 2'd2 \&\& (1'b1 || map_valid_q))/
