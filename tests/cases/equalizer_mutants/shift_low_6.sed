# mutant: shift 6 allowed, a worst-case block gain of 1.93
s/((EQ_TAPS > 4) ? 4'd8 : 4'd7);/((EQ_TAPS > 4) ? 4'd8 : 4'd6);/
