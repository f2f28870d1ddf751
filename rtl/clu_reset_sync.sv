// Reset synchronizer: asynchronous pin in, synchronous active-low reset out
module clu_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  clu_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (reset_n)
  );

endmodule
