# mutant: bit 4 of the training error at the queue's head stuck at 1
s/wire \[5:0\] head_error = queue_error\[queue_read\[2:0\]\];/wire [5:0] head_error = queue_error[queue_read[2:0]] | 6'b010000;/
