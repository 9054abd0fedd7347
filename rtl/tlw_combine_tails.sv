// Combine buffer tails in flops, each entry behind its own clock gate
module tlw_combine_tails
  import tlw_core_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               write_enable,
  input  logic [5:0]         write_entry,
  input  tail_t              write_tail,

  input  logic [ENTRIES-1:0] read_select,
  output tail_t              read_tail,

  input  logic [5:0]         evict_index,
  output tail_t              evict_tail
);

  tail_t tail_q [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic gated_clk;
    tail_t stored_q;

    tlw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_entry == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_q <= write_tail;
    end

    assign tail_q[i] = stored_q;
  end

  // S3 read by the registered one-hot select
  always_comb begin
    read_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_tail = read_tail | (read_select[i] ? tail_q[i] : '0);
    end
  end

  assign evict_tail = tail_q[evict_index[$clog2(ENTRIES)-1:0]];

endmodule
