# expect: byte written to memory twice
# A miss that completes a word also queues that word, as a hit does, and
# still leaves the line behind.
/cover "completion left by a miss across a boundary"/a\
      if completes(old.fill, s5.new.fill) then\
        enqueue(s5.entry, old, word_start(old.fill) + WORD - 1, false, old.line, s5.word.stamp, reads);\
      end;
