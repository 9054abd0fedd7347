  // Mutants 95 and 98 drop `core_state_next == RUN` from core_takes. Their
  // two flops are rebuilt here from the same state, since nothing in the
  // FIFO reads them.
  logic       core_takes_mutant;
  logic [7:0] free_words_mutant;
  logic       writes_idle_mutant;
  logic       ready_q;
  logic       core_reset_seen;

  assign core_takes_mutant = fab_view == RUN || fab_view == RESUME;

  initial core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      writes_idle_mutant <= 1'b0;
      free_words_mutant <= '0;
      core_reset_seen <= 1'b1;
    end else begin
      writes_idle_mutant <= core_takes_mutant && retired_all;
      if (core_takes_mutant) begin
        free_words_mutant <= room_words;
      end
    end
    ready_q <= ready;
  end

  // Equal whenever ready is high and in the first cycle after it falls
  always @* begin
    if (core_reset_seen) begin
      assert (ready == (core_state == RUN));
      if (free_words_mutant != free_words || writes_idle_mutant != writes_idle)
        assert (!ready && !ready_q && core_state != RUN);
      if (ready || ready_q) begin
        assert (free_words_mutant == free_words);
        assert (writes_idle_mutant == writes_idle);
      end
    end
    cover (core_reset_seen && free_words_mutant != free_words);
    cover (core_reset_seen && writes_idle_mutant != writes_idle);
  end
