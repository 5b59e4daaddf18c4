s/(rank_valid_q || stub_hit_q\[0\])/(rank_valid_q || 1'b1)/
