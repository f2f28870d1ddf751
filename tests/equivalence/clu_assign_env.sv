// Assignment side alone in functional mode. Seeds that exist lie in the
// wedge's own columns 8 to 23, as the seed finder gives them. The stale row
// and column are free values for a proof that needs a list entry of its own.
module clu_assign_env
  import clu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_request_n,
  input  logic                      asg_valid,
  output logic                      asg_ready,
  input  logic [1:0]                asg_buffer,
  input  logic [8:0]                asg_cells,
  input  logic [4:0]                asg_seed_count,
  input  logic [9:0]                asg_seeds_found,
  input  logic [NUM_SEEDS-1:0][4:0] asg_seed_row,
  input  logic [NUM_SEEDS-1:0][3:0] seed_column_offset,
  input  logic [NUM_SEEDS-1:0][4:0] unused_column,
  input  logic [15:0]               asg_radius_sq,
  input  logic [4:0]                stale_row,
  input  logic [4:0]                stale_column,
  output logic                      asg_done,
  output logic                      cbuf_rd_en,
  output logic [7:0]                cbuf_rd_addr,
  output logic [1:0]                cbuf_rd_buffer,
  input  logic [47:0]               cbuf_rd_data,
  output logic                      clu_valid,
  output logic [63:0]               clu_data,
  input  logic                      clu_credit
);

  logic                      previous_n;
  logic [1:0]                power_up;
  logic [NUM_SEEDS-1:0][4:0] asg_seed_col;

  always_ff @(posedge clk) begin
    previous_n <= reset_request_n;
    power_up   <= {power_up[0], 1'b1};
  end

  always_comb begin
    for (int k = 0; k < NUM_SEEDS; k++) begin
      asg_seed_col[k] = 5'(k) < asg_seed_count ? 5'd8 + 5'(seed_column_offset[k]) : unused_column[k];
    end
  end

  clu_assign u_assign (
    .rst_n   (reset_request_n & previous_n & power_up[1]),
    .scan_en (1'b0),
    .*
  );

endmodule
