// The six tail tables and their single shared access per cycle
module tlw_tail_tables
  import tlw_core_pkg::*;
(
  input  logic        clk,

  input  logic        lookup_enable,
  input  logic [10:0] lookup_bin,
  output logic [63:0] lookup_word,

  input  logic        writeback_enable,
  input  logic [10:0] writeback_bin,
  input  logic [63:0] writeback_word,

  input  logic        sweep_enable,
  input  logic [7:0]  sweep_address,

  input  logic        dump_enable,
  input  logic [5:0]  dump_burst,
  input  logic [4:0]  dump_index,
  output logic [63:0] dump_word [2]
);

  logic chip_enable [6];
  logic write_enable [6];
  logic [7:0] address [6];
  logic [63:0] write_data;
  logic [63:0] read_data [6];

  logic [2:0] access_table;
  logic [7:0] access_address;
  assign {access_table, access_address} = bin_place(writeback_enable ? writeback_bin : lookup_bin);

  // Dump order follows the bin table: a tile row alternates two banks
  logic dump_tile;
  logic dump_2x2;
  logic [7:0] dump_address;
  assign dump_tile = ~dump_burst[5];
  assign dump_2x2 = dump_burst[5] & ~dump_burst[3];
  always_comb begin
    if (dump_tile) begin
      dump_address = {dump_burst[4:1], dump_index[3:0]};
    end else if (dump_2x2) begin
      dump_address = {dump_burst[2:0], dump_index};
    end else begin
      dump_address = {2'b00, dump_burst[0], dump_index};
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (sweep_enable) begin
        chip_enable[i] = 1'b1;
        write_enable[i] = 1'b1;
        address[i] = sweep_address;
      end else if (dump_enable) begin
        if (i < 4) begin
          chip_enable[i] = dump_tile && dump_burst[0] == 1'(i >> 1);
        end else if (i == 4) begin
          chip_enable[i] = dump_2x2;
        end else begin
          chip_enable[i] = ~dump_tile & ~dump_2x2;
        end
        write_enable[i] = 1'b0;
        address[i] = dump_address;
      end else begin
        chip_enable[i] = (writeback_enable | lookup_enable) && access_table == 3'(i);
        write_enable[i] = writeback_enable;
        address[i] = access_address;
      end
    end
  end

  assign write_data = sweep_enable ? 64'h0 : writeback_word;

  tlw_sram_256x64 u_tail_tile0 (
    .clk   (clk),
    .ce    (chip_enable[0]),
    .we    (write_enable[0]),
    .addr  (address[0]),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  tlw_sram_256x64 u_tail_tile1 (
    .clk   (clk),
    .ce    (chip_enable[1]),
    .we    (write_enable[1]),
    .addr  (address[1]),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  tlw_sram_256x64 u_tail_tile2 (
    .clk   (clk),
    .ce    (chip_enable[2]),
    .we    (write_enable[2]),
    .addr  (address[2]),
    .wdata (write_data),
    .rdata (read_data[2])
  );

  tlw_sram_256x64 u_tail_tile3 (
    .clk   (clk),
    .ce    (chip_enable[3]),
    .we    (write_enable[3]),
    .addr  (address[3]),
    .wdata (write_data),
    .rdata (read_data[3])
  );

  tlw_sram_256x64 u_tail_2x2 (
    .clk   (clk),
    .ce    (chip_enable[4]),
    .we    (write_enable[4]),
    .addr  (address[4]),
    .wdata (write_data),
    .rdata (read_data[4])
  );

  // 64 words are used, so the top address bit stays 0
  tlw_sram_128x64 u_tail_4x4 (
    .clk   (clk),
    .ce    (chip_enable[5]),
    .we    (write_enable[5]),
    .addr  (address[5][6:0]),
    .wdata (write_data),
    .rdata (read_data[5])
  );

  // Output selects follow the access by one cycle
  logic [2:0] lookup_table_q;
  logic dump_tile_q;
  logic dump_2x2_q;
  logic dump_row_q;

  always_ff @(posedge clk) begin
    lookup_table_q <= access_table;
    dump_tile_q <= dump_tile;
    dump_2x2_q <= dump_2x2;
    dump_row_q <= dump_burst[0];
  end

  always_comb begin
    case (lookup_table_q)
      3'd0: lookup_word = read_data[0];
      3'd1: lookup_word = read_data[1];
      3'd2: lookup_word = read_data[2];
      3'd3: lookup_word = read_data[3];
      3'd4: lookup_word = read_data[4];
      default: lookup_word = read_data[5];
    endcase
  end

  always_comb begin
    if (dump_tile_q) begin
      dump_word[0] = read_data[{1'b0, dump_row_q, 1'b0}];
      dump_word[1] = read_data[{1'b0, dump_row_q, 1'b1}];
    end else if (dump_2x2_q) begin
      dump_word[0] = read_data[4];
      dump_word[1] = read_data[4];
    end else begin
      dump_word[0] = read_data[5];
      dump_word[1] = read_data[5];
    end
  end

endmodule
