s/^    \.enable      (!(\&half_empty) || !(\&stage_slot_empty_q)),$/    .enable      (1'b1),/
