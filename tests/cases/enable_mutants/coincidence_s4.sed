s/(phase == 2'd0 \&\& (map_valid || near_valid_q))/(phase == 2'd0 \&\& (1'b1 || near_valid_q))/
