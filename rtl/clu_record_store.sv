// Cluster records in four 32x46 register files, read data registered
module clu_record_store #(
  parameter int MOMENT_BITS = 179
) (
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [4:0]             read_address,
  output logic [MOMENT_BITS-1:0] read_data,
  input  logic                   write_enable,
  input  logic [4:0]             write_address,
  input  logic [MOMENT_BITS-1:0] write_data
);

  localparam int RECORD_BITS = clu_pkg::RECORD_BITS;

  logic [RECORD_BITS-1:0] write_word;
  logic [RECORD_BITS-1:0] read_word;

  assign write_word = {{(RECORD_BITS - MOMENT_BITS){1'b0}}, write_data};

  // macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    clu_regfile_32x46 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[46*m +: 46]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word[46*m +: 46])
    );
  end

  // The spare bits are always written as zero and are not registered.
  always_ff @(posedge clk) begin
    read_data <= read_word[MOMENT_BITS-1:0];
  end

  logic unused_spare;
  assign unused_spare = ^read_word[RECORD_BITS-1:MOMENT_BITS];

endmodule
