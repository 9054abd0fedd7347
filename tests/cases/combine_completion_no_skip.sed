# expect: line store word read and written on one edge
# A hit that completes a word also writes that word to the line store.
/skipped := old.fill \/ WORD;/d
