# mutant: the lock check ends its passes at +4, as in release 1.1
s/? ((search_offset == locked_offset + 4'd1) | (search_offset == REACH_LAST))/? ((search_offset == locked_offset + 4'd1) | (search_offset == OFFSET_LAST))/
