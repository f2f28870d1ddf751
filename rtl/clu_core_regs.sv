// Core-clock side of the register block: the active settings, the counters
// and their snapshots, and the answer to the APB command handshake. The held
// settings and command bits come from pclk flops that stay still while the
// request is high, so they are sampled here without synchronizers.
module clu_core_regs
  import clu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             command_request,
  input  logic             command_commit,
  input  logic             command_snapshot,
  input  logic [37:0]      held_settings,
  output logic             command_ack,
  output logic [37:0]      active_settings,
  input  logic             window_opened,
  input  logic             window_refused,
  input  logic             cut,
  input  logic [7:0]       dropped0,
  input  logic [7:0]       dropped1,
  output logic [15:0]      snapshot_events,
  output logic [15:0]      snapshot_refused,
  output logic [15:0]      snapshot_cuts,
  output logic [7:0][15:0] snapshot_dropped
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic             request_synced;
  logic             act;
  logic [15:0]      events_q;
  logic [15:0]      refused_q;
  logic [15:0]      cuts_q;
  logic [7:0][15:0] dropped_q;
  logic             settings_clk;
  logic             snapshot_clk;

  clu_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (request_synced)
  );

  assign act = request_synced && !command_ack;

  // four-phase answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
    end else if (act) begin
      command_ack <= 1'b1;
    end else if (!request_synced) begin
      command_ack <= 1'b0;
    end
  end

  // active settings
  clu_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (!rst_n || (act && command_commit)),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      active_settings <= {HIST_SHIFT_RESET, SEED_THRESHOLD_RESET, RADIUS_SQ_RESET};
    end else begin
      active_settings <= held_settings;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q  <= '0;
      refused_q <= '0;
      cuts_q    <= '0;
      dropped_q <= '0;
    end else begin
      if (window_opened && events_q != COUNT_MAX) begin
        events_q <= events_q + 16'd1;
      end
      if (window_refused && refused_q != COUNT_MAX) begin
        refused_q <= refused_q + 16'd1;
      end
      if (cut && cuts_q != COUNT_MAX) begin
        cuts_q <= cuts_q + 16'd1;
      end
      for (int w = 0; w < 8; w++) begin
        logic [16:0] sum;
        sum = 17'(dropped_q[w]) + 17'(dropped0[w]) + 17'(dropped1[w]);
        dropped_q[w] <= (sum > 17'(COUNT_MAX)) ? COUNT_MAX : sum[15:0];
      end
    end
  end

  // snapshots
  clu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (!rst_n || (act && command_snapshot)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot_events  <= '0;
      snapshot_refused <= '0;
      snapshot_cuts    <= '0;
      snapshot_dropped <= '0;
    end else begin
      snapshot_events  <= events_q;
      snapshot_refused <= refused_q;
      snapshot_cuts    <= cuts_q;
      snapshot_dropped <= dropped_q;
    end
  end

endmodule
