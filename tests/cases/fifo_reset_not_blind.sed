# expect: commit pointer moved during the handshake
# A side acts on a view of the other side that was sampled before its own
# last step.
/^    link\[1 - d\]\.stale := true;/d
