# mutant: shift 12 allowed, past the leak's resolution
s/SHIFT_HIGH = 4'd11;/SHIFT_HIGH = 4'd12;/
