# mutant: half the leak
s/{{5{tap_distance\[16\]}}, tap_distance, 4'd0}/{{6{tap_distance[16]}}, tap_distance, 3'd0}/
