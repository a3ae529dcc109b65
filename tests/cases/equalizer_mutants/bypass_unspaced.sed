# mutant: the bypass takes the sample EQ_CENTRE old instead of EQ_CENTRE taps old
s/{{2{tap_sample\[15\]}}, tap_sample, 14'd0}/{{2{line_sample[t][15]}}, line_sample[t], 14'd0}/
