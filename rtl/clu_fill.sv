// Histogram fill. Each cell is written to its event's cell buffer and its
// binned energy is added into the event's bank with a read-modify-write: read
// in stage 1, SRAM output registered in stage 2, add in stage 3 and write back
// in stage 4. The add takes the newest of the three words still in flight for
// the same address in place of the SRAM word, so cells into one word or bin
// accumulate at one per cycle.
module clu_fill
  import clu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // entry from the input stage
  input  logic                 entry_cell,
  input  logic                 entry_last,
  input  logic [CELL_BITS-1:0] entry_data,
  input  logic [7:0]           entry_address,
  input  logic [1:0]           entry_buffer,
  input  logic                 entry_bank,
  input  logic [3:0]           entry_shift,

  // cell buffer write
  output logic [2:0]           buffer_write,
  output logic [7:0]           buffer_address,
  output logic [CELL_BITS-1:0] buffer_data,

  // histogram access, one enable per SRAM (2 * bank + row[0])
  output logic [3:0]           hist_read,
  output logic [6:0]           hist_read_address,
  input  logic [63:0]          hist_read_data,
  output logic [3:0]           hist_write,
  output logic [6:0]           hist_write_address,
  output logic [63:0]          hist_write_data,

  // the event's last entry has left the pipeline
  output logic                 fill_drained
);

  // Key of a histogram word: {bank, row[0], row[4:1], column[4:2]}.
  localparam int KEY_BITS = 9;

  // bin of the entry
  // phi_group is phi[9:5], so the column is (phi + 256) >> 5 over the local
  // phi range of -64 to 575.
  logic [ENERGY_BITS-1:0] energy;
  logic [BIN_BITS-1:0]    binned;
  logic [4:0]             row;
  logic [4:0]             phi_group;
  logic [4:0]             column;
  logic [KEY_BITS-1:0]    entry_key;

  assign energy    = entry_data[47:30];
  assign row       = entry_data[29:25];
  assign phi_group = entry_data[15:11];
  assign column    = {phi_group[4:3] + 2'd1, phi_group[2:0]};
  assign binned    = BIN_BITS'(energy >> entry_shift);
  assign entry_key = {entry_bank, row[0], row[4:1], column[4:2]};

  // pipeline flags
  logic       cell1;
  logic       cell2;
  logic       cell3;
  logic       cell4;
  logic       cell5;
  logic       last1;
  logic       last2;
  logic       last3;
  logic       last4;
  logic [2:0] buffer_write1;
  logic [3:0] hist_read1;
  logic [3:0] hist_write4;

  // datapath clock, running while a cell is in the pipeline
  logic pipe_clk;

  clu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (entry_cell | cell1 | cell2 | cell3 | cell4 | cell5),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // stage 1: buffer write and histogram read
  logic [CELL_BITS-1:0] data1;
  logic [7:0]           address1;
  logic [KEY_BITS-1:0]  key1;
  logic [1:0]           lane1;
  logic [BIN_BITS-1:0]  amount1;

  // stage 2: SRAM word registered, forwarding compares
  logic [KEY_BITS-1:0]  key2;
  logic [1:0]           lane2;
  logic [BIN_BITS-1:0]  amount2;
  logic                 match_add;
  logic                 match_write;
  logic                 match_old;

  // stage 3: forward select and add
  logic [KEY_BITS-1:0]  key3;
  logic [1:0]           lane3;
  logic [BIN_BITS-1:0]  amount3;
  logic                 take_write;
  logic                 take_old;
  logic                 take_older;
  logic                 take_memory;
  logic [63:0]          base;
  logic [BIN_BITS-1:0]  bin;
  logic [BIN_BITS:0]    sum;
  logic [BIN_BITS-1:0]  saturated;
  logic [63:0]          updated;

  // stage 4 writes, stages 5 and 6 keep the words written
  logic [KEY_BITS-1:0]  key4;
  logic [KEY_BITS-1:0]  key5;
  logic [63:0]          word4;
  logic [63:0]          word5;
  logic [63:0]          word6;

  assign match_add   = cell3 && key3 == key2;
  assign match_write = cell4 && key4 == key2;
  assign match_old   = cell5 && key5 == key2;

  assign base = ({64{take_write}} & word4)
              | ({64{take_old}} & word5)
              | ({64{take_older}} & word6)
              | ({64{take_memory}} & hist_read_data);

  assign bin       = base[BIN_BITS*lane3 +: BIN_BITS];
  assign sum       = {1'b0, bin} + {1'b0, amount3};
  assign saturated = sum[BIN_BITS] ? {BIN_BITS{1'b1}} : sum[BIN_BITS-1:0];

  // Lane replace with constant selects: a variable part-select on the left
  // is written out by Yosys as a negative-index select that Verilator
  // misreads, which broke the mutant runs.
  always_comb begin
    updated = base;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane3 == 2'(lane))
        updated[BIN_BITS*lane +: BIN_BITS] = saturated;
    end
  end

  always_ff @(posedge pipe_clk) begin
    data1       <= entry_data;
    address1    <= entry_address;
    key1        <= entry_key;
    lane1       <= column[1:0];
    amount1     <= binned;

    key2        <= key1;
    lane2       <= lane1;
    amount2     <= amount1;

    key3        <= key2;
    lane3       <= lane2;
    amount3     <= amount2;
    take_write  <= match_add;
    take_old    <= ~match_add & match_write;
    take_older  <= ~match_add & ~match_write & match_old;
    take_memory <= ~match_add & ~match_write & ~match_old;

    key4        <= key3;
    word4       <= updated;
    key5        <= key4;
    word5       <= word4;
    word6       <= word5;
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell1         <= 1'b0;
      cell2         <= 1'b0;
      cell3         <= 1'b0;
      cell4         <= 1'b0;
      cell5         <= 1'b0;
      last1         <= 1'b0;
      last2         <= 1'b0;
      last3         <= 1'b0;
      last4         <= 1'b0;
      buffer_write1 <= 3'd0;
      hist_read1    <= 4'd0;
      hist_write4   <= 4'd0;
    end else begin
      cell1         <= entry_cell;
      cell2         <= cell1;
      cell3         <= cell2;
      cell4         <= cell3;
      cell5         <= cell4;
      last1         <= entry_last;
      last2         <= last1;
      last3         <= last2;
      last4         <= last3;
      buffer_write1 <= entry_cell ? (3'b001 << entry_buffer) : 3'b000;
      hist_read1    <= entry_cell ? (4'b0001 << entry_key[8:7]) : 4'b0000;
      hist_write4   <= cell3 ? (4'b0001 << key3[8:7]) : 4'b0000;
    end
  end

  // outputs
  assign buffer_write       = buffer_write1;
  assign buffer_address     = address1;
  assign buffer_data        = data1;
  assign hist_read          = hist_read1;
  assign hist_read_address  = key1[6:0];
  assign hist_write         = hist_write4;
  assign hist_write_address = key4[6:0];
  assign hist_write_data    = word4;
  assign fill_drained       = last4;

endmodule
