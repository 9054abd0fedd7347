// Checks on state_log_front, kept apart because the RTL's own concurrent
// assertions are not read for this proof
module state_log_check (
  input logic              clk,
  input logic              rst,
  input logic              rst_pin_n,
  input logic              prim_valid,
  input logic [63:0]       prim_data,
  input logic              fifo_ready,
  input logic              sweeping,
  input logic              flush_answered,
  input logic              flush_log,
  input logic signed [6:0] slot_avail,
  input logic              cell_ready,
  input logic              record_pop,
  input logic [39:5]       base,
  input logic [23:0]       lines
);

  logic started;
  logic would_write;
  logic log_ready;
  logic [2:0] waiting;
  logic [2:0] log_room;
  logic ending;
  logic [1:0] s0_count;
  logic s0_ready;
  logic line_waiting;
  logic [1:0] line_records;
  logic pointers_apart;
  logic head_plain;
  logic head_walker;
  logic walking;
  logic pass_open;

  state_log_front u_front (
    .clk            (clk),
    .rst            (rst),
    .rst_pin_n      (rst_pin_n),
    .prim_valid     (prim_valid),
    .prim_data      (prim_data),
    .fifo_ready     (fifo_ready),
    .sweeping       (sweeping),
    .flush_answered (flush_answered),
    .flush_log      (flush_log),
    .slot_avail     (slot_avail),
    .cell_ready     (cell_ready),
    .record_pop     (record_pop),
    .base           (base),
    .lines          (lines),
    .started        (started),
    .would_write    (would_write),
    .log_ready      (log_ready),
    .waiting        (waiting),
    .log_room       (log_room),
    .ending         (ending),
    .s0_count       (s0_count),
    .s0_ready       (s0_ready),
    .line_waiting   (line_waiting),
    .line_records   (line_records),
    .pointers_apart (pointers_apart),
    .head_plain     (head_plain),
    .head_walker    (head_walker),
    .walking        (walking),
    .pass_open      (pass_open)
  );

  always @(*) begin
    if (started) begin
      assert (!would_write || log_ready);
      assert (waiting <= log_room);
      assert (!ending || s0_count == 2'd0);
      assert (!ending || !s0_ready);

      // S0 as admission leaves it
      assert (s0_count <= 2'd2);
      assert ((s0_count == 2'd1) == pointers_apart);
      assert (!s0_ready || s0_count == 2'd0 || (s0_count == 2'd1 && head_plain && !head_walker));
      assert (!walking || (s0_count != 2'd0 && head_walker));
      assert (!ending || pass_open);
      cover (would_write && line_waiting && line_records == 2'd2);
    end
  end

endmodule
