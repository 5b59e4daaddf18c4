s/^      \.enable      (!half_empty\[slot\]),$/      .enable      (1'b1),/
