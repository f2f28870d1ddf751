// Seed finder. A closed event's bank is read two rows by four columns per
// cycle, in passes of six column groups (columns 4 to 27, all that the
// smoothing of columns 7 to 24 reaches). Pass p sums the stored pair of rows
// above with the arriving pair into the smoothed rows 2p-1 and 2p, and tests
// their own columns as local maxima against the stored smoothed row 2p-2.
// Seeds enter the working list in scan order, up to four per cycle, while a
// counter writes zero to all 128 words of the bank behind the reads.
module clu_seed_finder
  import clu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // event queue
  input  logic                           event_ready,
  input  logic                           event_bank,
  input  logic [1:0]                     event_buffer,
  input  logic [8:0]                     event_cells,
  input  logic [17:0]                    event_threshold,
  input  logic [15:0]                    event_radius_sq,
  output logic                           event_pop,

  // bank read and clear, one enable per bank
  output logic [1:0]                     seed_read,
  output logic [6:0]                     seed_read_address,
  input  logic [1:0][63:0]               seed_read_data,
  output logic [1:0]                     clear_write,
  output logic [6:0]                     clear_address,
  output logic                           bank_cleared,

  // event with its seeds to the assignment side
  output logic                           asg_valid,
  input  logic                           asg_ready,
  output logic [1:0]                     asg_buffer,
  output logic [8:0]                     asg_cells,
  output logic [4:0]                     asg_seed_count,
  output logic [9:0]                     asg_seeds_found,
  output logic [NUM_SEEDS-1:0][4:0]      asg_seed_row,
  output logic [NUM_SEEDS-1:0][4:0]      asg_seed_col,
  output logic [15:0]                    asg_radius_sq
);

  // Passes 0 to 15 read row pairs 0 to 15. Pass 16 reads nothing, so the
  // rows below the grid are zero, and pass 17 only sends the last row's seeds.
  localparam logic [4:0] LAST_PASS = 5'd17;
  localparam int         SEED_INDEX_BITS = 5;

  typedef logic [SMOOTH_BITS-1:0] smooth_t;

  // pass control
  logic       running;
  logic [6:0] clear_count;
  logic       working_full;
  logic       start;

  assign start     = event_ready & ~running & ~working_full;
  assign event_pop = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      clear_count  <= 7'd0;
      bank_cleared <= 1'b0;
    end else begin
      bank_cleared <= running && clear_count == 7'd127;
      if (start) begin
        running     <= 1'b1;
        clear_count <= 7'd0;
      end else if (running) begin
        clear_count <= clear_count + 7'd1;
        if (clear_count == 7'd127) begin
          running <= 1'b0;
        end
      end
    end
  end

  // event of the pass
  logic        info_clk;
  logic        pass_bank;
  logic [17:0] pass_threshold;
  logic [1:0]  pass_buffer;
  logic [8:0]  pass_cells;
  logic [15:0] pass_radius_sq;

  clu_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    pass_bank      <= event_bank;
    pass_threshold <= event_threshold;
    pass_buffer    <= event_buffer;
    pass_cells     <= event_cells;
    pass_radius_sq <= event_radius_sq;
  end

  // The clear runs one word per cycle from address 0 and so always stays
  // behind the reads, which advance eight words per six cycles.
  assign clear_write   = {running & pass_bank, running & ~pass_bank};
  assign clear_address = clear_count;

  // read sequence
  logic       read_active;
  logic [4:0] read_pass;
  logic [2:0] read_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pass   <= 5'd0;
      read_group  <= 3'd1;
    end else if (start) begin
      read_active <= 1'b1;
      read_pass   <= 5'd0;
      read_group  <= 3'd1;
    end else if (read_active) begin
      if (read_pass == LAST_PASS && read_group == 3'd2) begin
        read_active <= 1'b0;
      end
      if (read_group == 3'd6) begin
        read_group <= 3'd1;
        read_pass  <= read_pass + 5'd1;
      end else begin
        read_group <= read_group + 3'd1;
      end
    end
  end

  assign seed_read         = {read_active & ~read_pass[4] & pass_bank, read_active & ~read_pass[4] & ~pass_bank};
  assign seed_read_address = {read_pass[3:0], read_group};

  // stage control: 1 SRAM read, 2 vertical sums, 3 horizontal sums, 4 maxima
  logic [4:1]      stage_active;
  logic [4:1][4:0] stage_pass;
  logic [4:1][2:0] stage_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= '0;
      stage_pass   <= '0;
      stage_group  <= '0;
    end else begin
      stage_active <= {stage_active[3:1], read_active};
      stage_pass   <= {stage_pass[3:1], read_pass};
      stage_group  <= {stage_group[3:1], read_group};
    end
  end

  // vertical sums
  // Group g of pass p holds columns 4g to 4g+3. The stored pair (rows 2p-2
  // and 2p-1) leaves the history as the pair below (2p and 2p+1) enters it.
  logic                       vertical_clk;
  logic [1:0][63:0]           pair_history [6];
  logic [63:0]                above_even;
  logic [63:0]                above_odd;
  logic [63:0]                below_even;
  logic [63:0]                below_odd;
  logic [3:0][SMOOTH_BITS-1:0] vertical_odd;
  logic [3:0][SMOOTH_BITS-1:0] vertical_even;
  logic [3:0][SMOOTH_BITS-1:0] column_odd;
  logic [3:0][SMOOTH_BITS-1:0] column_even;
  logic [1:0][SMOOTH_BITS-1:0] column_odd_left;
  logic [1:0][SMOOTH_BITS-1:0] column_even_left;

  clu_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (stage_active[2]),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  // Row -1 is outside the grid, so pass 0 reads it as zero.
  assign above_even = pair_history[5][0];
  assign above_odd  = (stage_pass[2] == 5'd0) ? 64'd0 : pair_history[5][1];
  assign below_even = seed_read_data[0];
  assign below_odd  = seed_read_data[1];

  for (genvar l = 0; l < 4; l++) begin : g_vertical
    assign vertical_odd[l]  = smooth_t'(above_even[16*l +: 16])
                            + smooth_t'({above_odd[16*l +: 16], 1'b0})
                            + smooth_t'(below_even[16*l +: 16]);
    assign vertical_even[l] = smooth_t'(above_odd[16*l +: 16])
                            + smooth_t'({below_even[16*l +: 16], 1'b0})
                            + smooth_t'(below_odd[16*l +: 16]);
  end

  always_ff @(posedge vertical_clk) begin
    pair_history[0] <= seed_read_data;
    for (int k = 1; k < 6; k++) begin
      pair_history[k] <= pair_history[k - 1];
    end
    column_odd       <= vertical_odd;
    column_even      <= vertical_even;
    column_odd_left  <= column_odd[3:2];
    column_even_left <= column_even[3:2];
  end

  // horizontal sums
  // The smoothed group g holds columns 4g-1 to 4g+2, from the vertical sums
  // of columns 4g-2 to 4g+3.
  logic                        horizontal_clk;
  logic [5:0][SMOOTH_BITS-1:0] sum_window_odd;
  logic [5:0][SMOOTH_BITS-1:0] sum_window_even;
  logic [3:0][SMOOTH_BITS-1:0] horizontal_odd;
  logic [3:0][SMOOTH_BITS-1:0] horizontal_even;
  logic [3:0][SMOOTH_BITS-1:0] smooth_odd;
  logic [3:0][SMOOTH_BITS-1:0] smooth_even;
  logic [3:0][SMOOTH_BITS-1:0] smooth_odd_left;
  logic [3:0][SMOOTH_BITS-1:0] smooth_even_left;

  clu_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (stage_active[3]),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  assign sum_window_odd  = {column_odd, column_odd_left};
  assign sum_window_even = {column_even, column_even_left};

  for (genvar l = 0; l < 4; l++) begin : g_horizontal
    logic [SMOOTH_BITS+1:0] total_odd;
    logic [SMOOTH_BITS+1:0] total_even;

    assign total_odd  = (SMOOTH_BITS + 2)'(sum_window_odd[l])
                      + (SMOOTH_BITS + 2)'({sum_window_odd[l + 1], 1'b0})
                      + (SMOOTH_BITS + 2)'(sum_window_odd[l + 2]);
    assign total_even = (SMOOTH_BITS + 2)'(sum_window_even[l])
                      + (SMOOTH_BITS + 2)'({sum_window_even[l + 1], 1'b0})
                      + (SMOOTH_BITS + 2)'(sum_window_even[l + 2]);

    assign horizontal_odd[l]  = SMOOTH_BITS'(total_odd >> 2);
    assign horizontal_even[l] = SMOOTH_BITS'(total_even >> 2);
  end

  always_ff @(posedge horizontal_clk) begin
    smooth_odd       <= horizontal_odd;
    smooth_even      <= horizontal_even;
    smooth_odd_left  <= smooth_odd;
    smooth_even_left <= smooth_even;
  end

  // smoothed line buffer
  // Row 2p of each pass is kept for the next one, groups 2 to 6 only. At
  // group g, entry 4 holds group g of the row above and entry 5 group g-1.
  logic                        line_clk;
  logic [3:0][SMOOTH_BITS-1:0] line [6];
  logic                        line_shift;

  assign line_shift = stage_active[4] && stage_group[4] != 3'd1;

  clu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_shift),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= smooth_even;
    for (int k = 1; k < 6; k++) begin
      line[k] <= line[k - 1];
    end
  end

  // local maxima
  // Windows hold columns 4g-5 to 4g, and bin i of the group (column 4g-4+i)
  // is window entry i+1. Each compare serves both bins of its pair.
  logic [5:0][SMOOTH_BITS-1:0] above;
  logic [5:0][SMOOTH_BITS-1:0] odd;
  logic [5:0][SMOOTH_BITS-1:0] even;

  assign above = {line[4][1:0], line[5]};
  assign odd   = {smooth_odd[1:0], smooth_odd_left};
  assign even  = {smooth_even[1:0], smooth_even_left};

  logic [4:0] odd_over_above_right;
  logic [4:1] odd_over_above_same;
  logic [5:1] odd_over_above_left;
  logic [4:0] even_over_odd_right;
  logic [4:1] even_over_odd_same;
  logic [5:1] even_over_odd_left;
  logic [5:1] odd_rise;
  logic [5:1] even_rise;
  logic [3:0] odd_high;
  logic [3:0] even_high;

  for (genvar x = 0; x < 6; x++) begin : g_compare
    if (x < 5) begin : g_right
      assign odd_over_above_right[x] = odd[x] > above[x + 1];
      assign even_over_odd_right[x]  = even[x] > odd[x + 1];
    end
    if (x > 0 && x < 5) begin : g_same
      assign odd_over_above_same[x] = odd[x] > above[x];
      assign even_over_odd_same[x]  = even[x] > odd[x];
      assign odd_high[x - 1]        = odd[x] > pass_threshold;
      assign even_high[x - 1]       = even[x] > pass_threshold;
    end
    if (x > 0) begin : g_left
      assign odd_over_above_left[x] = odd[x] > above[x - 1];
      assign even_over_odd_left[x]  = even[x] > odd[x - 1];
      assign odd_rise[x]            = odd[x] > odd[x - 1];
      assign even_rise[x]           = even[x] > even[x - 1];
    end
  end

  // Row -1 reads as zero, and a bin above the threshold beats zero, so pass 0
  // skips the compares with the row above. Row 32 needs no skip: it holds at
  // most half of row 31's sums, so a bin of row 31 that beats its own row
  // neighbors also beats row 32.
  logic       first_pass;
  logic [3:0] odd_seed;
  logic [3:0] even_seed;
  logic [3:0] above_seed;
  logic [3:0][3:0] odd_flags;
  logic [3:0][3:0] pending_flags;

  assign first_pass = stage_pass[4] == 5'd0;

  for (genvar i = 0; i < 4; i++) begin : g_seed
    assign odd_seed[i]   = odd_high[i]
                         & odd_rise[i + 1]
                         & ~odd_rise[i + 2]
                         & odd_over_above_left[i + 1]
                         & odd_over_above_same[i + 1]
                         & odd_over_above_right[i + 1]
                         & ~even_over_odd_right[i]
                         & ~even_over_odd_same[i + 1]
                         & ~even_over_odd_left[i + 2];
    assign even_seed[i]  = even_high[i]
                         & even_rise[i + 1]
                         & ~even_rise[i + 2]
                         & (first_pass | (even_over_odd_left[i + 1] & even_over_odd_same[i + 1] & even_over_odd_right[i + 1]));
    assign above_seed[i] = pending_flags[3][i]
                         & ~odd_over_above_right[i]
                         & ~odd_over_above_same[i + 1]
                         & ~odd_over_above_left[i + 2];
  end

  // row flags
  // After a pass, odd_flags[3] to [0] hold columns 8 to 23 of row 2p-1, sent
  // in groups 1 and 2 of the next pass. pending_flags waits one pass for the
  // row below.
  logic flag_clk;
  logic flag_shift;

  assign flag_shift = stage_active[4] && stage_group[4] >= 3'd3;

  clu_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_shift),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    odd_flags     <= {odd_flags[2:0], odd_seed};
    pending_flags <= {pending_flags[2:0], even_seed};
  end

  // seeds in scan order
  // Groups 1 and 2 send row 2p-3 eight columns at a time, groups 3 to 6 send
  // row 2p-2 four columns at a time, so rows leave whole and in order.
  logic [7:0] group_flags;
  logic [4:0] group_row;
  logic [4:0] group_column;
  logic       group_valid;
  logic [4:0] double_pass;
  logic       emit_final;
  logic [7:0] emit_flags;
  logic [4:0] emit_row;
  logic [4:0] emit_column;

  assign double_pass = {stage_pass[4][3:0], 1'b0};

  always_comb begin
    case (stage_group[4])
      3'd1: begin
        group_flags  = {odd_flags[2], odd_flags[3]};
        group_column = 5'd8;
      end
      3'd2: begin
        group_flags  = {odd_flags[0], odd_flags[1]};
        group_column = 5'd16;
      end
      default: begin
        group_flags  = {4'd0, above_seed};
        group_column = {stage_group[4] - 3'd1, 2'b00};
      end
    endcase
    if (stage_group[4] <= 3'd2) begin
      group_row   = double_pass - 5'd3;
      group_valid = stage_pass[4] >= 5'd2;
    end else begin
      group_row   = double_pass - 5'd2;
      group_valid = stage_pass[4] != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_final  <= 1'b0;
      emit_flags  <= 8'd0;
      emit_row    <= 5'd0;
      emit_column <= 5'd0;
    end else begin
      emit_final  <= stage_active[4] && stage_pass[4] == LAST_PASS && stage_group[4] == 3'd2;
      emit_flags  <= (stage_active[4] && group_valid) ? group_flags : 8'd0;
      emit_row    <= group_row;
      emit_column <= group_column;
    end
  end

  // list offsets
  // Two bins side by side are never both seeds (each would need the larger
  // value), so the eight columns form four slots of at most one seed each.
  logic [3:0]      emit_slot;
  logic [3:0]      emit_right;
  logic [3:0][1:0] emit_offset;
  logic [2:0]      emit_count;
  logic            place_final;
  logic [3:0]      place_slot;
  logic [3:0]      place_right;
  logic [3:0][1:0] place_offset;
  logic [2:0]      place_count;
  logic [4:0]      place_row;
  logic [4:0]      place_column;

  always_comb begin
    emit_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      emit_slot[j]   = emit_flags[2 * j] | emit_flags[2 * j + 1];
      emit_right[j]  = emit_flags[2 * j + 1];
      emit_offset[j] = emit_count[1:0];
      emit_count     = emit_count + {2'd0, emit_slot[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_final  <= 1'b0;
      place_slot   <= 4'd0;
      place_right  <= 4'd0;
      place_offset <= '0;
      place_count  <= 3'd0;
      place_row    <= 5'd0;
      place_column <= 5'd0;
    end else begin
      place_final  <= emit_final;
      place_slot   <= emit_slot;
      place_right  <= emit_right;
      place_offset <= emit_offset;
      place_count  <= emit_count;
      place_row    <= emit_row;
      place_column <= emit_column;
    end
  end

  // working list
  logic [SEED_INDEX_BITS-1:0] kept;
  logic [SEED_INDEX_BITS-1:0] kept_sum;
  logic [9:0]                 found;
  logic [NUM_SEEDS-1:0][4:0]  list_row;
  logic [NUM_SEEDS-1:0][4:0]  list_column;

  assign kept_sum = kept + SEED_INDEX_BITS'(place_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept  <= '0;
      found <= 10'd0;
    end else if (start) begin
      kept  <= '0;
      found <= 10'd0;
    end else begin
      kept  <= (kept_sum > SEED_INDEX_BITS'(NUM_SEEDS)) ? SEED_INDEX_BITS'(NUM_SEEDS) : kept_sum;
      found <= found + 10'(place_count);
    end
  end

  for (genvar k = 0; k < NUM_SEEDS; k++) begin : g_entry
    logic [3:0] select;
    logic [4:0] column;
    logic       entry_clk;
    logic [4:0] row_entry;
    logic [4:0] column_entry;

    for (genvar j = 0; j < 4; j++) begin : g_select
      assign select[j] = place_slot[j] && kept + SEED_INDEX_BITS'(place_offset[j]) == SEED_INDEX_BITS'(k);
    end

    always_comb begin
      column = 5'd0;
      for (int j = 0; j < 4; j++) begin
        column = column | ({5{select[j]}} & (place_column | {2'd0, 2'(j), place_right[j]}));
      end
    end

    clu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (|select | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        row_entry    <= 5'd0;
        column_entry <= 5'd0;
      end else begin
        row_entry    <= place_row;
        column_entry <= column;
      end
    end

    assign list_row[k]    = row_entry;
    assign list_column[k] = column_entry;
  end

  // hand-off to the assignment side
  logic transfer;
  logic output_clk;

  assign transfer = working_full & ~asg_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_full <= 1'b0;
      asg_valid    <= 1'b0;
    end else begin
      if (place_final) begin
        working_full <= 1'b1;
      end else if (transfer) begin
        working_full <= 1'b0;
      end
      if (transfer) begin
        asg_valid <= 1'b1;
      end else if (asg_ready) begin
        asg_valid <= 1'b0;
      end
    end
  end

  clu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      asg_buffer      <= 2'd0;
      asg_cells       <= 9'd0;
      asg_seed_count  <= 5'd0;
      asg_seeds_found <= 10'd0;
      asg_seed_row    <= '0;
      asg_seed_col    <= '0;
      asg_radius_sq   <= 16'd0;
    end else begin
      asg_buffer      <= pass_buffer;
      asg_cells       <= pass_cells;
      asg_seed_count  <= 5'(kept);
      asg_seeds_found <= found;
      asg_seed_row    <= list_row;
      asg_seed_col    <= list_column;
      asg_radius_sq   <= pass_radius_sq;
    end
  end

endmodule
