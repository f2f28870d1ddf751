// Simulation model of fakeregfile_32x46: one read port and one masked write
// port. A read of the address written in the same cycle returns the old word.
module fakeregfile_32x46 (
  input                 rclk,
  input                 ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input                 wclk,
  input                 wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] mem [0:31];

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
