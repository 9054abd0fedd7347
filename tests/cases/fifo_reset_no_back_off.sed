# expect: deadlock
# The core in RESUME does not start again when the fab side is reset.
s/^  !link\[TO_CORE\]\.stale & core_phase() = RESUME & link\[TO_CORE\]\.seen = STOP/  false/
