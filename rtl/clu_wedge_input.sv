// Input stage of the wedge: registers the partition inputs and splits the
// entry stream into events. The first entry after a last entry opens an event,
// takes the next cell buffer and bank in rotation and samples the settings
// into a two-slot event queue. The seed finder takes an event from the queue
// once the fill pipeline has written the event's last bin.
module clu_wedge_input
  import clu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // partition inputs and credit outputs
  input  logic                 cell_valid,
  input  logic                 cell_last,
  input  logic [CELL_BITS-1:0] cell_data,
  input  logic [3:0]           cfg_hist_shift,
  input  logic [17:0]          cfg_seed_threshold,
  input  logic [15:0]          cfg_radius_sq,
  output logic                 cell_ready,
  output logic                 cell_buffer_free,
  output logic                 cell_bank_free,

  // credit sources
  input  logic                 sweep_done,
  input  logic                 bank_cleared,
  input  logic                 buffer_done,

  // entry to the fill
  output logic                 entry_cell,
  output logic                 entry_last,
  output logic [CELL_BITS-1:0] entry_data,
  output logic [7:0]           entry_address,
  output logic [1:0]           entry_buffer,
  output logic                 entry_bank,
  output logic [3:0]           entry_shift,
  input  logic                 fill_drained,

  // event queue to the seed finder
  output logic                 event_ready,
  output logic                 event_bank,
  output logic [1:0]           event_buffer,
  output logic [8:0]           event_cells,
  output logic [17:0]          event_threshold,
  output logic [15:0]          event_radius_sq,
  input  logic                 event_pop
);

  // input registers
  logic                 in_valid;
  logic                 in_last;
  logic [CELL_BITS-1:0] in_data;
  logic [3:0]           in_hist_shift;
  logic [17:0]          in_seed_threshold;
  logic [15:0]          in_radius_sq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= cell_valid;
      in_last  <= cell_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data           <= cell_data;
    in_hist_shift     <= cfg_hist_shift;
    in_seed_threshold <= cfg_seed_threshold;
    in_radius_sq      <= cfg_radius_sq;
  end

  // event sequencing
  logic       entry;
  logic       first;
  logic       in_event;
  logic [1:0] next_buffer;
  logic       next_bank;
  logic [1:0] current_buffer;
  logic       current_bank;
  logic [3:0] current_shift;
  logic [8:0] cell_count;
  logic [8:0] count_base;
  logic [8:0] count_next;

  assign entry      = in_valid | in_last;
  assign first      = entry & ~in_event;
  assign count_base = first ? 9'd0 : cell_count;
  assign count_next = count_base + {8'd0, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event       <= 1'b0;
      next_buffer    <= 2'd0;
      next_bank      <= 1'b0;
      current_buffer <= 2'd0;
      current_bank   <= 1'b0;
      current_shift  <= 4'd0;
      cell_count     <= 9'd0;
    end else if (entry) begin
      in_event   <= ~in_last;
      cell_count <= count_next;
      if (first) begin
        next_buffer    <= (next_buffer == 2'd2) ? 2'd0 : next_buffer + 2'd1;
        next_bank      <= ~next_bank;
        current_buffer <= next_buffer;
        current_bank   <= next_bank;
        current_shift  <= in_hist_shift;
      end
    end
  end

  assign entry_cell    = in_valid;
  assign entry_last    = in_last;
  assign entry_data    = in_data;
  assign entry_address = count_base[7:0];
  assign entry_buffer  = first ? next_buffer : current_buffer;
  assign entry_bank    = first ? next_bank : current_bank;
  assign entry_shift   = first ? in_hist_shift : current_shift;

  // event queue
  // A slot is written at the event's first entry and completed at its last.
  // Two slots suffice because an event needs a cleared bank to open, and a
  // bank is cleared only after its event has left the queue.
  logic [17:0] queue_threshold [2];
  logic [15:0] queue_radius_sq [2];
  logic [1:0]  queue_buffer    [2];
  logic        queue_bank      [2];
  logic [8:0]  queue_cells     [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  ready_count;

  always_ff @(posedge clk) begin
    if (first) begin
      queue_threshold[write_slot] <= in_seed_threshold;
      queue_radius_sq[write_slot] <= in_radius_sq;
      queue_buffer[write_slot]    <= next_buffer;
      queue_bank[write_slot]      <= next_bank;
    end
    if (entry && in_last) begin
      queue_cells[write_slot] <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      ready_count <= 2'd0;
    end else begin
      if (entry && in_last) begin
        write_slot <= ~write_slot;
      end
      if (event_pop) begin
        read_slot <= ~read_slot;
      end
      ready_count <= ready_count + {1'b0, fill_drained} - {1'b0, event_pop};
    end
  end

  assign event_ready     = ready_count != 2'd0;
  assign event_bank      = queue_bank[read_slot];
  assign event_buffer    = queue_buffer[read_slot];
  assign event_cells     = queue_cells[read_slot];
  assign event_threshold = queue_threshold[read_slot];
  assign event_radius_sq = queue_radius_sq[read_slot];

  // status and credit outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_ready       <= 1'b0;
      cell_buffer_free <= 1'b0;
      cell_bank_free   <= 1'b0;
    end else begin
      cell_ready       <= sweep_done;
      cell_buffer_free <= buffer_done;
      cell_bank_free   <= bank_cleared;
    end
  end

endmodule
