# mutant: a raise of the checking level from level 1 goes on to level 2
s/level <= (locked & (level != 2'd0)) ? 2'd0 : level + 2'd1;/level <= 1'b0 ? 2'd0 : level + 2'd1;/
