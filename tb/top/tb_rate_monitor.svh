// -----------------------------------------------------------------------------
// tb_rate_monitor.svh : dispatch rate, contexts, lane load and buffers
// -----------------------------------------------------------------------------

  localparam int  RATE_CONTEXTS    = 20;
  localparam int  PHASE_GAP        = 4000;    // core clocks without a dispatch
  localparam int  RATE_PHASES      = 64;
  localparam int  TRANSLATE_LANES  = 4;

  // ===========================================================================
  // Watched signals
  // ===========================================================================
  logic                     rate_clk;
  logic                     engine_start, engine_waiting, engine_locked, engine_no_queue;
  logic                     engine_no_lane, engine_clearing;
  logic                     sequence_streaming, sequence_take, sequence_owner, sequence_asking;
  logic                     dictionary_flowing;
  logic [14:0]              engine_codes;
  logic [RATE_CONTEXTS-1:0] context_busy;
  logic [1:0][10:0]         rx_fill, tx_fill;
  logic [1:0][6:0]          rx_frames_pending;
  logic [1:0]               rx_pause_request;
  logic [TRANSLATE_LANES-1:0] lane_busy;

  // The sequencer's D_STREAM state is compared by its encoding, so a change
  // to the order of dispatch_state_e must be followed here.
  assign rate_clk           = `TB_ENGINE.clk_core;
  assign engine_start       = `TB_ENGINE.dispatch_go;
  assign engine_waiting     = `TB_ENGINE.candidate_valid;
  assign engine_locked      = `TB_ENGINE.candidate_locked;
  assign engine_no_queue    = !`TB_ENGINE.sequence_free;
  assign engine_no_lane     = !`TB_ENGINE.lane_found;
  assign engine_clearing    = `TB_ENGINE.clearing;
  assign engine_codes       = `TB_ENGINE.codes_used;
  assign sequence_streaming = `TB_SEQUENCER.dispatch_state == 3'd1;
  assign sequence_take      = `TB_SEQUENCER.stream_take;
  assign sequence_owner     = `TB_SEQUENCER.owner;
  assign sequence_asking    = `TB_SEQUENCER.request_valid != 2'b00;

  // A value counts as flowing from the request of its fragment until the
  // engine has started its walk, so the figure covers the feed as well.
  assign dictionary_flowing = sequence_asking || sequence_streaming || `TB_ENGINE.dispatch_valid
                              || `TB_ENGINE.buffer_count != 2'd0 || engine_waiting;

  for (genvar l = 0; l < 4; l++) begin : rate_lane
    for (genvar c = 0; c < 5; c++) begin : rate_context
      assign context_busy[5 * l + c] = `TB_ENGINE.lane[l].walk.state[c] != 2'd0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : rate_port
    assign rx_fill[p]           = `TB_RGMII(p).rx_mac.fill;
    assign rx_frames_pending[p] = `TB_RGMII(p).rx_mac.frames_pending;
    assign rx_pause_request[p]  = `TB_RGMII(p).rx_mac.pause_request;
    assign tx_fill[p]           = `TB_RGMII(p).tx_writer.fill;
  end

  // Lane 2p + l is lane l of port p. A lane is busy in a clock in which a
  // code enters its remap read.
  for (genvar p = 0; p < 2; p++) begin : rate_translate_port
    for (genvar l = 0; l < 2; l++) begin : rate_translate_lane
      assign lane_busy[2 * p + l] = `TB_SEQUENCER.g_port[p].page.g_lane[l].translate.lookup_valid;
    end
  end

  // ===========================================================================
  // Whole-run counts
  // ===========================================================================
  longint rate_clocks = 0, flowing_clocks = 0, waiting_clocks = 0, streaming_clocks = 0;
  longint values_started = 0, values_streamed = 0, busy_sum = 0, busy_flowing_sum = 0;
  longint blocked_lock = 0, blocked_queue = 0, blocked_lane = 0, blocked_clear = 0;
  longint all_busy_clocks = 0, pause_request_clocks [2];
  int     busy_peak = 0, rx_fill_peak [2], tx_fill_peak [2], pending_peak [2];
  int     busy_histogram [RATE_CONTEXTS + 1];

  // ===========================================================================
  // Dictionary phases
  // ===========================================================================
  // A phase is a run of dispatches with no gap longer than PHASE_GAP, which
  // splits the dictionaries of one row group from the data pages after them.
  longint phase_first [RATE_PHASES], phase_last [RATE_PHASES];
  longint phase_values [RATE_PHASES], phase_flowing [RATE_PHASES], phase_busy [RATE_PHASES];
  int     phase_codes_first [RATE_PHASES], phase_codes_last [RATE_PHASES];
  int     phase_busy_peak [RATE_PHASES], phase_rx_peak [RATE_PHASES][2];
  int     phase_count = 0;
  longint last_start  = 0;

  // ===========================================================================
  // Translation phases
  // ===========================================================================
  // A data phase of a lane is a run of pages with no gap longer than
  // PHASE_GAP. Its load is taken over whole page periods, from its first page
  // start to its last, so the last page, which has no period after it, is
  // left out of both the busy and the total clocks.
  longint lane_busy_clocks [TRANSLATE_LANES], lane_last_busy [TRANSLATE_LANES];
  longint lane_phase_first [TRANSLATE_LANES][RATE_PHASES];
  longint lane_phase_start [TRANSLATE_LANES][RATE_PHASES];
  longint lane_phase_busy  [TRANSLATE_LANES][RATE_PHASES];
  longint lane_phase_held  [TRANSLATE_LANES][RATE_PHASES];
  int     lane_phase_pages [TRANSLATE_LANES][RATE_PHASES];
  int     lane_phase_count [TRANSLATE_LANES];
  logic   lane_busy_before [TRANSLATE_LANES];

  // ===========================================================================
  // Fragment records
  // ===========================================================================
  integer fragment_file = 0;
  longint fragment_first, fragment_values, fragment_busy;
  int     fragment_codes, fragment_port, fragment_rx_fill;

  initial begin
    fragment_file = $fopen({dump_name, "/rate_fragments.csv"}, "w");
    if (fragment_file == 0) begin
      $display("ERROR tb: cannot write rate_fragments.csv to %s", dump_name);
      $fatal(1);
    end
    $fdisplay(fragment_file, "port,first_clock,clocks,values,codes_used,busy_mean,rx_fill");
    for (int n = 0; n <= RATE_CONTEXTS; n++) busy_histogram[n] = 0;
    for (int p = 0; p < 2; p++) begin
      rx_fill_peak[p] = 0;
      tx_fill_peak[p] = 0;
      pending_peak[p] = 0;
      pause_request_clocks[p] = 0;
    end
    for (int k = 0; k < TRANSLATE_LANES; k++) begin
      lane_busy_clocks[k] = 0;
      lane_last_busy[k]   = 0;
      lane_phase_count[k] = 0;
      lane_busy_before[k] = 1'b0;
    end
  end

  // ===========================================================================
  // Sampling
  // ===========================================================================
  logic streaming_before = 1'b0;

  always @(posedge rate_clk) if (ports_start && !finished) begin
    int busy;
    busy = $countones(context_busy);
    rate_clocks++;
    busy_sum += busy;
    busy_histogram[busy]++;
    if (busy > busy_peak) busy_peak = busy;
    if (busy == RATE_CONTEXTS) all_busy_clocks++;

    for (int p = 0; p < 2; p++) begin
      if (int'(rx_fill[p]) > rx_fill_peak[p])           rx_fill_peak[p] = rx_fill[p];
      if (int'(tx_fill[p]) > tx_fill_peak[p])           tx_fill_peak[p] = tx_fill[p];
      if (int'(rx_frames_pending[p]) > pending_peak[p]) pending_peak[p] = rx_frames_pending[p];
      if (rx_pause_request[p]) pause_request_clocks[p]++;
    end

    // dispatch stalls by cause
    if (engine_waiting) begin
      waiting_clocks++;
      if (!engine_start) begin
        if (engine_clearing)      blocked_clear++;
        else if (engine_locked)   blocked_lock++;
        else if (engine_no_queue) blocked_queue++;
        else if (engine_no_lane)  blocked_lane++;
      end
    end
    if (engine_start)       values_started++;
    if (sequence_take)      values_streamed++;
    if (sequence_streaming) streaming_clocks++;
    if (dictionary_flowing) begin
      flowing_clocks++;
      busy_flowing_sum += busy;
    end

    // phase bounds
    if (engine_start) begin
      if (phase_count == 0 || rate_clocks - last_start > PHASE_GAP) begin
        if (phase_count < RATE_PHASES) phase_count++;
        phase_first[phase_count - 1]       = rate_clocks;
        phase_values[phase_count - 1]      = 0;
        phase_flowing[phase_count - 1]     = 0;
        phase_busy[phase_count - 1]        = 0;
        phase_codes_first[phase_count - 1] = engine_codes;
        phase_busy_peak[phase_count - 1]   = 0;
        phase_rx_peak[phase_count - 1][0]  = 0;
        phase_rx_peak[phase_count - 1][1]  = 0;
      end
      last_start = rate_clocks;
    end
    if (phase_count > 0 && rate_clocks - last_start <= PHASE_GAP) begin
      int n;
      n = phase_count - 1;
      if (engine_start) begin
        phase_values[n]++;
        phase_last[n] = rate_clocks;
      end
      if (dictionary_flowing) begin
        phase_flowing[n]++;
        phase_busy[n] += busy;
      end
      phase_codes_last[n] = engine_codes;
      if (busy > phase_busy_peak[n]) phase_busy_peak[n] = busy;
      for (int p = 0; p < 2; p++)
        if (int'(rx_fill[p]) > phase_rx_peak[n][p]) phase_rx_peak[n][p] = rx_fill[p];
    end

    // translation lanes
    for (int k = 0; k < TRANSLATE_LANES; k++) begin
      if (lane_busy[k]) begin
        int n;
        if (!lane_busy_before[k]) begin
          if (lane_phase_count[k] == 0 || rate_clocks - lane_last_busy[k] > PHASE_GAP) begin
            if (lane_phase_count[k] < RATE_PHASES) lane_phase_count[k]++;
            lane_phase_first[k][lane_phase_count[k] - 1] = rate_clocks;
            lane_phase_busy[k][lane_phase_count[k] - 1]  = 0;
            lane_phase_pages[k][lane_phase_count[k] - 1] = 0;
          end
          n = lane_phase_count[k] - 1;
          lane_phase_held[k][n]  = lane_phase_busy[k][n];
          lane_phase_start[k][n] = rate_clocks;
          lane_phase_pages[k][n]++;
        end
        n = lane_phase_count[k] - 1;
        lane_phase_busy[k][n]++;
        lane_busy_clocks[k]++;
        lane_last_busy[k] = rate_clocks;
      end
      lane_busy_before[k] = lane_busy[k];
    end

    // one line a fragment
    if (sequence_streaming && !streaming_before) begin
      fragment_first   = rate_clocks;
      fragment_values  = 0;
      fragment_busy    = 0;
      fragment_codes   = engine_codes;
      fragment_port    = sequence_owner;
      fragment_rx_fill = rx_fill[sequence_owner];
    end
    if (sequence_streaming) begin
      fragment_busy += busy;
      if (sequence_take) fragment_values++;
    end
    if (!sequence_streaming && streaming_before)
      $fdisplay(fragment_file, "%0d,%0d,%0d,%0d,%0d,%.2f,%0d", fragment_port, fragment_first,
                rate_clocks - fragment_first, fragment_values, fragment_codes,
                real'(fragment_busy) / real'(rate_clocks - fragment_first), fragment_rx_fill);
    streaming_before = sequence_streaming;
  end

  // ===========================================================================
  // Record
  // ===========================================================================
  function automatic real ratio(input longint numerator, input longint denominator);
    return denominator == 0 ? 0.0 : real'(numerator) / real'(denominator);
  endfunction

  task automatic write_translation_record(input integer file);
    int listed;
    $fdisplay(file, "  \"translation\": {");
    $fdisplay(file, "    \"busy_clocks\": [%0d, %0d, %0d, %0d],", lane_busy_clocks[0],
              lane_busy_clocks[1], lane_busy_clocks[2], lane_busy_clocks[3]);
    $fdisplay(file, "    \"load_run\": [%.4f, %.4f, %.4f, %.4f],",
              ratio(lane_busy_clocks[0], rate_clocks), ratio(lane_busy_clocks[1], rate_clocks),
              ratio(lane_busy_clocks[2], rate_clocks), ratio(lane_busy_clocks[3], rate_clocks));
    $fdisplay(file, "    \"phases\": [");
    listed = 0;
    for (int k = 0; k < TRANSLATE_LANES; k++) listed += lane_phase_count[k];
    for (int k = 0; k < TRANSLATE_LANES; k++)
      for (int n = 0; n < lane_phase_count[k]; n++) begin
        longint period;
        period = lane_phase_start[k][n] - lane_phase_first[k][n];
        listed--;
        $fdisplay(file, "      {\"lane\": %0d, \"first_clock\": %0d, \"pages\": %0d, \"clocks\": %0d, \"busy\": %0d, \"busy_all\": %0d, \"load\": %.4f, \"clocks_per_page\": %.2f}%s",
                  k, lane_phase_first[k][n], lane_phase_pages[k][n], period,
                  lane_phase_held[k][n], lane_phase_busy[k][n],
                  ratio(lane_phase_held[k][n], period),
                  ratio(period, lane_phase_pages[k][n] - 1), listed > 0 ? "," : "");
      end
    $fdisplay(file, "    ]");
    $fdisplay(file, "  },");
  endtask

  task automatic write_rate_record();
    integer file;
    $fclose(fragment_file);
    file = $fopen({dump_name, "/rate.json"}, "w");
    if (file == 0) begin
      fail("cannot write rate.json");
      return;
    end
    $fdisplay(file, "{");
    $fdisplay(file, "  \"clocks\": %0d,", rate_clocks);
    $fdisplay(file, "  \"values_started\": %0d,", values_started);
    $fdisplay(file, "  \"values_streamed\": %0d,", values_streamed);
    $fdisplay(file, "  \"flowing_clocks\": %0d,", flowing_clocks);
    $fdisplay(file, "  \"streaming_clocks\": %0d,", streaming_clocks);
    $fdisplay(file, "  \"waiting_clocks\": %0d,", waiting_clocks);
    $fdisplay(file, "  \"values_per_flowing_clock\": %.4f,", ratio(values_started, flowing_clocks));
    $fdisplay(file, "  \"values_per_waiting_clock\": %.4f,", ratio(values_started, waiting_clocks));
    $fdisplay(file, "  \"blocked\": {\"lock\": %0d, \"queue\": %0d, \"lane\": %0d, \"clear\": %0d},",
              blocked_lock, blocked_queue, blocked_lane, blocked_clear);
    $fdisplay(file, "  \"busy_mean\": %.3f,", ratio(busy_sum, rate_clocks));
    $fdisplay(file, "  \"busy_mean_flowing\": %.3f,", ratio(busy_flowing_sum, flowing_clocks));
    $fdisplay(file, "  \"busy_peak\": %0d,", busy_peak);
    $fdisplay(file, "  \"all_busy_clocks\": %0d,", all_busy_clocks);
    $fdisplay(file, "  \"walk_clocks_mean\": %.2f,", ratio(busy_sum, values_started));
    $fwrite(file, "  \"busy_histogram\": [");
    for (int n = 0; n <= RATE_CONTEXTS; n++)
      $fwrite(file, "%0d%s", busy_histogram[n], n < RATE_CONTEXTS ? ", " : "],\n");
    $fdisplay(file, "  \"rx_fill_peak\": [%0d, %0d],", rx_fill_peak[0], rx_fill_peak[1]);
    $fdisplay(file, "  \"rx_frames_pending_peak\": [%0d, %0d],", pending_peak[0], pending_peak[1]);
    $fdisplay(file, "  \"tx_fill_peak\": [%0d, %0d],", tx_fill_peak[0], tx_fill_peak[1]);
    $fdisplay(file, "  \"pause_request_clocks\": [%0d, %0d],",
              pause_request_clocks[0], pause_request_clocks[1]);
    write_translation_record(file);
    $fdisplay(file, "  \"snapshot_send\": {\"span\": %s, \"from_copy\": %s, \"broken\": %0d},",
              send_summary(send_span), send_summary(send_from_copy), sends_broken);
    $fdisplay(file, "  \"phases\": [");
    for (int n = 0; n < phase_count; n++) begin
      longint clocks;
      clocks = phase_last[n] - phase_first[n] + 1;
      $fdisplay(file, "    {\"first_clock\": %0d, \"clocks\": %0d, \"values\": %0d, \"flowing\": %0d, \"values_per_clock\": %.4f, \"values_per_flowing_clock\": %.4f, \"busy_mean_flowing\": %.3f, \"busy_peak\": %0d, \"codes_first\": %0d, \"codes_last\": %0d, \"rx_fill_peak\": [%0d, %0d]}%s",
                phase_first[n], clocks, phase_values[n], phase_flowing[n],
                ratio(phase_values[n], clocks), ratio(phase_values[n], phase_flowing[n]),
                ratio(phase_busy[n], phase_flowing[n]), phase_busy_peak[n],
                phase_codes_first[n], phase_codes_last[n],
                phase_rx_peak[n][0], phase_rx_peak[n][1], n + 1 < phase_count ? "," : "");
    end
    $fdisplay(file, "  ]");
    $fdisplay(file, "}");
    $fclose(file);
  endtask
