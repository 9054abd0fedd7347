# expect: commit pointer moved during the handshake
# The core leaves STOP when the fab side shows STOP or CLEARED, instead of
# waiting for it to follow to STOP.
s/^  !link\[TO_CORE\]\.stale & core_phase() = STOP & core_zeroed & link\[TO_CORE\]\.seen = STOP/  !link[TO_CORE].stale \& core_phase() = STOP \& core_zeroed \& (link[TO_CORE].seen = STOP | link[TO_CORE].seen = CLEARED)/
