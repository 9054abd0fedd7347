# A record is committed even when the next header follows its last word.
s/^        stream_commit = ~follow;$/        stream_commit = 1'b1;/
