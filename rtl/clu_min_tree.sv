// Nearest seed of one cell, lower index on a tie, two stages
module clu_min_tree #(
  parameter int COUNT = clu_pkg::NUM_SEEDS
) (
  input  logic                   clk,
  input  logic [COUNT-1:0][16:0] distance,
  output logic [3:0]             nearest,
  output logic [16:0]            nearest_distance
);

  // Missing seeds above COUNT read as the largest distance and fold away.
  logic [15:0][16:0] padded;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      padded[i] = (i < COUNT) ? distance[i] : '1;
    end
  end

  // groups of four
  logic [7:0][16:0] pair_distance;
  logic [7:0]       pair_upper;
  logic [3:0][16:0] group_distance;
  logic [3:0][1:0]  group_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_upper[i]    = padded[2*i+1] < padded[2*i];
      pair_distance[i] = pair_upper[i] ? padded[2*i+1] : padded[2*i];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (pair_distance[2*g+1] < pair_distance[2*g]) begin
        group_distance[g] <= pair_distance[2*g+1];
        group_index[g]    <= {1'b1, pair_upper[2*g+1]};
      end else begin
        group_distance[g] <= pair_distance[2*g];
        group_index[g]    <= {1'b0, pair_upper[2*g]};
      end
    end
  end

  // final four
  logic [16:0] low_distance;
  logic [16:0] high_distance;
  logic [2:0]  low_index;
  logic [2:0]  high_index;

  always_comb begin
    if (group_distance[1] < group_distance[0]) begin
      low_distance = group_distance[1];
      low_index    = {1'b1, group_index[1]};
    end else begin
      low_distance = group_distance[0];
      low_index    = {1'b0, group_index[0]};
    end
    if (group_distance[3] < group_distance[2]) begin
      high_distance = group_distance[3];
      high_index    = {1'b1, group_index[3]};
    end else begin
      high_distance = group_distance[2];
      high_index    = {1'b0, group_index[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (high_distance < low_distance) begin
      nearest          <= {1'b1, high_index};
      nearest_distance <= high_distance;
    end else begin
      nearest          <= {1'b0, low_index};
      nearest_distance <= low_distance;
    end
  end

endmodule
