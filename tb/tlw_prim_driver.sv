// Front-end stand-in that offers primitive words on the valid/ready stream
module tlw_prim_driver (
  input  logic        clk,
  output logic        valid,
  output logic [63:0] data,
  input  logic        ready
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit [63:0] word;
    int        idle_before;
  } item_t;

  item_t items[$];
  int unsigned gap_percent;
  int unsigned accepted;
  bit [63:0] junk_state;

  bit presenting;
  bit front_armed;
  int idle_left;

  function void push(bit [63:0] word, int idle_before);
    item_t item;
    item.word = word;
    item.idle_before = idle_before;
    items.push_back(item);
  endfunction

  function bit idle();
    return items.size() == 0 && !presenting;
  endfunction

  function void flush();
    items.delete();
    presenting = 1'b0;
    front_armed = 1'b0;
    valid = 1'b0;
  endfunction

  function bit [63:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  initial begin
    gap_percent = 0;
    accepted = 0;
    junk_state = 64'h0123_4567_89AB_CDEF;
    presenting = 1'b0;
    front_armed = 1'b0;
    idle_left = 0;
    valid = 1'b0;
    data = '0;
  end

  always @(posedge clk) begin
    if (presenting && ready === 1'b1) begin
      accepted++;
      void'(items.pop_front());
      presenting = 1'b0;
      front_armed = 1'b0;
    end

    if (!presenting && items.size() > 0) begin
      if (!front_armed) begin
        idle_left = items[0].idle_before;
        front_armed = 1'b1;
      end
      if (idle_left > 0)
        idle_left--;
      else if (gap_percent == 0 || (junk() % 100) >= gap_percent)
        presenting = 1'b1;
    end

    valid <= presenting;
    data <= presenting ? items[0].word : junk();
  end

endmodule
