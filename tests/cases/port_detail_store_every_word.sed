# The line store is written on every S5 word, closes and first entries too.
s/^    \.write_enable      (s5_commit & s5_write),$/    .write_enable      (s5_commit),/
