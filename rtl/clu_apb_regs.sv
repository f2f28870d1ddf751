// APB register block on pclk. Every transfer is decoded once, in its setup
// cycle or, when that fell in the reset, in its first access cycle after the
// reset, so the read data and the error flag leave from flops and a write
// takes effect exactly once. COMMAND starts a
// four-phase handshake to the core clock; the held settings and the command
// bits change only while no handshake is under way.
module clu_apb_regs
  import clu_pkg::*;
(
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             command_request,
  output logic             command_commit,
  output logic             command_snapshot,
  output logic [37:0]      held_settings,
  input  logic             command_ack,
  input  logic             run,
  input  logic             isolate,
  input  logic [2:0]       power_state,
  input  logic [15:0]      snapshot_events,
  input  logic [15:0]      snapshot_refused,
  input  logic [15:0]      snapshot_cuts,
  input  logic [7:0][15:0] snapshot_dropped
);

  logic        ack_synced;
  logic [4:0]  status_synced;
  logic [4:0]  status_previous_q;
  logic [4:0]  status_q;
  logic        pready_q;
  logic        busy;
  logic [3:0]  hist_shift_q;
  logic [17:0] seed_threshold_q;
  logic [15:0] radius_sq_q;

  logic        setup;
  logic        decoded_q;
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        is_command;
  logic        error;
  logic        write_ok;
  logic [31:0] read_value;

  // clock crossings
  clu_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (pclk),
    .data_in  (command_ack),
    .data_out (ack_synced)
  );

  clu_sync #(.WIDTH(5)) u_sync_status (
    .clk      (pclk),
    .data_in  ({power_state, isolate, run}),
    .data_out (status_synced)
  );

  // the power state changes several bits at once, so take it only when two samples agree
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status_previous_q <= '0;
      status_q          <= '0;
    end else begin
      status_previous_q <= status_synced;
      if (status_synced == status_previous_q) begin
        status_q <= status_synced;
      end
    end
  end

  assign busy = command_request || ack_synced;

  // decode
  assign setup      = psel && !decoded_q;
  assign word       = paddr[11:2];
  assign is_command = (word == 10'h002);

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b1;
    read_value = '0;
    case (word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {26'd0, status_q[4:2], status_q[1], status_q[0], busy};
      10'h002: read_only  = 1'b0;
      10'h004: begin
        read_only  = 1'b0;
        read_value = {28'd0, hist_shift_q};
      end
      10'h005: begin
        read_only  = 1'b0;
        read_value = {14'd0, seed_threshold_q};
      end
      10'h006: begin
        read_only  = 1'b0;
        read_value = {16'd0, radius_sq_q};
      end
      10'h008: read_value = {16'd0, snapshot_events};
      10'h009: read_value = {16'd0, snapshot_refused};
      10'h00A: read_value = {16'd0, snapshot_cuts};
      10'h010, 10'h011, 10'h012, 10'h013,
      10'h014, 10'h015, 10'h016, 10'h017: read_value = {16'd0, snapshot_dropped[word[2:0]]};
      default: mapped = 1'b0;
    endcase
  end

  assign error    = !mapped || (pwrite && read_only) || (pwrite && is_command && busy);
  assign write_ok = setup && pwrite && !error;

  // response flops
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      decoded_q <= 1'b0;
      prdata    <= '0;
      pslverr   <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (setup) begin
        decoded_q <= 1'b1;
        prdata    <= (pwrite || error) ? 32'd0 : read_value;
        pslverr   <= error;
      end else if (!psel || (penable && pready_q)) begin
        decoded_q <= 1'b0;
        prdata    <= '0;
        pslverr   <= 1'b0;
      end
    end
  end

  assign pready = pready_q && rst_n;

  // staged settings
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      hist_shift_q     <= HIST_SHIFT_RESET;
      seed_threshold_q <= SEED_THRESHOLD_RESET;
      radius_sq_q      <= RADIUS_SQ_RESET;
    end else if (write_ok) begin
      if (word == 10'h004) begin
        hist_shift_q <= (pwdata[3:0] < 4'd2) ? 4'd2 : pwdata[3:0];
      end
      if (word == 10'h005) begin
        seed_threshold_q <= pwdata[17:0];
      end
      if (word == 10'h006) begin
        radius_sq_q <= pwdata[15:0];
      end
    end
  end

  // command handshake
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
    end else if (write_ok && is_command && (pwdata[0] || pwdata[1])) begin
      command_request <= 1'b1;
    end else if (ack_synced) begin
      command_request <= 1'b0;
    end
  end

  // held by the request, so these need no reset
  always_ff @(posedge pclk) begin
    if (rst_n && write_ok && is_command && (pwdata[0] || pwdata[1])) begin
      command_commit   <= pwdata[0];
      command_snapshot <= pwdata[1];
      if (pwdata[0]) begin
        held_settings <= {hist_shift_q, seed_threshold_q, radius_sq_q};
      end
    end
  end

endmodule
