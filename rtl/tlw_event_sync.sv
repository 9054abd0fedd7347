// Event pulses into the APB clock domain. Events collect in their own domain
// until the bus is free, then cross as a held bus; each one reaches the
// receiver as a single-cycle pulse. A reset of the sending domain loses the
// events that the receiver has not yet taken, and a reset of the receiving
// domain within CONFIRM_CYCLES of a take has them sent again. A tag that the
// sender keeps in step with the events it collects travels with each bundle.
module tlw_event_sync #(
  parameter int WIDTH = 1,
  parameter int TAG_WIDTH = 1,
  parameter int GUARD_CYCLES = 32,
  parameter int CONFIRM_CYCLES = 0
) (
  input  logic                 send_clk,
  input  logic                 send_rst,
  input  logic [WIDTH-1:0]     events,
  input  logic [TAG_WIDTH-1:0] send_tag,

  input  logic                 recv_clk,
  input  logic                 recv_rst,
  output logic [WIDTH-1:0]     recv_events,
  output logic                 recv_pending,
  output logic                 recv_kept,
  output logic [TAG_WIDTH-1:0] recv_tag
);

  logic [WIDTH-1:0]           pending;
  logic                       send_ready;
  logic                       send_valid;
  logic                       recv_valid;
  logic [WIDTH+TAG_WIDTH-1:0] recv_data;

  assign send_valid = |pending;

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      pending <= '0;
    end else if (send_ready && send_valid) begin
      pending <= events;
    end else begin
      pending <= pending | events;
    end
  end

  tlw_bus_sync #(
    .WIDTH          (WIDTH + TAG_WIDTH),
    .GUARD_CYCLES   (GUARD_CYCLES),
    .CONFIRM_CYCLES (CONFIRM_CYCLES)
  ) u_bus (
    .send_clk   (send_clk),
    .send_rst   (send_rst),
    .send_valid (send_valid),
    .send_data  ({send_tag, pending}),
    .send_ready (send_ready),
    .recv_clk   (recv_clk),
    .recv_rst   (recv_rst),
    .recv_valid   (recv_valid),
    .recv_data    (recv_data),
    .recv_pending (recv_pending),
    .recv_kept    (recv_kept)
  );

  assign recv_events = recv_valid ? recv_data[WIDTH-1:0] : '0;
  assign recv_tag = recv_data[WIDTH+TAG_WIDTH-1:WIDTH];

endmodule
