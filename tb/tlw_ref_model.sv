// Reference model of the tile list writer, written from its interface specification
package tlw_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;


  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_HEAP_BASE_LO = 12'h010;
  localparam bit [11:0] REG_HEAP_BASE_HI = 12'h014;
  localparam bit [11:0] REG_HEAP_LINES = 12'h018;
  localparam bit [11:0] REG_BINTAB_BASE_LO = 12'h020;
  localparam bit [11:0] REG_BINTAB_BASE_HI = 12'h024;
  localparam bit [11:0] REG_STATELOG_BASE_LO = 12'h028;
  localparam bit [11:0] REG_STATELOG_BASE_HI = 12'h02C;
  localparam bit [11:0] REG_STATELOG_LINES = 12'h030;
  localparam bit [11:0] REG_AXI_ATTR = 12'h034;
  localparam bit [11:0] REG_EVENTS = 12'h040;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h044;
  localparam bit [11:0] REG_STATUS = 12'h048;
  localparam bit [11:0] REG_PRIM_COUNT = 12'h050;
  localparam bit [11:0] REG_LINE_COUNT = 12'h054;
  localparam bit [11:0] REG_STATE_COUNT = 12'h058;

  localparam bit [31:0] ID_VALUE = 32'h544C_5702;

  // EVENTS bits
  localparam int EV_PASS_DONE = 0;
  localparam int EV_PASS_DROPPED = 1;
  localparam int EV_HEAP_OVERFLOW = 2;
  localparam int EV_STATELOG_OVERFLOW = 3;
  localparam int EV_AXI_ERROR = 4;
  localparam int EV_PARITY = 5;
  localparam int EV_MARKER = 6;
  localparam int EV_BOX = 7;
  localparam int EV_SEQUENCE = 8;
  localparam int EV_RO_WRITE = 9;
  localparam int EVENT_BITS = 10;
  localparam bit [31:0] EVENT_MASK = 32'h0000_03FF;

  // STATUS bits
  localparam int STATUS_PASS_OPEN = 0;
  localparam int STATUS_PASS_END = 1;
  localparam int STATUS_DISCARDING = 2;

  localparam int BIN_COUNT = 1344;
  localparam int FIRST_ALLOCATED_LINE = 1344;

  typedef struct {
    bit [39:0] heap_base;
    bit [23:0] heap_lines;
    bit [39:0] bintab_base;
    bit [39:0] statelog_base;
    bit [23:0] statelog_lines;
    bit [3:0]  cache;
    bit [2:0]  prot;
  } tlw_config_t;

  // One expected byte. Where regions of a pass overlap, several writers may
  // hit one address in a free order, so every candidate value is kept.
  typedef struct packed {
    bit [2:0]      writers;
    bit [3:0][7:0] values;
  } tlw_expected_t;

  function automatic bit is_writable(bit [11:0] address);
    case (address)
      REG_HEAP_BASE_LO, REG_HEAP_BASE_HI, REG_HEAP_LINES, REG_BINTAB_BASE_LO,
      REG_BINTAB_BASE_HI, REG_STATELOG_BASE_LO, REG_STATELOG_BASE_HI,
      REG_STATELOG_LINES, REG_AXI_ATTR, REG_IRQ_ENABLE:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit is_read_only(bit [11:0] address);
    case (address)
      REG_ID, REG_STATUS, REG_PRIM_COUNT, REG_LINE_COUNT, REG_STATE_COUNT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    return address == REG_EVENTS || is_read_only(address) || is_writable(address);
  endfunction

  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      REG_HEAP_BASE_LO: return 32'hFFFF_F000;
      REG_HEAP_BASE_HI: return 32'h0000_00FF;
      REG_HEAP_LINES: return 32'h00FF_FFFF;
      REG_BINTAB_BASE_LO: return 32'hFFFF_FF00;
      REG_BINTAB_BASE_HI: return 32'h0000_00FF;
      REG_STATELOG_BASE_LO: return 32'hFFFF_FFE0;
      REG_STATELOG_BASE_HI: return 32'h0000_00FF;
      REG_STATELOG_LINES: return 32'h00FF_FFFF;
      REG_AXI_ATTR: return 32'h0000_007F;
      REG_IRQ_ENABLE: return EVENT_MASK;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_HEAP_LINES: return 32'h00FF_FFFF;
      REG_STATELOG_LINES: return 32'h0001_0000;
      REG_AXI_ATTR: return 32'h0000_0003;
      REG_STATUS: return 32'h0000_0004;
      default: return 32'h0;
    endcase
  endfunction

  // Expected memory image and counters of one finished pass
  class tlw_pass_result;
    int pass_index;
    tlw_config_t pass_config;
    tlw_expected_t image[bit [39:0]];
    int unsigned prim_count;
    int unsigned line_count;
    int unsigned state_count;

    function void expect_byte(bit [39:0] address, bit [7:0] value);
      tlw_expected_t entry;
      if (image.exists(address)) begin
        entry = image[address];
        if (entry.writers < 4) begin
          entry.values[entry.writers] = value;
          entry.writers = entry.writers + 3'd1;
        end
      end else begin
        entry = '0;
        entry.values[0] = value;
        entry.writers = 3'd1;
      end
      image[address] = entry;
    endfunction

    function void expect_word(bit [39:0] address, bit [63:0] value, int bytes);
      for (int i = 0; i < bytes; i++)
        expect_byte(address + 40'(i), value[8*i +: 8]);
    endfunction
  endclass

  class tlw_ref_model;
    // Register side, as the core will see it once the crossing has settled
    bit [31:0] registers[bit [11:0]];

    // Pass state in the core
    tlw_config_t pass_config;
    bit pass_open;
    bit end_pending;
    bit discarding;
    int pass_index;
    bit dropped[int];
    bit state_known;
    bit [9:0] last_state;
    int unsigned next_line;
    int unsigned prim_count;
    int unsigned line_count;
    int unsigned state_count;
    tlw_pass_result current;
    tlw_pass_result finished[$];

    // A clk_fab reset dropped the pass, so nothing may be written until the
    // next pass begin
    bit fab_dropped;

    // Expected sticky EVENTS, and bits that may or may not be set
    bit [EVENT_BITS-1:0] events;
    bit [EVENT_BITS-1:0] uncertain;

    // Bin tails and their open lines
    bit tail_valid[BIN_COUNT];
    bit [23:0] tail_line[BIN_COUNT];
    int unsigned tail_fill[BIN_COUNT];
    bit [31:0] tail_last[BIN_COUNT];
    bit [7:0] line_bytes[BIN_COUNT][32];

    // Bins whose stored tail was corrupted while it stood in its table
    bit tail_lost[BIN_COUNT];

    // Words seen, for the bench's own bookkeeping
    int unsigned words_accepted;
    int unsigned words_discarded;

    function new();
      reset_all();
    endfunction

    function void reset_registers();
      bit [11:0] address;
      registers.delete();
      for (int i = 0; i < 'h60; i += 4) begin
        address = 12'(i);
        if (is_writable(address))
          registers[address] = register_reset(address);
      end
    endfunction

    function tlw_config_t decode_config();
      tlw_config_t decoded;
      decoded.heap_base = {registers[REG_HEAP_BASE_HI][7:0], registers[REG_HEAP_BASE_LO][31:12], 12'h0};
      decoded.heap_lines = registers[REG_HEAP_LINES][23:0];
      decoded.bintab_base = {registers[REG_BINTAB_BASE_HI][7:0], registers[REG_BINTAB_BASE_LO][31:8], 8'h0};
      decoded.statelog_base = {registers[REG_STATELOG_BASE_HI][7:0], registers[REG_STATELOG_BASE_LO][31:5], 5'h0};
      decoded.statelog_lines = registers[REG_STATELOG_LINES][23:0];
      decoded.cache = registers[REG_AXI_ATTR][3:0];
      decoded.prot = registers[REG_AXI_ATTR][6:4];
      return decoded;
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] value);
      if (address == REG_EVENTS) begin
        events = events & ~value[EVENT_BITS-1:0];
        uncertain = uncertain & ~value[EVENT_BITS-1:0];
      end
      else if (is_read_only(address))
        events[EV_RO_WRITE] = 1'b1;
      else if (is_writable(address))
        registers[address] = value & register_mask(address);
    endfunction

    function void clear_tails();
      for (int b = 0; b < BIN_COUNT; b++) begin
        tail_valid[b] = 1'b0;
        tail_lost[b] = 1'b0;
      end
    endfunction

    // The table word of bin b has lost its parity. Its eviction has already
    // written the open line up to the fill, and the next read of the word
    // takes the bin as empty and raises PARITY.
    function void lose_tail(int b);
      if (tail_valid[b])
        emit_line(b, int'(tail_fill[b]));
      tail_valid[b] = 1'b0;
      tail_lost[b] = 1'b1;
    endfunction

    // All three resets together
    function void reset_all();
      if (pass_in_flight())
        dropped[pass_index] = 1'b1;
      reset_registers();
      pass_config = decode_config();
      events = '0;
      uncertain = '0;
      pass_open = 1'b0;
      end_pending = 1'b0;
      discarding = 1'b1;
      fab_dropped = 1'b0;
      prim_count = 0;
      line_count = 0;
      state_count = 0;
      finished.delete();
      clear_tails();
    endfunction

    function bit pass_in_flight();
      return pass_open || end_pending;
    endfunction

    function void drop_pass();
      if (pass_in_flight()) begin
        events[EV_PASS_DROPPED] = 1'b1;
        dropped[pass_index] = 1'b1;
        finished.delete();
      end
      pass_open = 1'b0;
      end_pending = 1'b0;
      discarding = 1'b1;
      clear_tails();
    endfunction

    function void reset_core();
      drop_pass();
      fab_dropped = 1'b0;
    endfunction

    function void reset_fab();
      if (pass_in_flight()) begin
        drop_pass();
        fab_dropped = 1'b1;
      end
    endfunction

    // RO_WRITE is raised in the pclk domain, so the reset always finds it
    // taken and clears it
    function void reset_apb();
      reset_registers();
      events[EV_RO_WRITE] = 1'b0;
    endfunction

    // Words taken at the primitive port, in order
    function void accept(bit [63:0] word);
      bit [1:0] marker;
      marker = word[63:62];
      words_accepted++;

      // The reserved marker is checked first, even while discarding
      if (marker == 2'd3) begin
        events[EV_MARKER] = 1'b1;
        return;
      end

      if (discarding) begin
        if (marker == 2'd1) begin
          discarding = 1'b0;
          open_pass();
        end else begin
          words_discarded++;
        end
        return;
      end

      case (marker)
        2'd1: begin
          if (pass_open)
            events[EV_SEQUENCE] = 1'b1;
          else
            open_pass();
        end
        2'd2: begin
          if (!pass_open)
            events[EV_SEQUENCE] = 1'b1;
          else
            close_pass();
        end
        default: begin
          if (!pass_open)
            events[EV_SEQUENCE] = 1'b1;
          else if (word[36:32] > word[46:42] || word[41:37] > word[51:47])
            events[EV_BOX] = 1'b1;
          else
            bin_primitive(word);
        end
      endcase
    endfunction

    function void open_pass();
      end_pending = 1'b0;
      fab_dropped = 1'b0;
      pass_config = decode_config();
      pass_index++;
      current = new();
      current.pass_index = pass_index;
      current.pass_config = pass_config;
      next_line = FIRST_ALLOCATED_LINE;
      state_known = 1'b0;
      prim_count = 0;
      line_count = 0;
      state_count = 0;
      pass_open = 1'b1;
      clear_tails();
    endfunction

    function void bin_primitive(bit [63:0] word);
      bit [31:0] stamp;
      bit [4:0] x0, y0, x1, y1;
      bit [9:0] state;
      stamp = word[31:0];
      x0 = word[36:32];
      y0 = word[41:37];
      x1 = word[46:42];
      y1 = word[51:47];
      state = word[61:52];

      if (!state_known || state != last_state)
        add_record(stamp, state);
      prim_count++;

      // Finest level whose one cell holds the box, else every 4x4 cell
      if (x0 == x1 && y0 == y1)
        append(32 * int'(y0) + int'(x0), stamp, 1'b0);
      else if (x0[4:1] == x1[4:1] && y0[4:1] == y1[4:1])
        append(1024 + 16 * int'(y0[4:1]) + int'(x0[4:1]), stamp, 1'b1);
      else if (x0[4:2] == x1[4:2] && y0[4:2] == y1[4:2])
        append(1280 + 8 * int'(y0[4:2]) + int'(x0[4:2]), stamp, 1'b1);
      else
        for (int cell_y = int'(y0[4:2]); cell_y <= int'(y1[4:2]); cell_y++)
          for (int cell_x = int'(x0[4:2]); cell_x <= int'(x1[4:2]); cell_x++)
            append(1280 + 8 * cell_y + cell_x, stamp, 1'b1);
    endfunction

    function void add_record(bit [31:0] stamp, bit [9:0] state);
      longint unsigned limit;
      limit = 4 * longint'(pass_config.statelog_lines);
      if (state_count < limit)
        current.expect_word(pass_config.statelog_base + 40'(8 * longint'(state_count)),
                            {16'h0, 6'h0, state, stamp}, 8);
      else if (state_count == limit)
        events[EV_STATELOG_OVERFLOW] = 1'b1;
      state_count++;
      state_known = 1'b1;
      last_state = state;
    endfunction

    function void append(int b, bit [31:0] stamp, bit coarse);
      bit [31:0] delta;
      int size;
      bit [23:0] new_line;
      int fill;

      if (tail_lost[b]) begin
        events[EV_PARITY] = 1'b1;
        tail_lost[b] = 1'b0;
      end

      if (!tail_valid[b]) begin
        tail_valid[b] = 1'b1;
        open_line(b, 24'(b), stamp);
        return;
      end

      delta = stamp - tail_last[b];
      if (!coarse && delta < 128)
        size = 1;
      else if (delta < 16384)
        size = 2;
      else
        size = 4;

      fill = int'(tail_fill[b]);
      if (delta == 0 || delta >= 32'h4000_0000 || fill + size > 28) begin
        // The allocator stops at the last line number instead of wrapping
        new_line = 24'(next_line);
        if (next_line < 24'hFF_FFFF) begin
          next_line++;
          line_count++;
        end
        close_line(b, new_line);
        open_line(b, new_line, stamp);
        return;
      end

      case (size)
        1: line_bytes[b][fill] = {1'b0, delta[6:0]};
        2: begin
          line_bytes[b][fill] = {2'b10, delta[13:8]};
          line_bytes[b][fill + 1] = delta[7:0];
        end
        default: begin
          line_bytes[b][fill] = {2'b11, delta[29:24]};
          line_bytes[b][fill + 1] = delta[23:16];
          line_bytes[b][fill + 2] = delta[15:8];
          line_bytes[b][fill + 3] = delta[7:0];
        end
      endcase
      tail_fill[b] = fill + size;
      tail_last[b] = stamp;
    endfunction

    function void open_line(int b, bit [23:0] line, bit [31:0] stamp);
      for (int i = 0; i < 32; i++)
        line_bytes[b][i] = 8'h00;
      for (int i = 0; i < 4; i++)
        line_bytes[b][i] = stamp[8*i +: 8];
      tail_line[b] = line;
      tail_fill[b] = 4;
      tail_last[b] = stamp;
    endfunction

    function void close_line(int b, bit [23:0] link);
      for (int i = int'(tail_fill[b]); i < 28; i++)
        line_bytes[b][i] = 8'h00;
      for (int i = 0; i < 4; i++)
        line_bytes[b][28 + i] = i < 3 ? link[8*i +: 8] : 8'h00;
      emit_line(b, 32);
    endfunction

    function void emit_line(int b, int bytes);
      bit [39:0] address;
      if (tail_line[b] >= pass_config.heap_lines) begin
        events[EV_HEAP_OVERFLOW] = 1'b1;
        return;
      end
      address = pass_config.heap_base + {11'h0, tail_line[b], 5'h0};
      for (int i = 0; i < bytes; i++)
        current.expect_byte(address + 40'(i), line_bytes[b][i]);
    endfunction

    function bit [63:0] bin_entry(int b);
      bit [63:0] entry;
      if (!tail_valid[b])
        return 64'h0;
      entry = {1'b1, 1'b0, 1'b0, tail_line[b], 5'(tail_fill[b]), tail_last[b]};
      entry[62] = ^entry[61:0];
      return entry;
    endfunction

    function void close_pass();
      for (int b = 0; b < BIN_COUNT; b++) begin
        if (tail_lost[b])
          events[EV_PARITY] = 1'b1;
        if (tail_valid[b])
          emit_line(b, int'(tail_fill[b]));
        current.expect_word(pass_config.bintab_base + 40'(8 * b), bin_entry(b), 8);
      end
      current.prim_count = prim_count;
      current.line_count = line_count;
      current.state_count = state_count;
      finished.push_back(current);
      pass_open = 1'b0;
      end_pending = 1'b1;
      clear_tails();
    endfunction

    // The bench has seen PASS_DONE
    function tlw_pass_result pass_done();
      tlw_pass_result result;
      events[EV_PASS_DONE] = 1'b1;
      if (finished.size() == 0)
        return null;
      result = finished.pop_front();
      if (finished.size() == 0)
        end_pending = 1'b0;
      return result;
    endfunction

    function bit irq();
      return (events & registers[REG_IRQ_ENABLE][EVENT_BITS-1:0]) != 0;
    endfunction

    function bit [31:0] status();
      bit [31:0] value;
      value = 32'h0;
      value[STATUS_PASS_OPEN] = pass_open;
      value[STATUS_PASS_END] = end_pending;
      value[STATUS_DISCARDING] = discarding;
      return value;
    endfunction
  endclass

endpackage
