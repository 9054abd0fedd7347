// First-stage input of the synchronizer models, with random latency
module tlw_sync_late #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] entry
);

  logic [WIDTH-1:0] last_in;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] late;
  logic [31:0]      state [WIDTH];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Each bit draws from its own stream, seeded from +sync_seed, the instance
  // path and the bit, so that no draw depends on the order in which the
  // simulator evaluates the instances.
  initial begin
    int unsigned seed;
    string name;
    if (!$value$plusargs("sync_seed=%d", seed))
      seed = 1;
    for (int b = 0; b < WIDTH; b++) begin
      name = $sformatf("%0d %m %0d", seed, b);
      state[b] = 32'h811C9DC5;
      foreach (name[i])
        state[b] = (state[b] ^ 32'(name[i])) * 32'h01000193;
      if (state[b] == '0)
        state[b] = 32'h1;
      state[b] = xorshift(state[b]);
      late[b] = state[b][31];
    end
  end

  // A changed bit enters the chain now, or one cycle later with its old
  // value held for this cycle. A change that is undone within the cycle is
  // then never seen. Before the first edge there is no old value, so nothing
  // is held back.
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      changed[b] = !$isunknown(last_in[b]) && async_in[b] !== last_in[b];
      entry[b] = late[b] && changed[b] ? last_in[b] : async_in[b];
    end
  end

  always @(posedge clk) begin
    last_in <= async_in;
    for (int b = 0; b < WIDTH; b++) begin
      if (changed[b]) begin
        state[b] = xorshift(state[b]);
        late[b] <= state[b][31];
      end
    end
  end

endmodule
