s/(bist_start ? (armed_q && traffic_hold && readout_idle && (phase == 2'd2)) : !armed_q)/(bist_start ? (1'b1 \&\& (phase == 2'd2)) : !armed_q)/
