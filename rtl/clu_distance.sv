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

  // differences
  logic [10:0] rz_diff;
  logic [12:0] phi_diff;
  logic [10:0] rz_span;
  logic [12:0] phi_span;

  assign rz_diff  = {1'b0, cell_rz} - row_centre;
  assign phi_diff = {cell_phi[11], cell_phi} - col_centre;
  assign rz_span  = rz_diff[10] ? -rz_diff : rz_diff;
  assign phi_span = phi_diff[12] ? -phi_diff : phi_diff;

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

  // Both squares go into one sum of partial products, so synthesis builds a
  // single carry-save tree. Each square takes the products above the diagonal
  // once, doubled, and the diagonal bits.
  function automatic logic [16:0] square_sum(logic [7:0] first, logic [7:0] second);
    logic [16:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + (first[i] ? (17'(first >> (i + 1)) << (2 * i + 2)) + (17'd1 << (2 * i)) : 17'd0)
                    + (second[i] ? (17'(second >> (i + 1)) << (2 * i + 2)) + (17'd1 << (2 * i)) : 17'd0);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    distance <= far ? '1 : square_sum(rz_near, phi_near);
  end

endmodule
