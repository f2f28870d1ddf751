// Cell input registers in the west strip
module clu_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  pin_valid,
  input  logic [95:0] pin_data,
  input  logic        pin_last,
  output logic [1:0]  cell_valid,
  output logic [95:0] cell_data,
  output logic        cell_last
);

  // control, reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= '0;
      cell_last  <= 1'b0;
    end else begin
      cell_valid <= pin_valid;
      cell_last  <= pin_last;
    end
  end

  // data, no reset
  always_ff @(posedge clk) begin
    cell_data <= pin_data;
  end

endmodule
