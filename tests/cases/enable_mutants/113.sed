s/(phase == 2'd2 && (match_valid || rank_valid_q))/(phase == 2'd2 \&\& (1'b1 || rank_valid_q))/
