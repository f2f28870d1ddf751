// Cluster words and wedge trailers onto the partition output, under credits
module clu_wedge_output (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO head
  output logic [1:0]  head_word_index,
  input  logic        head_valid,
  input  logic        head_trailer,
  input  logic [63:0] head_word,
  output logic        head_pop,

  // partition output
  input  logic        clu_credit,
  output logic        clu_valid,
  output logic [63:0] clu_data
);

  import clu_pkg::*;

  localparam int CREDIT_BITS = $clog2(WEDGE_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  assign send     = head_valid && credits != '0;
  assign head_pop = send && (head_trailer || head_word_index == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits         <= CREDIT_BITS'(WEDGE_CREDITS);
      head_word_index <= '0;
      clu_valid       <= 1'b0;
      clu_data        <= '0;
    end else begin
      credits   <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(clu_credit);
      clu_valid <= send;
      if (send) begin
        head_word_index <= head_pop ? 2'd0 : head_word_index + 1'b1;
        clu_data        <= head_word;
      end
    end
  end

endmodule
