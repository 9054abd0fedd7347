# expect: two-beat record outside words 1 and 2
# A close across the halves goes out as one two-beat record, as an eviction
# across the halves does.
s/^  elsif w.last != BYTES - 1 then/  elsif true then/
