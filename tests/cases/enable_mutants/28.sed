s/(found_region\[region\] || rank_region_q\[region\])/(found_region[region] || (rank_region_q[region] ^ (region == 7)))/
/rank_q\[2 \* LOW +: 2 \* WIDTH\] <= rank_next\[2 \* LOW +: 2 \* WIDTH\];/{n;s/^      end$/      end else if (region == 7) begin\n        rank_region_q[region] <= !rank_region_q[region];\n      end/}
