// Held bus into another clock domain under a four-phase handshake. The
// sender loads the bus and raises request until the synchronized acknowledge
// comes back, and the receiver takes the bus once for each request. Both
// handshake flops reset to 0, so a reset of either side leaves the pair idle,
// and the sender then waits GUARD_CYCLES so that the receiver can finish with
// a request that the reset cut short. With CONFIRM_CYCLES above 0 the receiver
// acknowledges that many cycles after it takes the bus, and a receiver reset
// in between cancels the acknowledge, so the sender delivers the bus again.
module tlw_bus_sync #(
  parameter int WIDTH = 8,
  parameter int GUARD_CYCLES = 0,
  parameter int CONFIRM_CYCLES = 0,
  parameter bit RESET_DATA = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             send_clk,
  input  logic             send_rst,
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_ready,

  input  logic             recv_clk,
  input  logic             recv_rst,
  output logic             recv_valid,
  output logic [WIDTH-1:0] recv_data,
  output logic             recv_pending,
  output logic             recv_kept
);

  // Sender
  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             guard_done;
  logic             load;

  tlw_sync_bit u_acknowledge_sync (
    .clk      (send_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign send_ready = !send_rst && !request && !acknowledge_synced && guard_done;
  assign load = send_ready && send_valid;

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge send_clk) begin
    if (load) begin
      held_data <= send_data;
    end
  end

  // Quiet time after a sender reset
  if (GUARD_CYCLES > 0) begin : g_guard
    localparam int GUARD_WIDTH = $clog2(GUARD_CYCLES + 1);

    logic [GUARD_WIDTH-1:0] guard_count;

    always_ff @(posedge send_clk) begin
      if (send_rst) begin
        guard_count <= GUARD_WIDTH'(GUARD_CYCLES);
      end else if (guard_count != '0) begin
        guard_count <= guard_count - 1'b1;
      end
    end

    assign guard_done = guard_count == '0;
  end else begin : g_no_guard
    assign guard_done = 1'b1;
  end

  // Receiver
  logic request_synced;
  logic take;
  logic confirming;
  logic confirmed;

  tlw_sync_bit u_request_sync (
    .clk      (recv_clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  assign take = !recv_rst && request_synced && !acknowledge && !confirming;

  always_ff @(posedge recv_clk) begin
    if (recv_rst) begin
      acknowledge <= 1'b0;
      recv_valid <= 1'b0;
    end else begin
      acknowledge <= acknowledge ? request_synced : confirmed;
      recv_valid <= take;
    end
  end

  // Acknowledge delay
  if (CONFIRM_CYCLES > 0) begin : g_confirm
    localparam int CONFIRM_WIDTH = $clog2(CONFIRM_CYCLES + 1);

    logic [CONFIRM_WIDTH-1:0] confirm_count;

    always_ff @(posedge recv_clk) begin
      if (recv_rst) begin
        confirm_count <= '0;
      end else if (take) begin
        confirm_count <= CONFIRM_WIDTH'(CONFIRM_CYCLES);
      end else if (confirm_count != '0) begin
        confirm_count <= confirm_count - 1'b1;
      end
    end

    assign confirming = confirm_count != '0;
    // A request that the sender's reset withdrew is not acknowledged, so
    // that no late acknowledge meets the sender's next request. The bus is
    // kept all the same, since the receiver's own reset did not cancel it.
    assign confirmed = confirm_count == CONFIRM_WIDTH'(1) && request_synced;
    assign recv_kept = confirm_count == CONFIRM_WIDTH'(1) && !recv_rst;
  end else begin : g_no_confirm
    assign confirming = 1'b0;
    assign confirmed = request_synced;
    assign recv_kept = recv_valid;
  end

  assign recv_pending = confirming;

  always_ff @(posedge recv_clk) begin
    if (RESET_DATA && recv_rst) begin
      recv_data <= RESET_VALUE;
    end else if (take) begin
      recv_data <= held_data;
    end
  end

endmodule
