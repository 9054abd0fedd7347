# expect: line has a hole
# An eviction of a line that is behind writes only the bytes in the fill's
# word and drops the word that a miss left in the line store.
/^procedure evict/a\
var kept: tail_t;
s/^      enqueue(e, t, t.fill - 1, false, t.line, t.last, reads);/      kept := t;\
      if behind(t) then kept.wo := word_start(t.fill); end;\
      if kept.wo < kept.fill then enqueue(e, kept, t.fill - 1, false, t.line, t.last, reads); end;/
