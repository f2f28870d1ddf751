// Power-cycle testbench of the clu_top netlist with its eight partition netlists, for Icarus
`timescale 1ns/1ps

module clu_power_cycle_gl_tb;

  localparam real CLK_PERIOD      = 0.941;
  localparam real PCLK_PERIOD     = 10.0;
  localparam int  WEDGES          = 8;
  localparam int  MAX_LINES       = 1 << 14;
  localparam int  MAX_WORDS       = 1 << 13;
  localparam int  MAX_WINDOWS     = 64;
  localparam int  MAX_RECORDS     = 512;
  localparam int  MAX_EVENT_WORDS = 512;
  localparam int  MAX_RUNS        = 32;
  localparam int  MAX_ERRORS      = 40;
  localparam int  INFINITE        = 32'h7fff_ffff;

  // from the interface specification
  localparam int          SETTLE_CYCLES      = 64;
  localparam int          RESET_CYCLES       = 16;
  localparam int          SWEEP_CYCLES       = 128;
  localparam int          ISO_DELAY_MAX      = 8;
  localparam int          ISO_LEAD           = 9;
  localparam int          REACTION_MAX       = ISO_LEAD - 3;
  localparam logic [31:0] BLOCK_ID           = 32'h434C_5530;
  localparam logic [1:0]  WORD_CLUSTER       = 2'b01;
  localparam logic [1:0]  WORD_WEDGE_TRAILER = 2'b10;
  localparam logic [1:0]  WORD_EVENT_TRAILER = 2'b11;
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_COMMAND       = 12'h008;
  localparam logic [11:0] ADDR_SETTINGS      = 12'h010;

  // pwr_cl_iso falls ISO_LEAD cycles before the end of the partition reset,
  // a settle and partition reset time after the pins allow it, plus the pin
  // synchronizers and a few register stages, which the slack covers. The
  // ready clamps open ISO_LEAD cycles later and the run state follows the
  // sweep.
  localparam int READY_MIN      = SETTLE_CYCLES + RESET_CYCLES - ISO_LEAD;
  localparam int RUN_DELAY      = ISO_LEAD + SWEEP_CYCLES + 4;
  localparam int RECOVERY_MIN   = READY_MIN + RUN_DELAY;
  localparam int RECOVERY_SLACK = 40;

  // Admission is decided a few register stages from the pins, so a window
  // that opens this close to a run-state edge may go either way.
  localparam int MARGIN = 6;

  // events that must match the model after each restore
  localparam int MATCHES_AFTER_RESTORE = 2;

  // window states and outcomes
  localparam int STATE_RUN       = 0;
  localparam int STATE_NOT_RUN   = 1;
  localparam int STATE_UNCERTAIN = 2;
  localparam int FW_NONE         = -1;
  localparam int FW_MIXED        = -2;
  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_OUT     = 1;
  localparam int OUTCOME_REFUSED = 2;

  // ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [1:0]  cell_valid = '0;
  logic [95:0] cell_data = '0;
  logic        cell_last = 1'b0;
  logic        clu_valid;
  logic [63:0] clu_data;
  logic        clu_last;
  logic        clu_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pwr_cl_alert = 1'b0;
  logic        pwr_cl_good = 1'b1;
  logic        pwr_cl_iso;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  clu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cell_valid   (cell_valid),
    .cell_data    (cell_data),
    .cell_last    (cell_last),
    .clu_valid    (clu_valid),
    .clu_data     (clu_data),
    .clu_last     (clu_last),
    .clu_ready    (clu_ready),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pwr_cl_alert (pwr_cl_alert),
    .pwr_cl_good  (pwr_cl_good),
    .pwr_cl_iso   (pwr_cl_iso),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // options
  string case_folder = "tests/cases/power_cycle";
  string cuts = "fill,readout";
  string restore_state = "random";
  int    seed = 1;
  int    max_slots = 40000;

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.304;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // errors
  int slot = 0;
  int errors = 0;
  int errors_printed = 0;

  function automatic void report_error(string message);
    errors++;
    errors_printed++;
    if (errors_printed <= MAX_ERRORS)
      $display("ERROR slot %0d: %s", slot, message);
    else if (errors_printed == MAX_ERRORS + 1)
      $display("ERROR further errors not printed");
  endfunction

  // case files
  logic [99:0]  stim [MAX_LINES];
  logic [67:0]  expect_words [MAX_WORDS];
  logic [31:0]  event_table [MAX_WINDOWS];
  logic [31:0]  settings [3];
  logic [31:0]  info [16];
  int           stim_lines = 0;
  int           file_windows = 0;
  int           window_first_line [MAX_WINDOWS];
  int           window_last_line [MAX_WINDOWS];

  task automatic load_case();
    int window;
    foreach (info[i])
      info[i] = '1;
    $readmemh({case_folder, "/info.hex"}, info, 0, 2 + WEDGES);
    $readmemh({case_folder, "/settings.hex"}, settings);
    if (info[0] == '1 || info[1] == '1 || info[0] > MAX_LINES || info[1] > MAX_WINDOWS) begin
      report_error({"no usable info.hex in ", case_folder});
      return;
    end
    stim_lines = int'(info[0]);
    file_windows = int'(info[1]);
    $readmemh({case_folder, "/stim.hex"}, stim, 0, stim_lines - 1);
    $readmemh({case_folder, "/events.hex"}, event_table, 0, file_windows - 1);
    $readmemh({case_folder, "/expect.hex"}, expect_words, 0,
              event_table[file_windows - 1][31:16] + event_table[file_windows - 1][15:0] - 1);
    window = 0;
    for (int line = 0; line < stim_lines && window < MAX_WINDOWS; line++) begin
      if (line == 0 || stim[line - 1][98])
        window_first_line[window] = line;
      if (stim[line][98]) begin
        window_last_line[window] = line;
        window++;
      end
    end
    if (window != file_windows)
      report_error($sformatf("stim.hex closes %0d windows, info.hex gives %0d", window, file_windows));
    for (int w = 0; w < file_windows; w++) begin
      if (event_table[w][15:0] == 0 || event_table[w][31:16] + event_table[w][15:0] > MAX_WORDS)
        report_error($sformatf("events.hex line %0d gives no words", w));
    end
  endtask

  // --------------------------------------------------------------------------
  // Power-up state. Every flop, latch, SRAM word and model variable of both
  // domains takes a random value, as on silicon, so the only unknowns in the
  // run are the partitions that lose their supply.
  // --------------------------------------------------------------------------

  int always_on_cells = 0;
  int powerup_cells = 0;

  // A kit flop propagates only a change of its own state, so a deposit
  // that differs from a known state would never be overwritten. Each cell
  // is therefore made unknown first, in an earlier time step.
  initial begin
    #0.05;
    void'($sequential_loss(dut));
    #0.05;
    powerup_cells = $sequential_randomize(dut, seed);
    always_on_cells = $sequential_list(dut, "clu_wedge");
    $display("always-on flops and latches watched: %0d", always_on_cells);
  end

  // --------------------------------------------------------------------------
  // Unknowns, judged at every falling clk edge
  // --------------------------------------------------------------------------

  // Unknowns are printed when their count changes, up to this many times.
  localparam int UNKNOWN_REPORTS = 30;

  int  known_checks = 0;
  int  output_unknown_cycles = 0;
  int  flop_unknown_cycles = 0;
  int  unknown_reports = 0;
  int  unknown_previous = 0;
  logic [137:0] outputs_previous = '0;
  bit  checking = 0;

  function automatic void count_unknown(string message, bit report);
    errors++;
    if (report && unknown_reports < UNKNOWN_REPORTS) begin
      unknown_reports++;
      $display("ERROR slot %0d: %s", slot, message);
    end
  endfunction

  function automatic void check_known();
    int unknown;
    logic [137:0] outputs;
    outputs = {clu_valid, clu_last, clu_data, pwr_cl_iso, scan_out, apb_prdata, apb_pready, apb_pslverr};
    known_checks++;
    if ($isunknown(outputs)) begin
      output_unknown_cycles++;
      count_unknown($sformatf("top output unknown: clu_valid %b clu_last %b clu_data %h pwr_cl_iso %b scan_out %b apb_prdata %h apb_pready %b apb_pslverr %b",
                              clu_valid, clu_last, clu_data, pwr_cl_iso, scan_out, apb_prdata, apb_pready, apb_pslverr),
                    outputs !== outputs_previous);
    end
    outputs_previous = outputs;
    unknown = $sequential_unknown(0);
    if (unknown != unknown_previous && unknown > 0 && unknown_reports < UNKNOWN_REPORTS)
      void'($sequential_unknown(8));
    if (unknown > 0) begin
      flop_unknown_cycles++;
      count_unknown($sformatf("%0d always-on flops and latches unknown", unknown), unknown != unknown_previous);
    end
    unknown_previous = unknown;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus lines and event windows
  // --------------------------------------------------------------------------

  logic [99:0] line_queue [$];
  int          line_played [$];
  int          played_fw [MAX_RECORDS];
  int          played_count = 0;
  bit          feeding = 0;
  int          next_fw = 0;

  // window records, one per window opened since the core reset
  int rec_number [MAX_RECORDS];
  int rec_open [MAX_RECORDS];
  int rec_fw [MAX_RECORDS];
  int rec_outcome [MAX_RECORDS];
  int record_count = 0;
  int current_record = -1;
  bit open_next = 0;
  int pending [$];

  function automatic void push_window(int fw);
    played_fw[played_count] = fw;
    for (int line = window_first_line[fw]; line <= window_last_line[fw]; line++) begin
      line_queue.push_back(stim[line]);
      line_played.push_back(played_count);
    end
    played_count++;
  endfunction

  function automatic void push_marker();
    logic [99:0] line;
    line = '0;
    line[98] = 1'b1;
    line_queue.push_back(line);
    line_played.push_back(-1);
  endfunction

  function automatic void open_record();
    if (record_count >= MAX_RECORDS) begin
      report_error("too many windows for the testbench");
      return;
    end
    current_record = record_count;
    rec_number[record_count] = record_count & 255;
    rec_open[record_count] = slot;
    rec_fw[record_count] = FW_NONE;
    rec_outcome[record_count] = OUTCOME_PENDING;
    record_count++;
  endfunction

  // the file window whose cells a window carries
  function automatic void track_line(logic [99:0] line, int played);
    int record;
    int fw;
    if (open_next) begin
      open_record();
      open_next = 0;
    end
    record = current_record;
    if (record < 0)
      return;
    fw = played >= 0 ? played_fw[played] : FW_NONE;
    if (line[97:96] != 2'b00 && rec_fw[record] != fw)
      rec_fw[record] = rec_fw[record] == FW_NONE ? fw : FW_MIXED;
    if (line[98]) begin
      if (rec_outcome[record] == OUTCOME_PENDING)
        pending.push_back(record);
      current_record = -1;
      open_next = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run state as seen at the pins: from the sweep's end after pwr_cl_iso
  // falls to the next cut
  // --------------------------------------------------------------------------

  int  run_start [MAX_RUNS];
  int  run_end [MAX_RUNS];
  int  run_matched [MAX_RUNS];
  int  run_count = 0;
  bit  run_open = 0;
  int  cut_slots [$];
  bit  iso_previous = 1'b1;
  bit  alert_previous = 1'b0;
  bit  good_previous = 1'b1;
  int  alert_fall_slot = -1;
  int  good_rise_slot = -1;
  int  iso_fall_slot = -1;
  bit  waiting_iso = 0;
  int  alert_slot = -1;
  int  restore_reference = -1;

  function automatic int state_at(int at);
    bit uncertain;
    int finish;
    uncertain = 0;
    for (int i = 0; i < run_count; i++) begin
      finish = run_end[i];
      if (at >= run_start[i] + MARGIN && at < finish - MARGIN)
        return STATE_RUN;
      if (at >= run_start[i] - MARGIN && (finish == INFINITE || at < finish + ISO_DELAY_MAX + MARGIN))
        uncertain = 1;
    end
    return uncertain ? STATE_UNCERTAIN : STATE_NOT_RUN;
  endfunction

  function automatic int run_of(int at);
    for (int i = run_count - 1; i >= 0; i--) begin
      if (at >= run_start[i])
        return i;
    end
    return -1;
  endfunction

  function automatic bit cut_since(int at);
    foreach (cut_slots[i]) begin
      if (cut_slots[i] >= at - MARGIN)
        return 1;
    end
    return 0;
  endfunction

  // An unknown pwr_cl_iso is reported by check_known and changes no state here.
  function automatic void track_power();
    bit iso;
    bit trouble_rose;
    iso = pwr_cl_iso === 1'b1 || (pwr_cl_iso !== 1'b0 && iso_previous);
    trouble_rose = (pwr_cl_alert && !alert_previous) || (!pwr_cl_good && good_previous);

    if (!pwr_cl_alert && alert_previous)
      alert_fall_slot = slot;
    if (pwr_cl_good && !good_previous)
      good_rise_slot = slot;

    // An alert in the run state is a cut. One while the wedges sweep ends
    // the run state before it begins. Either way pwr_cl_iso must rise.
    if (trouble_rose && !iso) begin
      alert_slot = slot;
      waiting_iso = 1;
    end
    if (trouble_rose && run_open) begin
      if (slot >= run_start[run_count - 1] + MARGIN) begin
        run_end[run_count - 1] = slot;
        cut_slots.push_back(slot);
      end else if (slot < run_start[run_count - 1] - MARGIN) begin
        run_count--;
      end else begin
        report_error("the testbench raised pwr_cl_alert too close to the start of the run state");
        run_end[run_count - 1] = slot;
        cut_slots.push_back(slot);
      end
      run_open = 0;
    end
    if (waiting_iso && iso) begin
      waiting_iso = 0;
      if (slot - alert_slot > ISO_DELAY_MAX)
        report_error($sformatf("pwr_cl_iso rose %0d cycles after the alert", slot - alert_slot));
    end else if (waiting_iso && slot - alert_slot > ISO_DELAY_MAX + 2) begin
      report_error("pwr_cl_iso did not rise after the alert");
      waiting_iso = 0;
    end
    if (iso && !iso_previous && run_open) begin
      report_error("pwr_cl_iso rose without an alert");
      run_end[run_count - 1] = slot;
      run_open = 0;
    end

    // pwr_cl_iso falls: the restore time counts from the last of reset end, good and alert
    if (!iso && iso_previous) begin
      int reference;
      iso_fall_slot = slot;
      reference = restore_reference;
      if (good_rise_slot > reference)
        reference = good_rise_slot;
      if (alert_fall_slot > reference)
        reference = alert_fall_slot;
      if (!pwr_cl_good || pwr_cl_alert)
        report_error("pwr_cl_iso fell while pwr_cl_good was low or pwr_cl_alert high");
      if (slot - reference < READY_MIN || slot - reference > READY_MIN + RECOVERY_SLACK)
        report_error($sformatf("pwr_cl_iso fell %0d cycles after the restore could start, expected %0d to %0d",
                               slot - reference, READY_MIN, READY_MIN + RECOVERY_SLACK));
      $display("INFO slot %0d: pwr_cl_iso fell, %0d cycles after the restore could start", slot, slot - reference);
      $fflush;
      if (run_count < MAX_RUNS) begin
        run_start[run_count] = slot + RUN_DELAY;
        run_end[run_count] = INFINITE;
        run_matched[run_count] = 0;
        run_count++;
        run_open = 1;
      end
    end

    iso_previous = iso;
    alert_previous = pwr_cl_alert;
    good_previous = pwr_cl_good;
  endfunction

  // --------------------------------------------------------------------------
  // Output words against the model
  // --------------------------------------------------------------------------

  logic [64:0] out_words [MAX_EVENT_WORDS];
  int          out_count = 0;
  logic [64:0] expected [MAX_EVENT_WORDS];
  int          expected_count = 0;
  int          expected_first [WEDGES];
  int          expected_clusters [WEDGES];
  int          expected_trailer [WEDGES];
  int          words_total = 0;
  int          events_exact = 0;
  int          events_flagged = 0;
  int          events_refused = 0;

  function automatic void build_expected(int fw, int number);
    int first;
    int index;
    int wedge;
    logic [64:0] word;
    first = int'(event_table[fw][31:16]);
    expected_count = int'(event_table[fw][15:0]);
    wedge = 0;
    foreach (expected_clusters[w]) begin
      expected_first[w] = 0;
      expected_clusters[w] = 0;
      expected_trailer[w] = 0;
    end
    index = 0;
    while (index < expected_count) begin
      word = expect_words[first + index][64:0];
      expected[index] = word;
      if (word[63:62] == WORD_CLUSTER) begin
        expected[index + 1] = expect_words[first + index + 1][64:0];
        expected[index + 2] = expect_words[first + index + 2][64:0];
        expected_clusters[wedge]++;
        index += 3;
      end else if (word[63:62] == WORD_WEDGE_TRAILER) begin
        expected[index][57:50] = 8'(number);
        expected_trailer[wedge] = index;
        wedge++;
        if (wedge < WEDGES)
          expected_first[wedge] = index + 1;
        index++;
      end else begin
        expected[index][61:54] = 8'(number);
        index++;
      end
    end
  endfunction

  function automatic string compare_exact();
    if (out_count != expected_count)
      return $sformatf("%0d words, the model gives %0d", out_count, expected_count);
    for (int i = 0; i < out_count; i++) begin
      if (out_words[i] !== expected[i])
        return $sformatf("word %0d is %b_%h, the model gives %b_%h", i, out_words[i][64], out_words[i][63:0],
                         expected[i][64], expected[i][63:0]);
    end
    return "";
  endfunction

  // After a cut each wedge sends a prefix of the model's clusters and then
  // either its own trailer, with every cluster, or a flagged one.
  function automatic string compare_flagged(int number);
    int index;
    int clusters;
    int cluster_sum;
    int flagged_mask;
    logic [64:0] word;
    index = 0;
    cluster_sum = 0;
    flagged_mask = 0;
    for (int w = 0; w < WEDGES; w++) begin
      clusters = 0;
      while (index < out_count && out_words[index][63:62] == WORD_CLUSTER && !out_words[index][64]) begin
        if (index + 2 >= out_count)
          return $sformatf("wedge %0d: cluster cut short at word %0d", w, index);
        if (clusters >= expected_clusters[w])
          return $sformatf("wedge %0d: more clusters than the model gives", w);
        for (int k = 0; k < 3; k++) begin
          if (out_words[index + k] !== expected[expected_first[w] + 3 * clusters + k])
            return $sformatf("wedge %0d cluster %0d word %0d is %h, the model gives %h", w, clusters, k,
                             out_words[index + k][63:0], expected[expected_first[w] + 3 * clusters + k][63:0]);
        end
        clusters++;
        index += 3;
      end
      if (index >= out_count)
        return $sformatf("wedge %0d: no trailer", w);
      word = out_words[index];
      if (word[64] || word[63:62] != WORD_WEDGE_TRAILER || word[61:59] != 3'(w) || word[57:50] != 8'(number))
        return $sformatf("word %0d (%h) is not the trailer of wedge %0d, event %0d", index, word[63:0], w, number);
      if (word[58]) begin
        flagged_mask |= 1 << w;
        if (word[49:0] != '0)
          return $sformatf("flagged trailer of wedge %0d has %h in bits [49:0]", w, word[49:0]);
      end else begin
        if (clusters != expected_clusters[w] || word !== expected[expected_trailer[w]])
          return $sformatf("unflagged wedge %0d: %0d clusters and trailer %h, the model gives %0d and %h", w,
                           clusters, word[63:0], expected_clusters[w], expected[expected_trailer[w]][63:0]);
        cluster_sum += int'(word[49:45]);
      end
      index++;
    end
    if (index != out_count - 1)
      return $sformatf("%0d words after the wedge trailers", out_count - 1 - index);
    word = out_words[index];
    if (!word[64] || word[63:62] != WORD_EVENT_TRAILER || word[61:54] != 8'(number))
      return $sformatf("last word %h is not the trailer of event %0d", word[63:0], number);
    if (int'(word[53:46]) != flagged_mask)
      return $sformatf("event trailer flags %02h, flagged wedge trailers %02h", word[53:46], flagged_mask);
    if (int'(word[45:38]) != cluster_sum)
      return $sformatf("event trailer counts %0d clusters, the unflagged wedges sent %0d", word[45:38], cluster_sum);
    if (word[37:27] > expected[expected_count - 1][37:27] || word[26:0] != '0)
      return $sformatf("event trailer %h, the model drops %0d", word[63:0], expected[expected_count - 1][37:27]);
    return "";
  endfunction

  function automatic string record_name(int record);
    return $sformatf("event %0d (file window %0d, opened at slot %0d)", rec_number[record], rec_fw[record],
                     rec_open[record]);
  endfunction

  function automatic void resolve_missing(int record);
    if (state_at(rec_open[record]) == STATE_RUN)
      report_error({"no output for ", record_name(record), ", opened in the run state"});
    rec_outcome[record] = OUTCOME_REFUSED;
    events_refused++;
  endfunction

  function automatic void resolve_output(int record);
    int state;
    bit flagged;
    string reason;
    state = state_at(rec_open[record]);
    rec_outcome[record] = OUTCOME_OUT;
    if (state == STATE_NOT_RUN)
      report_error({"output for ", record_name(record), ", opened outside the run state"});
    if (rec_fw[record] < 0) begin
      report_error({"output for ", record_name(record), ", which carries no single file window"});
      return;
    end
    flagged = out_words[out_count - 1][53:46] != '0;
    for (int i = 0; i < out_count - 1; i++) begin
      if (out_words[i][63:62] == WORD_CLUSTER)
        i += 2;
      else if (out_words[i][63:62] == WORD_WEDGE_TRAILER && out_words[i][58])
        flagged = 1;
    end
    build_expected(rec_fw[record], rec_number[record]);
    if (flagged) begin
      events_flagged++;
      if (!cut_since(rec_open[record]))
        report_error({"flagged trailers without a cut, ", record_name(record)});
      reason = compare_flagged(rec_number[record]);
    end else begin
      reason = compare_exact();
    end
    if (reason != "" || (flagged && !cut_since(rec_open[record]))) begin
      if (reason != "")
        report_error({record_name(record), ": ", reason});
      for (int i = 0; i < out_count; i++) begin
        if (out_words[i][63:62] != WORD_CLUSTER)
          $display("  word %0d: %b_%h", i, out_words[i][64], out_words[i][63:0]);
        else
          i += 2;
      end
    end else if (!flagged) begin
      events_exact++;
      if (state == STATE_RUN && run_of(rec_open[record]) >= 0)
        run_matched[run_of(rec_open[record])]++;
    end
    $display("EVENT %0d file window %0d opened at slot %0d: %0d words, %0s, %0s", rec_number[record], rec_fw[record],
             rec_open[record], out_count, flagged ? "flagged" : "unflagged", reason == "" ? "matches the model" : "MISMATCH");
    $fflush;
  endfunction

  function automatic void resolve_event();
    int number;
    int index;
    number = int'(out_words[out_count - 1][61:54]);
    index = -1;
    foreach (pending[i]) begin
      if (index < 0 && rec_number[pending[i]] == number)
        index = i;
    end
    if (index >= 0) begin
      repeat (index)
        resolve_missing(pending.pop_front());
      resolve_output(pending.pop_front());
    end else if (current_record >= 0 && rec_number[current_record] == number
                 && rec_outcome[current_record] == OUTCOME_PENDING) begin
      // an event cut while its window is open ends before its cell_last cycle
      while (pending.size() > 0)
        resolve_missing(pending.pop_front());
      resolve_output(current_record);
    end else begin
      report_error($sformatf("event trailer %h matches no window", out_words[out_count - 1][63:0]));
    end
    out_count = 0;
  endfunction

  int cluster_body = 0;

  function automatic void take_word(logic [64:0] word);
    words_total++;
    if (out_count >= MAX_EVENT_WORDS) begin
      report_error("an event longer than the testbench buffer");
      out_count = 0;
    end
    out_words[out_count] = word;
    out_count++;
    if (cluster_body > 0) begin
      cluster_body--;
      if (word[64])
        report_error($sformatf("clu_last on word %0d of a cluster", 2 - cluster_body));
    end else begin
      if (word[63:62] == WORD_CLUSTER)
        cluster_body = 2;
      if (word[64] != (word[63:62] == WORD_EVENT_TRAILER) || word[63:62] == 2'b00)
        report_error($sformatf("clu_last %b on word %h", word[64], word[63:0]));
    end
    if (word[64]) begin
      cluster_body = 0;
      resolve_event();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slot process: judge, take the output word, drive the next line
  // --------------------------------------------------------------------------

  always @(negedge clk) begin : slot_process
    logic [99:0] line;
    int played;
    slot++;
    if (checking)
      check_known();
    if (rst_n) begin
      if (clu_valid === 1'b1 && clu_ready === 1'b1)
        take_word({clu_last, clu_data});
      track_power();
    end

    if (line_queue.size() > 0) begin
      line = line_queue.pop_front();
      played = line_played.pop_front();
    end else begin
      line = '0;
      played = -1;
    end
    cell_last = line[98];
    cell_valid = line[97:96];
    cell_data = line[95:0];
    if (rst_n)
      track_line(line, played);
    if (slot >= max_slots) begin
      report_error($sformatf("run stopped at slot %0d", slot));
      finish_run();
    end
  end

  // The file windows are played in turn, back to back, while feeding is on.
  always @(negedge clk) begin
    if (feeding && line_queue.size() < 600) begin
      push_window(next_fw);
      next_fw = (next_fw + 1) % file_windows;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  // APB, one transfer at a time
  bit apb_busy = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    #8;
    for (waited = 0; apb_pready !== 1'b1 && waited < 50; waited++) begin
      @(posedge pclk);
      #8;
    end
    if (apb_pready !== 1'b1)
      report_error($sformatf("APB transfer to %03h never completed", address));
    if (apb_pslverr !== 1'b0)
      report_error($sformatf("APB transfer to %03h answered with pslverr", address));
    read_data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 0;
  endtask

  // power states that STATUS shows, polled while a cut is under way
  int  status_trace [$];
  bit  polling = 0;

  task automatic status_poller();
    logic [31:0] status;
    while (polling) begin
      apb_access(1'b0, ADDR_STATUS, '0, status);
      if (status_trace.size() == 0 || status_trace[$] != int'(status[5:3]))
        status_trace.push_back(int'(status[5:3]));
    end
  endtask

  function automatic string trace_text();
    string text;
    text = "";
    foreach (status_trace[i])
      text = {text, $sformatf(" %0d", status_trace[i])};
    return text;
  endfunction

  task automatic start_polling();
    status_trace.delete();
    polling = 1;
    fork
      status_poller();
    join_none
  endtask

  // a cut during the restore sends the controller back to the off state
  bit restart_expected = 0;

  function automatic bit restarted();
    for (int i = 1; i < status_trace.size(); i++) begin
      if (status_trace[i] == 0 && status_trace[i - 1] > 0 && status_trace[i - 1] < 4)
        return 1;
    end
    return 0;
  endfunction

  // STATUS crosses to pclk, so it may show the run state a few reads late.
  task automatic stop_polling(string what);
    int limit;
    limit = slot + 300;
    while ((status_trace.size() == 0 || status_trace[$] != 4) && slot < limit)
      step();
    polling = 0;
    while (apb_busy)
      step();
    $display("STATES %s:%s", what, trace_text());
    if (status_trace.size() == 0 || status_trace[$] != 4)
      report_error($sformatf("%s: STATUS does not end in the run state", what));
    if (restart_expected && !restarted())
      report_error($sformatf("%s: STATUS never showed the restore starting again", what));
    restart_expected = 0;
  endtask

  // VDD_CL off: every partition loses its state and drives its outputs unknown
  int lost_cells = 0;

  `define PARTITION_OFF(INST) \
    lost_cells += $sequential_loss(INST); \
    $power_loss(INST); \
    force INST.cell_ready = 1'bx; \
    force INST.cell_buffer_free = 1'bx; \
    force INST.cell_bank_free = 1'bx; \
    force INST.clu_valid = 1'bx; \
    force INST.clu_data = {64{1'bx}}; \
    force INST.scan_out = 4'bxxxx;

  `define PARTITION_ON(INST) \
    release INST.cell_ready; \
    release INST.cell_buffer_free; \
    release INST.cell_bank_free; \
    release INST.clu_valid; \
    release INST.clu_data; \
    release INST.scan_out;

  // The partitions go at once, and pwr_cl_good falls after the regulator's
  // reaction.
  task automatic supply_off(int reaction = 0);
    `PARTITION_OFF(dut.u_wedge0)
    `PARTITION_OFF(dut.u_wedge1)
    `PARTITION_OFF(dut.u_wedge2)
    `PARTITION_OFF(dut.u_wedge3)
    `PARTITION_OFF(dut.u_wedge4)
    `PARTITION_OFF(dut.u_wedge5)
    `PARTITION_OFF(dut.u_wedge6)
    `PARTITION_OFF(dut.u_wedge7)
    $display("INFO slot %0d: VDD_CL off", slot);
    if (reaction > 0)
      step(reaction);
    pwr_cl_good = 1'b0;
  endtask

  // Back on, each flop and SRAM word at random as at power-up, or left
  // unknown. A partition clocked after the cut holds known states again,
  // which are made unknown before the deposit.
  int restores_begun = 0;

  `define PARTITION_STATE(INST, W) \
    void'($sequential_randomize(INST, seed + 8 * restores_begun + W));

  task automatic supply_on();
    restores_begun++;
    if (restore_state == "random") begin
      void'($sequential_loss(dut.u_wedge0));
      void'($sequential_loss(dut.u_wedge1));
      void'($sequential_loss(dut.u_wedge2));
      void'($sequential_loss(dut.u_wedge3));
      void'($sequential_loss(dut.u_wedge4));
      void'($sequential_loss(dut.u_wedge5));
      void'($sequential_loss(dut.u_wedge6));
      void'($sequential_loss(dut.u_wedge7));
      #0.01;
      `PARTITION_STATE(dut.u_wedge0, 0)
      `PARTITION_STATE(dut.u_wedge1, 1)
      `PARTITION_STATE(dut.u_wedge2, 2)
      `PARTITION_STATE(dut.u_wedge3, 3)
      `PARTITION_STATE(dut.u_wedge4, 4)
      `PARTITION_STATE(dut.u_wedge5, 5)
      `PARTITION_STATE(dut.u_wedge6, 6)
      `PARTITION_STATE(dut.u_wedge7, 7)
    end
    `PARTITION_ON(dut.u_wedge0)
    `PARTITION_ON(dut.u_wedge1)
    `PARTITION_ON(dut.u_wedge2)
    `PARTITION_ON(dut.u_wedge3)
    `PARTITION_ON(dut.u_wedge4)
    `PARTITION_ON(dut.u_wedge5)
    `PARTITION_ON(dut.u_wedge6)
    `PARTITION_ON(dut.u_wedge7)
    pwr_cl_good = 1'b1;
    $display("INFO slot %0d: VDD_CL on", slot);
  endtask

  // The regulator cuts VDD_CL only while pwr_cl_iso is high. A cut asked
  // for while it is low is refused and VDD_CL stays on.
  bit cut_refused = 0;

  task automatic regulator_cut();
    if (pwr_cl_iso === 1'b1) begin
      supply_off();
    end else begin
      cut_refused = 1;
      $display("INFO slot %0d: cut refused, pwr_cl_iso is %b", slot, pwr_cl_iso);
    end
  endtask

  task automatic alert_and_cut();
    int limit;
    pwr_cl_alert = 1'b1;
    limit = slot + ISO_DELAY_MAX + 4;
    while (pwr_cl_iso !== 1'b1 && slot < limit)
      step();
    regulator_cut();
  endtask

  // pwr_cl_iso falls ISO_LEAD cycles before the ready clamps open, and the
  // run state begins after the sweep
  task automatic wait_run_start();
    step();
    while (run_open && slot < run_start[run_count - 1] + MARGIN)
      step();
  endtask

  task automatic wait_clamps_open(string what);
    int limit;
    limit = slot + 4 * RECOVERY_MIN;
    while (pwr_cl_iso !== 1'b0 && slot < limit)
      step();
    if (pwr_cl_iso !== 1'b0)
      report_error({what, ": the clamps never opened"});
    wait_run_start();
    step(40);
    stop_polling(what);
  endtask

  // the first window to open from now on, and the slot at which it is a share through
  task automatic wait_window_share(int percent);
    int opened;
    opened = record_count;
    while (record_count == opened)
      step();
    step(478 * percent / 100);
  endtask

  task automatic wait_matches(string what);
    int run;
    int limit;
    run = run_count - 1;
    limit = slot + 4000;
    while (run_matched[run] < MATCHES_AFTER_RESTORE && slot < limit)
      step();
    if (run_matched[run] < MATCHES_AFTER_RESTORE)
      report_error($sformatf("%s: %0d events matched the model after the restore", what, run_matched[run]));
  endtask

  // cuts

  task automatic cut_fill();
    wait_window_share(45);
    start_polling();
    alert_and_cut();
    step(40);
    pwr_cl_alert = 1'b0;
    step(30);
    supply_on();
  endtask

  task automatic cut_readout();
    int limit;
    limit = slot + 3000;
    while (out_count < 5 && slot < limit)
      step();
    if (out_count < 5)
      report_error("readout: no event in mid-output");
    $display("INFO slot %0d: cut after word %0d of an event", slot, out_count);
    start_polling();
    alert_and_cut();
    step(40);
    pwr_cl_alert = 1'b0;
    step(30);
    supply_on();
  endtask

  // the wait for ready, as STATUS shows it, and some cycles into the sweep
  task automatic wait_ready_state(string what);
    int limit;
    limit = slot + 2 * RECOVERY_MIN;
    while ((status_trace.size() == 0 || status_trace[$] != 3) && slot < limit)
      step();
    if (status_trace.size() == 0 || status_trace[$] != 3)
      report_error({what, ": STATUS never showed the wait for ready"});
    step(20);
  endtask

  // VDD_CL lost with the partitions in reset and their clocks running,
  // halfway to the lead in which pwr_cl_iso is low
  task automatic cut_restore();
    cut_fill();
    step(3 + SETTLE_CYCLES + (RESET_CYCLES - ISO_LEAD) / 2);
    $display("INFO slot %0d: VDD_CL lost in the partition reset state", slot);
    restart_expected = 1;
    cut_refused = 0;
    regulator_cut();
    if (cut_refused)
      report_error("restore: pwr_cl_iso low in the partition reset state");
    step(60);
    supply_on();
  endtask

  // An alert early in the sweep, with the ready clamps open. This regulator
  // does not watch pwr_cl_iso and cuts after the controller's isolation
  // time, by which pwr_cl_iso must be high.
  task automatic cut_alert();
    cut_fill();
    wait_ready_state("alert");
    $display("INFO slot %0d: alert while waiting for ready", slot);
    restart_expected = 1;
    pwr_cl_alert = 1'b1;
    step(ISO_DELAY_MAX);
    if (pwr_cl_iso !== 1'b1)
      report_error($sformatf("alert: pwr_cl_iso is %b %0d cycles after the alert", pwr_cl_iso, ISO_DELAY_MAX));
    supply_off();
    step(20);
    pwr_cl_alert = 1'b0;
    step(30);
    supply_on();
  endtask

  // A latch-up late in the sweep, when the wedges are about to show ready.
  // The regulator raises its alert and cuts as soon as pwr_cl_iso is high.
  task automatic cut_ready();
    int limit;
    cut_fill();
    limit = slot + 4 * RECOVERY_MIN;
    while (pwr_cl_iso !== 1'b0 && slot < limit)
      step();
    step(SWEEP_CYCLES - 16);
    $display("INFO slot %0d: latch-up while waiting for ready", slot);
    restart_expected = 1;
    cut_refused = 0;
    alert_and_cut();
    if (cut_refused)
      report_error("ready: pwr_cl_iso did not rise after the alert, so VDD_CL stayed on");
    step(40);
    pwr_cl_alert = 1'b0;
    step(30);
    supply_on();
  endtask

  // VDD_CL lost without an alert while the wedges sweep. pwr_cl_iso must be
  // low with the ready clamps open, so the regulator refuses the cut.
  task automatic cut_unwarned();
    cut_fill();
    wait_ready_state("unwarned");
    $display("INFO slot %0d: VDD_CL cut without an alert while waiting for ready", slot);
    cut_refused = 0;
    regulator_cut();
    if (!cut_refused) begin
      report_error("unwarned: pwr_cl_iso high while waiting for ready, so VDD_CL was cut with the ready clamps open");
      restart_expected = 1;
      step(60);
      supply_on();
    end
  endtask

  // A cut decided in the last cycle of pwr_cl_iso high: VDD_CL goes at once
  // and pwr_cl_good falls REACTION_MAX cycles later. The restore after a
  // fill cut gives the distance from pwr_cl_good rising to pwr_cl_iso
  // falling, and an alert just after that fall starts the restore in which
  // the cut comes.
  task automatic cut_late();
    int rise;
    int distance;
    int limit;
    cut_fill();
    rise = slot;
    limit = slot + 4 * RECOVERY_MIN;
    while (pwr_cl_iso !== 1'b0 && slot < limit)
      step();
    distance = slot - rise;
    step(2);
    restart_expected = 1;
    alert_and_cut();
    step(40);
    pwr_cl_alert = 1'b0;
    step(30);
    supply_on();
    rise = slot;
    while (slot < rise + distance - 1)
      step();
    if (pwr_cl_iso !== 1'b1)
      report_error($sformatf("late: pwr_cl_iso is %b in the cycle before it fell in the last restore", pwr_cl_iso));
    $display("INFO slot %0d: VDD_CL cut in the last cycle of pwr_cl_iso high", slot);
    supply_off(REACTION_MAX);
    if (iso_fall_slot - good_rise_slot != distance)
      report_error($sformatf("late: pwr_cl_iso fell %0d cycles after pwr_cl_good rose, %0d in the last restore",
                             iso_fall_slot - good_rise_slot, distance));
    step(60);
    supply_on();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic start_up();
    logic [31:0] data;
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    step();
    rst_n = 1'b1;
    restore_reference = slot;
    open_next = 1;
    apb_access(1'b0, ADDR_ID, '0, data);
    if (data !== BLOCK_ID)
      report_error($sformatf("ID reads %h", data));
    for (int i = 0; i < 3; i++)
      apb_access(1'b1, ADDR_SETTINGS + 12'(4 * i), settings[i], data);
    apb_access(1'b1, ADDR_COMMAND, 32'h1, data);
    for (int poll = 0; poll < 20; poll++) begin
      apb_access(1'b0, ADDR_STATUS, '0, data);
      if (!data[0])
        break;
    end
    if (data[0])
      report_error("STATUS busy after the commit");
    wait_clamps_open_first();
    push_marker();
    feeding = 1;
  endtask

  task automatic wait_clamps_open_first();
    int limit;
    limit = slot + 4 * RECOVERY_MIN;
    while (pwr_cl_iso !== 1'b0 && slot < limit)
      step();
    if (pwr_cl_iso !== 1'b0)
      report_error("the clamps never opened after the core reset");
    wait_run_start();
  endtask

  task automatic finish_run();
    int restores;
    int limit;
    while (pending.size() > 0)
      resolve_missing(pending.pop_front());
    if (out_count > 0)
      report_error($sformatf("%0d words after the last event trailer", out_count));
    restores = 0;
    for (int i = 1; i < run_count; i++) begin
      restores++;
      $display("RESTORE %0d at slot %0d: %0d events matched the model", i, run_start[i], run_matched[i]);
      if (run_matched[i] < MATCHES_AFTER_RESTORE)
        report_error($sformatf("restore %0d: %0d events matched the model", i, run_matched[i]));
    end
    if (known_checks == 0 || always_on_cells == 0)
      report_error("nothing judged");
    $display("SUMMARY cuts=%s slots=%0d known_checks=%0d always_on_cells=%0d lost_cells=%0d restores=%0d windows=%0d exact=%0d flagged=%0d refused=%0d words=%0d output_unknown_cycles=%0d flop_unknown_cycles=%0d errors=%0d",
             cuts, slot, known_checks, always_on_cells, lost_cells, restores, record_count, events_exact,
             events_flagged, events_refused, words_total, output_unknown_cycles, flop_unknown_cycles, errors);
    if (errors == 0)
      $display("POWER-CYCLE PASS");
    else
      $display("POWER-CYCLE FAIL");
    $finish;
  endtask

  task automatic drain();
    int idle;
    feeding = 0;
    while (line_queue.size() > 0)
      step();
    idle = 0;
    while (idle < 1000) begin
      idle = clu_valid === 1'b1 ? 0 : idle + 1;
      step();
    end
  endtask

  initial begin
    string cut;
    int    start;
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("cuts=%s", cuts));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("restore_state=%s", restore_state));
    void'($value$plusargs("max_slots=%d", max_slots));
    load_case();
    if (errors > 0)
      finish_run();
    #0.2;
    checking = 1;
    start_up();

    // cuts in the order given, each after two events have matched the model
    start = 0;
    for (int i = 0; i <= cuts.len(); i++) begin
      if (i == cuts.len() || cuts[i] == ",") begin
        cut = cuts.substr(start, i - 1);
        start = i + 1;
        if (run_count > 1)
          wait_matches(cut);
        $display("CUT %s at slot %0d", cut, slot);
        if (cut == "fill")
          cut_fill();
        else if (cut == "readout")
          cut_readout();
        else if (cut == "restore")
          cut_restore();
        else if (cut == "alert")
          cut_alert();
        else if (cut == "ready")
          cut_ready();
        else if (cut == "unwarned")
          cut_unwarned();
        else if (cut == "late")
          cut_late();
        else
          report_error({"unknown cut ", cut});
        wait_clamps_open(cut);
      end
    end
    wait_matches("last restore");
    drain();
    finish_run();
  end

endmodule
