# hit_clk and hit_cmd trade sides in the pin table
/^   \* - ``hit_clk``$/{n;n;s/IOPadIn, west (south end)$/IOPadIn, south (west end)/}
/^   \* - ``hit_cmd``$/{n;n;s/IOPadIn, south (west end)$/IOPadIn, west (south end)/}
