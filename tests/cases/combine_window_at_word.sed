# expect: line byte of a request outside its window
# The window starts at the word of the written-out offset rather than at its
# half-word.
s/HALFWORD \* (\(t\.wo\|w\.first\) \/ HALFWORD)/WORD * (\1 \/ WORD)/
