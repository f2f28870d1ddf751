// Three cell buffers: the fill writes one while the assignment side reads another
module clu_cell_buffers
  import clu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // fill write, one enable per buffer
  input  logic [2:0]           write,
  input  logic [7:0]           write_address,
  input  logic [CELL_BITS-1:0] write_data,

  // assignment read, data two cycles after the request
  input  logic                 read_enable,
  input  logic [1:0]           read_buffer,
  input  logic [7:0]           read_address,
  output logic [CELL_BITS-1:0] read_data
);

  logic [2:0]  read_select;
  logic [2:0]  read_taken;
  logic [63:0] sram_data [3];

  for (genvar k = 0; k < 3; k++) begin : g_buffer
    logic reading;

    assign reading = read_enable && read_buffer == 2'(k) && !write[k];

    clu_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write[k] | reading),
      .write      (write[k]),
      .address    (write[k] ? write_address : read_address),
      .write_data ({{(64 - CELL_BITS){1'b0}}, write_data}),
      .read_data  (sram_data[k])
    );

    assign read_select[k] = reading;
  end

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 3'd0;
    end else begin
      read_taken <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ({CELL_BITS{read_taken[0]}} & sram_data[0][CELL_BITS-1:0])
               | ({CELL_BITS{read_taken[1]}} & sram_data[1][CELL_BITS-1:0])
               | ({CELL_BITS{read_taken[2]}} & sram_data[2][CELL_BITS-1:0]);
  end

endmodule
