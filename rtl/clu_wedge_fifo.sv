// Wedge FIFO: two writes and one read per cycle. The router has already
// applied the accept rule, so this block writes the entries it is told (lane
// 0 first, the last bit on the youngest, or a marker-only entry) and reads one
// entry every cycle it holds one. Even and odd entries take their data from
// one multiplexer each, because the two entries written in a cycle always
// have different parity. It also drives the
// wedge's settings, which change with the first entry of each event: the
// settings bank is picked by an event parity that toggles per admitted event
// at the router and per first entry here, so both count the same events.
module clu_wedge_fifo
  import clu_pkg::*;
#(
  parameter logic [2:0] WEDGE = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [95:0] lane_data,
  input  logic        write0,
  input  logic        write1,
  input  logic        event_last,
  input  logic        event_parity,
  input  logic [37:0] settings_bank0,
  input  logic [37:0] settings_bank1,
  output logic        cell_valid,
  output logic        cell_last,
  output logic [47:0] cell_data,
  output logic [37:0] settings
);

  // entry: {cell, last, data}
  localparam int ENTRY_BITS = CELL_BITS + 2;
  logic [ENTRY_BITS-1:0] entries [FIFO_DEPTH];
  logic [2:0]            write_ptr;
  logic [2:0]            read_ptr;
  logic [3:0]            fill;
  logic                  after_last_q;
  logic                  parity_q;

  logic [47:0]           local0;
  logic [47:0]           local1;
  logic [ENTRY_BITS-1:0] slot0;
  logic [ENTRY_BITS-1:0] slot1;
  logic                  marker;
  logic [1:0]            push_count;
  logic                  pop;
  logic [ENTRY_BITS-1:0] head;
  logic                  event_start;
  logic [2:0]            second_ptr;
  logic [ENTRY_BITS-1:0] even_data;
  logic [ENTRY_BITS-1:0] odd_data;
  logic                  settings_clk;

  // local phi: the wedge offset comes off phi[11:9] only
  assign local0 = {lane_data[47:18], lane_data[17:15] - WEDGE, lane_data[14:0]};
  assign local1 = {lane_data[95:66], lane_data[65:63] - WEDGE, lane_data[62:48]};

  // compact the cycle's entries
  assign marker     = event_last && !write0 && !write1;
  assign push_count = 2'(write0) + 2'(write1) + 2'(marker);

  always_comb begin
    if (write0) begin
      slot0 = {1'b1, event_last && !write1, local0};
    end else if (write1) begin
      slot0 = {1'b1, event_last, local1};
    end else begin
      slot0 = {1'b0, 1'b1, 48'd0};
    end
    slot1 = {1'b1, event_last, local1};
  end

  assign second_ptr  = write_ptr + 3'd1;
  assign even_data   = write_ptr[0] ? slot1 : slot0;
  assign odd_data    = write_ptr[0] ? slot0 : slot1;

  assign pop         = (fill != 4'd0);
  assign head        = entries[read_ptr];
  assign event_start = pop && after_last_q;

  // pointers and output entry
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      fill         <= '0;
      cell_valid   <= 1'b0;
      cell_last    <= 1'b0;
      after_last_q <= 1'b1;
    end else begin
      write_ptr <= write_ptr + 3'(push_count);
      read_ptr  <= read_ptr + 3'(pop);
      fill      <= fill - 4'(pop) + 4'(push_count);
      if (pop) begin
        cell_valid   <= head[ENTRY_BITS-1];
        cell_last    <= head[ENTRY_BITS-2];
        after_last_q <= head[ENTRY_BITS-2];
      end else begin
        cell_valid <= 1'b0;
        cell_last  <= 1'b0;
      end
    end
  end

  // data is only looked at with a valid bit
  always_ff @(posedge clk) begin
    cell_data <= head[CELL_BITS-1:0];
  end

  // storage, no reset
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic first_here;
    logic second_here;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign first_here  = (push_count != 2'd0) && (write_ptr == 3'(i));
    assign second_here = (push_count == 2'd2) && (second_ptr == 3'(i));

    clu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((first_here || second_here) && rst_n && !flush),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= (i % 2 == 0) ? even_data : odd_data;
    end

    assign entries[i] = entry_q;
  end

  // settings of the event whose first entry leaves now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
    end else if (flush) begin
      parity_q <= event_parity;
    end else if (event_start) begin
      parity_q <= !parity_q;
    end
  end

  clu_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (event_start && rst_n && !flush),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= parity_q ? settings_bank0 : settings_bank1;
  end

endmodule
