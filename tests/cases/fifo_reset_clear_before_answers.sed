# expect: invariant "pointers rest at zero outside RUN and STOP" failed
# The fab side clears its pointers before every burst is answered.
s/^  fab_phase() = STOP & !fab_zeroed & master_idle()/  fab_phase() = STOP \& !fab_zeroed \& !awvalid \& beats = 0/
