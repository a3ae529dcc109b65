# mutant: no leak, the sums open at zero as in release 1.0
s/update_this ? gradient_leak : gradient/update_this ? 26'sd0 : gradient/
