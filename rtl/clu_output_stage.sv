// Output stage: collects each cluster's three words before any of them may
// leave, so a cluster that a flagged trailer cuts short is dropped here. Words
// are written at a write pointer and become visible at the commit pointer
// once the cluster is whole; a trailer rewinds the write pointer to the
// commit pointer before it is written.
module clu_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [65:0] in_word,
  output logic        in_pop,
  output logic        clu_valid,
  output logic [63:0] clu_data,
  output logic        clu_last,
  input  logic        clu_ready
);

  localparam logic [1:0] KIND_BODY  = 2'd0;
  localparam logic [1:0] KIND_HEAD  = 2'd1;
  localparam logic [1:0] KIND_EVENT = 2'd3;

  localparam int DEPTH = 4;

  logic [64:0] entries [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  commit_ptr;
  logic [2:0]  read_ptr;
  logic [1:0]  collected_q;
  logic        valid_q;

  logic [2:0]  used;
  logic        body;
  logic        orphan;
  logic        store;
  logic [2:0]  store_ptr;
  logic        load;

  assign used   = write_ptr - read_ptr;
  assign in_pop = in_valid && (used != 3'(DEPTH));

  // where the incoming word goes
  assign body      = (in_word[65:64] == KIND_BODY);
  assign orphan    = body && (collected_q == 2'd0);
  assign store     = in_pop && !orphan;
  assign store_ptr = body ? write_ptr : commit_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      commit_ptr  <= '0;
      collected_q <= '0;
    end else if (store) begin
      write_ptr <= store_ptr + 3'd1;
      if (in_word[65:64] == KIND_HEAD) begin
        collected_q <= 2'd1;
      end else if (body && collected_q == 2'd1) begin
        collected_q <= 2'd2;
      end else begin
        collected_q <= 2'd0;
        commit_ptr  <= store_ptr + 3'd1;
      end
    end
  end

  // four entries are enough for one word per cycle: a cluster drains while the next one fills
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_q;

    clu_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (store_ptr[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {(in_word[65:64] == KIND_EVENT), in_word[63:0]};
    end

    assign entries[i] = entry_q;
  end

  // output registers
  assign load = (!valid_q || clu_ready) && (read_ptr != commit_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      valid_q  <= 1'b0;
      clu_last <= 1'b0;
    end else if (load) begin
      read_ptr <= read_ptr + 3'd1;
      valid_q  <= 1'b1;
      clu_last <= entries[read_ptr[1:0]][64];
    end else if (clu_ready) begin
      valid_q  <= 1'b0;
      clu_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      clu_data <= entries[read_ptr[1:0]][63:0];
    end
  end

  // low from the second cycle of a core reset
  assign clu_valid = valid_q && rst_n;

endmodule
