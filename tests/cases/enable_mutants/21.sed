s/(phase == 2'd1 \&\& (near_valid_q || match_valid_q))/(phase == 2'd1 \&\& (1'b1))/
