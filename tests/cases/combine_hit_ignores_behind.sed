# expect: invariant "unwritten bytes in one word or within half a word across one boundary" failed
# A hit to a line that is behind appends without writing the earlier word.
s/^        n.wo := word_start(t.fill);/        n.wo := t.wo;/
/enqueue(s5.entry, old, word_start(old.fill) - 1/d
