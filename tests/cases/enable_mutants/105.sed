/^  assign gate_enable = bist_select_q$/{n;s/^    || bist_end_q$/    || 1'b1/}
