# expect: invariant "no side uses a pointer in flux" failed
# The core takes the fab pointers in every RUN cycle, also the one in which
# it sees the fab side stop.
s/^  return core_phase() = RUN & (link\[TO_CORE\]\.seen = RUN | link\[TO_CORE\]\.seen = RESUME);/  return core_phase() = RUN;/
