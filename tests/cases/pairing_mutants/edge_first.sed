# mutant: a checking pass after a lock at -4 starts at -5
s/wire \[3:0\]  best_first = (best_offset == OFFSET_FIRST) ? OFFSET_FIRST : best_offset - 4'd1;/wire [3:0]  best_first = 1'b0 ? OFFSET_FIRST : best_offset - 4'd1;/
