// Assignment side of the wedge: cells of a closed event against its seeds.
// Each cycle one cell is read from the cell buffer, meets every seed's
// distance unit and the minimum tree, and joins the nearest seed within the
// event's radius. Its moments are added into the event's half of the record
// store. The previous event's records are read out meanwhile through bubbles
// at the head of the pipeline, and leave as cluster words and a wedge trailer.
module clu_assign (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // event from the seed side
  input  logic                                  asg_valid,
  output logic                                  asg_ready,
  input  logic [1:0]                            asg_buffer,
  input  logic [8:0]                            asg_cells,
  input  logic [4:0]                            asg_seed_count,
  input  logic [9:0]                            asg_seeds_found,
  input  logic [clu_pkg::NUM_SEEDS-1:0][4:0]    asg_seed_row,
  input  logic [clu_pkg::NUM_SEEDS-1:0][4:0]    asg_seed_col,
  input  logic [15:0]                           asg_radius_sq,
  output logic                                  asg_done,

  // cell buffer read
  output logic                                  cbuf_rd_en,
  output logic [7:0]                            cbuf_rd_addr,
  output logic [1:0]                            cbuf_rd_buffer,
  input  logic [47:0]                           cbuf_rd_data,

  // partition output
  output logic                                  clu_valid,
  output logic [63:0]                           clu_data,
  input  logic                                  clu_credit
);

  import clu_pkg::*;

  localparam int MOMENT_BITS = COUNT_BITS + SUM_E_BITS + SUM_ERZ_BITS + SUM_EPHI_BITS
                             + SUM_ELAYER_BITS + SUM_ELAYER2_BITS;

  logic start;
  logic bubble;
  logic [3:0] bubble_record;
  logic [1:0] bubble_slot;
  logic half_free;
  logic readout_parity;

  assign start = asg_valid && asg_ready;

  // event state
  logic       pending;
  logic [8:0] remaining;
  logic [7:0] next_address;
  logic       event_parity;
  logic [1:0] half_busy;
  logic       issue;
  logic       issue_cell;
  logic       issue_last;

  // Pipeline slots from the read request (stage 0) to the add stage (8).
  logic [7:0]      stage_cell;
  logic [7:0]      stage_last;
  logic [8:0]      stage_bubble;
  logic [7:0]      stage_parity;
  logic [6:0][3:0] stage_record;
  logic [8:0][1:0] stage_slot;

  // Readout has priority, so a bubble holds the cell back by one cycle.
  assign issue      = pending && !bubble;
  assign issue_cell = issue && remaining != '0;
  assign issue_last = issue && remaining <= 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_ready    <= 1'b0;
      pending      <= 1'b0;
      event_parity <= 1'b1;
      half_busy    <= '0;
    end else begin
      asg_ready <= !start && !pending && !stage_last[0] && !half_busy[!event_parity];
      if (start) begin
        pending      <= 1'b1;
        event_parity <= !event_parity;
      end else if (issue_last) begin
        pending <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (start && event_parity != 1'(p)) begin
          half_busy[p] <= 1'b1;
        end else if (half_free && readout_parity == 1'(p)) begin
          half_busy[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining      <= asg_cells;
      next_address   <= '0;
      cbuf_rd_buffer <= asg_buffer;
    end else if (issue_cell) begin
      remaining    <= remaining - 1'b1;
      next_address <= next_address + 1'b1;
    end
  end

  // per-event settings and counts, by record half
  logic [1:0][15:0] radius_sq;
  logic [1:0][8:0]  event_cells;
  logic [1:0][9:0]  event_seeds_found;
  logic [1:0][8:0]  event_unassigned;
  logic             miss;

  always_ff @(posedge clk) begin
    if (start) begin
      radius_sq[!event_parity]         <= asg_radius_sq;
      event_cells[!event_parity]       <= asg_cells;
      event_seeds_found[!event_parity] <= asg_seeds_found;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start && event_parity != 1'(p)) begin
        event_unassigned[p] <= '0;
      end else if (miss && stage_parity[7] == 1'(p)) begin
        event_unassigned[p] <= event_unassigned[p] + 1'b1;
      end
    end
  end

  // Seeds load through a clock gate. The readout copy takes the previous
  // event's seeds in the same edge, because its records may still be read.
  logic                          seed_clk;
  logic [NUM_SEEDS-1:0][4:0]     seed_row;
  logic [NUM_SEEDS-1:0][4:0]     seed_col;
  logic [NUM_SEEDS-1:0]          seed_exists;
  logic [NUM_SEEDS-1:0][4:0]     readout_row;
  logic [NUM_SEEDS-1:0][4:0]     readout_col;

  clu_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    readout_row <= seed_row;
    readout_col <= seed_col;
    seed_row    <= asg_seed_row;
    seed_col    <= asg_seed_col;
    for (int k = 0; k < NUM_SEEDS; k++) begin
      seed_exists[k] <= 5'(k) < asg_seed_count;
    end
  end

  // read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_cell   <= '0;
      stage_last   <= '0;
      stage_bubble <= '0;
    end else begin
      stage_cell   <= {stage_cell[6:0], issue_cell};
      stage_last   <= {stage_last[6:0], issue_last};
      stage_bubble <= {stage_bubble[7:0], bubble};
    end
  end

  always_ff @(posedge clk) begin
    stage_parity <= {stage_parity[6:0], bubble ? readout_parity : event_parity};
    stage_record <= {stage_record[5:0], bubble_record};
    stage_slot   <= {stage_slot[7:0], bubble_slot};
    cbuf_rd_addr <= next_address;
  end

  assign cbuf_rd_en = stage_cell[0];
  assign asg_done   = stage_last[2];

  // cell fields, from the cell buffer (stage 2) to the read stage (7)
  logic [7:3][17:0] stage_energy;
  logic [7:3][11:0] stage_rz;
  logic [7:3][9:0]  stage_phi;
  logic [7:3][5:0]  stage_layer;
  logic [23:0]      energy_layer;
  logic [11:0]      phi_offset;

  assign phi_offset = cbuf_rd_data[17:6] + 12'd64;

  always_ff @(posedge clk) begin
    stage_energy[3] <= cbuf_rd_data[47:30];
    stage_rz[3]     <= cbuf_rd_data[29:18];
    stage_phi[3]    <= phi_offset[9:0];
    stage_layer[3]  <= cbuf_rd_data[5:0];
    for (int s = 4; s <= 7; s++) begin
      stage_energy[s] <= stage_energy[s-1];
      stage_rz[s]     <= stage_rz[s-1];
      stage_phi[s]    <= stage_phi[s-1];
      stage_layer[s]  <= stage_layer[s-1];
    end
    energy_layer <= stage_energy[6] * stage_layer[6];
  end

  logic unused_phi;
  assign unused_phi = ^phi_offset[11:10];

  // distance units and minimum tree
  logic [NUM_SEEDS-1:0][16:0] distance;
  logic [3:0]                 nearest;
  logic [16:0]                nearest_distance;

  for (genvar k = 0; k < NUM_SEEDS; k++) begin : g_seed
    clu_distance u_distance (
      .clk         (clk),
      .cell_rz     (cbuf_rd_data[29:20]),
      .cell_phi    (cbuf_rd_data[17:6]),
      .seed_row    (seed_row[k]),
      .seed_col    (seed_col[k]),
      .seed_exists (seed_exists[k]),
      .distance    (distance[k])
    );
  end

  clu_min_tree #(
    .COUNT (NUM_SEEDS)
  ) u_min_tree (
    .clk              (clk),
    .distance         (distance),
    .nearest          (nearest),
    .nearest_distance (nearest_distance)
  );

  // join and record read
  logic                   join_cell;
  logic [3:0]             join_record;
  logic                   read_enable;
  logic [4:0]             read_address;
  logic [MOMENT_BITS-1:0] stored;
  logic                   write_enable;
  logic [4:0]             write_address;
  logic [MOMENT_BITS-1:0] write_data;

  assign read_enable  = stage_cell[6] || stage_bubble[6];
  assign read_address = {stage_parity[6], stage_bubble[6] ? stage_record[6] : nearest};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_cell <= 1'b0;
    end else begin
      join_cell <= stage_cell[6] && nearest_distance <= {1'b0, radius_sq[stage_parity[6]]};
    end
  end

  always_ff @(posedge clk) begin
    join_record <= nearest;
  end

  assign miss = stage_cell[7] && !join_cell;

  clu_record_store #(
    .MOMENT_BITS (MOMENT_BITS)
  ) u_record_store (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (stored),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // accumulate
  logic [1:0][NUM_SEEDS-1:0] touched;

  clu_accumulate #(
    .COUNT       (NUM_SEEDS),
    .MOMENT_BITS (MOMENT_BITS)
  ) u_accumulate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cell_join           (join_cell),
    .cell_parity         (stage_parity[7]),
    .cell_record         (join_record),
    .cell_energy         (stage_energy[7]),
    .cell_rz             (stage_rz[7]),
    .cell_phi            (stage_phi[7]),
    .cell_layer          (stage_layer[7]),
    .cell_elayer         (energy_layer),
    .stored              (stored),
    .clear_half          (start),
    .clear_half_parity   (!event_parity),
    .clear_record        (bubble),
    .clear_record_parity (readout_parity),
    .clear_record_index  (bubble_record),
    .touched             (touched),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data)
  );

  // readout
  logic                   readout_live;
  logic [9:0]             bubble_position;
  logic [1:0]             head_word_index;
  logic                   head_valid;
  logic                   head_trailer;
  logic [63:0]            head_word;
  logic                   head_pop;

  // Until the next event starts, the readout event's seeds are still the live ones.
  assign readout_live    = readout_parity == event_parity;
  assign bubble_position = readout_live ? {seed_row[bubble_record], seed_col[bubble_record]}
                                        : {readout_row[bubble_record], readout_col[bubble_record]};

  clu_readout #(
    .COUNT       (NUM_SEEDS),
    .MOMENT_BITS (MOMENT_BITS)
  ) u_readout (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .event_end         (stage_last[7]),
    .event_end_parity  (stage_parity[7]),
    .readout_parity    (readout_parity),
    .pending           (touched[readout_parity]),
    .bubble_position   (bubble_position),
    .event_cells       (event_cells[readout_parity]),
    .event_unassigned  (event_unassigned[readout_parity]),
    .event_seeds_found (event_seeds_found[readout_parity]),
    .bubble            (bubble),
    .bubble_record     (bubble_record),
    .bubble_slot       (bubble_slot),
    .half_free         (half_free),
    .arrival           (stage_bubble[8]),
    .arrival_slot      (stage_slot[8]),
    .stored            (stored),
    .head_word_index   (head_word_index),
    .head_valid        (head_valid),
    .head_trailer      (head_trailer),
    .head_word         (head_word),
    .head_pop          (head_pop)
  );

  clu_wedge_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_word_index (head_word_index),
    .head_valid      (head_valid),
    .head_trailer    (head_trailer),
    .head_word       (head_word),
    .head_pop        (head_pop),
    .clu_credit      (clu_credit),
    .clu_valid       (clu_valid),
    .clu_data        (clu_data)
  );

endmodule
