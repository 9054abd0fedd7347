# expect: eviction meets an S5 request
# An eviction enters the queue one cycle after its install, before the S5
# bubble of its miss.
s/^            delay\[0\]\./            delay[1]./
