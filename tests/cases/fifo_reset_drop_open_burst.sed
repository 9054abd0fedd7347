# expect: deadlock
# A stopped fab side no longer reads the rest of a burst whose address it
# has issued.
s/^  & (record_in_fifo() > 0 | (fab_trusts() & used(commit_seen, rptr) > 0))/  \& fab_trusts() \& used(commit_seen, rptr) > 0/
