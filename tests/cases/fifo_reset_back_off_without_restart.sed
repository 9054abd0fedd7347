# expect: commit pointer moved during the handshake
# The core backs off from RESUME to CLEARED and waits there, instead of
# starting again from STOP.
s/^  restarting := true;/  restarting := false;/
