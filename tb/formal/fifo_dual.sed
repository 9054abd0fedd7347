# The FIFO with the free count and idle flag of mutants 95 and 98 beside its
# own. The pointer checks are left out, since the proof starts from any state.
/^  \/\/ Every Gray pointer stays/,/^endmodule/{
  /^endmodule/!d
}
/^endmodule/i\
  `include "fifo_shadow.svh"
