// Cluster words and wedge trailers onto the partition output, under credits
module clu_wedge_output #(
  parameter int MOMENT_BITS = 179
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // FIFO head
  input  logic                   head_valid,
  input  logic                   head_trailer,
  input  logic [9:0]             head_position,
  input  logic [MOMENT_BITS-1:0] head_record,
  output logic                   head_pop,

  // partition output
  input  logic                   clu_credit,
  output logic                   clu_valid,
  output logic [63:0]            clu_data
);

  import clu_pkg::*;

  localparam int CREDIT_BITS = $clog2(WEDGE_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             word_index;
  logic                   send;

  assign send     = head_valid && credits != '0;
  assign head_pop = send && (head_trailer || word_index == 2'd2);

  // words
  logic [189:0] payload;
  logic [63:0]  cluster_word;
  logic [63:0]  trailer_word;

  assign payload      = {head_position, head_record, 1'b0};
  assign trailer_word = {WORD_WEDGE_TRAILER, 12'd0, head_record[32:0], 17'd0};

  always_comb begin
    case (word_index)
      2'd0:    cluster_word = {WORD_CLUSTER, payload[189:128]};
      2'd1:    cluster_word = payload[127:64];
      default: cluster_word = payload[63:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= CREDIT_BITS'(WEDGE_CREDITS);
      word_index <= '0;
      clu_valid  <= 1'b0;
      clu_data   <= '0;
    end else begin
      credits    <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(clu_credit);
      clu_valid  <= send;
      if (send) begin
        word_index <= head_pop ? 2'd0 : word_index + 1'b1;
        clu_data   <= head_trailer ? trailer_word : cluster_word;
      end
    end
  end

endmodule
