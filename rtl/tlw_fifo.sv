// Two-clock write FIFO from the core to the AXI master. Stream word k is held
// in macro k mod 2, and each macro has its own Gray pointers, so no pointer
// moves more than one step a cycle. The core publishes its commit pointer one
// word a cycle, and the fab side reads ahead into an eight-word queue and
// retires words, over a range of 1,024, as their bursts are answered. A reset
// of either side stops both through a handshake that the core leads and the
// fab side follows, and both start again from an empty FIFO with every
// pointer at 0.
module tlw_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [1:0]  push_count,
  input  logic [63:0] push_data0,
  input  logic [63:0] push_data1,
  input  logic        push_commit,
  output logic [7:0]  free_words,
  output logic        ready,
  output logic        writes_idle,

  input  logic        fab_clk,
  input  logic        fab_rst,
  output logic [63:0] read_word0,
  output logic [63:0] read_word1,
  output logic [63:0] read_word2,
  output logic [3:0]  read_count,
  output logic [8:0]  read_span,
  output logic        read_run,
  input  logic [1:0]  read_take,
  input  logic [5:0]  record_remaining,
  input  logic [5:0]  retired_words,
  input  logic        master_idle,

  input  logic        scan_en
);

  // Handshake phases, stepped one bit at a time
  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] STOP    = 2'b01;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] RESUME  = 2'b10;

  // Cycles after a side's own step in which it does not act on the other
  // side's phase, so that it decides on samples taken after the step
  localparam logic [1:0] BLIND_CYCLES = 2'd2;

  localparam int QUEUE_DEPTH = 8;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // Steps between two 7-bit Gray values
  function automatic logic [6:0] gray_distance(input logic [6:0] later, input logic [6:0] earlier);
    return 7'(from_gray(9'(later)) - from_gray(9'(earlier)));
  endfunction

  // Words of macro 0 and macro 1 among the first `index` stream words
  function automatic logic [8:0] macro0_words(input logic [9:0] index);
    return index[9:1] + 9'(index[0]);
  endfunction

  function automatic logic [8:0] macro1_words(input logic [9:0] index);
    return 9'(index >> 1);
  endfunction

  // Words that fit from the next stream position on, given the room in each
  // macro
  function automatic logic [7:0] stream_room(input logic odd, input logic [6:0] room0,
                                             input logic [6:0] room1);
    logic [7:0] next_macro;
    logic [7:0] other_macro;
    next_macro = odd ? {room1, 1'b0} : {room0, 1'b0};
    other_macro = odd ? {room0, 1'b1} : {room1, 1'b1};
    return (next_macro < other_macro) ? next_macro : other_macro;
  endfunction

  // Crossing signals
  logic [6:0] commit_gray [2];
  logic [6:0] issue_gray [2];
  logic [8:0] retire_gray [2];
  logic [1:0] core_state;
  logic [1:0] fab_state;

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  // Pointers cross through one flop more than the phase, so that a jump
  // arrives no sooner than the phase step ahead of it.
  logic [6:0] issue_gray_core [2];
  logic [8:0] retire_gray_core [2];
  logic [1:0] fab_view;

  for (genvar macro = 0; macro < 2; macro++) begin : g_core_sync
    tlw_sync_clear #(
      .WIDTH  (7),
      .STAGES (3)
    ) u_issue_sync (
      .clk      (core_clk),
      .rst      (core_rst),
      .async_in (issue_gray[macro]),
      .sync_out (issue_gray_core[macro])
    );

    tlw_sync_clear #(
      .WIDTH  (9),
      .STAGES (3)
    ) u_retire_sync (
      .clk      (core_clk),
      .rst      (core_rst),
      .async_in (retire_gray[macro]),
      .sync_out (retire_gray_core[macro])
    );
  end

  tlw_sync_clear #(
    .WIDTH (2)
  ) u_fab_state_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (fab_state),
    .sync_out (fab_view)
  );

  // Write and commit positions, cleared in every STOP cycle after the first
  logic [9:0] write_index;
  logic [9:0] commit_index;
  logic [9:0] write_index_next;
  logic [9:0] commit_index_next;
  logic       accept;
  logic       core_clear;

  assign accept = ready && !core_rst;
  assign core_clear = core_state == STOP;

  always_comb begin
    write_index_next = write_index;
    commit_index_next = commit_index;
    if (core_clear) begin
      write_index_next = '0;
      commit_index_next = '0;
    end else if (accept) begin
      write_index_next = write_index + 10'(push_count);
      if (push_commit) begin
        commit_index_next = write_index_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    write_index <= write_index_next;
    commit_index <= commit_index_next;
  end

  // Pushed words wait one cycle in flops next to the macros
  logic [5:0]  second_address;
  logic        stage_write [2];
  logic [5:0]  stage_address [2];
  logic [63:0] stage_data [2];

  assign second_address = 6'(macro0_words(write_index));

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (core_rst) begin
        stage_write[macro] <= 1'b0;
      end else begin
        stage_write[macro] <= accept && push_count != 2'd0
                              && (push_count == 2'd2 || write_index[0] == macro[0]);
      end
      if (write_index[0] == macro[0]) begin
        stage_address[macro] <= write_index[6:1];
        stage_data[macro] <= push_data0;
      end else begin
        stage_address[macro] <= second_address;
        stage_data[macro] <= push_data1;
      end
    end
  end

  // Commit pointers walk one word a cycle towards the commit index
  logic [6:0] commit_target [2];
  logic [6:0] commit_words [2];
  logic [6:0] commit_step [2];
  logic       core_zeroed;

  assign commit_target[0] = 7'(macro0_words(commit_index));
  assign commit_target[1] = 7'(macro1_words(commit_index));

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      commit_words[macro] = 7'(from_gray(9'(commit_gray[macro])));
      commit_step[macro] = commit_words[macro] + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (core_clear) begin
        commit_gray[macro] <= '0;
      end else if (!core_rst && commit_words[macro] != commit_target[macro]) begin
        commit_gray[macro] <= 7'(to_gray(9'(commit_step[macro])));
      end
    end
  end

  assign core_zeroed = write_index == '0 && commit_index == '0
                       && commit_gray[0] == '0 && commit_gray[1] == '0;

  // Handshake, core side. The core leads and the fab side follows each step.
  logic [1:0] core_state_next;
  logic       core_restart;
  logic       core_restart_next;
  logic [1:0] core_blind;

  always_comb begin
    core_state_next = core_state;
    core_restart_next = core_restart;
    if (core_blind == '0) begin
      case (core_state)
        RUN:     if (fab_view == STOP || fab_view == CLEARED) core_state_next = STOP;
        STOP:    if (core_zeroed && fab_view == STOP) core_state_next = CLEARED;
        CLEARED: if (!core_restart && fab_view == CLEARED) core_state_next = RESUME;
        default: begin
          if (fab_view == RESUME) begin
            core_state_next = RUN;
          end else if (fab_view == STOP) begin
            core_state_next = CLEARED;
            core_restart_next = 1'b1;
          end
        end
      endcase
    end

    // A fab reset after the fab side has cleared starts the handshake again
    // from STOP, through one cycle of CLEARED, since RESUME to STOP would
    // change both bits.
    if (core_state == CLEARED && core_restart) begin
      core_state_next = STOP;
      core_restart_next = 1'b0;
    end

    if (core_rst) begin
      core_state_next = STOP;
      core_restart_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
    core_restart <= core_restart_next;
    if (core_rst || core_state_next != core_state) begin
      core_blind <= BLIND_CYCLES;
    end else if (core_blind != '0) begin
      core_blind <= core_blind - 2'd1;
    end
  end

  // Free space and idle, from the synchronized fab pointers. They are taken
  // only while the core runs on and sees the fab side run or resume, since a
  // fab reset makes its pointers jump.
  logic [6:0] issued_core [2];
  logic [8:0] retired_core [2];
  logic [6:0] room [2];
  logic [7:0] room_words;
  logic       retired_all;
  logic       core_takes;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      issued_core[macro] = 7'(from_gray(9'(issue_gray_core[macro])));
      retired_core[macro] = from_gray(retire_gray_core[macro]);
    end
    room[0] = 7'd64 - (7'(macro0_words(write_index_next)) - issued_core[0]);
    room[1] = 7'd64 - (7'(macro1_words(write_index_next)) - issued_core[1]);
    room_words = stream_room(write_index_next[0], room[0], room[1]);
    retired_all = retired_core[0] == macro0_words(commit_index_next)
                  && retired_core[1] == macro1_words(commit_index_next);
  end

  assign core_takes = core_state_next == RUN && (fab_view == RUN || fab_view == RESUME);

  // The free count keeps its value in the cycle in which the core sees the
  // fab side stop, and through the handshake. The pushes of that cycle stay
  // within it, and the handshake only empties the FIFO.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
      writes_idle <= 1'b0;
      free_words <= '0;
    end else begin
      ready <= core_state_next == RUN;
      writes_idle <= core_takes && retired_all;
      if (core_takes) begin
        free_words <= room_words;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Macros
  //--------------------------------------------------------------------------

  logic        read_enable [2];
  logic [5:0]  read_address [2];
  logic [63:0] read_data [2];

  tlw_regfile_64x64 u_fifo_0 (
    .wclk  (core_clk),
    .wen   (stage_write[0]),
    .waddr (stage_address[0]),
    .wdata (stage_data[0]),
    .wmask ('1),
    .rclk  (fab_clk),
    .ren   (read_enable[0]),
    .raddr (read_address[0]),
    .rdata (read_data[0])
  );

  tlw_regfile_64x64 u_fifo_1 (
    .wclk  (core_clk),
    .wen   (stage_write[1]),
    .waddr (stage_address[1]),
    .wdata (stage_data[1]),
    .wmask ('1),
    .rclk  (fab_clk),
    .ren   (read_enable[1]),
    .raddr (read_address[1]),
    .rdata (read_data[1])
  );

  //--------------------------------------------------------------------------
  // Fab side
  //--------------------------------------------------------------------------

  logic [6:0] commit_gray_fab [2];
  logic [1:0] core_view;

  for (genvar macro = 0; macro < 2; macro++) begin : g_fab_sync
    tlw_sync_clear #(
      .WIDTH  (7),
      .STAGES (3)
    ) u_commit_sync (
      .clk      (fab_clk),
      .rst      (fab_rst),
      .async_in (commit_gray[macro]),
      .sync_out (commit_gray_fab[macro])
    );
  end

  tlw_sync_clear #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .async_in (core_state),
    .sync_out (core_view)
  );

  // The commit pointers are taken only while the fab side runs and sees
  // the core run or resume
  logic fab_takes;

  assign fab_takes = fab_state == RUN && (core_view == RUN || core_view == RESUME);

  // Visible words ahead of the issue position
  logic [7:0] issue_index;
  logic [6:0] visible [2];
  logic [6:0] issued [2];
  logic [6:0] unread [2];
  logic [7:0] unread_words;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      visible[macro] = 7'(from_gray(9'(commit_gray_fab[macro])));
    end
    issued[0] = 7'(macro0_words(10'(issue_index)));
    issued[1] = 7'(macro1_words(10'(issue_index)));
    unread[0] = visible[0] - issued[0];
    unread[1] = visible[1] - issued[1];
    unread_words = stream_room(issue_index[0], unread[0], unread[1]);
  end

  // Read-ahead queue
  logic [63:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [3:0]  queue_count;
  logic [1:0]  flight_count;
  logic        flight_first;
  logic [3:0]  queue_room;
  logic [6:0]  record_need;
  logic [7:0]  issue_limit;
  logic [1:0]  issue_count;
  logic        fab_clear;

  assign queue_room = 4'(QUEUE_DEPTH) - queue_count - 4'(flight_count);
  assign record_need = 7'(record_remaining) - 7'(queue_count) - 7'(flight_count);

  // Stopped, the fab side reads only the rest of the burst already started.
  // Its record is whole in the macros, and the commit pointers may be
  // jumping.
  always_comb begin
    if (fab_takes) begin
      issue_limit = unread_words;
    end else if (fab_state == RUN || fab_state == STOP) begin
      issue_limit = record_need[6] ? 8'd0 : 8'(record_need);
    end else begin
      issue_limit = 8'd0;
    end
    if (fab_rst || fab_clear) begin
      issue_limit = 8'd0;
    end
    issue_count = 2'd2;
    if (issue_limit < 8'd2) begin
      issue_count = 2'(issue_limit);
    end
    if (queue_room < 4'(issue_count)) begin
      issue_count = 2'(queue_room);
    end
  end

  logic [5:0] second_read_address;

  assign second_read_address = 6'(macro0_words(10'(issue_index)));

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (issue_index[0] == macro[0]) begin
        read_enable[macro] = issue_count != 2'd0;
        read_address[macro] = issue_index[6:1];
      end else begin
        read_enable[macro] = issue_count == 2'd2;
        read_address[macro] = second_read_address;
      end
    end
  end

  // Landing words and the consumer's take
  logic [2:0] queue_tail;

  assign queue_tail = queue_head + 3'(queue_count);

  // An entry clocks only when a word lands in it
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic first_lands;
    logic second_lands;
    logic gated_clk;

    assign first_lands = flight_count != 2'd0 && queue_tail == 3'(entry);
    assign second_lands = flight_count == 2'd2 && queue_tail + 3'd1 == 3'(entry);

    tlw_clock_gate u_gate (
      .clk         (fab_clk),
      .enable      (first_lands || second_lands),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge gated_clk) begin
      word_q <= second_lands ? read_data[!flight_first] : read_data[flight_first];
    end

    assign queue[entry] = word_q;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst || fab_clear) begin
      queue_head <= '0;
      queue_count <= '0;
      flight_count <= '0;
      flight_first <= 1'b0;
    end else begin
      queue_head <= queue_head + 3'(read_take);
      queue_count <= queue_count + 4'(flight_count) - 4'(read_take);
      flight_count <= issue_count;
      flight_first <= issue_index[0];
    end
  end

  assign read_word0 = queue[queue_head];
  assign read_word1 = queue[queue_head+3'd1];
  assign read_word2 = queue[queue_head+3'd2];
  assign read_count = queue_count;
  assign read_span = 9'(queue_count) + 9'(flight_count) + 9'(unread_words);
  assign read_run = fab_takes;

  // Issue, retire and queue are cleared once every burst is answered, in
  // every such STOP cycle after the first
  assign fab_clear = fab_state == STOP && master_idle;

  // Issue position and its Gray copies
  logic [7:0] issue_index_next;
  logic [6:0] issued_next [2];

  always_comb begin
    if (fab_clear) begin
      issue_index_next = '0;
    end else begin
      issue_index_next = issue_index + 8'(issue_count);
    end
    issued_next[0] = 7'(macro0_words(10'(issue_index_next)));
    issued_next[1] = 7'(macro1_words(10'(issue_index_next)));
  end

  always_ff @(posedge fab_clk) begin
    issue_index <= issue_index_next;
    issue_gray[0] <= 7'(to_gray(9'(issued_next[0])));
    issue_gray[1] <= 7'(to_gray(9'(issued_next[1])));
  end

  // Words retire as their bursts are answered, and the retire pointers walk
  // after them one word a cycle
  logic [9:0] retire_index;
  logic [8:0] retire_target [2];
  logic [8:0] retired [2];

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      retire_index <= '0;
    end else begin
      retire_index <= retire_index + 10'(retired_words);
    end
  end

  assign retire_target[0] = macro0_words(retire_index);
  assign retire_target[1] = macro1_words(retire_index);

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      retired[macro] = from_gray(retire_gray[macro]);
    end
  end

  always_ff @(posedge fab_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (fab_clear) begin
        retire_gray[macro] <= '0;
      end else if (retired[macro] != retire_target[macro]) begin
        retire_gray[macro] <= to_gray(retired[macro] + 9'd1);
      end
    end
  end

  // Handshake, fab side, following the core's steps
  logic       fab_zeroed;
  logic [1:0] fab_state_next;
  logic [1:0] fab_blind;

  assign fab_zeroed = master_idle && issue_index == '0 && retire_index == '0
                      && issue_gray[0] == '0 && issue_gray[1] == '0
                      && retire_gray[0] == '0 && retire_gray[1] == '0
                      && queue_count == '0 && flight_count == '0;

  always_comb begin
    fab_state_next = fab_state;
    if (fab_blind == '0) begin
      case (fab_state)
        RUN:     if (core_view == STOP || core_view == CLEARED) fab_state_next = STOP;
        STOP:    if (fab_zeroed && core_view == CLEARED) fab_state_next = CLEARED;
        CLEARED: begin
          if (core_view == RESUME) begin
            fab_state_next = RESUME;
          end else if (core_view == STOP) begin
            fab_state_next = STOP;
          end
        end
        default: begin
          if (core_view == RUN) begin
            fab_state_next = RUN;
          end else if (core_view == STOP || core_view == CLEARED) begin
            fab_state_next = CLEARED;
          end
        end
      endcase
    end
    if (fab_rst) begin
      fab_state_next = STOP;
    end
  end

  always_ff @(posedge fab_clk) begin
    fab_state <= fab_state_next;
    if (fab_rst || fab_state_next != fab_state) begin
      fab_blind <= BLIND_CYCLES;
    end else if (fab_blind != '0) begin
      fab_blind <= fab_blind - 2'd1;
    end
  end

  // Every Gray pointer stays or moves one step forward, except where its
  // side clears it in STOP. The checks start after three cycles of reset,
  // since the flops power up at random.
  logic [2:0] core_reset_cycles;
  logic [2:0] fab_reset_cycles;
  logic       core_checked;
  logic       fab_checked;

  initial begin
    core_reset_cycles = '0;
    fab_reset_cycles = '0;
    core_checked = 1'b0;
    fab_checked = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    core_reset_cycles <= {core_reset_cycles[1:0], core_rst};
    if (core_reset_cycles == 3'b111) begin
      core_checked <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    fab_reset_cycles <= {fab_reset_cycles[1:0], fab_rst};
    if (fab_reset_cycles == 3'b111) begin
      fab_checked <= 1'b1;
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_gray_checks
    assert property (@(posedge core_clk) disable iff (core_rst || !core_checked)
                     !$past(core_clear) |->
                     gray_distance(commit_gray[macro], $past(commit_gray[macro])) <= 7'd1)
      else $error("commit pointer %0d moved more than one step", macro);

    assert property (@(posedge fab_clk) disable iff (fab_rst || !fab_checked)
                     !$past(fab_clear) |->
                     gray_distance(issue_gray[macro], $past(issue_gray[macro])) <= 7'd1)
      else $error("issue pointer %0d moved more than one step", macro);

    assert property (@(posedge fab_clk) disable iff (fab_rst || !fab_checked)
                     !$past(fab_clear) |->
                     9'(from_gray(retire_gray[macro]) - from_gray($past(retire_gray[macro]))) <= 9'd1)
      else $error("retire pointer %0d moved more than one step", macro);
  end

endmodule
