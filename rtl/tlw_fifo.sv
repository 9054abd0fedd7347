// Two-clock write FIFO from the core to the AXI master. Stream word k is held
// in macro k mod 2, and each macro has its own Gray pointers, so no pointer
// moves more than one step a cycle. The core publishes its commit pointer one
// word a cycle, and the fab side reads ahead into an eight-word queue and
// retires words, over a range of 1,024, as their bursts are answered. A reset
// of either side stops both through a two-bit Gray-coded state in each
// direction, after which the fab side takes over the core's commit pointer.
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
  input  logic        master_idle
);

  // Core side states, {stop, settled}
  localparam logic [1:0] CORE_IDLE    = 2'b00;
  localparam logic [1:0] CORE_STOP    = 2'b10;
  localparam logic [1:0] CORE_SETTLED = 2'b11;
  localparam logic [1:0] CORE_RELEASE = 2'b01;

  // Fab side states, {aligned, stopped}
  localparam logic [1:0] FAB_RUN      = 2'b00;
  localparam logic [1:0] FAB_STOPPED  = 2'b01;
  localparam logic [1:0] FAB_ALIGNED  = 2'b11;
  localparam logic [1:0] FAB_LEAVING  = 2'b10;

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

  function automatic logic [7:0] stream_index(input logic [6:0] words0, input logic [6:0] words1);
    return {words1, words0 != words1};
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

  logic [6:0] issue_gray_core [2];
  logic [8:0] retire_gray_core [2];
  logic [1:0] fab_view;

  for (genvar macro = 0; macro < 2; macro++) begin : g_core_sync
    tlw_sync_bit #(
      .WIDTH (7)
    ) u_issue_sync (
      .clk      (core_clk),
      .async_in (issue_gray[macro]),
      .sync_out (issue_gray_core[macro])
    );

    tlw_sync_bit #(
      .WIDTH (9)
    ) u_retire_sync (
      .clk      (core_clk),
      .async_in (retire_gray[macro]),
      .sync_out (retire_gray_core[macro])
    );
  end

  tlw_sync_bit #(
    .WIDTH (2)
  ) u_fab_state_sync (
    .clk      (core_clk),
    .async_in (fab_state),
    .sync_out (fab_view)
  );

  // Write and commit positions
  logic [9:0] write_index;
  logic [9:0] commit_index;
  logic [9:0] write_index_next;
  logic [9:0] commit_index_next;
  logic       accept;
  logic       zero_now;

  assign accept = core_state == CORE_IDLE && ready;
  assign zero_now = core_state == CORE_STOP && core_rst && fab_view == FAB_STOPPED;

  always_comb begin
    write_index_next = write_index;
    commit_index_next = commit_index;
    if (zero_now) begin
      write_index_next = '0;
      commit_index_next = '0;
    end else if (accept) begin
      write_index_next = write_index + 10'(push_count);
      if (push_commit) begin
        commit_index_next = write_index_next;
      end
    end else if (core_state == CORE_STOP) begin
      write_index_next = {2'b00, commit_index[7:0]};
      commit_index_next = {2'b00, commit_index[7:0]};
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
  logic       commit_walked;

  assign commit_target[0] = 7'(macro0_words(commit_index));
  assign commit_target[1] = 7'(macro1_words(commit_index));

  always_comb begin
    commit_walked = 1'b1;
    for (int macro = 0; macro < 2; macro++) begin
      commit_words[macro] = 7'(from_gray(9'(commit_gray[macro])));
      commit_step[macro] = commit_words[macro] + 7'd1;
      if (commit_words[macro] != commit_target[macro]) begin
        commit_walked = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (zero_now) begin
        commit_gray[macro] <= '0;
      end else if (commit_words[macro] != commit_target[macro]) begin
        commit_gray[macro] <= 7'(to_gray(9'(commit_step[macro])));
      end
    end
  end

  // Realignment handshake, core side
  logic [1:0] quiet_count;
  logic [1:0] core_state_next;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_IDLE:    if (core_rst || fab_view[0]) core_state_next = CORE_STOP;
      CORE_STOP:    if (quiet_count == 2'd3) core_state_next = CORE_SETTLED;
      CORE_SETTLED: if (!core_rst && fab_view == FAB_ALIGNED) core_state_next = CORE_RELEASE;
      CORE_RELEASE: if (fab_view != FAB_ALIGNED) core_state_next = CORE_IDLE;
      default:      core_state_next = CORE_STOP;
    endcase

    // A reset leaves RELEASE through IDLE, because the fab side reads these
    // two bits through separate synchronizers and must see one-bit steps.
    if (core_rst && core_state != CORE_RELEASE) begin
      core_state_next = CORE_STOP;
    end
  end

  // The fab side takes the commit pointers three quiet cycles after the last
  // step, once its synchronizers are certain to hold them.
  always_ff @(posedge core_clk) begin
    if (core_rst || core_state != CORE_STOP || fab_view != FAB_STOPPED || !commit_walked) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
  end

  // Free space and idle, from the synchronized fab pointers
  logic [6:0] issued_core [2];
  logic [8:0] retired_core [2];
  logic [6:0] room [2];
  logic [7:0] room_words;
  logic       retired_all;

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

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
      writes_idle <= 1'b0;
    end else begin
      ready <= core_state_next == CORE_IDLE;
      writes_idle <= core_state_next == CORE_IDLE && retired_all;
    end
  end

  // The free count holds while the pointers realign, and is computed afresh
  // as the FIFO comes back. Realignment only empties the FIFO, so the count
  // held is never more than the space there is.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE || core_state_next == CORE_IDLE) begin
      free_words <= room_words;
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
    tlw_sync_bit #(
      .WIDTH (7)
    ) u_commit_sync (
      .clk      (fab_clk),
      .async_in (commit_gray[macro]),
      .sync_out (commit_gray_fab[macro])
    );
  end

  tlw_sync_bit #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (fab_clk),
    .async_in (core_state),
    .sync_out (core_view)
  );

  // Visible words ahead of the issue position
  logic [7:0] issue_index;
  logic [6:0] visible [2];
  logic [6:0] issued [2];
  logic [6:0] unread [2];
  logic [7:0] unread_words;
  logic [9:0] realign_index;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      visible[macro] = 7'(from_gray(9'(commit_gray_fab[macro])));
    end
    issued[0] = 7'(macro0_words(10'(issue_index)));
    issued[1] = 7'(macro1_words(10'(issue_index)));
    unread[0] = visible[0] - issued[0];
    unread[1] = visible[1] - issued[1];
    unread_words = stream_room(issue_index[0], unread[0], unread[1]);
    realign_index = {2'b00, stream_index(visible[0], visible[1])};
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
  logic        realign;

  assign queue_room = 4'(QUEUE_DEPTH) - queue_count - 4'(flight_count);
  assign record_need = 7'(record_remaining) - 7'(queue_count) - 7'(flight_count);

  // Once stopped, only the words of the burst already started are read, since
  // the commit pointers may be moving back while the core realigns.
  always_comb begin
    case (fab_state)
      FAB_RUN:     issue_limit = unread_words;
      FAB_STOPPED: issue_limit = record_need[6] ? 8'd0 : 8'(record_need);
      default:     issue_limit = 8'd0;
    endcase
    if (realign) begin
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

  always_ff @(posedge fab_clk) begin
    if (flight_count != 2'd0) begin
      queue[queue_tail] <= read_data[flight_first];
    end
    if (flight_count == 2'd2) begin
      queue[queue_tail+3'd1] <= read_data[!flight_first];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst || realign) begin
      queue_head <= '0;
      queue_count <= '0;
      flight_count <= '0;
    end else begin
      queue_head <= queue_head + 3'(read_take);
      queue_count <= queue_count + 4'(flight_count) - 4'(read_take);
      flight_count <= issue_count;
    end
    flight_first <= issue_index[0];
  end

  assign read_word0 = queue[queue_head];
  assign read_word1 = queue[queue_head+3'd1];
  assign read_word2 = queue[queue_head+3'd2];
  assign read_count = queue_count;
  assign read_span = 9'(queue_count) + 9'(flight_count) + 9'(unread_words);
  assign read_run = fab_state == FAB_RUN;

  // Issue position and its Gray copies
  logic [7:0] issue_index_next;
  logic [6:0] issued_next [2];

  always_comb begin
    if (realign) begin
      issue_index_next = realign_index[7:0];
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
    if (realign) begin
      retire_index <= realign_index;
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
      if (realign) begin
        retire_gray[macro] <= to_gray(macro == 0 ? macro0_words(realign_index) : macro1_words(realign_index));
      end else if (retired[macro] != retire_target[macro]) begin
        retire_gray[macro] <= to_gray(retired[macro] + 9'd1);
      end
    end
  end

  // Realignment handshake, fab side
  logic [1:0] align_count;
  logic [1:0] fab_state_next;

  assign realign = !fab_rst && fab_state == FAB_STOPPED && core_view == CORE_SETTLED && master_idle;

  always_comb begin
    fab_state_next = fab_state;
    case (fab_state)
      FAB_RUN:     if (fab_rst || core_view[1]) fab_state_next = FAB_STOPPED;
      FAB_STOPPED: if (align_count == 2'd3) fab_state_next = FAB_ALIGNED;
      FAB_ALIGNED: begin
        if (!core_view[0]) begin
          fab_state_next = FAB_STOPPED;
        end else if (core_view == CORE_RELEASE) begin
          fab_state_next = FAB_LEAVING;
        end
      end
      FAB_LEAVING: if (core_view != CORE_RELEASE) fab_state_next = FAB_RUN;
      default:     fab_state_next = FAB_STOPPED;
    endcase

    // A reset leaves LEAVING through RUN, for the same reason as on the core side
    if (fab_rst && fab_state != FAB_LEAVING) begin
      fab_state_next = FAB_STOPPED;
    end
  end

  // The core sees ALIGNED three cycles after the last jump of the pointers
  always_ff @(posedge fab_clk) begin
    if (!realign) begin
      align_count <= '0;
    end else if (align_count != 2'd3) begin
      align_count <= align_count + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    fab_state <= fab_state_next;
  end

  // Every Gray pointer stays or moves one step forward, except in the jumps
  // that the handshake allows while the other side does not look. The checks
  // start after three cycles of reset, since the pointers power up at random.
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
                     !$past(zero_now) |->
                     gray_distance(commit_gray[macro], $past(commit_gray[macro])) <= 7'd1)
      else $error("commit pointer %0d moved more than one step", macro);

    assert property (@(posedge fab_clk) disable iff (fab_rst || !fab_checked)
                     !$past(realign) |->
                     gray_distance(issue_gray[macro], $past(issue_gray[macro])) <= 7'd1)
      else $error("issue pointer %0d moved more than one step", macro);

    assert property (@(posedge fab_clk) disable iff (fab_rst || !fab_checked)
                     !$past(realign) |->
                     9'(from_gray(retire_gray[macro]) - from_gray($past(retire_gray[macro]))) <= 9'd1)
      else $error("retire pointer %0d moved more than one step", macro);
  end

endmodule
