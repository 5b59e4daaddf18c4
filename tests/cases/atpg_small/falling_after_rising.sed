# the last flop of chain 1 on the inverted clock, behind a rising-edge flop
s/sg13g2_sdfrbp_1 r3 (.CLK(gck)/sg13g2_sdfrbp_1 r3 (.CLK(ckn)/
s/^\(  *2  *0  *clk \)rising\(  *true  *r3\)$/\1falling\2/
