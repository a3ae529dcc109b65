# mutant: every failed checking pass raises the level, as in release 1.1
s/end else if (!qualified & (!locked | strike)) begin/end else if (!qualified \& (!locked | 1'b1)) begin/
