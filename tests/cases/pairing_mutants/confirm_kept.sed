# mutant: a confirmation keeps the level in place of returning to level 0
s/if (!best_good | confirmed) begin/if (!best_good | 1'b0) begin/
