// Small word FIFO, DEPTH a power of two. Each entry has its own clock gate,
// so the storage needs no load multiplexer.
module clu_word_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             not_full
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]  entries [DEPTH];
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic [PTR_BITS:0] fill;
  logic              do_push;
  logic              do_pop;

  assign fill      = write_ptr - read_ptr;
  assign not_empty = (fill != '0);
  assign not_full  = (fill != (PTR_BITS+1)'(DEPTH));
  assign do_push   = push && not_full && !clear;
  assign do_pop    = pop && not_empty && !clear;
  assign head_data = entries[read_ptr[PTR_BITS-1:0]];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // storage, no reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clu_clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && (write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

endmodule
