# expect: invariant "no side uses a pointer in flux" failed
# A pointer that jumps in the same cycle as its side's phase step can reach
# the other side first.
s/^  link\[d\]\.gate := link\[d\]\.seen = link\[d\]\.sent;/  link[d].gate := true;/
