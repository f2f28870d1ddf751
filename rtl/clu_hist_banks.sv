// Two histogram banks of two SRAMs each, shared by the fill, the seed finder
// and the init sweep. SRAM 2 * bank + h holds the rows with row[0] = h. After
// every reset the sweep writes zero to all 128 words of the four SRAMs at once
// and then raises sweep_done. The fill uses one bank while the seed finder
// reads and clears the other, so their ports never meet on one SRAM.
module clu_hist_banks (
  input  logic             clk,
  input  logic             rst_n,

  // fill, one enable per SRAM
  input  logic [3:0]       fill_read,
  input  logic [6:0]       fill_read_address,
  output logic [63:0]      fill_read_data,
  input  logic [3:0]       fill_write,
  input  logic [6:0]       fill_write_address,
  input  logic [63:0]      fill_write_data,

  // seed finder, one enable per bank; read data [h] is from SRAM h of the bank
  input  logic [1:0]       seed_read,
  input  logic [6:0]       seed_read_address,
  output logic [1:0][63:0] seed_read_data,
  input  logic [1:0]       clear_write,
  input  logic [6:0]       clear_address,

  output logic             sweep_done
);

  // init sweep
  logic       sweeping;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= 7'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweeping;

  // SRAMs and port selection
  logic [63:0] sram_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_sram
    localparam int BANK = m / 2;

    logic       zero_write;
    logic       write_enable;
    logic [6:0] write_address;

    assign zero_write    = sweeping | clear_write[BANK];
    assign write_enable  = zero_write | fill_write[m];
    assign write_address = sweeping ? sweep_address
                         : clear_write[BANK] ? clear_address
                         : fill_write_address;

    clu_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (seed_read[BANK] | fill_read[m]),
      .read_address  (seed_read[BANK] ? seed_read_address : fill_read_address),
      .read_data     (sram_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (zero_write ? 64'd0 : fill_write_data)
    );
  end

  // read data registers
  // The select is the read enable of the cycle before, so a register holds
  // zero in every cycle after one without a read. The seed finder relies on
  // this for the rows below the grid.
  logic [3:0] fill_taken;
  logic [1:0] seed_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_taken <= 4'd0;
      seed_taken <= 2'd0;
    end else begin
      fill_taken <= fill_read;
      seed_taken <= seed_read;
    end
  end

  always_ff @(posedge clk) begin
    fill_read_data <= ({64{fill_taken[0]}} & sram_data[0])
                    | ({64{fill_taken[1]}} & sram_data[1])
                    | ({64{fill_taken[2]}} & sram_data[2])
                    | ({64{fill_taken[3]}} & sram_data[3]);
    for (int h = 0; h < 2; h++) begin
      seed_read_data[h] <= ({64{seed_taken[0]}} & sram_data[h])
                         | ({64{seed_taken[1]}} & sram_data[2 + h]);
    end
  end

endmodule
