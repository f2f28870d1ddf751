// Spine register in front of the two wedge FIFOs of one partition column.
// The event parity travels with the flush, so a FIFO leaving its flush takes
// the parity from before the first admission of the new run.
module clu_spine_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] lane_data_in,
  input  logic [1:0]  write0_in,
  input  logic [1:0]  write1_in,
  input  logic        event_last_in,
  input  logic        flush_in,
  input  logic        event_parity_in,
  output logic [95:0] lane_data,
  output logic [1:0]  write0,
  output logic [1:0]  write1,
  output logic        event_last,
  output logic        flush,
  output logic        event_parity
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0       <= '0;
      write1       <= '0;
      event_last   <= 1'b0;
      flush        <= 1'b1;
      event_parity <= 1'b0;
    end else begin
      write0       <= write0_in;
      write1       <= write1_in;
      event_last   <= event_last_in;
      flush        <= flush_in;
      event_parity <= event_parity_in;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= lane_data_in;
  end

endmodule
