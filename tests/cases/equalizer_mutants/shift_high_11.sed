# mutant: shift 11 allowed, past the leak's resolution for the converged taps
s/SHIFT_HIGH = 4'd10;/SHIFT_HIGH = 4'd11;/
