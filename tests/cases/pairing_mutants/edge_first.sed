# mutant: a checking pass after a lock at the lowest offset starts one lower (release 1.1 text, then 1.2)
s/wire \[3:0\]  best_first = (best_offset == OFFSET_FIRST) ? OFFSET_FIRST : best_offset - 4'd1;/wire [3:0]  best_first = 1'b0 ? OFFSET_FIRST : best_offset - 4'd1;/
s/wire \[3:0\]  best_first = (best_offset == REACH_FIRST) ? REACH_FIRST : best_offset - 4'd1;/wire [3:0]  best_first = 1'b0 ? REACH_FIRST : best_offset - 4'd1;/
