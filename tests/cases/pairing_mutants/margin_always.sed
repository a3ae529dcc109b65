# mutant: the level's margin added to every compare, not only at the pass end
s/held <= (operation == PASS) ? {1'b0, product} + {1'b0, margin} : {1'b0, product};/held <= 1'b1 ? {1'b0, product} + {1'b0, margin} : {1'b0, product};/
