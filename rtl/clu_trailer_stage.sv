// Event trailer stage: passes every word of an event and, after the trailer
// of wedge 7, appends the event trailer with the flagged mask, the sum of
// the unflagged cluster counts and the event's dropped cells
module clu_trailer_stage
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dropped_valid,
  input  logic [10:0] dropped,
  output logic        dropped_taken,
  input  logic        up_valid,
  input  logic [65:0] up_word,
  output logic        up_pop,
  output logic        out_valid,
  output logic [65:0] out_word,
  input  logic        out_pop,
  output logic        event_done
);

  localparam logic [1:0] KIND_WEDGE = 2'd2;
  localparam logic [1:0] KIND_EVENT = 2'd3;

  logic       trailer_due_q;
  logic [7:0] number_q;
  logic [7:0] flagged_q;
  logic [7:0] clusters_q;

  logic        out_space;
  logic        emit;
  logic        wedge_trailer;
  logic [65:0] push_word;

  assign up_pop        = !trailer_due_q && out_space && up_valid;
  assign emit          = trailer_due_q && out_space && dropped_valid;
  assign wedge_trailer = up_pop && (up_word[65:64] == KIND_WEDGE);
  assign dropped_taken = emit;

  assign push_word = emit ? {KIND_EVENT, WORD_EVENT_TRAILER, number_q, flagged_q, clusters_q,
                             dropped, 27'd0}
                          : up_word;

  // per-event sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_due_q <= 1'b0;
      number_q      <= '0;
      flagged_q     <= '0;
      clusters_q    <= '0;
      event_done    <= 1'b0;
    end else begin
      event_done <= emit;
      if (emit) begin
        trailer_due_q <= 1'b0;
        flagged_q     <= '0;
        clusters_q    <= '0;
      end else if (wedge_trailer) begin
        flagged_q[up_word[61:59]] <= up_word[58];
        if (!up_word[58]) begin
          clusters_q <= clusters_q + 8'(up_word[49:45]);
        end
        if (up_word[61:59] == 3'd7) begin
          trailer_due_q <= 1'b1;
          number_q      <= up_word[57:50];
        end
      end
    end
  end

  clu_word_fifo #(
    .WIDTH (66),
    .DEPTH (2)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (up_pop || emit),
    .push_data (push_word),
    .pop       (out_pop),
    .head_data (out_word),
    .not_empty (out_valid),
    .not_full  (out_space)
  );

endmodule
