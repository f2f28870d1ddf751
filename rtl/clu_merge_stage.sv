// Merge stage for one partition column. For each event it passes on the
// upstream words (wedges 0 to 2c-1), then the words of its upper wedge and
// then of its lower wedge, and fills the wedge and event fields of their
// trailers. Each wedge has an input buffer that its credits cover. At a
// VDD_CL cut the buffers are emptied and the events still open per wedge
// become owed; the stage then ends each owed event with a flagged trailer
// instead of waiting for the wedge.
module clu_merge_stage
  import clu_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             admit,
  input  logic             number_valid,
  input  logic [7:0]       number,
  output logic             number_taken,
  input  logic             up_valid,
  input  logic [65:0]      up_word,
  output logic             up_pop,
  input  logic [1:0]       wedge_valid,
  input  logic [1:0][63:0] wedge_data,
  output logic [1:0]       credit,
  output logic             out_valid,
  output logic [65:0]      out_word,
  input  logic             out_pop
);

  localparam logic [1:0] KIND_BODY   = 2'd0;
  localparam logic [1:0] KIND_HEAD   = 2'd1;
  localparam logic [1:0] KIND_WEDGE  = 2'd2;
  localparam logic [2:0] UPPER_WEDGE = 3'(2 * COLUMN);
  localparam logic [2:0] LAST_UPSTREAM_WEDGE = 3'(2 * COLUMN - 1);

  typedef enum logic [1:0] {
    FROM_UPSTREAM = 2'd0,
    FROM_UPPER    = 2'd1,
    FROM_LOWER    = 2'd2
  } source_t;

  localparam source_t FIRST_SOURCE = (COLUMN == 0) ? FROM_UPPER : FROM_UPSTREAM;

  source_t         source_q;
  logic            flush_q;
  logic [7:0]      number_q;
  logic [1:0][1:0] position_q;
  logic [1:0][4:0] outstanding_q;
  logic [1:0][4:0] owed_q;

  logic [1:0][63:0] buffer_head;
  logic [1:0]       buffer_ready;
  logic [1:0]       buffer_pop;
  // credits keep the buffers from filling
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       buffer_space;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             out_space;
  logic             push;
  logic [65:0]      push_word;
  logic [7:0]       event_number;
  logic             number_ok;
  logic             side;
  logic             flag_now;
  logic             word_now;
  logic             trailer_now;
  logic [1:0]       head_kind;
  logic [1:0]       side_position;
  logic [63:0]      side_head;
  logic [4:0]       side_owed;
  logic             side_ready;
  logic [2:0]       side_wedge;

  // per-wedge input buffers, cleared while the partitions are down
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    clu_word_fifo #(
      .WIDTH (64),
      .DEPTH (WEDGE_CREDITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (flush_q),
      .push      (wedge_valid[i]),
      .push_data (wedge_data[i]),
      .pop       (buffer_pop[i]),
      .head_data (buffer_head[i]),
      .not_empty (buffer_ready[i]),
      .not_full  (buffer_space[i])
    );
  end

  assign event_number = (COLUMN == 0) ? number : number_q;
  assign number_ok    = (COLUMN == 0) ? number_valid : 1'b1;

  // current wedge side and what it offers
  assign side       = (source_q == FROM_LOWER);
  assign side_wedge = UPPER_WEDGE + 3'(side);

  assign side_position = side ? position_q[1] : position_q[0];
  assign side_head     = side ? buffer_head[1] : buffer_head[0];
  assign side_owed     = side ? owed_q[1] : owed_q[0];
  assign side_ready    = side ? buffer_ready[1] : buffer_ready[0];

  always_comb begin
    if (side_position != 2'd0) begin
      head_kind = KIND_BODY;
    end else if (side_head[63:62] == WORD_CLUSTER) begin
      head_kind = KIND_HEAD;
    end else begin
      head_kind = KIND_WEDGE;
    end
  end

  assign flag_now    = (source_q != FROM_UPSTREAM) && out_space && number_ok &&
                       (side_owed != 5'd0);
  assign word_now    = (source_q != FROM_UPSTREAM) && out_space && number_ok &&
                       (side_owed == 5'd0) && side_ready && !flush_q;
  assign trailer_now = word_now && (head_kind == KIND_WEDGE);
  assign up_pop      = (source_q == FROM_UPSTREAM) && out_space && up_valid;

  assign buffer_pop[0] = word_now && !side;
  assign buffer_pop[1] = word_now && side;

  always_comb begin
    push      = up_pop || flag_now || word_now;
    push_word = up_word;
    if (flag_now) begin
      push_word = {KIND_WEDGE, WORD_WEDGE_TRAILER, side_wedge, 1'b1, event_number, 50'd0};
    end else if (trailer_now) begin
      push_word = {KIND_WEDGE, side_head[63:62], side_wedge, side_head[58], event_number,
                   side_head[49:0]};
    end else if (word_now) begin
      push_word = {head_kind, side_head};
    end
  end

  assign number_taken = (COLUMN == 0) && side && (flag_now || trailer_now);

  // source sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= FIRST_SOURCE;
      number_q <= '0;
    end else if (up_pop) begin
      if (up_word[65:64] == KIND_WEDGE && up_word[61:59] == LAST_UPSTREAM_WEDGE) begin
        source_q <= FROM_UPPER;
        number_q <= up_word[57:50];
      end
    end else if (flag_now || trailer_now) begin
      if (side) begin
        source_q <= FIRST_SOURCE;
      end else begin
        source_q <= FROM_LOWER;
      end
    end
  end

  // cluster word position per wedge
  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      position_q <= '0;
    end else if (word_now) begin
      for (int i = 0; i < 2; i++) begin
        if (side == 1'(i)) begin
          if (head_kind == KIND_HEAD) begin
            position_q[i] <= 2'd1;
          end else if (position_q[i] == 2'd2) begin
            position_q[i] <= 2'd0;
          end else if (position_q[i] == 2'd1) begin
            position_q[i] <= 2'd2;
          end
        end
      end
    end
  end

  // open and owed events per wedge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q       <= 1'b1;
      outstanding_q <= '0;
      owed_q        <= '0;
    end else begin
      flush_q <= !run;
      // the late select signals pick among sums formed from flops only
      for (int i = 0; i < 2; i++) begin
        logic       flagged;
        logic       ended;
        logic [4:0] frozen;
        logic [4:0] owed_base;
        logic [4:0] open_base;
        flagged   = flag_now && (side == 1'(i));
        ended     = trailer_now && (side == 1'(i));
        frozen    = owed_q[i] + outstanding_q[i] + 5'(admit);
        owed_base = flush_q ? frozen : owed_q[i];
        open_base = outstanding_q[i] + 5'(admit);
        owed_q[i] <= flagged ? owed_base - 5'd1 : owed_base;
        if (flush_q) begin
          outstanding_q[i] <= '0;
        end else begin
          outstanding_q[i] <= ended ? open_base - 5'd1 : open_base;
        end
      end
    end
  end

  // credit pulses back to the wedges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= buffer_pop;
    end
  end

  // stage output
  clu_word_fifo #(
    .WIDTH (66),
    .DEPTH (2)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (push),
    .push_data (push_word),
    .pop       (out_pop),
    .head_data (out_word),
    .not_empty (out_valid),
    .not_full  (out_space)
  );

endmodule
