# mutant: the gradient reads the line one sample a tap apart, as release 1.2 did
s/line_coarse\[TRAIN_DELAY + t\*EQ_SPACING\]/line_coarse[TRAIN_DELAY + t]/
