// Power controller for VDD_CL. An alert or a lost power-good closes the
// clamps within three cycles, stops the partition clocks and holds the
// partition reset. Power-up then runs off, settle, partition reset with the
// clocks running, wait for every wedge's ready, and run. The ready clamps
// open when the partition reset is released, the others when run begins.
// The clamp enable registers stand at each partition in clu_wedge_iso and
// load the next values given here, in the same cycle as isolate and
// all_clamped. pwr_cl_iso is high only while every clamp is closed, and it
// falls ISO_LEAD_CYCLES before the ready clamps open.
module clu_power_ctrl
  import clu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pwr_cl_alert,
  input  logic       pwr_cl_good,
  input  logic [7:0] cell_ready,
  input  logic       scan_mode,
  output logic       run,
  output logic       cut,
  output logic [2:0] state,
  output logic       isolate,
  output logic       pwr_cl_iso,
  output logic       clamp_enable_next,
  output logic       ready_clamp_enable_next,
  output logic       partition_clock_enable,
  output logic [7:0] partition_rst_n
);

  typedef enum logic [2:0] {
    POWER_OFF    = 3'd0,
    POWER_SETTLE = 3'd1,
    POWER_RESET  = 3'd2,
    POWER_READY  = 3'd3,
    POWER_RUN    = 3'd4
  } power_state_t;

  // A cut that the regulator starts on the last cycle of pwr_cl_iso high
  // must reach the state register through the synchronizer before the ready
  // clamps open, which leaves the regulator ISO_LEAD_CYCLES - 3 cycles.
  localparam int ISO_LEAD_CYCLES = 9;

  power_state_t state_q;
  power_state_t state_next;
  logic [6:0]   count_q;
  logic [6:0]   count_next;
  logic [1:0]   pins_synced;
  logic         trouble;
  logic         all_clamped;

  clu_sync #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .data_in  ({pwr_cl_good, pwr_cl_alert}),
    .data_out (pins_synced)
  );

  assign trouble = pins_synced[0] || !pins_synced[1];

  // sequence
  always_comb begin
    state_next = state_q;
    count_next = count_q + 7'd1;
    case (state_q)
      POWER_OFF: begin
        count_next = '0;
        if (!trouble) begin
          state_next = POWER_SETTLE;
        end
      end
      POWER_SETTLE: begin
        if (trouble) begin
          state_next = POWER_OFF;
        end else if (count_q == 7'(SETTLE_CYCLES - 1)) begin
          state_next = POWER_RESET;
          count_next = '0;
        end
      end
      POWER_RESET: begin
        if (trouble) begin
          state_next = POWER_OFF;
        end else if (count_q == 7'(RESET_CYCLES - 1)) begin
          state_next = POWER_READY;
        end
      end
      POWER_READY: begin
        if (trouble) begin
          state_next = POWER_OFF;
        end else if (&cell_ready) begin
          state_next = POWER_RUN;
        end
      end
      POWER_RUN: begin
        if (trouble) begin
          state_next = POWER_OFF;
        end
      end
      default: begin
        state_next = POWER_OFF;
      end
    endcase
  end

  // always-on flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q                <= POWER_OFF;
      count_q                <= '0;
      cut                    <= 1'b0;
      isolate                <= 1'b1;
      partition_clock_enable <= 1'b0;
      partition_rst_n        <= '0;
    end else begin
      state_q                <= state_next;
      count_q                <= count_next;
      cut                    <= (state_q == POWER_RUN) && (state_next != POWER_RUN);
      isolate                <= (state_next != POWER_RUN);
      partition_clock_enable <= (state_next == POWER_RESET) || (state_next == POWER_READY) ||
                                (state_next == POWER_RUN);
      partition_rst_n        <= {8{(state_next == POWER_READY) || (state_next == POWER_RUN)}};
    end
  end

  // Kept apart from the wedges' clamp enable registers, which load the same
  // value. Synthesis would otherwise drive run from one of them, and the
  // status synchronizer and the crossing rules name this register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= (state_next == POWER_RUN);
    end
  end

  // Own register for pwr_cl_iso, so the port sees a flop and no decode of
  // the state. It falls in the partition reset state, ISO_LEAD_CYCLES before
  // the ready clamps open, and rises with them closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_clamped <= 1'b1;
    end else begin
      all_clamped <= (state_next != POWER_READY) && (state_next != POWER_RUN) &&
                     !((state_next == POWER_RESET) &&
                       (count_next >= 7'(RESET_CYCLES - ISO_LEAD_CYCLES)));
    end
  end

  assign state = state_q;

  assign pwr_cl_iso = all_clamped && !scan_mode;

  // next values of the clamp enable registers
  assign clamp_enable_next       = (state_next == POWER_RUN);
  assign ready_clamp_enable_next = (state_next == POWER_READY) || (state_next == POWER_RUN);

endmodule
