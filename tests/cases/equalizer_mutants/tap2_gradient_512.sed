# mutant: tap 2's gradient sum takes 512 in every cycle without an error
s/wire signed \[17:0\] gradient_step = gradient_valid ? gradient_product : 18'sd0;/wire signed [17:0] gradient_step = gradient_valid ? gradient_product : ((t == 2) ? 18'sd512 : 18'sd0);/
