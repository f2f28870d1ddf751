// Squared distance from a cell to one seed, in 1/32 of a bin, two stages
module clu_distance (
  input  logic        clk,
  input  logic [9:0]  cell_rz,
  input  logic [11:0] cell_phi,
  input  logic [4:0]  seed_row,
  input  logic [4:0]  seed_col,
  input  logic        seed_exists,
  output logic [16:0] distance
);

  // seed centre
  logic [10:0] row_centre;
  logic [5:0]  col_offset;
  logic [12:0] col_centre;

  assign row_centre = {1'b0, seed_row, 5'b10000};
  assign col_offset = {1'b0, seed_col} - 6'd8;
  assign col_centre = {{2{col_offset[5]}}, col_offset, 5'b10000};

  // differences in both directions
  logic [10:0] rz_ahead;
  logic [10:0] rz_behind;
  logic [12:0] phi_ahead;
  logic [12:0] phi_behind;
  logic [10:0] rz_span;
  logic [12:0] phi_span;

  assign rz_ahead   = {1'b0, cell_rz} - row_centre;
  assign rz_behind  = row_centre - {1'b0, cell_rz};
  assign phi_ahead  = {cell_phi[11], cell_phi} - col_centre;
  assign phi_behind = col_centre - {cell_phi[11], cell_phi};
  assign rz_span    = rz_ahead[10] ? rz_behind : rz_ahead;
  assign phi_span   = phi_ahead[12] ? phi_behind : phi_ahead;

  // A span of 256 or more can never join, so it is only flagged and the
  // squarers stay 8 x 8. The flag must force the distance beyond any radius,
  // because a span clipped to 255 alone would still square to 65025.
  logic [7:0] rz_near;
  logic [7:0] phi_near;
  logic       far;

  always_ff @(posedge clk) begin
    rz_near  <= rz_span[7:0];
    phi_near <= phi_span[7:0];
    far      <= !seed_exists || (|rz_span[10:8]) || (|phi_span[12:8]);
  end

  // sum of squares
  logic [15:0] rz_square;
  logic [15:0] phi_square;

  assign rz_square  = rz_near * rz_near;
  assign phi_square = phi_near * phi_near;

  always_ff @(posedge clk) begin
    distance <= far ? '1 : {1'b0, rz_square} + {1'b0, phi_square};
  end

endmodule
