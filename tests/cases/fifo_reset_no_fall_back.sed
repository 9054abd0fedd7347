# expect: deadlock
# The fab side in CLEARED does not follow the core back to STOP.
s/^  !link\[TO_FAB\]\.stale & fab_phase() = CLEARED & link\[TO_FAB\]\.seen = STOP/  false/
