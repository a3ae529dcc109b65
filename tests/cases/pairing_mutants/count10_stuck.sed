# mutant: count[10] stuck at 1 in the end of a level-2 or level-3 window
s/& ((level == 2'd1) | ((count\[11:10\] == 2'b11)/\& ((level == 2'd1) | (({count[11], 1'b1} == 2'b11)/
