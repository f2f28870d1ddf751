// Cell router. It admits or refuses each event once, in the first cycle of
// its window, and sends every cell of an admitted event to its own wedge and,
// near an inner wedge edge, to the neighbor as well. The wedge FIFOs are read
// every cycle that they hold an entry, so a shadow occupancy per wedge here
// follows each FIFO exactly, two cycles ahead of it, and the accept and drop
// decisions are made here. The FIFOs then write what they are told.
module clu_router
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [1:0]  cell_valid,
  input  logic [95:0] cell_data,
  input  logic        cell_last,
  input  logic [7:0]  buffer_free,
  input  logic [7:0]  bank_free,
  input  logic        event_done,
  input  logic [37:0] active_settings,
  output logic [95:0] lane_data,
  output logic [7:0]  write0,
  output logic [7:0]  write1,
  output logic        event_last,
  output logic        flush,
  output logic        admit,
  output logic [7:0]  admit_number,
  output logic        event_parity,
  output logic [37:0] settings_bank0,
  output logic [37:0] settings_bank1,
  output logic        close_valid,
  output logic [10:0] close_dropped,
  output logic        window_opened,
  output logic        window_refused,
  output logic [7:0]  dropped0,
  output logic [7:0]  dropped1
);

  localparam int EVENT_QUEUE_DEPTH = 16;
  localparam logic [4:0] GAP_FREE = 5'(MIN_EVENT_GAP);
  localparam logic [10:0] DROPPED_MAX = 11'h7FF;

  logic            run_q;
  logic            first_q;
  logic            admitted_q;
  logic            admit_ok_q;
  logic            close_q;
  logic [7:0]      number_q;
  logic [4:0]      gap_q;
  logic [4:0]      inflight_q;
  logic [10:0]     dropped_sum_q;
  logic [7:0][1:0] buffers_q;
  logic [7:0][1:0] banks_q;
  logic [7:0][2:0] occupancy_q;
  logic [7:0][8:0] cap_q;

  logic            admit_now;
  logic            forward;
  logic            last_now;
  logic            close_now;
  logic [7:0]      hit0;
  logic [7:0]      hit1;
  logic [7:0]      take0;
  logic [7:0]      take1;
  logic [7:0]      credits_ok;
  logic [7:0][1:0] buffers_next;
  logic [7:0][1:0] banks_next;
  logic [7:0][2:0] occupancy_next;
  logic [7:0][8:0] cap_next;
  logic [4:0]      gap_next;
  logic [4:0]      inflight_next;
  logic            admit_ok_next;
  logic [11:0]     dropped_total;
  logic [4:0]      dropped_count;
  logic [4:0]      dropped_count_q;
  logic            close_count_q;
  logic            bank0_clk;
  logic            bank1_clk;

  // admission and forwarding
  assign admit_now = first_q && run_q && admit_ok_q;
  assign forward   = run_q && (first_q ? admit_ok_q : admitted_q);
  assign last_now  = forward && cell_last;
  assign close_now = last_now || (admitted_q && !first_q && !run_q);

  // destination wedges per lane
  function automatic logic [7:0] destinations(input logic [11:0] phi);
    logic [3:0] home;
    logic       near_low;
    logic       near_high;
    home      = {1'b0, phi[11:9]};
    near_low  = (phi[8:0] < 9'(BOUNDARY_WIDTH));
    near_high = (phi[8:0] >= 9'(512 - BOUNDARY_WIDTH));
    for (int k = 0; k < 8; k++) begin
      destinations[k] = (home == 4'(k)) ||
                        (near_low && (home == 4'(k + 1))) ||
                        (near_high && (home + 4'd1 == 4'(k)));
    end
  endfunction

  assign hit0 = (cell_valid[0] && forward) ? destinations(cell_data[17:6]) : 8'd0;
  assign hit1 = (cell_valid[1] && forward) ? destinations(cell_data[65:54]) : 8'd0;

  // FIFO accept rule per wedge
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] after_read;
      logic       room_one;
      logic       room_two;
      logic       cap_one;
      logic       cap_two;
      logic       marker;
      after_read = occupancy_q[k] - 3'(occupancy_q[k] != 3'd0);
      room_one   = (after_read < 3'd7);
      room_two   = (after_read < 3'd6);
      cap_one    = (cap_q[k] < 9'(CELL_CAP));
      cap_two    = (cap_q[k] < 9'(CELL_CAP - 1));
      take0[k]   = hit0[k] && room_one && cap_one;
      take1[k]   = hit1[k] && (take0[k] ? (room_two && cap_two) : (room_one && cap_one));
      marker     = last_now && !take0[k] && !take1[k];

      if (!run_q) begin
        occupancy_next[k] = 3'd0;
      end else begin
        occupancy_next[k] = after_read + 3'(take0[k]) + 3'(take1[k]) + 3'(marker);
      end

      // the takes arrive late, so they only select
      if (!run_q || cell_last) begin
        cap_next[k] = 9'd0;
      end else if (take0[k] && take1[k]) begin
        cap_next[k] = cap_q[k] + 9'd2;
      end else if (take0[k] || take1[k]) begin
        cap_next[k] = cap_q[k] + 9'd1;
      end else begin
        cap_next[k] = cap_q[k];
      end
    end
  end

  // credits, gap and event queue space for the next cycle
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] buffers_sum;
      logic [2:0] banks_sum;
      buffers_sum = 3'(buffers_q[k]) + 3'(buffer_free[k]) - 3'(admit_now);
      banks_sum   = 3'(banks_q[k]) + 3'(bank_free[k]) - 3'(admit_now);
      if (!run_q) begin
        buffers_next[k] = 2'(CELL_BUFFERS);
        banks_next[k]   = 2'(HIST_BANKS);
      end else begin
        buffers_next[k] = (buffers_sum > 3'(CELL_BUFFERS)) ? 2'(CELL_BUFFERS) : buffers_sum[1:0];
        banks_next[k]   = (banks_sum > 3'(HIST_BANKS)) ? 2'(HIST_BANKS) : banks_sum[1:0];
      end
      credits_ok[k] = (buffers_next[k] != 2'd0) && (banks_next[k] != 2'd0);
    end

    if (!run_q) begin
      gap_next = GAP_FREE;
    end else if (admit_now) begin
      gap_next = 5'd1;
    end else if (gap_q < GAP_FREE) begin
      gap_next = gap_q + 5'd1;
    end else begin
      gap_next = gap_q;
    end

    inflight_next = inflight_q + 5'(admit_now) - 5'(event_done);
    admit_ok_next = (&credits_ok) && (gap_next >= GAP_FREE) &&
                    (inflight_next < 5'(EVENT_QUEUE_DEPTH));
  end

  // router state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q       <= 1'b0;
      first_q     <= 1'b1;
      admitted_q  <= 1'b0;
      admit_ok_q  <= 1'b0;
      number_q    <= '0;
      gap_q       <= GAP_FREE;
      inflight_q  <= '0;
      buffers_q   <= {8{2'(CELL_BUFFERS)}};
      banks_q     <= {8{2'(HIST_BANKS)}};
      occupancy_q <= '0;
      cap_q       <= '0;
    end else begin
      run_q       <= run;
      first_q     <= cell_last;
      admitted_q  <= forward;
      admit_ok_q  <= admit_ok_next;
      number_q    <= number_q + 8'(cell_last);
      gap_q       <= gap_next;
      inflight_q  <= inflight_next;
      buffers_q   <= buffers_next;
      banks_q     <= banks_next;
      occupancy_q <= occupancy_next;
      cap_q       <= cap_next;
    end
  end

  // spine outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0         <= '0;
      write1         <= '0;
      event_last     <= 1'b0;
      flush          <= 1'b1;
      admit          <= 1'b0;
      admit_number   <= '0;
      event_parity   <= 1'b0;
      window_opened  <= 1'b0;
      window_refused <= 1'b0;
      dropped0       <= '0;
      dropped1       <= '0;
      close_q        <= 1'b0;
    end else begin
      write0         <= take0;
      write1         <= take1;
      event_last     <= last_now;
      flush          <= !run_q;
      admit          <= admit_now;
      admit_number   <= number_q;
      event_parity   <= event_parity ^ admit_now;
      window_opened  <= first_q;
      window_refused <= first_q && !admit_now;
      dropped0       <= hit0 & ~take0;
      dropped1       <= hit1 & ~take1;
      close_q        <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= cell_data;
  end

  // settings banks, one per event parity
  clu_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (admit_now && event_parity),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  clu_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (admit_now && !event_parity),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    settings_bank0 <= active_settings;
  end

  always_ff @(posedge bank1_clk) begin
    settings_bank1 <= active_settings;
  end

  // dropped cells of the open event, handed on when it closes
  // count the cycle's drops in a tree and register the count before adding it up
  always_comb begin
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] halves;
    for (int k = 0; k < 8; k++) begin
      pairs[k] = 2'(dropped0[k]) + 2'(dropped1[k]);
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      halves[k] = 4'(quads[2*k]) + 4'(quads[2*k+1]);
    end
    dropped_count = 5'(halves[0]) + 5'(halves[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count_q <= '0;
      close_count_q   <= 1'b0;
    end else begin
      dropped_count_q <= dropped_count;
      close_count_q   <= close_q;
    end
  end

  assign dropped_total = 12'(dropped_sum_q) + 12'(dropped_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_sum_q <= '0;
      close_valid   <= 1'b0;
      close_dropped <= '0;
    end else begin
      close_valid <= close_count_q;
      if (close_count_q) begin
        dropped_sum_q <= '0;
        close_dropped <= (dropped_total > 12'(DROPPED_MAX)) ? DROPPED_MAX : dropped_total[10:0];
      end else begin
        dropped_sum_q <= (dropped_total > 12'(DROPPED_MAX)) ? DROPPED_MAX : dropped_total[10:0];
      end
    end
  end

endmodule
