// Wedge partition: fill, histogram and seed finder in front, assignment behind
module clu_wedge
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // cells and settings
  input  logic                   cell_valid,
  input  logic                   cell_last,
  input  logic [CELL_BITS-1:0]   cell_data,
  output logic                   cell_ready,
  output logic                   cell_buffer_free,
  output logic                   cell_bank_free,
  input  logic [3:0]             cfg_hist_shift,
  input  logic [17:0]            cfg_seed_threshold,
  input  logic [15:0]            cfg_radius_sq,

  // clusters
  output logic                   clu_valid,
  output logic [63:0]            clu_data,
  input  logic                   clu_credit,

  // scan, chains stitched in the flow
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input stage
  logic                 sweep_done;
  logic                 bank_cleared;
  logic                 entry_cell;
  logic                 entry_last;
  logic [CELL_BITS-1:0] entry_data;
  logic [7:0]           entry_address;
  logic [1:0]           entry_buffer;
  logic                 entry_bank;
  logic [3:0]           entry_shift;
  logic                 fill_drained;
  logic                 event_ready;
  logic                 event_bank;
  logic [1:0]           event_buffer;
  logic [8:0]           event_cells;
  logic [17:0]          event_threshold;
  logic [15:0]          event_radius_sq;
  logic                 event_pop;

  // wedge-internal interface
  logic                      asg_valid;
  logic                      asg_ready;
  logic [1:0]                asg_buffer;
  logic [8:0]                asg_cells;
  logic [4:0]                asg_seed_count;
  logic [9:0]                asg_seeds_found;
  logic [NUM_SEEDS-1:0][4:0] asg_seed_row;
  logic [NUM_SEEDS-1:0][4:0] asg_seed_col;
  logic [15:0]               asg_radius_sq;
  logic                      asg_done;
  logic                      cbuf_rd_en;
  logic [7:0]                cbuf_rd_addr;
  logic [1:0]                cbuf_rd_buffer;
  logic [CELL_BITS-1:0]      cbuf_rd_data;

  clu_wedge_input u_input (
    .clk                (clk),
    .rst_n              (reset_n),
    .cell_valid         (cell_valid),
    .cell_last          (cell_last),
    .cell_data          (cell_data),
    .cfg_hist_shift     (cfg_hist_shift),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_radius_sq      (cfg_radius_sq),
    .cell_ready         (cell_ready),
    .cell_buffer_free   (cell_buffer_free),
    .cell_bank_free     (cell_bank_free),
    .sweep_done         (sweep_done),
    .bank_cleared       (bank_cleared),
    .buffer_done        (asg_done),
    .entry_cell         (entry_cell),
    .entry_last         (entry_last),
    .entry_data         (entry_data),
    .entry_address      (entry_address),
    .entry_buffer       (entry_buffer),
    .entry_bank         (entry_bank),
    .entry_shift        (entry_shift),
    .fill_drained       (fill_drained),
    .event_ready        (event_ready),
    .event_bank         (event_bank),
    .event_buffer       (event_buffer),
    .event_cells        (event_cells),
    .event_threshold    (event_threshold),
    .event_radius_sq    (event_radius_sq),
    .event_pop          (event_pop)
  );

  // fill
  logic [2:0]           buffer_write;
  logic [7:0]           buffer_address;
  logic [CELL_BITS-1:0] buffer_data;
  logic [3:0]           hist_read;
  logic [6:0]           hist_read_address;
  logic [63:0]          hist_read_data;
  logic [3:0]           hist_write;
  logic [6:0]           hist_write_address;
  logic [63:0]          hist_write_data;

  clu_fill u_fill (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .entry_cell         (entry_cell),
    .entry_last         (entry_last),
    .entry_data         (entry_data),
    .entry_address      (entry_address),
    .entry_buffer       (entry_buffer),
    .entry_bank         (entry_bank),
    .entry_shift        (entry_shift),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_data        (buffer_data),
    .hist_read          (hist_read),
    .hist_read_address  (hist_read_address),
    .hist_read_data     (hist_read_data),
    .hist_write         (hist_write),
    .hist_write_address (hist_write_address),
    .hist_write_data    (hist_write_data),
    .fill_drained       (fill_drained)
  );

  // memories
  logic [1:0]       seed_read;
  logic [6:0]       seed_read_address;
  logic [1:0][63:0] seed_read_data;
  logic [1:0]       clear_write;
  logic [6:0]       clear_address;

  clu_hist_banks u_banks (
    .clk                (clk),
    .rst_n              (reset_n),
    .fill_read          (hist_read),
    .fill_read_address  (hist_read_address),
    .fill_read_data     (hist_read_data),
    .fill_write         (hist_write),
    .fill_write_address (hist_write_address),
    .fill_write_data    (hist_write_data),
    .seed_read          (seed_read),
    .seed_read_address  (seed_read_address),
    .seed_read_data     (seed_read_data),
    .clear_write        (clear_write),
    .clear_address      (clear_address),
    .sweep_done         (sweep_done)
  );

  clu_cell_buffers u_buffers (
    .clk           (clk),
    .rst_n         (reset_n),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .read_enable   (cbuf_rd_en),
    .read_buffer   (cbuf_rd_buffer),
    .read_address  (cbuf_rd_addr),
    .read_data     (cbuf_rd_data)
  );

  // seed finder
  clu_seed_finder u_seed (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .event_ready       (event_ready),
    .event_bank        (event_bank),
    .event_buffer      (event_buffer),
    .event_cells       (event_cells),
    .event_threshold   (event_threshold),
    .event_radius_sq   (event_radius_sq),
    .event_pop         (event_pop),
    .seed_read         (seed_read),
    .seed_read_address (seed_read_address),
    .seed_read_data    (seed_read_data),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .bank_cleared      (bank_cleared),
    .asg_valid         (asg_valid),
    .asg_ready         (asg_ready),
    .asg_buffer        (asg_buffer),
    .asg_cells         (asg_cells),
    .asg_seed_count    (asg_seed_count),
    .asg_seeds_found   (asg_seeds_found),
    .asg_seed_row      (asg_seed_row),
    .asg_seed_col      (asg_seed_col),
    .asg_radius_sq     (asg_radius_sq)
  );

  // assignment side
  clu_assign u_assign (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .asg_valid       (asg_valid),
    .asg_ready       (asg_ready),
    .asg_buffer      (asg_buffer),
    .asg_cells       (asg_cells),
    .asg_seed_count  (asg_seed_count),
    .asg_seeds_found (asg_seeds_found),
    .asg_seed_row    (asg_seed_row),
    .asg_seed_col    (asg_seed_col),
    .asg_radius_sq   (asg_radius_sq),
    .asg_done        (asg_done),
    .cbuf_rd_en      (cbuf_rd_en),
    .cbuf_rd_addr    (cbuf_rd_addr),
    .cbuf_rd_buffer  (cbuf_rd_buffer),
    .cbuf_rd_data    (cbuf_rd_data),
    .clu_valid       (clu_valid),
    .clu_data        (clu_data),
    .clu_credit      (clu_credit)
  );

endmodule
