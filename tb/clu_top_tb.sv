// Self-checking top-level testbench of clu_top
`timescale 1ns/1ps

module clu_top_tb;

  import clu_pkg::*;

  localparam int MAX_LINES      = 1 << 15;
  localparam int MAX_WORDS      = 1 << 15;
  localparam int MAX_WINDOWS    = 1 << 10;
  localparam int MAX_RECORDS    = 1 << 12;
  localparam int MAX_INTERVALS  = 256;
  localparam int MAX_CHANGES    = 512;
  localparam int MAX_EVENT_WORDS = 1024;
  localparam int MAX_PLAYED     = 1 << 10;
  localparam int INFINITE       = 32'h7fff_ffff;

  // The top decides and reports a few register stages away from the pins, so
  // run-state edges are given this many slots of doubt on either side.
  localparam int MARGIN         = 6;
  localparam int ISO_DELAY_MAX  = 8;
  localparam int SWEEP_CYCLES   = 128;

  // pwr_cl_iso falls ISO_LEAD cycles before the ready clamps open, and the
  // regulator may lower pwr_cl_good up to REACTION_MAX cycles after the last
  // slot in which the bench saw pwr_cl_iso high. That is the contract's 5
  // cycles plus one, because the pin may settle after the bench's sampling
  // point. Pins reach the state register after PIN_DELAY. The run state
  // begins RUN_DELAY cycles after the fall, and a window that opens at the
  // pins in that cycle is the first that the top can admit.
  localparam int ISO_LEAD       = 9;
  localparam int REACTION_MAX   = ISO_LEAD - 3;
  localparam int PIN_DELAY      = 3;
  localparam int READY_MIN      = SETTLE_CYCLES + RESET_CYCLES - ISO_LEAD;
  localparam int RUN_DELAY      = ISO_LEAD + SWEEP_CYCLES + 4;
  localparam int TRAIN_WINDOWS  = 2 * MARGIN + 2;
  localparam int RECOVERY_MIN   = READY_MIN + RUN_DELAY;
  localparam int RECOVERY_SLACK = 80;
  localparam int PRESSURE_STREAK = 16;
  localparam int PRESSURE_SLOTS  = 3000;

  // window contents
  localparam int FW_EMPTY   = -1;
  localparam int FW_UNKNOWN = -2;
  localparam int FW_NONE    = -3;

  // run state of a window opening
  localparam int STATE_RUN       = 0;
  localparam int STATE_NOT_RUN   = 1;
  localparam int STATE_UNCERTAIN = 2;

  // window outcomes
  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_OUT     = 1;
  localparam int OUTCOME_REFUSED = 2;
  localparam int OUTCOME_LOST    = 3;

  // settings sets
  localparam int SET_MAIN     = 0;
  localparam int SET_ALT      = 1;
  localparam int SET_DEFAULTS = 2;

  // register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_COMMAND        = 12'h008;
  localparam logic [11:0] ADDR_HIST_SHIFT     = 12'h010;
  localparam logic [11:0] ADDR_SEED_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_RADIUS_SQ      = 12'h018;
  localparam logic [11:0] ADDR_EVENTS         = 12'h020;
  localparam logic [11:0] ADDR_REFUSED        = 12'h024;
  localparam logic [11:0] ADDR_CUTS           = 12'h028;
  localparam logic [11:0] ADDR_DROPPED        = 12'h040;

  // restores of a power cut
  localparam int RESTORE_PLAIN     = 0;
  localparam int RESTORE_RESTARTS  = 1;
  localparam int RESTORE_READY_CUT = 2;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_MILD = 1;

  // ports
  logic                      clk = 1'b0;
  logic                      pclk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      presetn = 1'b0;
  logic [1:0]                cell_valid = '0;
  logic [95:0]               cell_data = '0;
  logic                      cell_last = 1'b0;
  logic                      clu_valid;
  logic [63:0]               clu_data;
  logic                      clu_last;
  logic                      clu_ready = 1'b1;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      pwr_cl_alert = 1'b0;
  logic                      pwr_cl_good = 1'b1;
  logic                      pwr_cl_iso;
  logic                      scan_en = 1'b0;
  logic                      scan_mode = 1'b0;
  logic [TOP_SCAN_PORTS-1:0] scan_in = '0;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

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

  // run options
  string test_name = "workload";
  string case_name = "";
  real   clk_period_ns = 0.941;
  int    seed = 1;
  int    watchdog_slots = 200000;

  // errors
  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR slot %0d: %s", slot, message);
    else if (errors == 41)
      $display("ERROR further errors not printed");
  endfunction

  // Own generator, so a run repeats whatever the simulator's seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.304;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // case data
  logic [99:0] stim [MAX_LINES];
  logic [67:0] expect_main [MAX_WORDS];
  logic [67:0] expect_alt [MAX_WORDS];
  logic [31:0] events_main [MAX_WINDOWS];
  logic [31:0] events_alt [MAX_WINDOWS];
  logic [127:0] dropped_file [MAX_WINDOWS];
  logic [31:0] settings_sets [3][3];
  logic [31:0] info [16];
  logic [31:0] settings_file [3];
  logic [31:0] settings_alt_file [3];
  bit          has_alt = 0;
  int          stim_lines = 0;
  int          file_windows = 0;
  int          window_first_line [MAX_WINDOWS];
  int          window_last_line [MAX_WINDOWS];

  task automatic load_case();
    string folder;
    int window;
    folder = {"tests/cases/", case_name};
    for (int i = 0; i < case_name.len(); i++) begin
      if (case_name[i] == "/")
        folder = case_name;
    end
    foreach (info[i])
      info[i] = '1;
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/settings.hex"}, settings_file);
    if (info[0] == '1 || info[1] == '1 || info[0] > MAX_LINES || info[1] > MAX_WINDOWS) begin
      report_error({"case ", folder, " has no usable info.hex"});
      return;
    end
    stim_lines = int'(info[0]);
    file_windows = int'(info[1]);
    $readmemh({folder, "/stim.hex"}, stim, 0, stim_lines - 1);
    $readmemh({folder, "/events.hex"}, events_main, 0, file_windows - 1);
    $readmemh({folder, "/expect.hex"}, expect_main);
    foreach (dropped_file[i])
      dropped_file[i] = '1;
    $readmemh({folder, "/dropped.hex"}, dropped_file, 0, file_windows - 1);
    if (has_alt) begin
      $readmemh({folder, "/settings_alt.hex"}, settings_alt_file);
      $readmemh({folder, "/events_alt.hex"}, events_alt, 0, file_windows - 1);
      $readmemh({folder, "/expect_alt.hex"}, expect_alt);
    end

    // window boundaries
    window = 0;
    for (int line = 0; line < stim_lines; line++) begin
      if (window >= MAX_WINDOWS)
        break;
      if (line == 0 || stim[line - 1][98])
        window_first_line[window] = line;
      if (stim[line][98]) begin
        window_last_line[window] = line;
        window++;
      end
    end
    if (window != file_windows)
      report_error($sformatf("stim.hex closes %0d windows, info.hex says %0d", window, file_windows));
    if (stim_lines > 0 && !stim[stim_lines - 1][98])
      report_error("stim.hex does not end with cell_last");

    // per-window drops against the run's totals
    for (int w = 0; w < NUM_WEDGES; w++) begin
      int total;
      total = 0;
      for (int fw = 0; fw < file_windows; fw++)
        total += int'(dropped_file[fw][16 * w +: 16]);
      if (total > 65535)
        total = 65535;
      if (32'(total) != info[3 + w])
        report_error($sformatf("dropped.hex gives %0d drops at wedge %0d, info.hex says %0d", total, w, info[3 + w]));
    end

    settings_sets[SET_MAIN] = settings_file;
    settings_sets[SET_ALT] = has_alt ? settings_alt_file : settings_file;
    settings_sets[SET_DEFAULTS][0] = 32'(HIST_SHIFT_RESET);
    settings_sets[SET_DEFAULTS][1] = 32'(SEED_THRESHOLD_RESET);
    settings_sets[SET_DEFAULTS][2] = 32'(RADIUS_SQ_RESET);
  endtask

  function automatic bit same_settings(int first, int second);
    for (int i = 0; i < 3; i++) begin
      if (settings_sets[first][i] != settings_sets[second][i])
        return 0;
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Slot bookkeeping. Everything in the clk domain is driven and sampled at the
  // falling edge, so a slot is the rising edge that follows it. The control
  // thread drives rst_n, the alert and good 0.2 ns after a rising edge.
  // --------------------------------------------------------------------------

  int slot = 0;

  // line queue
  logic [99:0] line_queue [$];
  int          line_played_queue [$];
  int          line_index_queue [$];
  int          slot_played = -1;
  int          slot_line = -1;
  int          lines_played = 0;

  // Windows as played: a file window may be played more than once
  int played_fw [MAX_PLAYED];
  int played_count = 0;

  // ready
  int ready_mode = READY_HIGH;
  bit ready_force_low = 0;
  bit mild_state = 1;
  int mild_count = 0;
  int low_streak = 0;
  int pressure_until = -1;
  int stall_streak = 0;

  // window records
  int rec_epoch [MAX_RECORDS];
  int rec_number [MAX_RECORDS];
  int rec_open [MAX_RECORDS];
  int rec_close [MAX_RECORDS];
  int rec_fw [MAX_RECORDS];
  int rec_played [MAX_RECORDS];
  int rec_cell_fw [MAX_RECORDS];
  bit rec_custom_cells [MAX_RECORDS];
  bit rec_mixed [MAX_RECORDS];
  bit rec_saw_first [MAX_RECORDS];
  int rec_last_cell [MAX_RECORDS];
  bit rec_pressure [MAX_RECORDS];
  int rec_outcome [MAX_RECORDS];
  int record_count = 0;
  int current_record = -1;
  bit open_pending = 0;
  int pending [$];
  int last_admitted = -1;
  int last_open_slot = -1;
  int last_close_slot = -1;

  // epochs and resets
  int epoch = 0;
  bit in_reset = 1;
  int reset_low_slots = 0;
  int reset_start_slot = -1000;
  int reset_end_slot = -1000;
  int core_resets = 0;

  // run-state intervals
  int run_start [MAX_INTERVALS];
  int run_end [MAX_INTERVALS];
  int run_end_before [MAX_INTERVALS];
  int run_end_after [MAX_INTERVALS];
  int run_count = 0;
  bit run_open = 0;

  // power tracking
  bit iso_previous = 1;
  bit alert_previous = 0;
  bit good_previous = 1;
  int alert_slot = -1;
  bit alert_waiting_iso = 0;
  int alert_fall_slot = -1;
  int good_rise_slot = -1;
  int good_fall_slot = -1;
  bit expecting_recovery = 0;
  int recovery_reference = -1;
  bit recovery_after_cut = 0;
  int cuts_in_run = 0;
  int cut_alerts [$];
  int iso_fall_slot = -1;
  int iso_rise_slot = -1;
  bit cut_under_way = 0;
  bit cut_previous = 0;
  bit late_synchronizer = 0;
  int cut_seen_after_fall [$];

  // settings history: start slot, done slot and set of each change
  int change_start [MAX_CHANGES];
  int change_done [MAX_CHANGES];
  int change_set [MAX_CHANGES];
  int change_count = 0;

  // output collection
  logic [64:0] out_words [MAX_EVENT_WORDS];
  int  out_count = 0;
  int  out_first_slot = 0;
  int  parse_body = 0;
  bit  previous_stalled = 0;
  logic [64:0] previous_word;
  int  words_total = 0;
  int  events_out = 0;
  int  events_refused = 0;
  int  events_lost = 0;
  int  events_flagged = 0;
  int  epoch_closed = 0;
  int  epoch_refused = 0;
  int  epoch_dropped = 0;
  int  latency_max = -1;
  int  trailer_slots [$];
  int  last_resolved_played = -1;

  // expected event, built per variant
  logic [64:0] expected_words [MAX_EVENT_WORDS];
  int  expected_count = 0;
  int  expected_wedge_first [NUM_WEDGES];
  int  expected_wedge_clusters [NUM_WEDGES];
  int  expected_wedge_trailer [NUM_WEDGES];

  // --------------------------------------------------------------------------
  // run state and settings at a window opening
  // --------------------------------------------------------------------------

  function automatic void close_run_interval(int at, int doubt_before, int doubt_after);
    if (run_open && at < run_start[run_count - 1] - MARGIN) begin
      // ended in the wait for ready, so the run state never began
      run_count--;
      run_open = 0;
    end else if (run_open) begin
      run_end[run_count - 1] = at;
      run_end_before[run_count - 1] = doubt_before;
      run_end_after[run_count - 1] = doubt_after;
      run_open = 0;
    end
  endfunction

  function automatic int state_at(int at);
    bit uncertain;
    int finish;
    uncertain = 0;
    for (int i = 0; i < run_count; i++) begin
      finish = (run_open && i == run_count - 1) ? INFINITE : run_end[i];
      if (at >= run_start[i] + MARGIN && at < finish - run_end_before[i])
        return STATE_RUN;
      if (at >= run_start[i] - MARGIN && (finish == INFINITE || at < finish + run_end_after[i]))
        uncertain = 1;
    end
    return uncertain ? STATE_UNCERTAIN : STATE_NOT_RUN;
  endfunction

  function automatic int interval_of(int at);
    for (int i = 0; i < run_count; i++) begin
      if (at >= run_start[i] - MARGIN && ((run_open && i == run_count - 1) || at < run_end[i] + run_end_after[i]))
        return i;
    end
    return -1;
  endfunction

  // bit n: the active set may be set n
  function automatic int settings_mask_at(int at);
    int mask;
    mask = 1 << SET_DEFAULTS;
    for (int i = 0; i < change_count; i++) begin
      if (change_done[i] <= at)
        mask = 1 << change_set[i];
      else if (change_start[i] <= at)
        mask |= 1 << change_set[i];
    end
    if (mask[SET_DEFAULTS] && same_settings(SET_DEFAULTS, SET_MAIN))
      mask |= 1 << SET_MAIN;
    if (mask[SET_DEFAULTS] && has_alt && same_settings(SET_DEFAULTS, SET_ALT))
      mask |= 1 << SET_ALT;
    if (!has_alt && mask[SET_ALT])
      mask |= 1 << SET_MAIN;
    return mask;
  endfunction

  function automatic void add_change(int start, int done, int set);
    if (change_count < MAX_CHANGES) begin
      change_start[change_count] = start;
      change_done[change_count] = done;
      change_set[change_count] = set;
      change_count++;
    end
  endfunction

  function automatic bit gap_too_short(int record);
    int previous;
    previous = last_admitted;
    if (previous < 0 || rec_epoch[previous] != rec_epoch[record])
      return 0;
    if (rec_open[record] - rec_open[previous] >= MIN_EVENT_GAP)
      return 0;
    return interval_of(rec_open[previous]) == interval_of(rec_open[record]);
  endfunction

  function automatic int model_count(int fw, int variant);
    if (fw < 0)
      return -1;
    return int'(variant == SET_ALT && has_alt ? events_alt[fw][15:0] : events_main[fw][15:0]);
  endfunction

  function automatic string window_name(int record);
    return $sformatf("window %0d (file window %0d, opened at slot %0d)", rec_number[record], rec_fw[record], rec_open[record]);
  endfunction

  // --------------------------------------------------------------------------
  // expected words
  // --------------------------------------------------------------------------

  function automatic logic [64:0] with_number(logic [64:0] word, int kind, int number);
    logic [64:0] result;
    result = word;
    if (kind == 2)
      result[57:50] = 8'(number);
    else if (kind == 3)
      result[61:54] = 8'(number);
    return result;
  endfunction

  // Fills expected_words for one variant, with the hardware's event number
  function automatic bit build_expected(int record, int variant, int number);
    int fw;
    int first;
    int count;
    int index;
    int wedge;
    logic [64:0] word;
    fw = rec_fw[record];
    for (int w = 0; w < NUM_WEDGES; w++) begin
      expected_wedge_first[w] = 0;
      expected_wedge_clusters[w] = 0;
      expected_wedge_trailer[w] = 0;
    end
    if (fw == FW_EMPTY) begin
      for (int w = 0; w < NUM_WEDGES; w++) begin
        word = '0;
        word[63:62] = WORD_WEDGE_TRAILER;
        word[61:59] = 3'(w);
        word[57:50] = 8'(number);
        expected_words[w] = word;
        expected_wedge_first[w] = w;
        expected_wedge_trailer[w] = w;
      end
      word = '0;
      word[64] = 1'b1;
      word[63:62] = WORD_EVENT_TRAILER;
      word[61:54] = 8'(number);
      expected_words[NUM_WEDGES] = word;
      expected_count = NUM_WEDGES + 1;
      return 1;
    end
    if (fw < 0)
      return 0;
    first = int'(variant == SET_ALT ? events_alt[fw][31:16] : events_main[fw][31:16]);
    count = model_count(fw, variant);
    if (count <= 0 || count > MAX_EVENT_WORDS || first + count > MAX_WORDS)
      return 0;
    index = 0;
    wedge = 0;
    expected_wedge_first[0] = 0;
    while (index < count) begin
      word = variant == SET_ALT ? expect_alt[first + index][64:0] : expect_main[first + index][64:0];
      if (word[63:62] == WORD_CLUSTER && index + 2 < count) begin
        expected_words[index] = word;
        expected_words[index + 1] = variant == SET_ALT ? expect_alt[first + index + 1][64:0] : expect_main[first + index + 1][64:0];
        expected_words[index + 2] = variant == SET_ALT ? expect_alt[first + index + 2][64:0] : expect_main[first + index + 2][64:0];
        if (wedge < NUM_WEDGES)
          expected_wedge_clusters[wedge]++;
        index += 3;
      end else if (word[63:62] == WORD_WEDGE_TRAILER) begin
        expected_words[index] = with_number(word, 2, number);
        if (wedge < NUM_WEDGES)
          expected_wedge_trailer[wedge] = index;
        wedge++;
        if (wedge < NUM_WEDGES)
          expected_wedge_first[wedge] = index + 1;
        index++;
      end else begin
        expected_words[index] = with_number(word, 3, number);
        index++;
      end
    end
    expected_count = count;
    return 1;
  endfunction

  function automatic string compare_exact();
    if (out_count != expected_count)
      return $sformatf("%0d words, expected %0d", out_count, expected_count);
    for (int i = 0; i < out_count; i++) begin
      if (out_words[i] !== expected_words[i])
        return $sformatf("word %0d is %0b_%h, expected %0b_%h", i, out_words[i][64], out_words[i][63:0],
                         expected_words[i][64], expected_words[i][63:0]);
    end
    return "";
  endfunction

  // A wedge cut by a VDD_CL cut sends a prefix of its whole clusters, then a flagged trailer
  function automatic string compare_flagged(int number, int dropped_limit, output int flagged_mask);
    int index;
    int clusters;
    int cluster_sum;
    logic [64:0] word;
    index = 0;
    cluster_sum = 0;
    flagged_mask = 0;
    for (int w = 0; w < NUM_WEDGES; w++) begin
      clusters = 0;
      while (index < out_count && out_words[index][63:62] == WORD_CLUSTER) begin
        if (index + 2 >= out_count)
          return $sformatf("wedge %0d: cluster cut short at word %0d", w, index);
        if (clusters >= expected_wedge_clusters[w])
          return $sformatf("wedge %0d: more clusters than expected", w);
        for (int k = 0; k < 3; k++) begin
          if (out_words[index + k] !== expected_words[expected_wedge_first[w] + 3 * clusters + k])
            return $sformatf("wedge %0d cluster %0d word %0d is %h, expected %h", w, clusters, k,
                             out_words[index + k][63:0], expected_words[expected_wedge_first[w] + 3 * clusters + k][63:0]);
        end
        clusters++;
        index += 3;
      end
      if (index >= out_count)
        return $sformatf("wedge %0d: no trailer", w);
      word = out_words[index];
      if (word[64] || word[63:62] != WORD_WEDGE_TRAILER || word[61:59] != 3'(w) || word[57:50] != 8'(number))
        return $sformatf("word %0d (%h) is not the wedge trailer of wedge %0d, event %0d", index, word[63:0], w, number);
      if (word[58]) begin
        flagged_mask |= 1 << w;
        if (word[49:0] != '0)
          return $sformatf("flagged trailer of wedge %0d has %h in bits [49:0]", w, word[49:0]);
      end else begin
        if (clusters != expected_wedge_clusters[w] || word !== expected_words[expected_wedge_trailer[w]])
          return $sformatf("unflagged wedge %0d: %0d clusters and trailer %h, expected %0d and %h", w, clusters,
                           word[63:0], expected_wedge_clusters[w], expected_words[expected_wedge_trailer[w]][63:0]);
        cluster_sum += int'(word[49:45]);
      end
      index++;
    end
    if (index != out_count - 1)
      return $sformatf("%0d words after the wedge trailers", out_count - index);
    word = out_words[index];
    if (!word[64] || word[63:62] != WORD_EVENT_TRAILER || word[61:54] != 8'(number))
      return $sformatf("last word %h is not the event trailer of event %0d", word[63:0], number);
    if (int'(word[53:46]) != flagged_mask)
      return $sformatf("event trailer flags %02h, flagged wedge trailers %02h", word[53:46], flagged_mask);
    if (int'(word[45:38]) != cluster_sum)
      return $sformatf("event trailer counts %0d clusters, unflagged wedges sent %0d", word[45:38], cluster_sum);
    if (int'(word[37:27]) > dropped_limit)
      return $sformatf("event trailer counts %0d dropped, at most %0d expected", word[37:27], dropped_limit);
    if (word[26:0] != '0)
      return "event trailer bits [26:0] not zero";
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // resolving windows
  // --------------------------------------------------------------------------

  function automatic void resolve_missing(int record);
    bit allowed;
    int state;
    state = state_at(rec_open[record]);
    allowed = 0;
    if (state != STATE_RUN)
      allowed = 1;
    if (gap_too_short(record))
      allowed = 1;
    if (rec_pressure[record])
      allowed = 1;
    if (rec_fw[record] >= 0 && model_count(rec_fw[record], SET_MAIN) == 0)
      allowed = 1;
    if (!allowed)
      report_error({"no output for ", window_name(record), ", which the top must admit"});
    rec_outcome[record] = OUTCOME_REFUSED;
    events_refused++;
    epoch_refused++;
  endfunction

  function automatic bit cut_after(int at, int latest);
    foreach (cut_alerts[i]) begin
      if (cut_alerts[i] >= at - MARGIN && cut_alerts[i] <= latest)
        return 1;
    end
    return 0;
  endfunction

  function automatic void resolve_output(int record, int number);
    int state;
    int mask;
    int flagged_mask;
    int dropped_limit;
    bit flagged;
    bit matched;
    bit tried;
    string first_reason;
    string reason;
    logic [64:0] trailer;

    state = state_at(rec_open[record]);
    if (state == STATE_NOT_RUN)
      report_error({"event ", $sformatf("%0d", number), " came out for ", window_name(record), ", opened outside the run state"});
    if (gap_too_short(record))
      report_error({"event admitted within MIN_EVENT_GAP of the previous one: ", window_name(record)});
    last_admitted = record;
    rec_outcome[record] = OUTCOME_OUT;
    events_out++;
    trailer = out_words[out_count - 1];
    epoch_dropped += int'(trailer[37:27]);
    if (rec_played[record] >= 0)
      last_resolved_played = rec_played[record];

    // latency and spacing
    if (rec_last_cell[record] >= 0 && out_first_slot - rec_last_cell[record] > latency_max)
      latency_max = out_first_slot - rec_last_cell[record];
    if (rec_fw[record] >= 0)
      trailer_slots.push_back(slot);

    // contents
    flagged = trailer[53:46] != '0;
    for (int i = 0; i < out_count - 1; i++) begin
      if (out_words[i][63:62] == WORD_CLUSTER)
        i += 2;
      else if (out_words[i][63:62] == WORD_WEDGE_TRAILER && out_words[i][58])
        flagged = 1;
    end
    if (flagged) begin
      events_flagged++;
      if (!cut_after(rec_open[record], slot))
        report_error({"flagged trailers without a VDD_CL cut, ", window_name(record)});
    end
    if (rec_fw[record] == FW_NONE && flagged && current_record == record) begin
      // every wedge owes an event cut while still open, so its file window is the one playing
      if (rec_saw_first[record] && !rec_custom_cells[record] && !rec_mixed[record] && slot_played >= 0)
        rec_fw[record] = played_fw[slot_played];
      else
        rec_fw[record] = FW_UNKNOWN;
    end
    if (rec_fw[record] == FW_UNKNOWN) begin
      report_error({"the bench cannot check ", window_name(record), ", whose contents it mixed"});
      return;
    end
    mask = settings_mask_at(rec_open[record]);
    matched = 0;
    tried = 0;
    first_reason = "";
    for (int variant = SET_MAIN; variant <= SET_ALT; variant++) begin
      if (!matched && mask[variant] && (variant == SET_MAIN || has_alt)) begin
        if (build_expected(record, variant, number)) begin
          tried = 1;
          if (flagged) begin
            dropped_limit = int'(expected_words[expected_count - 1][37:27]);
            reason = compare_flagged(number, dropped_limit, flagged_mask);
          end else begin
            reason = compare_exact();
          end
          if (reason == "")
            matched = 1;
          else if (first_reason == "")
            first_reason = {reason, variant == SET_ALT ? " with the alternative settings" : " with the main settings"};
        end
      end
    end
    if (!tried)
      report_error($sformatf("event %0d came out for %s, which has no expected words (settings mask %0d)", number, window_name(record), mask));
    else if (!matched)
      report_error($sformatf("event %0d, %s: %s", number, window_name(record), first_reason));
  endfunction

  function automatic void resolve_event();
    int number;
    int index;
    int record;
    number = int'(out_words[out_count - 1][61:54]);
    index = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if ((rec_number[pending[i]] & 255) == number) begin
        index = i;
        break;
      end
    end
    // The top ends an event cut by VDD_CL at once, so it may leave before its window closes
    if (index < 0 && current_record >= 0 && (rec_number[current_record] & 255) == number
        && out_words[out_count - 1][53:46] != '0) begin
      while (pending.size() > 0)
        resolve_missing(pending.pop_front());
      resolve_output(current_record, number);
    end else if (index < 0) begin
      report_error($sformatf("event trailer with number %0d matches no closed window of this epoch", number));
    end else begin
      for (int i = 0; i < index; i++)
        resolve_missing(pending.pop_front());
      record = pending.pop_front();
      resolve_output(record, number);
    end
    out_count = 0;
    parse_body = 0;
  endfunction

  function automatic void take_word(logic [64:0] word);
    words_total++;
    if (out_count == 0)
      out_first_slot = slot;
    if (out_count < MAX_EVENT_WORDS) begin
      out_words[out_count] = word;
      out_count++;
    end else begin
      report_error("an event longer than the bench's buffer; clu_last missing?");
      out_count = 0;
    end
    if (parse_body > 0) begin
      parse_body--;
      if (word[64])
        report_error("clu_last on the body of a cluster");
    end else begin
      case (word[63:62])
        WORD_CLUSTER: begin
          parse_body = 2;
          if (word[64])
            report_error("clu_last on a cluster");
        end
        WORD_WEDGE_TRAILER: begin
          if (word[64])
            report_error("clu_last on a wedge trailer");
        end
        WORD_EVENT_TRAILER: begin
          if (!word[64])
            report_error("event trailer without clu_last");
          resolve_event();
        end
        default: begin
          report_error($sformatf("word %h of type 00 where a cluster or trailer starts", word[63:0]));
        end
      endcase
    end
    if (word[64] && out_count > 0) begin
      out_count = 0;
      parse_body = 0;
    end
  endfunction

  // Words of events cut by a core reset must still have been whole clusters and trailers
  function automatic void end_epoch();
    while (pending.size() > 0) begin
      rec_outcome[pending[0]] = OUTCOME_LOST;
      events_lost++;
      void'(pending.pop_front());
    end
    if (current_record >= 0 && rec_outcome[current_record] == OUTCOME_PENDING)
      rec_outcome[current_record] = OUTCOME_LOST;
    // The whole-cluster rule covers cuts; a core reset may stop the output anywhere
    if (parse_body > 0)
      $display("INFO slot %0d: a core reset stopped the output inside a cluster", slot);
    out_count = 0;
    parse_body = 0;
    last_admitted = -1;
    epoch_closed = 0;
    epoch_refused = 0;
    epoch_dropped = 0;
    cuts_in_run = 0;
    current_record = -1;
  endfunction

  function automatic void open_record(int at);
    if (record_count >= MAX_RECORDS) begin
      report_error("too many windows for the bench");
      return;
    end
    current_record = record_count;
    record_count++;
    rec_epoch[current_record] = epoch;
    rec_number[current_record] = epoch_closed;
    rec_open[current_record] = at;
    rec_close[current_record] = -1;
    rec_fw[current_record] = FW_NONE;
    rec_played[current_record] = -1;
    rec_cell_fw[current_record] = FW_NONE;
    rec_custom_cells[current_record] = 0;
    rec_mixed[current_record] = 0;
    rec_saw_first[current_record] = 0;
    rec_last_cell[current_record] = -1;
    rec_pressure[current_record] = pressure_until >= at || low_streak >= PRESSURE_STREAK;
    rec_outcome[current_record] = OUTCOME_PENDING;
    last_open_slot = at;
  endfunction

  function automatic void track_line(logic [99:0] line, int played, int index);
    int record;
    int fw;
    record = current_record;
    if (record < 0)
      return;
    fw = played >= 0 ? played_fw[played] : FW_EMPTY;
    if (fw >= 0 && index == window_first_line[fw])
      rec_saw_first[record] = 1;
    if (line[97:96] != 2'b00) begin
      rec_last_cell[record] = slot;
      if (fw < 0)
        rec_custom_cells[record] = 1;
      else if (rec_cell_fw[record] == FW_NONE)
        rec_cell_fw[record] = fw;
      else if (rec_cell_fw[record] != fw)
        rec_mixed[record] = 1;
    end
    if (line[98]) begin
      rec_close[record] = slot;
      if (fw >= 0 && !rec_custom_cells[record] && !rec_mixed[record] && rec_saw_first[record]
          && (rec_cell_fw[record] == FW_NONE || rec_cell_fw[record] == fw))
        rec_fw[record] = fw;
      else if (fw < 0 && !rec_custom_cells[record] && rec_cell_fw[record] == FW_NONE)
        rec_fw[record] = FW_EMPTY;
      else
        rec_fw[record] = FW_UNKNOWN;
      rec_played[record] = played;
      if (rec_outcome[record] == OUTCOME_PENDING)
        pending.push_back(record);
      epoch_closed++;
      last_close_slot = slot;
      open_pending = 1;
      current_record = -1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // the clk-domain driver and monitor
  // --------------------------------------------------------------------------

  always @(negedge clk) begin : slot_process
    logic [99:0] line;
    int played;
    int index;
    bit ready;

    slot++;

    // stimulus
    if (line_queue.size() > 0) begin
      line = line_queue.pop_front();
      played = line_played_queue.pop_front();
      index = line_index_queue.pop_front();
      lines_played++;
    end else begin
      line = '0;
      played = -1;
      index = -1;
    end
    cell_last = line[98];
    cell_valid = line[97:96];
    cell_data = line[95:0];
    if (played >= 0) begin
      slot_played = played;
      slot_line = index;
    end

    // ready
    if (ready_mode == READY_MILD) begin
      if (mild_count == 0) begin
        mild_state = !mild_state;
        mild_count = mild_state ? random_range(1, 12) : random_range(1, 3);
      end
      mild_count--;
      ready = mild_state;
    end else begin
      ready = 1'b1;
    end
    if (ready_force_low)
      ready = 1'b0;
    clu_ready = ready;
    low_streak = ready ? 0 : low_streak + 1;
    if (low_streak >= PRESSURE_STREAK)
      pressure_until = slot + PRESSURE_SLOTS;

    // core reset and windows
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_low_slots = 0;
        reset_start_slot = slot;
        close_run_interval(slot, 0, MARGIN);
        add_change(slot, slot, SET_DEFAULTS);
        core_resets++;
      end
      reset_low_slots++;
      if (reset_low_slots >= 4 && clu_valid)
        report_error($sformatf("clu_valid high in cycle %0d of a core reset", reset_low_slots));
      if (reset_low_slots >= 4 && !pwr_cl_iso)
        report_error($sformatf("pwr_cl_iso low in cycle %0d of a core reset", reset_low_slots));
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_end_slot = slot;
        end_epoch();
        epoch++;
        open_record(slot);
        open_pending = 0;
        expecting_recovery = 1;
        recovery_after_cut = 0;
        recovery_reference = slot;
      end else if (open_pending) begin
        open_record(slot);
        open_pending = 0;
      end
      track_line(line, played, index);
      if (slot - reset_end_slot < 3 && clu_valid)
        report_error("clu_valid high right after a core reset");
    end

    // output words
    if (previous_stalled && !in_reset && slot - reset_end_slot >= 3) begin
      if (!clu_valid || {clu_last, clu_data} !== previous_word)
        report_error("clu_valid or the word changed while clu_ready was low");
    end
    // The power-on reset starts from an unknown state and clu_valid may stay
    // high through its third cycle, so nothing sent then is a word.
    if (clu_valid && ready && !(in_reset && epoch == 0 && reset_low_slots < 4))
      take_word({clu_last, clu_data});
    previous_stalled = clu_valid && !ready;
    previous_word = {clu_last, clu_data};
    stall_streak = (clu_valid && !ready) ? stall_streak + 1 : 0;

    // power
    track_power();
  end

  function automatic void track_power();
    bit iso;
    iso = pwr_cl_iso;

    // An alert with pwr_cl_iso low comes either in the run state or while
    // the wedges sweep, and in both the clamps must close within the limit.
    if (pwr_cl_alert && !alert_previous) begin
      alert_slot = slot;
      if (!iso)
        alert_waiting_iso = 1;
      if (run_open && !iso) begin
        if (slot >= run_start[run_count - 1] + MARGIN) begin
          close_run_interval(slot, MARGIN, ISO_DELAY_MAX + MARGIN);
          cuts_in_run++;
          cut_alerts.push_back(slot);
        end else if (slot < run_start[run_count - 1] - MARGIN) begin
          close_run_interval(slot, 0, 0);
        end else begin
          report_error("the bench raised pwr_cl_alert too close to the start of the run state");
          close_run_interval(slot, MARGIN, ISO_DELAY_MAX + MARGIN);
          cut_alerts.push_back(slot);
        end
      end
      expecting_recovery = 1;
      recovery_after_cut = 1;
    end
    if (!pwr_cl_alert && alert_previous)
      alert_fall_slot = slot;
    if (pwr_cl_good && !good_previous)
      good_rise_slot = slot;
    // A regulator that decided to cut while pwr_cl_iso was still high may
    // lower pwr_cl_good a few cycles later, and the fall counts as an alert.
    if (!pwr_cl_good && good_previous) begin
      good_fall_slot = slot;
      if (!iso) begin
        int last_high;
        last_high = iso_previous ? slot - 1 : iso_fall_slot - 1;
        if (slot - last_high > REACTION_MAX + int'(late_synchronizer))
          report_error($sformatf("pwr_cl_good fell %0d cycles after pwr_cl_iso was last high", slot - last_high));
        if (!alert_waiting_iso) begin
          alert_slot = slot;
          alert_waiting_iso = 1;
        end
        expecting_recovery = 1;
        recovery_after_cut = 1;
      end
    end

    if (alert_waiting_iso && !iso && slot - alert_slot >= ISO_DELAY_MAX) begin
      report_error($sformatf("pwr_cl_iso still low %0d cycles after pwr_cl_alert rose", slot - alert_slot));
      alert_waiting_iso = 0;
    end

    // A cut already under way while pwr_cl_iso was low reaches the state
    // register in the slot in which it rises again. The distances are judged
    // once the lead is known.
    if (iso && !iso_previous) begin
      if (cut_previous && !in_reset && iso_fall_slot > iso_rise_slot)
        cut_seen_after_fall.push_back(slot - iso_fall_slot);
      iso_rise_slot = slot;
      if (alert_waiting_iso)
        alert_waiting_iso = 0;
      else if (!in_reset && slot - reset_end_slot > 4)
        report_error("pwr_cl_iso rose with no alert and no core reset");
      close_run_interval(slot, 0, MARGIN);
    end

    // pwr_cl_iso falls ISO_LEAD cycles before the ready clamps open, and the
    // run state begins once the wedges have swept their histograms. An alert
    // or a cut within PIN_DELAY of the fall is not yet seen by the
    // controller, which must then raise pwr_cl_iso again.
    if (!iso && iso_previous && !in_reset) begin
      int reference;
      bit late_pins;
      iso_fall_slot = slot;
      late_pins = (pwr_cl_alert && slot - alert_slot <= PIN_DELAY) ||
                  (!pwr_cl_good && slot - good_fall_slot <= PIN_DELAY);
      if (!expecting_recovery) begin
        report_error("pwr_cl_iso fell with no restore under way");
      end else begin
        reference = recovery_reference;
        if (recovery_after_cut) begin
          reference = good_rise_slot > alert_fall_slot ? good_rise_slot : alert_fall_slot;
          if (reference < alert_slot)
            reference = alert_slot;
        end
        if (late_pins) begin
          $display("INFO pwr_cl_iso fell with an alert or a cut under way, %0d cycles after the restore could start", slot - reference);
        end else if (!pwr_cl_good || pwr_cl_alert) begin
          report_error("pwr_cl_iso fell while pwr_cl_good was low or pwr_cl_alert high");
        end else if (slot - reference < READY_MIN) begin
          report_error($sformatf("pwr_cl_iso fell %0d cycles after the restore could start, below %0d", slot - reference, READY_MIN));
        end else if (slot - reference > READY_MIN + RECOVERY_SLACK) begin
          report_error($sformatf("pwr_cl_iso fell %0d cycles after the restore could start, above %0d", slot - reference, READY_MIN + RECOVERY_SLACK));
        end
      end
      expecting_recovery = late_pins;
      if (late_pins) begin
        if (!pwr_cl_alert)
          alert_slot = good_fall_slot;
        alert_waiting_iso = 1;
        recovery_after_cut = 1;
      end
      if (run_count < MAX_INTERVALS) begin
        run_start[run_count] = slot + RUN_DELAY;
        run_end[run_count] = INFINITE;
        run_end_before[run_count] = 0;
        run_end_after[run_count] = 0;
        run_count++;
        run_open = 1;
      end
    end

    if (!in_reset && slot - reset_end_slot == 3 && !iso)
      report_error("pwr_cl_iso low right after a core reset");

    // The ready clamps open ISO_LEAD cycles after pwr_cl_iso falls, unless
    // the controller has gone back to the off state and raised it again.
    if (cut_under_way && !iso && !in_reset && slot - iso_fall_slot >= ISO_LEAD)
      report_error($sformatf("the ready clamps opened while VDD_CL was being cut, %0d cycles after pwr_cl_iso fell", slot - iso_fall_slot));

    iso_previous = iso;
    alert_previous = pwr_cl_alert;
    good_previous = pwr_cl_good;
    cut_previous = cut_under_way;
  endfunction

  // APB reset monitor
  int apb_reset_samples = 0;

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_reset_samples++;
      if (apb_reset_samples >= 4 && apb_pready)
        report_error("apb_pready high while presetn has been low for three cycles");
    end else begin
      apb_reset_samples = 0;
    end
  end

  // watchdog
  initial begin
    int limit;
    void'($value$plusargs("watchdog_slots=%d", watchdog_slots));
    limit = watchdog_slots;
    wait (slot >= limit);
    report_error($sformatf("watchdog: run still going after %0d cycles", limit));
    print_summary();
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // --------------------------------------------------------------------------
  // control helpers
  // --------------------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  function automatic void push_line(logic [99:0] line, int played, int index);
    line_queue.push_back(line);
    line_played_queue.push_back(played);
    line_index_queue.push_back(index);
  endfunction

  // Returns the played index of the first window pushed
  function automatic int push_windows(int first, int last);
    int start;
    start = played_count;
    for (int w = first; w <= last && w < file_windows; w++) begin
      if (played_count >= MAX_PLAYED)
        break;
      played_fw[played_count] = w;
      for (int line = window_first_line[w]; line <= window_last_line[w]; line++)
        push_line(stim[line], played_count, line);
      played_count++;
    end
    return start;
  endfunction

  function automatic void push_marker();
    logic [99:0] line;
    line = '0;
    line[98] = 1'b1;
    push_line(line, -1, -1);
  endfunction

  function automatic logic [99:0] random_cells_line();
    logic [99:0] line;
    line = '0;
    line[97:96] = 2'b11;
    for (int lane = 0; lane < 2; lane++) begin
      line[48 * lane + 30 +: 18] = 18'(random_range(1000, 9000));
      line[48 * lane + 18 +: 12] = 12'(random_range(0, 4095));
      line[48 * lane + 6 +: 12] = 12'(random_range(0, 4095));
      line[48 * lane +: 6] = 6'(random_range(0, 63));
    end
    return line;
  endfunction

  task automatic wait_lines_done();
    int limit;
    limit = slot + line_queue.size() + 100;
    while (line_queue.size() > 0 && slot < limit)
      step();
  endtask

  // Waits until the played window's line at the given share of its length is driven
  task automatic wait_inside_window(int played, int percent);
    int fw;
    int target;
    fw = played_fw[played];
    target = window_first_line[fw] + (window_last_line[fw] - window_first_line[fw]) * percent / 100;
    while (!(slot_played > played || (slot_played == played && slot_line >= target)) && line_queue.size() > 0)
      step();
  endtask

  task automatic wait_window_closed(int played);
    wait_inside_window(played, 100);
  endtask

  // APB, one transfer at a time
  bit apb_in_use = 0;
  int apb_wait_cycles = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit now = 0);
    int waited;
    while (apb_in_use)
      @(posedge pclk);
    apb_in_use = 1;
    if (!now) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #8;
      if (apb_pready)
        break;
      @(posedge pclk);
      #1;
      waited++;
      if (waited > 200) begin
        report_error($sformatf("APB transfer to %03h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_wait_cycles = waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_in_use = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 0,
                           input bit now = 0);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error, now);
    if (error !== error_expected)
      report_error($sformatf("APB write of %h to %03h: pslverr %b, expected %b", data, address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit now = 0);
    logic error;
    apb_access(1'b0, address, '0, data, error, now);
    if (error !== 1'b0)
      report_error($sformatf("APB read of %03h answered with pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit error_expected = 0,
                           input bit now = 0);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error, now);
    if (error !== error_expected)
      report_error($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, error_expected));
    if (data !== expected)
      report_error($sformatf("APB read of %03h gave %h, expected %h", address, data, expected));
  endtask

  task automatic wait_not_busy(output bit done);
    logic [31:0] status;
    done = 0;
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) begin
        done = 1;
        return;
      end
    end
    report_error("STATUS busy did not clear");
  endtask

  task automatic write_settings(int set);
    apb_write(ADDR_HIST_SHIFT, settings_sets[set][0]);
    apb_write(ADDR_SEED_THRESHOLD, settings_sets[set][1]);
    apb_write(ADDR_RADIUS_SQ, settings_sets[set][2]);
  endtask

  task automatic commit_settings(int set);
    int start;
    bit done;
    write_settings(set);
    start = slot;
    apb_write(ADDR_COMMAND, 32'h1);
    wait_not_busy(done);
    if (done)
      add_change(start, slot, set);
  endtask

  // Waits for the sweep after pwr_cl_iso falls. The monitor sees the fall at
  // the next falling clock edge, so one step comes first.
  task automatic wait_run_start();
    step();
    while (run_open && slot < run_start[run_count - 1] + MARGIN)
      step();
  endtask

  // Waits for the clamps to open, then for STATUS to show the run state
  task automatic wait_run_state();
    logic [31:0] status;
    int limit;
    limit = slot + RECOVERY_MIN + RECOVERY_SLACK + 2000;
    while ((pwr_cl_iso || in_reset) && slot < limit)
      step();
    if (pwr_cl_iso) begin
      report_error("pwr_cl_iso never fell: the run state was not reached");
      return;
    end
    wait_run_start();
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[1])
        break;
    end
    if (!status[1] || status[5:3] != 3'd4 || status[2])
      report_error($sformatf("STATUS %h after the clamps opened, expected run state", status));
  endtask

  task automatic drain(int quiet_slots = 1200);
    int idle;
    int limit;
    wait_lines_done();
    idle = 0;
    limit = slot + 6000;
    while (idle < quiet_slots && slot < limit) begin
      if (clu_valid)
        idle = 0;
      else
        idle++;
      step();
    end
  endtask

  // power-on: both resets, then the run's settings and the run state
  task automatic start_up(bit full_register_test);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    step();
    rst_n = 1'b1;
    apb_check(ADDR_ID, BLOCK_ID);
    if (full_register_test)
      register_test();
    commit_settings(SET_MAIN);
    wait_run_state();
    push_marker();
  endtask

  // The staged set is SET_MAIN again at the end
  task automatic register_test();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [6];
    bit done;

    // reset values
    apb_check(ADDR_ID | 12'h3, BLOCK_ID);
    apb_read(ADDR_STATUS, status);
    if (status[0])
      report_error("STATUS busy after reset");
    apb_check(ADDR_HIST_SHIFT, 32'(HIST_SHIFT_RESET));
    apb_check(ADDR_SEED_THRESHOLD, 32'(SEED_THRESHOLD_RESET));
    apb_check(ADDR_RADIUS_SQ, 32'(RADIUS_SQ_RESET));
    apb_check(ADDR_COMMAND, 32'h0);
    apb_check(ADDR_EVENTS, 32'h0);
    apb_check(ADDR_REFUSED, 32'h0);
    apb_check(ADDR_CUTS, 32'h0);
    for (int w = 0; w < NUM_WEDGES; w++)
      apb_check(ADDR_DROPPED + 12'(4 * w), 32'h0);

    // unmapped addresses and read-only registers
    unmapped = '{12'h00c, 12'h01c, 12'h02c, 12'h030, 12'h03c, 12'h060, 12'h100, 12'hffc};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0, 1'b1);
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_EVENTS, ADDR_REFUSED, ADDR_CUTS, ADDR_DROPPED + 12'h1c};
    foreach (read_only[i])
      apb_write(read_only[i], 32'h5a5a_5a5a, 1'b1);
    apb_check(ADDR_ID, BLOCK_ID);
    apb_check(ADDR_EVENTS, 32'h0);
    apb_check(ADDR_DROPPED + 12'h1c, 32'h0);
    apb_check(ADDR_HIST_SHIFT, 32'(HIST_SHIFT_RESET));

    // field widths and the HIST_SHIFT floor
    apb_write(ADDR_HIST_SHIFT, 32'h1);
    apb_check(ADDR_HIST_SHIFT, 32'h2);
    apb_write(ADDR_HIST_SHIFT, 32'h0);
    apb_check(ADDR_HIST_SHIFT, 32'h2);
    apb_write(ADDR_HIST_SHIFT, 32'hffff_fff7);
    apb_check(ADDR_HIST_SHIFT, 32'h7);
    apb_write(ADDR_SEED_THRESHOLD, 32'hffff_ffff);
    apb_check(ADDR_SEED_THRESHOLD, 32'h0003_ffff);
    apb_write(ADDR_RADIUS_SQ, 32'hffff_ffff);
    apb_check(ADDR_RADIUS_SQ, 32'h0000_ffff);

    // COMMAND while busy: ignored with pslverr, staged writes still taken
    write_settings(SET_MAIN);
    apb_write(ADDR_COMMAND, 32'h1);
    apb_write(ADDR_COMMAND, 32'h1, 1'b1, 1'b1);
    apb_write(ADDR_HIST_SHIFT, settings_sets[SET_MAIN][0], 1'b0, 1'b1);
    wait_not_busy(done);
    apb_check(ADDR_HIST_SHIFT, settings_sets[SET_MAIN][0] < 2 ? 32'h2 : settings_sets[SET_MAIN][0]);

    // commit and snapshot in one write
    apb_write(ADDR_COMMAND, 32'h3);
    wait_not_busy(done);
    apb_read(ADDR_EVENTS, data);
  endtask

  // Snapshot the counters once nothing moves, and check them
  task automatic check_counters(bit exact_drops);
    logic [31:0] events;
    logic [31:0] refused;
    logic [31:0] cuts;
    logic [31:0] dropped;
    int dropped_sum;
    int open_windows;
    bit done;
    apb_write(ADDR_COMMAND, 32'h2);
    wait_not_busy(done);
    apb_read(ADDR_EVENTS, events);
    apb_read(ADDR_REFUSED, refused);
    apb_read(ADDR_CUTS, cuts);
    open_windows = current_record >= 0 || open_pending ? 1 : 0;
    if (events != 32'(epoch_closed + open_windows))
      report_error($sformatf("EVENTS is %0d, %0d windows opened since the core reset", events, epoch_closed + open_windows));
    if (refused != 32'(epoch_refused) && refused != 32'(epoch_refused + open_windows))
      report_error($sformatf("REFUSED is %0d, the bench saw %0d refused and %0d open", refused, epoch_refused, open_windows));
    if (cuts != 32'(cuts_in_run))
      report_error($sformatf("CUTS is %0d, %0d alerts came in the run state", cuts, cuts_in_run));
    dropped_sum = 0;
    for (int w = 0; w < NUM_WEDGES; w++) begin
      apb_read(ADDR_DROPPED + 12'(4 * w), dropped);
      dropped_sum += int'(dropped);
      if (exact_drops && dropped != 32'(played_drops(w, 1)))
        report_error($sformatf("DROPPED_%0d is %0d, the model dropped %0d", w, dropped, played_drops(w, 1)));
      if (!exact_drops && dropped > 32'(played_drops(w, 0)))
        report_error($sformatf("DROPPED_%0d is %0d, above the model's %0d", w, dropped, played_drops(w, 0)));
    end
    if (!exact_drops && dropped_sum < epoch_dropped)
      report_error($sformatf("DROPPED_w sum to %0d, below the %0d in event trailers", dropped_sum, epoch_dropped));
  endtask

  // Every played window of the file came out
  function automatic bit all_played_windows_out();
    int seen;
    seen = 0;
    for (int r = 0; r < record_count; r++) begin
      if (rec_fw[r] >= 0 && rec_outcome[r] == OUTCOME_OUT)
        seen++;
    end
    return seen == played_count;
  endfunction

  // The model's drops at one wedge over the windows that came out, or over
  // every window played, saturating as DROPPED_w does
  function automatic int played_drops(int wedge, bit out_only);
    longint total;
    total = 0;
    if (out_only) begin
      for (int r = 0; r < record_count; r++) begin
        if (rec_fw[r] >= 0 && rec_outcome[r] == OUTCOME_OUT)
          total += longint'(dropped_file[rec_fw[r]][16 * wedge +: 16]);
      end
    end else begin
      for (int p = 0; p < played_count; p++)
        total += longint'(dropped_file[played_fw[p]][16 * wedge +: 16]);
    end
    return total > 65535 ? 65535 : int'(total);
  endfunction

  task automatic finish_run(bit exact_drops);
    drain();
    while (pending.size() > 0)
      resolve_missing(pending.pop_front());
    if (out_count > 0)
      report_error($sformatf("%0d words after the last event trailer", out_count));
    check_counters(exact_drops && all_played_windows_out() && core_resets == 0);
    print_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  function automatic void print_summary();
    int files_out;
    files_out = 0;
    for (int r = 0; r < record_count; r++) begin
      if (rec_fw[r] >= 0 && rec_outcome[r] == OUTCOME_OUT)
        files_out++;
    end
    $display("SUMMARY test=%s case=%s cycles=%0d windows=%0d file_events_out=%0d/%0d events_out=%0d refused=%0d lost=%0d flagged=%0d words=%0d latency_max=%0d errors=%0d",
             test_name, case_name, slot, record_count, files_out, file_windows, events_out, events_refused, events_lost,
             events_flagged, words_total, latency_max, errors);
  endfunction

  // --------------------------------------------------------------------------
  // power cuts
  // --------------------------------------------------------------------------

  int status_trace [$];
  bit poll_status = 0;

  task automatic status_poller();
    logic [31:0] status;
    status_trace.delete();
    while (poll_status) begin
      apb_read(ADDR_STATUS, status);
      status_trace.push_back(int'(status[5:0]));
    end
  endtask

  // With restarts, the state may fall back to off or settle, and must do so at least once
  function automatic void check_status_trace(string what, bit restarts = 0);
    int previous;
    int state;
    int returns;
    previous = -1;
    returns = 0;
    foreach (status_trace[i]) begin
      state = status_trace[i] >> 3;
      if (previous < 0 && state == 4 && i < 3)
        continue;
      if (state > 4)
        report_error($sformatf("%s: power state %0d", what, state));
      if (((status_trace[i] >> 1) & 1) != (state == 4 ? 1 : 0))
        report_error($sformatf("%s: STATUS run bit disagrees with power state %0d", what, state));
      if (previous >= 0 && state < previous) begin
        if (restarts && state <= 1)
          returns++;
        else
          report_error($sformatf("%s: power state went from %0d back to %0d", what, previous, state));
      end
      previous = state;
    end
    if (status_trace.size() == 0 || previous != 4)
      report_error($sformatf("%s: STATUS never showed the run state", what));
    if (restarts && returns == 0)
      report_error($sformatf("%s: STATUS never showed the restore starting again", what));
  endfunction

  // The regulator's side of a latch-up: alert, and VDD_CL off only once
  // pwr_cl_iso is high, then back on. pwr_cl_good low stands for VDD_CL off,
  // and a cut is under way from the regulator's decision until it returns.
  task automatic regulator_alert();
    int limit;
    pwr_cl_alert = 1'b1;
    limit = slot + 40;
    while (!pwr_cl_iso && slot < limit)
      step();
  endtask

  task automatic supply_off(int reaction);
    cut_under_way = 1;
    if (reaction > 0)
      step(reaction);
    pwr_cl_good = 1'b0;
  endtask

  task automatic regulator_restore();
    step(40);
    pwr_cl_alert = 1'b0;
    step(random_range(20, 60));
    pwr_cl_good = 1'b1;
    cut_under_way = 0;
  endtask

  task automatic regulator_cut();
    step(10);
    if (pwr_cl_iso)
      supply_off(0);
    else
      report_error("the regulator kept VDD_CL on, since pwr_cl_iso stayed low after its alert");
    regulator_restore();
  endtask

  // A cut in the run state and its restore. RESTORE_RESTARTS sends the
  // restore back to the off state three times: by a short alert in the
  // settle state, a short loss of power-good in the partition reset state
  // and a short alert while waiting for ready. Each pulse ends before the
  // controller would leave that state, so the clamps open a full restore time
  // after the last pulse only if every pulse restarted the sequence.
  // RESTORE_READY_CUT brings a second latch-up, with its own cut, halfway
  // through the wedges' sweep.
  task automatic power_cut(string what, int restore = RESTORE_PLAIN);
    int limit;
    step();
    regulator_alert();
    poll_status = 1;
    fork
      status_poller();
    join_none
    regulator_cut();
    if (restore == RESTORE_RESTARTS) begin
      // The synchronizer takes two cycles and the state register one more.
      step(20);
      pulse_alert();
      step(3 + SETTLE_CYCLES + RESET_CYCLES / 2 - 4);
      supply_off(0);
      step(4);
      pwr_cl_good = 1'b1;
      cut_under_way = 0;
      step(3 + SETTLE_CYCLES + RESET_CYCLES + SWEEP_CYCLES / 2 - 4);
      pulse_alert();
    end else if (restore == RESTORE_READY_CUT) begin
      limit = slot + READY_MIN + RECOVERY_SLACK + 200;
      while (pwr_cl_iso && slot < limit)
        step();
      step(SWEEP_CYCLES / 2);
      regulator_alert();
      regulator_cut();
    end
    limit = slot + RECOVERY_MIN + RECOVERY_SLACK + 200;
    while (pwr_cl_iso && slot < limit)
      step();
    wait_run_start();
    step(60);
    poll_status = 0;
    while (apb_in_use)
      step();
    check_status_trace(what, restore != RESTORE_PLAIN);
  endtask

  task automatic pulse_alert();
    pwr_cl_alert = 1'b1;
    step(4);
    pwr_cl_alert = 1'b0;
  endtask

  // Steps to a cycle of the restore whose pwr_cl_good rose at the given
  // slot. Cycle 0 is the first with pwr_cl_iso low, found in an earlier
  // restore, and the regulator acts on what it sees there.
  task automatic step_to_restore_cycle(int rise, int distance, int cycle);
    while (slot < rise + distance + cycle)
      step();
    if (pwr_cl_iso != (cycle < 0))
      report_error($sformatf("pwr_cl_iso %b in cycle %0d of the restore, %0d cycles after pwr_cl_good rose",
                             pwr_cl_iso, cycle, distance + cycle));
  endtask

  // The restore ends where the next one starts, so its fall is checked first
  task automatic late_restore(int distance, output int rise);
    step(40);
    pwr_cl_alert = 1'b0;
    step(random_range(20, 60));
    if (iso_fall_slot - good_rise_slot != distance)
      report_error($sformatf("pwr_cl_iso fell %0d cycles after pwr_cl_good rose, %0d in the first restore",
                             iso_fall_slot - good_rise_slot, distance));
    pwr_cl_good = 1'b1;
    cut_under_way = 0;
    rise = slot;
  endtask

  // Cuts at the end of the partition reset state, each in its own restore:
  // an alert in each of the ISO_LEAD cycles after pwr_cl_iso falls, with the
  // cut as soon as pwr_cl_iso is high again; an alert in the last cycle of
  // pwr_cl_iso high, with the cut decided there and pwr_cl_good falling
  // REACTION_MAX cycles later; and cuts without an alert decided in that
  // cycle, with every reaction up to REACTION_MAX + 1. No clamp may open
  // while any of them is under way.
  //
  // The ready clamps cannot be seen at the pins, and the bench does not
  // reach inside the design, so after the last restore a train of one-cycle
  // windows dates the start of the run state. The first window that the top
  // admits must open exactly RUN_DELAY cycles after pwr_cl_iso fell. Its
  // distance from that value gives the lead that the design has, and every
  // cut above must have reached the state register within that lead.
  task automatic late_reset_cuts();
    int rise;
    int distance;
    int limit;
    int fall;
    int first_record;
    int admitted;
    int lead;
    step();
    regulator_alert();
    poll_status = 1;
    fork
      status_poller();
    join_none
    regulator_cut();
    limit = slot + READY_MIN + RECOVERY_SLACK;
    while (pwr_cl_iso && slot < limit)
      step();
    if (pwr_cl_iso) begin
      report_error("pwr_cl_iso never fell after the first cut at the end of the partition reset");
      return;
    end

    // This restore gives the distance and takes the alert in cycle 0
    regulator_alert();
    distance = iso_fall_slot - good_rise_slot;
    $display("INFO pwr_cl_iso fell %0d cycles after pwr_cl_good rose", distance);
    supply_off(0);
    late_restore(distance, rise);

    for (int cycle = -1; cycle < ISO_LEAD; cycle++) begin
      if (cycle == 0)
        continue;
      step_to_restore_cycle(rise, distance, cycle);
      regulator_alert();
      supply_off(cycle < 0 ? REACTION_MAX : 0);
      late_restore(distance, rise);
    end

    // The last reaction stands in for a regulator within the contract whose
    // cut meets a first synchronizer stage that resolves a cycle late.
    for (int reaction = 0; reaction <= REACTION_MAX + 1; reaction++) begin
      step_to_restore_cycle(rise, distance, -1);
      late_synchronizer = reaction > REACTION_MAX;
      supply_off(reaction);
      late_restore(distance, rise);
    end
    late_synchronizer = 0;

    limit = slot + RECOVERY_MIN + RECOVERY_SLACK + 200;
    while (pwr_cl_iso && slot < limit)
      step();
    step();

    // one-cycle windows, the first before the run state may begin, the last
    // after it must have begun
    fall = iso_fall_slot;
    while (slot + 2 < fall + RUN_DELAY - MARGIN - 1)
      step();
    first_record = record_count;
    repeat (TRAIN_WINDOWS + 1)
      push_marker();
    step(TRAIN_WINDOWS + 2);
    for (int i = 0; i < TRAIN_WINDOWS; i++) begin
      if (first_record + i >= record_count || rec_open[first_record + i] != fall + RUN_DELAY - MARGIN - 1 + i)
        report_error($sformatf("window %0d of the train did not open at slot %0d", i, fall + RUN_DELAY - MARGIN - 1 + i));
    end

    // the first admitted window of the train
    admitted = -1;
    limit = slot + RECOVERY_SLACK + 2000;
    while (admitted < 0 && slot < limit) begin
      step();
      for (int i = 0; i < TRAIN_WINDOWS && first_record + i < record_count; i++) begin
        if (rec_outcome[first_record + i] == OUTCOME_OUT) begin
          admitted = i;
          break;
        end
      end
    end
    if (admitted < 0) begin
      report_error("no window of the train after the last restore was admitted");
    end else begin
      if (admitted == 0)
        report_error("the first window of the train was admitted, before the run state may begin");
      for (int i = 0; i < admitted; i++) begin
        if (rec_outcome[first_record + i] != OUTCOME_REFUSED)
          report_error($sformatf("window %0d of the train, before the admitted one, is not refused", i));
      end
      lead = ISO_LEAD + rec_open[first_record + admitted] - (fall + RUN_DELAY);
      $display("INFO first window admitted %0d cycles after pwr_cl_iso fell, a lead of %0d cycles",
               rec_open[first_record + admitted] - fall, lead);
      if (lead != ISO_LEAD)
        report_error($sformatf("the first window after the restore opened %0d cycles after pwr_cl_iso fell, not %0d: the ready clamps opened %0d cycles after the fall, not %0d",
                               rec_open[first_record + admitted] - fall, RUN_DELAY, lead, ISO_LEAD));
      foreach (cut_seen_after_fall[i]) begin
        if (cut_seen_after_fall[i] > lead)
          report_error($sformatf("a cut reached the state register %0d cycles after pwr_cl_iso fell, after the ready clamps had opened %0d cycles after it",
                                 cut_seen_after_fall[i], lead));
      end
    end
    wait_run_start();
    step(60);
    poll_status = 0;
    while (apb_in_use)
      step();
    check_status_trace("cuts at the end of the partition reset", 1);
  endtask

  // --------------------------------------------------------------------------
  // runs
  // --------------------------------------------------------------------------

  // Pairs of empty windows opened a few cycles apart: the second is refused
  // below MIN_EVENT_GAP and admitted from it on
  function automatic void push_gap_pairs();
    int spacing [5];
    spacing = '{1, 10, MIN_EVENT_GAP - 1, MIN_EVENT_GAP, MIN_EVENT_GAP + 1};
    foreach (spacing[i]) begin
      repeat (400)
        push_line('0, -1, -1);
      push_marker();
      repeat (spacing[i] - 1)
        push_line('0, -1, -1);
      push_marker();
    end
  endfunction

  task automatic run_plain();
    start_up(test_name == "random");
    if (test_name == "random")
      ready_mode = READY_MILD;
    void'(push_windows(0, file_windows - 1));
    if (test_name == "random")
      push_gap_pairs();
    wait_lines_done();
    finish_run(1);
  endtask

  // The last window drops thousands of cells a wedge, and replays of it take
  // the DROPPED_w counters of its wedges past their limit
  task automatic run_cap();
    int most;
    int replays;
    start_up(0);
    void'(push_windows(0, file_windows - 1));
    most = 0;
    for (int w = 0; w < NUM_WEDGES; w++) begin
      if (int'(dropped_file[file_windows - 1][16 * w +: 16]) > most)
        most = int'(dropped_file[file_windows - 1][16 * w +: 16]);
    end
    if (most < 1000) begin
      report_error("the last cap window drops too few cells to saturate DROPPED_w");
    end else begin
      replays = 65536 / most + 1;
      for (int i = 0; i < replays; i++)
        void'(push_windows(file_windows - 1, file_windows - 1));
      $display("INFO last window replayed %0d times, %0d drops each at the busiest wedge", replays, most);
    end
    wait_lines_done();
    finish_run(1);
  endtask

  task automatic run_workload();
    real interval;
    int count;
    start_up(0);
    void'(push_windows(0, file_windows - 1));
    wait_lines_done();
    drain();
    count = trailer_slots.size();
    if (count >= 3) begin
      // the first event fills an empty pipeline, so spacing counts from the second
      interval = real'(trailer_slots[count - 1] - trailer_slots[1]) / real'(count - 2);
      $display("FIGURE event_interval_cycles %0.1f", interval);
    end else begin
      report_error("too few events for the event interval");
    end
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    else
      report_error("no latency measured");
    finish_run(1);
  endtask

  task automatic run_config_change();
    start_up(1);
    void'(push_windows(0, file_windows - 1));
    wait_inside_window(file_windows / 3, 40);
    commit_settings(SET_ALT);
    wait_inside_window((2 * file_windows) / 3, 60);
    commit_settings(SET_MAIN);
    wait_lines_done();
    finish_run(1);
  endtask

  // clu_ready held low for long stretches, released at a different offset each
  // time from the opening of the newest window, across the seed pass
  task automatic run_backpressure();
    int stalls;
    int offset;
    int opened;
    int limit;
    start_up(0);
    stalls = 0;
    while (stalls < 9) begin
      if (line_queue.size() < 1500)
        void'(push_windows(0, file_windows - 1));
      step(random_range(30, 200));
      ready_force_low = 1;
      step(random_range(300, 800));
      opened = last_open_slot;
      limit = slot + 600;
      while (last_open_slot == opened && slot < limit)
        step();
      offset = (stalls * 20) % 180;
      step(offset);
      ready_force_low = 0;
      $display("INFO stall %0d released %0d cycles after a window opened", stalls, offset);
      stalls++;
    end
    wait_lines_done();
    finish_run(0);
  endtask

  // Returns the played window now being driven
  function automatic int playing();
    return slot_played;
  endfunction

  task automatic run_power_cycle();
    int target;
    int limit;
    start_up(0);
    for (int pass = 0; pass < 4; pass++)
      void'(push_windows(0, file_windows - 1));

    // during fill of the second window
    wait_inside_window(1, 45);
    power_cut("cut during fill");

    // during assignment of the first window admitted after the restore
    target = playing() + 1;
    wait_window_closed(target);
    step(200);
    power_cut("cut during assignment");

    // during readout, a few words into the event
    target = playing() + 1;
    wait_window_closed(target);
    step(300);
    limit = slot + 1500;
    while (out_count < 5 && slot < limit)
      step();
    power_cut("cut during readout");

    // during backpressure, with the output stalled
    target = playing() + 1;
    wait_window_closed(target);
    step(150);
    ready_force_low = 1;
    limit = slot + 2000;
    while (stall_streak < 100 && slot < limit)
      step();
    fork
      power_cut("cut during backpressure");
      begin
        limit = slot + 200;
        while (!pwr_cl_iso && slot < limit)
          step();
        step(30);
        ready_force_low = 0;
      end
    join

    // during fill again, with the restore restarted from each of its states
    target = playing() + 1;
    wait_inside_window(target, 30);
    power_cut("cut with a restarted restore", RESTORE_RESTARTS);

    // a second latch-up while the wedges sweep
    target = playing() + 1;
    wait_inside_window(target, 60);
    power_cut("cut in the wait for ready", RESTORE_READY_CUT);

    // cuts at the end of the partition reset state, the first inside a
    // window, then events again
    wait_lines_done();
    target = push_windows(0, 0);
    wait_inside_window(target, 60);
    late_reset_cuts();
    void'(push_windows(0, file_windows - 1));
    wait_lines_done();
    finish_run(0);
  endtask

  // core reset alone, then presetn alone, both in mid-traffic
  task automatic run_resets_alone();
    logic [31:0] data;
    int limit;
    int later;
    start_up(0);
    void'(push_windows(0, 1));
    wait_lines_done();

    // core reset while words leave, with cells and an APB read in the first cycle after
    limit = slot + 2000;
    while (out_count < 4 && slot < limit)
      step();
    rst_n = 1'b0;
    step(6);
    rst_n = 1'b1;
    push_line(random_cells_line(), -1, -1);
    fork
      apb_check(ADDR_HIST_SHIFT, settings_sets[SET_MAIN][0] < 2 ? 32'h2 : settings_sets[SET_MAIN][0], 1'b0, 1'b1);
      begin
        poll_status = 1;
        @(posedge pclk);
        status_poller();
      end
      begin
        step(RECOVERY_MIN + 120);
        poll_status = 0;
      end
    join
    check_status_trace("core reset");
    commit_settings(SET_MAIN);
    wait_run_state();
    push_marker();

    // presetn in the middle of a window, with an access in the first cycle after
    later = push_windows(2, file_windows - 1);
    wait_inside_window(later + 1, 40);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_check(ADDR_HIST_SHIFT, 32'(HIST_SHIFT_RESET), 1'b0, 1'b1);
    if (apb_wait_cycles < 1)
      report_error("APB transfer completed within two cycles of presetn ending");
    apb_check(ADDR_SEED_THRESHOLD, 32'(SEED_THRESHOLD_RESET));
    apb_check(ADDR_RADIUS_SQ, 32'(RADIUS_SQ_RESET));
    apb_read(ADDR_STATUS, data);
    if (data[0] || !data[1])
      report_error($sformatf("STATUS %h after presetn, expected idle and in the run state", data));
    commit_settings(SET_MAIN);
    wait_lines_done();
    finish_run(0);
  endtask

  // kind 0: both resets, 1: core reset alone, 2: presetn alone, each at its minimum length
  task automatic reset_pulse(int kind);
    fork
      begin
        if (kind != 2) begin
          rst_n = 1'b0;
          step(4);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != 1) begin
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      end
    join
  endtask

  // Both resets at their minimum lengths from a random start, then a sweep of
  // the resets across every cycle of a commit handshake
  task automatic run_resets_both();
    logic [31:0] data;
    int handshake;
    int start;
    int offsets;
    bit done;
    start_up(0);
    void'(push_windows(0, 1));
    wait_lines_done();

    // random start: events in flight, words leaving
    step(random_range(50, 700));
    reset_pulse(0);
    apb_read(ADDR_STATUS, data, 1'b1);
    if (data[0])
      report_error("STATUS busy after presetn");

    // length of an undisturbed handshake, in clk cycles
    start = slot;
    apb_write(ADDR_COMMAND, 32'h1);
    wait_not_busy(done);
    handshake = slot - start;
    offsets = handshake + 12;
    $display("INFO a handshake takes at most %0d cycles; sweeping %0d offsets", handshake, offsets);

    for (int offset = 0; offset < offsets; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        begin
          apb_write(ADDR_COMMAND, 32'h1);
          step(offset);
          reset_pulse(kind);
          if (kind != 1) begin
            apb_read(ADDR_STATUS, data, 1'b1);
            if (data[0])
              report_error($sformatf("STATUS busy right after presetn (offset %0d)", offset));
          end else begin
            wait_not_busy(done);
          end
          apb_write(ADDR_COMMAND, 32'h1);
          wait_not_busy(done);
          if (!done)
            report_error($sformatf("commit stuck after a reset at offset %0d, kind %0d", offset, kind));
        end
      end
    end

    commit_settings(SET_MAIN);
    wait_run_state();
    push_marker();
    void'(push_windows(2, file_windows - 1));
    wait_lines_done();
    finish_run(0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name.substr(0, 5) == "resets" ? "reset" : test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    has_alt = test_name == "config_change";
    load_case();
    if (errors > 0) begin
      print_summary();
      $display("BENCH FAIL %s: case files", test_name);
      $finish;
    end
    case (test_name)
      "workload":      run_workload();
      "cap":           run_cap();
      "config_change": run_config_change();
      "backpressure":  run_backpressure();
      "power_cycle":   run_power_cycle();
      "resets_alone":  run_resets_alone();
      "resets_both":   run_resets_both();
      default:         run_plain();
    endcase
  end

endmodule
