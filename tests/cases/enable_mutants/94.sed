s/slot_hit\[i\] = !(&word_data\[8\*i+1 +: 7\]);/slot_hit[i] = !(1'b0);/
