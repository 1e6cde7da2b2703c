// -----------------------------------------------------------------------------
// tb_sequencer.sv : self-checking testbench of hy_sequencer
// -----------------------------------------------------------------------------

module tb_sequencer;

  import hythe_pkg::*;
  import hy_core_pkg::KIND_COLUMN_RESET;
  import hy_core_pkg::KIND_FRAGMENT;

  // ===========================================================================
  // Clock, reset and DUT
  // ===========================================================================
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #10 clk = ~clk;

  logic [1:0]             rx_valid;
  rx_word_t [1:0]         rx_word;
  logic [1:0]             rx_ready;
  logic [1:0]             port_reset_request;
  logic [1:0]             tx_ready;
  logic [1:0]             tx_space;
  logic [1:0]             tx_write;
  logic [1:0][31:0]       tx_data;
  logic [1:0]             tx_header_write;
  logic [1:0][1:0]        tx_header_index;
  logic [1:0][31:0]       tx_header_data;
  logic [1:0]             tx_commit;
  logic [1:0][10:0]       tx_length;
  logic                   dispatch_valid;
  dispatch_t              dispatch;
  logic                   dispatch_ready;
  logic                   retire_valid;
  retire_t                retire;
  logic                   clear_start;
  engine_status_t         engine_status;
  trace_event_t           trace_dispatch;
  trace_event_t           trace_insert;
  trace_event_t           trace_page;
  sequencer_status_t      status;

  int capacity      = TABLE_SLOTS;
  int latency_max   = 30;
  int stall_percent = 10;
  int gap_percent   = 20;
  int tx_percent    = 0;
  int clear_clocks  = 64;

  hy_sequencer dut (
    .clk_core           (clk),
    .reset_n            (reset_n),
    .rx_valid           (rx_valid),
    .rx_word            (rx_word),
    .rx_ready           (rx_ready),
    .port_reset_request (port_reset_request),
    .tx_ready           (tx_ready),
    .tx_space           (tx_space),
    .tx_write           (tx_write),
    .tx_data            (tx_data),
    .tx_header_write    (tx_header_write),
    .tx_header_index    (tx_header_index),
    .tx_header_data     (tx_header_data),
    .tx_commit          (tx_commit),
    .tx_length          (tx_length),
    .dispatch_valid     (dispatch_valid),
    .dispatch           (dispatch),
    .dispatch_ready     (dispatch_ready),
    .retire_valid       (retire_valid),
    .retire             (retire),
    .clear_start        (clear_start),
    .engine_status      (engine_status),
    .trace_dispatch     (trace_dispatch),
    .trace_insert       (trace_insert),
    .trace_page         (trace_page),
    .status             (status)
  );

  hy_engine_standin engine (
    .clk            (clk),
    .reset_n        (reset_n),
    .dispatch_valid (dispatch_valid),
    .dispatch       (dispatch),
    .dispatch_ready (dispatch_ready),
    .retire_valid   (retire_valid),
    .retire         (retire),
    .clear_start    (clear_start),
    .status         (engine_status),
    .capacity       (capacity),
    .latency_max    (latency_max),
    .stall_percent  (stall_percent),
    .clear_clocks   (clear_clocks)
  );

  // ===========================================================================
  // Requests
  // ===========================================================================
  class Request;
    logic [15:0] magic       = PAGE_MAGIC;
    logic [7:0]  version     = PAGE_VERSION;
    logic [7:0]  page_type;
    logic [31:0] row_group;
    logic [15:0] index;
    logic [15:0] first_local;
    logic [15:0] count;
    logic [15:0] dict_size;
    logic [7:0]  flags;
    logic [63:0] values [$];
    logic [15:0] codes [$];
    int          length_change = 0;
    logic [7:0]  fill_byte     = 8'h00;
    bit          dropped       = 0;
    longint      start_cycle   = -1;
  endclass

  typedef struct {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [10:0] length;
    Request      owner;
  } beat_t;

  beat_t  rx_queue [2][$];
  Request expected [2][$];

  longint cycle = 0;
  int     errors = 0;
  int     replies [2];
  int     expect_bad [2];
  int     expect_failed [2];
  int     dispatch_replies = 0;
  int     last_number [2] = '{-1, -1};
  bit     number_seen [int];
  int     rate_limit = 0;
  int     page_cycles_max = 0;
  logic [31:0] expect_data_trace [2][$];
  logic [31:0] expect_group_trace [2][$];
  int     insert_traces = 0;
  int     dispatch_traces = 0;
  int     status_seen [int];
  logic [7:0] last_status [2];
  bit     outcomes [logic [7:0]];
  bit     dispatch_rate = 0;
  int     dispatch_gaps = 0;
  longint last_dispatch = 0;
  bit     fragment_open = 0;
  int     dispatch_switches = 0;
  bit     flush_rx = 0;
  bit     retire_seen = 0;
  retire_t retire_last;
  logic [31:0] dispatch_words [int];
  logic   last_dispatch_port = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  function automatic void send(input int port, input Request request);
    logic [7:0] bytes [$];
    int length;
    int words;
    bytes = {request.magic[15:8], request.magic[7:0], request.version, request.page_type,
             request.row_group[31:24], request.row_group[23:16], request.row_group[15:8],
             request.row_group[7:0], request.index[15:8], request.index[7:0],
             request.first_local[15:8], request.first_local[7:0], request.count[15:8],
             request.count[7:0], request.dict_size[15:8], request.dict_size[7:0],
             8'h12, 8'h34, 8'h56, 8'h78, request.flags, 8'h00, 8'h00, 8'h00};
    foreach (request.values[i])
      for (int b = 7; b >= 0; b--) bytes.push_back(request.values[i][b*8 +: 8]);
    foreach (request.codes[i]) begin
      bytes.push_back(request.codes[i][15:8]);
      bytes.push_back(request.codes[i][7:0]);
    end
    length = bytes.size() + request.length_change;
    while (bytes.size() > length) void'(bytes.pop_back());
    while (bytes.size() < length) bytes.push_back(request.fill_byte);
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      beat_t beat;
      beat.data = '0;
      for (int b = 0; b < 8; b++)
        if (w * 8 + b < length) beat.data[63 - b*8 -: 8] = bytes[w*8 + b];
      beat.sop    = w == 0;
      beat.eop    = w == words - 1;
      beat.length = 11'(length);
      beat.owner  = request;
      rx_queue[port].push_back(beat);
    end
    if (request.dropped) expect_bad[port]++;
    else                 expected[port].push_back(request);
  endfunction

  // ===========================================================================
  // Receive drivers
  // ===========================================================================
  always @(posedge clk) begin
    cycle++;
    if (!reset_n && (rx_ready != 2'b00 || tx_write != 2'b00 || tx_header_write != 2'b00 ||
                     tx_commit != 2'b00 || dispatch_valid || clear_start))
      fail("transfer while in reset");
    for (int port = 0; port < 2; port++) begin
      if (rx_valid[port] && rx_ready[port]) begin
        beat_t beat;
        beat = rx_queue[port].pop_front();
        if (beat.sop) begin
          beat.owner.start_cycle = cycle;
          if (!(tx_ready[port] && tx_space[port]))
            fail($sformatf("port %0d page started without transmit room", port));
        end
      end
      // a word once offered stays until it is taken
      if (flush_rx) begin
        rx_valid[port] <= 1'b0;
      end else if (!rx_valid[port] || rx_ready[port]) begin
        if (rx_queue[port].size() != 0 && $urandom_range(99, 0) >= gap_percent) begin
          rx_valid[port] <= 1'b1;
          rx_word[port]  <= '{data: rx_queue[port][0].data, sop: rx_queue[port][0].sop,
                              eop: rx_queue[port][0].eop, length: rx_queue[port][0].length};
        end else begin
          rx_valid[port] <= 1'b0;
        end
      end
      tx_ready[port] <= 1'b1;
      tx_space[port] <= $urandom_range(99, 0) >= tx_percent;
    end
  end

  // ===========================================================================
  // Reference records
  // ===========================================================================
  typedef struct {
    bit          valid;
    logic [31:0] row_group;
    int          dict_size;
    int          received;
    int          next_index;
    int          next_local;
    bit          last_seen;
    logic [7:0]  status;
    int          remap [REMAP_ENTRIES];
  } record_t;

  record_t build_model [2];
  record_t active_model [2];

  // Column and port resets wait here, by trace position, until the record
  // model reaches the request or swap that the trace places after them.
  typedef struct {
    longint position;
    bit     column;
  } reset_event_t;

  reset_event_t pending_resets [2][$];
  longint       trace_position = 0;
  longint       dispatch_position [int];
  longint       swap_position [2][$];

  function automatic bit complete(input record_t record);
    return record.last_seen && record.received == record.dict_size;
  endfunction

  function automatic void fail_build(input int port, input logic [7:0] code);
    if (build_model[port].valid && build_model[port].status == STATUS_OK) begin
      build_model[port].status = code;
      expect_failed[port]++;
    end
  endfunction

  function automatic void apply_resets(input int port, input longint limit);
    while (pending_resets[port].size() != 0 && pending_resets[port][0].position < limit) begin
      if (!complete(build_model[port]))
        fail_build(port, pending_resets[port][0].column ? STATUS_COLUMN_RESET : STATUS_PORT_RESET);
      void'(pending_resets[port].pop_front());
    end
  endfunction

  function automatic bit bad_request(input Request request, input int length);
    bit bad;
    bad = request.version != PAGE_VERSION || !(request.page_type inside {8'h01, 8'h02, 8'h03});
    if (request.page_type == PAGE_DICT)
      bad |= request.count == 0 || request.count > MAX_DICT_VALUES || request.dict_size == 0 ||
             request.dict_size > REMAP_ENTRIES ||
             int'(request.first_local) + int'(request.count) > int'(request.dict_size) ||
             length < 24 + 8 * int'(request.count);
    if (request.page_type == PAGE_DATA)
      bad |= request.count == 0 || request.count > MAX_DATA_CODES ||
             length < 24 + 2 * int'(request.count);
    return bad;
  endfunction

  // ===========================================================================
  // Reply checker
  // ===========================================================================
  logic [31:0] reply_header [2][4];
  logic [31:0] reply_words  [2][$];

  task automatic check_reply(input int port, input int length);
    Request     request;
    logic [7:0] status_code;
    logic [31:0] info;
    logic [15:0] codes [$];
    int          request_length;
    int          number;
    string       name;

    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d unexpected reply", port));
      return;
    end
    request = expected[port].pop_front();
    name = $sformatf("port %0d type %0h rg %0h index %0d", port, request.page_type,
                     request.row_group, request.index);
    request_length = 24 + 8 * request.values.size() + 2 * request.codes.size() + request.length_change;

    // resets traced up to this dispatch
    if (request.page_type inside {PAGE_DICT, PAGE_COLUMN_RESET} &&
        !bad_request(request, request_length)) begin
      number = int'(reply_header[port][3]);
      if (dispatch_position.exists(number))
        apply_resets(port, dispatch_position[number] + longint'(request.page_type == PAGE_COLUMN_RESET));
      else
        fail($sformatf("%s has no DISPATCH word for number %0d", name, number));
    end
    status_code = STATUS_OK;
    info = 0;

    if (bad_request(request, request_length)) begin
      status_code = STATUS_BAD_PAGE;
      expect_bad[port]++;
    end else if (request.page_type == PAGE_COLUMN_RESET) begin
      info = reply_header[port][3];
      dispatch_replies++;
    end else if (request.page_type == PAGE_DICT) begin
      bit follows;
      info = reply_header[port][3];
      dispatch_replies++;
      follows = build_model[port].valid && !build_model[port].last_seen &&
                build_model[port].row_group == request.row_group &&
                build_model[port].next_index == int'(request.index) &&
                build_model[port].next_local == int'(request.first_local) &&
                build_model[port].dict_size == int'(request.dict_size);
      if (request.index == 0 || (!follows && build_model[port].row_group != request.row_group) ||
          (!follows && !build_model[port].valid)) begin
        build_model[port].valid      = 1;
        build_model[port].row_group  = request.row_group;
        build_model[port].dict_size  = request.dict_size;
        build_model[port].received   = request.count;
        build_model[port].next_index = request.index + 1;
        build_model[port].next_local = request.first_local + request.count;
        build_model[port].last_seen  = request.flags[0];
        build_model[port].status     = STATUS_OK;
        if (request.index != 0 || request.first_local != 0) fail_build(port, STATUS_FRAGMENT_GAP);
      end else if (follows) begin
        build_model[port].next_index++;
        build_model[port].next_local += request.count;
        build_model[port].received   += request.count;
        build_model[port].last_seen   = request.flags[0];
      end else begin
        fail_build(port, STATUS_FRAGMENT_GAP);
      end
      for (int i = 0; i < request.count; i++) begin
        logic [63:0] logged_value;
        int          logged_local;
        logic        logged_last;
        int          logged_code;
        outcome_e    logged_outcome;
        if (engine.retire_log[port].size() == 0) begin
          fail({name, " retirement missing"});
          break;
        end
        logged_value   = engine.retire_log[port][0].value;
        logged_local   = engine.retire_log[port][0].local_index;
        logged_last    = engine.retire_log[port][0].last;
        logged_code    = engine.retire_log[port][0].code;
        logged_outcome = engine.retire_log[port][0].outcome;
        void'(engine.retire_log[port].pop_front());
        if (logged_value != request.values[i] ||
            logged_local != int'(request.first_local) + i ||
            logged_last != (i == request.count - 1))
          fail($sformatf("%s value %0d dispatched as %h local %0d last %0b", name, i,
                         logged_value, logged_local, logged_last));
        codes.push_back(16'(logged_code));
        build_model[port].remap[request.first_local + i] = logged_code;
        case (logged_outcome)
          OUTCOME_TABLE_FULL: fail_build(port, STATUS_TABLE_FULL);
          OUTCOME_ECC_ERROR:  fail_build(port, STATUS_ECC_ERROR);
          OUTCOME_WALK_LIMIT: fail_build(port, STATUS_WALK_LIMIT);
          default: ;
        endcase
      end
      status_code = build_model[port].status;

      // A port reset traced after this fragment still reaches its reply when
      // the fragment's values retire after the reset.
      if (reply_header[port][0][7:0] == STATUS_PORT_RESET && status_code == STATUS_OK &&
          pending_resets[port].size() != 0 && !pending_resets[port][0].column) begin
        apply_resets(port, pending_resets[port][0].position + 1);
        status_code = build_model[port].status;
      end
    end else begin
      int misses;
      if (build_model[port].valid && build_model[port].row_group == request.row_group) begin
        if (swap_position[port].size() == 0) fail({name, " swap has no ROW_GROUP word"});
        else                                 apply_resets(port, swap_position[port].pop_front());
        active_model[port] = build_model[port];
        build_model[port].valid = 0;
        if (active_model[port].status == STATUS_OK && !complete(active_model[port])) begin
          active_model[port].status = STATUS_DICT_INCOMPLETE;
          expect_failed[port]++;
        end
        expect_group_trace[port].push_back({1'(port), active_model[port].status[6:0],
                                            active_model[port].row_group[23:0]});
      end
      misses = 0;
      if (!active_model[port].valid || active_model[port].row_group != request.row_group) begin
        status_code = STATUS_NO_REMAP;
        codes = request.codes;
      end else if (active_model[port].status != STATUS_OK) begin
        status_code = active_model[port].status;
        codes = request.codes;
      end else begin
        foreach (request.codes[i])
          if (int'(request.codes[i]) < active_model[port].dict_size) begin
            codes.push_back(16'(active_model[port].remap[request.codes[i]]));
          end else begin
            codes.push_back(CODE_NONE);
            misses++;
          end
        status_code = misses != 0 ? STATUS_OUT_OF_RANGE : STATUS_OK;
        info = misses;
      end
      if (request.codes.size() == MAX_DATA_CODES && rate_limit != 0) begin
        int taken;
        taken = int'(cycle - request.start_cycle);
        if (taken > page_cycles_max) page_cycles_max = taken;
        if (taken >= rate_limit)
          fail($sformatf("%s took %0d clocks, limit %0d", name, taken, rate_limit));
      end
    end

    if (request.page_type == PAGE_DATA)
      expect_data_trace[port].push_back({1'(port), status_code[6:0], 8'h00, request.index});

    // header and payload
    if (reply_header[port][0] != {PAGE_MAGIC, request.page_type | PAGE_REPLY_FLAG, status_code})
      fail($sformatf("%s header 0 %h, status expected %h", name, reply_header[port][0], status_code));
    if (reply_header[port][1] != request.row_group)
      fail($sformatf("%s header 1 %h", name, reply_header[port][1]));
    if (reply_header[port][2] != {request.index, 16'(codes.size())})
      fail($sformatf("%s header 2 %h, count expected %0d", name, reply_header[port][2], codes.size()));
    if (reply_header[port][3] != info)
      fail($sformatf("%s header 3 %h, info expected %h", name, reply_header[port][3], info));
    if (request.page_type inside {PAGE_DICT, PAGE_COLUMN_RESET} && status_code != STATUS_BAD_PAGE) begin
      if (number_seen.exists(int'(info)) || int'(info) <= last_number[port])
        fail($sformatf("%s dispatch number %0d out of order", name, info));
      number_seen[int'(info)] = 1;
      if (!dispatch_words.exists(int'(info[15:0])) ||
          dispatch_words[int'(info[15:0])] != {1'(port), request.page_type == PAGE_COLUMN_RESET ? 3'd1 : 3'd0,
                                               request.page_type == PAGE_COLUMN_RESET ? 12'd0 : request.index[11:0],
                                               info[15:0]})
        fail($sformatf("%s DISPATCH word missing or wrong", name));
      last_number[port] = int'(info);
    end
    if (length != 16 + 2 * codes.size())
      fail($sformatf("%s length %0d", name, length));
    if (reply_words[port].size() != (codes.size() + 1) / 2)
      fail($sformatf("%s %0d payload words", name, reply_words[port].size()));
    else
      foreach (codes[i]) begin
        logic [15:0] got;
        got = i % 2 == 0 ? reply_words[port][i/2][31:16] : reply_words[port][i/2][15:0];
        if (got != codes[i])
          fail($sformatf("%s code %0d is %h, expected %h", name, i, got, codes[i]));
      end
    last_status[port] = reply_header[port][0][7:0];
    if (status_seen.exists(int'(status_code))) status_seen[int'(status_code)]++;
    else                                        status_seen[int'(status_code)] = 1;
    replies[port]++;
  endtask

  // ===========================================================================
  // Transmit and trace monitors
  // ===========================================================================
  logic [31:0] trace_data [2][$];
  logic [31:0] trace_group [2][$];
  logic [1:0]  reset_request_last = '0;
  logic [1:0]  reset_word_due     = '0;

  always @(posedge clk)
    if (reset_n) begin
      for (int port = 0; port < 2; port++) begin
        if (tx_write[port]) reply_words[port].push_back(tx_data[port]);
        if (tx_header_write[port]) reply_header[port][tx_header_index[port]] = tx_header_data[port];
        if (tx_commit[port]) begin
          check_reply(port, int'(tx_length[port]));
          reply_words[port].delete();
          reply_header[port] = '{default: 'x};
        end
      end
      if (dispatch_valid && dispatch_ready) begin
        if (dispatch_rate && fragment_open && cycle != last_dispatch + 1) dispatch_gaps++;
        fragment_open = !dispatch.last;
        last_dispatch = cycle;
      end
      if (trace_insert.valid != retire_seen ||
          (retire_seen && trace_insert.payload != {retire_last.outcome, retire_last.port, 2'b00,
                                                   retire_last.local_index,
                                                   retire_last.outcome inside {OUTCOME_FOUND, OUTCOME_INSERTED} ?
                                                   retire_last.code : 14'd0}))
        fail($sformatf("INSERT word %h does not match the retirement", trace_insert.payload));
      retire_seen = retire_valid;
      retire_last = retire;
      if (trace_insert.valid) insert_traces++;

      // Words of one clock are placed as the host trace merge takes them:
      // DISPATCH, INSERT, page word, then the port reset words. A port
      // writes its port reset word one clock after port_reset_request rises.
      if (trace_dispatch.valid) begin
        dispatch_words[int'(trace_dispatch.payload[15:0])] = trace_dispatch.payload;
        dispatch_position[int'(trace_dispatch.payload[15:0])] = trace_position;
        if (trace_dispatch.payload[30:28] == KIND_COLUMN_RESET)
          for (int port = 0; port < 2; port++)
            pending_resets[port].push_back('{position: trace_position, column: 1'b1});
        if (dispatch_traces != 0 && trace_dispatch.payload[31] != last_dispatch_port)
          dispatch_switches++;
        last_dispatch_port = trace_dispatch.payload[31];
        dispatch_traces++;
        trace_position++;
      end
      if (trace_insert.valid) trace_position++;
      if (trace_page.valid && trace_page.kind == TRACE_DATA_PAGE)
        trace_data[trace_page.payload[31]].push_back(trace_page.payload);
      if (trace_page.valid && trace_page.kind == TRACE_ROW_GROUP) begin
        trace_group[trace_page.payload[31]].push_back(trace_page.payload);
        swap_position[trace_page.payload[31]].push_back(trace_position);
      end
      if (trace_page.valid) trace_position++;
      for (int port = 0; port < 2; port++)
        if (reset_word_due[port]) begin
          pending_resets[port].push_back('{position: trace_position, column: 1'b0});
          trace_position++;
        end
      reset_word_due     = port_reset_request & ~reset_request_last;
      reset_request_last = port_reset_request;
    end else begin
      retire_seen        = 0;
      reset_word_due     = '0;
      reset_request_last = port_reset_request;
    end

  // ===========================================================================
  // Alignments that the grant phases must reach
  // ===========================================================================
  logic [1:0] lane_swaps;
  logic [1:0] swaps_last       = '0;
  logic [1:0] swaps_before     = '0;
  logic [1:0] resets_last      = '0;
  logic [1:0] reset_after_swap = '0;
  logic [1:0] reset_next       = '0;
  logic [1:0] reset_rise;
  logic       column_request;
  int         swap_then_column  = 0;
  int         reset_at_fragment = 0;
  int         reset_at_column   = 0;
  int         reset_in_clear    = 0;
  int         swap_beside_word [2][2] = '{'{0, 0}, '{0, 0}};

  assign lane_swaps     = {dut.g_port[1].page.lane_swap, dut.g_port[0].page.lane_swap};
  assign reset_rise     = port_reset_request & ~resets_last;
  assign column_request = dut.request_valid[1] && dut.request_kind[1] == KIND_COLUMN_RESET;

  always @(posedge clk)
    if (reset_n) begin
      if (swaps_last[0] && column_request) swap_then_column++;
      if (reset_rise[0] && dut.request_valid[0] && dut.request_kind[0] == KIND_FRAGMENT)
        reset_at_fragment++;
      if (reset_rise[0] && column_request) reset_at_column++;
      if (reset_rise[0] && dut.column_pending && engine_status.clear_busy) reset_in_clear++;
      for (int port = 0; port < 2; port++)
        if (swaps_last[port] && reset_rise[port]) begin
          if (dut.trace_valid[1 - port]) swap_beside_word[port][0]++;
          if (swaps_last[1 - port] || swaps_before[1 - port]) swap_beside_word[port][1]++;
        end
      swaps_before = swaps_last;
      swaps_last   = lane_swaps;
      resets_last  = port_reset_request;
    end else begin
      swaps_before = '0;
      swaps_last   = '0;
      resets_last  = port_reset_request;
    end

  // port reset in the clock after the next swap of its port
  always @(negedge clk)
    for (int port = 0; port < 2; port++)
      if (reset_next[port]) begin
        port_reset_request[port] = 1'b1;
        reset_next[port]         = 1'b0;
      end else if (reset_after_swap[port] && lane_swaps[port]) begin
        reset_after_swap[port] = 1'b0;
        reset_next[port]       = 1'b1;
      end

  // ===========================================================================
  // Page builders
  // ===========================================================================
  logic [63:0] pool [$];

  function automatic logic [63:0] fresh_value();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    if (value[63:48] inside {16'hECC0, 16'hDEAD}) value[63] = ~value[63];
    return value;
  endfunction

  function automatic Request fragment(input logic [31:0] row_group, input int index,
                                      input int first_local, input int dict_size,
                                      input logic [63:0] values [$], input bit last);
    Request request = new();
    request.page_type   = PAGE_DICT;
    request.row_group   = row_group;
    request.index       = 16'(index);
    request.first_local = 16'(first_local);
    request.count       = 16'(values.size());
    request.dict_size   = 16'(dict_size);
    request.flags       = last ? FLAG_LAST : 8'h00;
    request.values      = values;
    return request;
  endfunction

  function automatic Request data_page(input logic [31:0] row_group, input int index,
                                       input logic [15:0] codes [$]);
    Request request = new();
    request.page_type   = PAGE_DATA;
    request.row_group   = row_group;
    request.index       = 16'(index);
    request.first_local = 16'd0;
    request.count       = 16'(codes.size());
    request.dict_size   = 16'd0;
    request.flags       = 8'h00;
    request.codes       = codes;
    return request;
  endfunction

  function automatic Request column_reset();
    Request request = new();
    request.page_type   = PAGE_COLUMN_RESET;
    request.row_group   = '0;
    request.index       = '0;
    request.first_local = '0;
    request.count       = '0;
    request.dict_size   = '0;
    request.flags       = '0;
    return request;
  endfunction

  // dictionary of a row group, split into fragments, with some values shared
  function automatic void send_dictionary(input int port, input logic [31:0] row_group,
                                          input int size, input int split);
    logic [63:0] values [$];
    for (int i = 0; i < size; i++) begin
      logic [63:0] value;
      if (pool.size() != 0 && $urandom_range(3, 0) == 0) value = pool[$urandom_range(pool.size() - 1, 0)];
      else begin
        value = fresh_value();
        pool.push_back(value);
      end
      values.push_back(value);
    end
    for (int first = 0, index = 0; first < size; first += split, index++) begin
      logic [63:0] part [$];
      int count;
      count = size - first < split ? size - first : split;
      for (int i = 0; i < count; i++) part.push_back(values[first + i]);
      send(port, fragment(row_group, index, first, size, part, first + count == size));
    end
  endfunction

  // tail adds that many 0xFF bytes after the last code
  function automatic void send_data(input int port, input logic [31:0] row_group, input int index,
                                    input int count, input int range, input int wild,
                                    input int tail = 0);
    logic [15:0] codes [$];
    Request      request;
    for (int i = 0; i < count; i++) codes.push_back(16'($urandom_range(range - 1, 0)));
    for (int i = 0; i < wild; i++) codes[$urandom_range(count - 1, 0)] = 16'($urandom_range(16'hFFFF, range));
    request               = data_page(row_group, index, codes);
    request.length_change = tail;
    request.fill_byte     = 8'hFF;
    send(port, request);
  endfunction

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (expected[0].size() == 0 && expected[1].size() == 0 &&
          rx_queue[0].size() == 0 && rx_queue[1].size() == 0) quiet++;
      else quiet = 0;
    end
  endtask

  // ===========================================================================
  // Counters, trace and dispatch numbers
  // ===========================================================================
  task automatic check_counts();
    for (int port = 0; port < 2; port++) begin
      apply_resets(port, trace_position);
      if (status.pages_bad[port] != 32'(expect_bad[port]))
        fail($sformatf("port %0d pages_bad %0d, expected %0d", port, status.pages_bad[port], expect_bad[port]));
      if (status.row_groups_failed[port] != 32'(expect_failed[port]))
        fail($sformatf("port %0d row_groups_failed %0d, expected %0d", port,
                       status.row_groups_failed[port], expect_failed[port]));
      if (trace_data[port] != expect_data_trace[port])
        fail($sformatf("port %0d DATA_PAGE trace differs (%0d words, %0d expected)", port,
                       trace_data[port].size(), expect_data_trace[port].size()));
      if (trace_group[port] != expect_group_trace[port])
        fail($sformatf("port %0d ROW_GROUP trace differs (%0d words, %0d expected)", port,
                       trace_group[port].size(), expect_group_trace[port].size()));
      if (engine.retire_log[port].size() != 0) fail($sformatf("port %0d retirements left over", port));
    end
    if (status.dispatch_count != 32'(dispatch_replies))
      fail($sformatf("dispatch_count %0d, expected %0d", status.dispatch_count, dispatch_replies));
    if (dispatch_traces != dispatch_replies)
      fail($sformatf("%0d DISPATCH words, expected %0d", dispatch_traces, dispatch_replies));
    for (int number = 0; number < dispatch_replies; number++)
      if (!number_seen.exists(number)) fail($sformatf("dispatch number %0d missing", number));
  endtask

  task automatic forget_traffic();
    for (int port = 0; port < 2; port++) begin
      rx_queue[port].delete();
      expected[port].delete();
      reply_words[port].delete();
      trace_data[port].delete();
      trace_group[port].delete();
      expect_data_trace[port].delete();
      expect_group_trace[port].delete();
      build_model[port].valid  = 0;
      active_model[port].valid = 0;
      pending_resets[port].delete();
      swap_position[port].delete();
      expect_bad[port]    = 0;
      expect_failed[port] = 0;
      last_number[port]   = -1;
    end
    number_seen.delete();
    dispatch_words.delete();
    dispatch_position.delete();
    dispatch_replies = 0;
    dispatch_traces  = 0;
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================
  initial begin
    int seed;
    int switches_before;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rx_valid           = '0;
    rx_word            = '0;
    tx_ready           = '0;
    tx_space           = '0;
    port_reset_request = '0;
    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    repeat (5) @(posedge clk);

    // ordinary traffic, both ports
    $display("phase: ordinary traffic");
    for (int group = 0; group < 6; group++)
      for (int port = 0; port < 2; port++) begin
        int size;
        size = $urandom_range(400, 1);
        send_dictionary(port, 32'h100 * (port + 1) + group, size, $urandom_range(181, 20));
        for (int page = 0; page < 3; page++)
          send_data(port, 32'h100 * (port + 1) + group, page, $urandom_range(300, 1), size, page == 2);
      end
    settle();

    // transmit room withheld
    $display("phase: transmit room withheld");
    tx_percent = 60;
    for (int port = 0; port < 2; port++) begin
      send_dictionary(port, 32'h200 + port, 50, 30);
      send_data(port, 32'h200 + port, 0, 77, 50, 0);
    end
    settle();
    tx_percent = 0;

    // full pages at line rate, late out-of-range code
    $display("phase: full pages at line rate");
    gap_percent   = 0;
    stall_percent = 0;
    latency_max   = 26;
    dispatch_rate = 1;
    for (int port = 0; port < 2; port++) send_dictionary(port, 32'h300 + port, 4096, 181);
    settle();
    dispatch_rate = 0;
    if (dispatch_gaps != 0) fail($sformatf("%0d gaps inside fragments at full rate", dispatch_gaps));
    rate_limit = 615;
    for (int port = 0; port < 2; port++)
      for (int page = 0; page < 4; page++) begin
        logic [15:0] codes [$];
        for (int i = 0; i < MAX_DATA_CODES; i++) codes.push_back(16'($urandom_range(4095, 0)));
        if (page == 1) codes[MAX_DATA_CODES - 1] = 16'd4096;
        if (page == 3) codes[MAX_DATA_CODES - 1] = 16'hFFFF;
        send(port, data_page(32'h300 + port, page, codes));
      end
    settle();
    rate_limit    = 0;
    gap_percent   = 20;
    stall_percent = 10;
    latency_max   = 30;

    // Bytes after the last code of an odd count fill the slot of a code that
    // lane 1 does not look up. They must not count as out of range.
    $display("phase: bytes after the last code");
    for (int port = 0; port < 2; port++) begin
      send_dictionary(port, 32'hE00 + port, 100, 60);
      send_data(port, 32'hE00 + port, 0, 1, 100, 0, 2);
      send_data(port, 32'hE00 + port, 1, 3, 100, 0, 1);
      send_data(port, 32'hE00 + port, 2, 2, 100, 0, 5);
      send_data(port, 32'hE00 + port, 3, 5, 100, 0, 7);
      send_data(port, 32'hE00 + port, 4, 723, 100, 0, 1);
      send_data(port, 32'hE00 + port, 5, 7, 100, 1, 3);
    end
    settle();

    // malformed and dropped requests
    $display("phase: malformed requests");
    begin
      Request request;
      request = data_page(32'h400, 0, '{16'd1, 16'd2});   request.version = 8'h02;    send(0, request);
      request = data_page(32'h400, 1, '{16'd1});          request.page_type = 8'h07;  send(0, request);
      request = data_page(32'h400, 2, '{16'd1});          request.count = 16'd0;      send(0, request);
      request = data_page(32'h400, 3, '{16'd1});          request.count = 16'd725;    send(0, request);
      request = data_page(32'h400, 4, '{16'd1, 16'd2});   request.length_change = -1; send(0, request);
      request = fragment(32'h401, 0, 0, 0, '{64'd5}, 1);                             send(1, request);
      request = fragment(32'h401, 0, 0, 4097, '{64'd5}, 1);                          send(1, request);
      request = fragment(32'h401, 1, 4, 5, '{64'd5, 64'd6}, 1);                      send(1, request);
      request = fragment(32'h401, 0, 0, 2, '{64'd5, 64'd6}, 1); request.length_change = -8; send(1, request);
      request = fragment(32'h401, 0, 0, 200, '{64'd5}, 1); request.count = 16'd182;   send(1, request);
      request = data_page(32'h402, 0, '{16'd1});  request.magic = 16'h4855; request.dropped = 1; send(0, request);
      request = column_reset(); request.length_change = -1; request.dropped = 1;      send(1, request);
      request = data_page(32'h402, 0, '{16'd9});  request.length_change = -24; request.dropped = 1; send(0, request);
    end
    settle();

    // fragment rules and dictionary completeness
    $display("phase: fragment rules");
    begin
      logic [63:0] values [$];
      for (int i = 0; i < 30; i++) values.push_back(fresh_value());
      // missing fragment 1
      send(0, fragment(32'h500, 0, 0, 30, values[0:9], 0));
      send(0, fragment(32'h500, 2, 20, 30, values[20:29], 1));
      send_data(0, 32'h500, 0, 40, 30, 0);
      // wrong first local
      send(1, fragment(32'h501, 0, 0, 30, values[0:9], 0));
      send(1, fragment(32'h501, 1, 11, 30, values[11:19], 0));
      send_data(1, 32'h501, 0, 40, 30, 0);
      // other row group in the middle, then the old one continued
      send(0, fragment(32'h502, 0, 0, 30, values[0:9], 0));
      send(0, fragment(32'h503, 1, 10, 30, values[10:19], 0));
      send(0, fragment(32'h502, 1, 10, 30, values[10:19], 1));
      send_data(0, 32'h503, 0, 20, 30, 0);
      send_data(0, 32'h502, 0, 20, 30, 0);
      // no LAST fragment
      send(1, fragment(32'h504, 0, 0, 20, values[0:19], 0));
      send_data(1, 32'h504, 0, 20, 20, 0);
      // LAST before the dictionary size is reached
      send(1, fragment(32'h505, 0, 0, 25, values[0:19], 1));
      send_data(1, 32'h505, 0, 20, 20, 0);
      send_data(1, 32'h505, 1, 20, 20, 0);
      // no remap on this port, and a replaced build record
      send_data(0, 32'h501, 0, 10, 10, 0);
      send(0, fragment(32'h506, 0, 0, 10, values[0:9], 1));
      send(0, fragment(32'h507, 0, 0, 10, values[10:19], 1));
      send_data(0, 32'h506, 0, 10, 10, 0);
      send_data(0, 32'h507, 0, 10, 10, 2);
      send_data(0, 32'h502, 1, 10, 10, 0);
    end
    settle();

    // walk failures
    $display("phase: walk failures");
    begin
      logic [63:0] values [$];
      for (int i = 0; i < 12; i++) values.push_back(fresh_value());
      values[3] = {16'hECC0, 48'h1};
      send(0, fragment(32'h600, 0, 0, 12, values, 1));
      send_data(0, 32'h600, 0, 30, 12, 0);
      values[3] = fresh_value();
      values[7] = {16'hDEAD, 48'h2};
      send(1, fragment(32'h601, 0, 0, 12, values, 1));
      send_data(1, 32'h601, 0, 30, 12, 0);
    end
    settle();

    // full table, then a row group of values already present
    $display("phase: full table");
    begin
      logic [63:0] values [$];
      logic [63:0] known [$];
      capacity = engine.codes_used + 5;
      for (int i = 0; i < 20; i++) values.push_back(fresh_value());
      send(0, fragment(32'h700, 0, 0, 20, values, 1));
      send_data(0, 32'h700, 0, 20, 20, 0);
      for (int i = 0; i < 20; i++) known.push_back(pool[i]);
      send(1, fragment(32'h701, 0, 0, 20, known, 1));
      send_data(1, 32'h701, 0, 50, 20, 1);
      settle();
      capacity = TABLE_SLOTS;
    end

    // port reset with the dictionary open, and after it is complete
    $display("phase: port reset");
    begin
      logic [63:0] values [$];
      for (int i = 0; i < 40; i++) values.push_back(fresh_value());
      send(0, fragment(32'h800, 0, 0, 40, values[0:19], 0));
      send(1, fragment(32'h801, 0, 0, 20, values[0:19], 1));
      settle();
      port_reset_request = 2'b11;
      send(0, fragment(32'h800, 1, 20, 40, values[20:39], 1));
      send_data(0, 32'h800, 0, 30, 40, 0);
      send_data(1, 32'h801, 0, 30, 20, 0);
      repeat (50) @(posedge clk);
      port_reset_request = 2'b00;
      settle();
    end

    // column reset in the middle of a row group
    $display("phase: column reset");
    begin
      logic [63:0] values [$];
      for (int i = 0; i < 60; i++) values.push_back(fresh_value());
      send(0, fragment(32'h900, 0, 0, 60, values[0:29], 0));
      send(1, fragment(32'h901, 0, 0, 30, values[30:59], 1));
      settle();
      send(1, column_reset());
      settle();
      send(0, fragment(32'h900, 1, 30, 60, values[30:59], 1));
      send_data(0, 32'h900, 0, 30, 60, 0);
      send_data(1, 32'h901, 0, 30, 30, 0);
      settle();
      // a second reset with nothing open, then both ports build again
      send(1, column_reset());
      settle();
      send_dictionary(0, 32'h902, 100, 60);
      send_data(0, 32'h902, 0, 100, 100, 0);
      send_dictionary(1, 32'h903, 100, 60);
      send_data(1, 32'h903, 0, 100, 100, 0);
      settle();
    end

    // column reset beside dictionary traffic of the other port
    $display("phase: column reset with values in flight");
    for (int round = 0; round < 4; round++) begin
      int requester;
      requester = round % 2;
      for (int group = 0; group < 3; group++)
        send_dictionary(1 - requester, 32'hD00 + 16 * round + group, 400, 181);
      repeat ($urandom_range(600, 50)) @(posedge clk);
      send(requester, column_reset());
      settle();
      for (int group = 0; group < 3; group++)
        send_data(1 - requester, 32'hD00 + 16 * round + group, 0, 100, 400, 0);
      settle();
    end

    // remap swap of port 0 swept against a column reset of port 1
    $display("phase: swap beside a column reset");
    gap_percent   = 0;
    stall_percent = 0;
    latency_max   = 4;
    for (int offset = -6; offset <= 9; offset++) begin
      logic [63:0] values [$];
      logic [15:0] codes [$];
      values.delete();
      codes.delete();
      for (int i = 0; i < 10; i++) values.push_back(fresh_value());
      codes.push_back(16'd3);
      send(0, fragment(32'hE00 + 32'(offset + 6), 0, 0, 12, values, 0));
      settle();
      @(negedge clk);
      if (offset >= 0) send(0, data_page(32'hE00 + 32'(offset + 6), 0, codes));
      else             send(1, column_reset());
      repeat (offset < 0 ? -offset : offset) @(negedge clk);
      if (offset >= 0) send(1, column_reset());
      else             send(0, data_page(32'hE00 + 32'(offset + 6), 0, codes));
      settle();
      outcomes[last_status[0]] = 1;
    end
    if (swap_then_column == 0) fail("no column reset request met the clock after a swap");
    if (!(outcomes.exists(STATUS_DICT_INCOMPLETE) && outcomes.exists(STATUS_COLUMN_RESET)))
      fail("the swap sweep did not end on both sides of the column reset");
    outcomes.delete();

    // port reset of port 0 swept against a fragment of its own
    $display("phase: port reset beside a fragment");
    for (int offset = 0; offset < 12; offset++) begin
      logic [63:0] values [$];
      logic [15:0] codes [$];
      values.delete();
      codes.delete();
      for (int i = 0; i < 10; i++) values.push_back(fresh_value());
      codes.push_back(16'd2);
      @(negedge clk);
      send(0, fragment(32'hE60 + 32'(offset), 0, 0, 12, values, 0));
      repeat (offset) @(negedge clk);
      port_reset_request[0] = 1'b1;
      repeat (20) @(negedge clk);
      port_reset_request[0] = 1'b0;
      settle();
      send(0, data_page(32'hE60 + 32'(offset), 0, codes));
      settle();
      outcomes[last_status[0]] = 1;
    end
    if (reset_at_fragment == 0) fail("no port reset rose beside a fragment request of its port");
    if (!(outcomes.exists(STATUS_PORT_RESET) && outcomes.exists(STATUS_DICT_INCOMPLETE)))
      fail("the fragment sweep did not end on both sides of the port reset");
    outcomes.delete();

    // port reset of port 0 swept against a column reset of port 1
    $display("phase: port reset beside a column reset");
    for (int offset = 0; offset < 12; offset++) begin
      logic [63:0] values [$];
      logic [15:0] codes [$];
      values.delete();
      codes.delete();
      for (int i = 0; i < 10; i++) values.push_back(fresh_value());
      codes.push_back(16'd3);
      send(0, fragment(32'hE20 + 32'(offset), 0, 0, 12, values, 0));
      settle();
      @(negedge clk);
      send(1, column_reset());
      repeat (offset) @(negedge clk);
      port_reset_request[0] = 1'b1;
      repeat (20) @(negedge clk);
      port_reset_request[0] = 1'b0;
      settle();
      send(0, data_page(32'hE20 + 32'(offset), 0, codes));
      settle();
      outcomes[last_status[0]] = 1;
    end
    if (reset_at_column == 0) fail("no port reset rose beside a column reset request");
    if (!(outcomes.exists(STATUS_PORT_RESET) && outcomes.exists(STATUS_COLUMN_RESET)))
      fail("the port reset sweep did not end on both sides of the column reset");
    outcomes.delete();

    // port reset while a column reset clears, from either port
    $display("phase: port reset during a clear");
    clear_clocks   = 1024;
    reset_in_clear = 0;
    for (int requester = 1; requester >= 0; requester--) begin
      logic [63:0] values [$];
      logic [15:0] codes [$];
      values.delete();
      codes.delete();
      for (int i = 0; i < 30; i++) values.push_back(fresh_value());
      codes.push_back(16'd7);
      send(0, fragment(32'hE40 + 32'(requester), 0, 0, 31, values, 0));
      settle();
      @(negedge clk);
      send(requester, column_reset());
      repeat ($urandom_range(200, 50)) @(negedge clk);
      port_reset_request[0] = 1'b1;
      repeat ($urandom_range(200, 100)) @(negedge clk);
      port_reset_request[0] = 1'b0;
      settle();
      send(0, data_page(32'hE40 + 32'(requester), 0, codes));
      settle();
      if (last_status[0] != STATUS_COLUMN_RESET)
        fail($sformatf("port reset during the clear left status %h, not COLUMN_RESET", last_status[0]));
    end
    if (reset_in_clear != 2) fail($sformatf("%0d of 2 port resets fell in a clear", reset_in_clear));
    clear_clocks = 64;

    // port reset one clock after a swap, with a page word or a swap of the
    // other port in the way
    $display("phase: port reset after a swap");
    for (int subject = 0; subject < 2; subject++)
      for (int other_swaps = 0; other_swaps < 2; other_swaps++)
        for (int offset = -8; offset < 16; offset++) begin
          logic [63:0] values [$];
          logic [15:0] codes [$];
          logic [31:0] group;
          values.delete();
          codes.delete();
          for (int i = 0; i < 12; i++) values.push_back(fresh_value());
          codes.push_back(16'd5);
          group = 32'hE80 + 32'(subject * 64 + other_swaps * 32 + offset + 8);
          send(subject, fragment(group, 0, 0, 12, values[0:9], 0));
          if (other_swaps) send(1 - subject, fragment(group, 0, 0, 12, values, 1));
          settle();
          @(negedge clk);
          reset_after_swap[subject] = 1'b1;
          if (offset < 0) send(subject, data_page(group, 0, codes));
          send(1 - subject, data_page(other_swaps ? group : 32'hEFF, 0, codes));
          repeat (offset < 0 ? -offset : offset) @(negedge clk);
          if (offset >= 0) send(subject, data_page(group, 0, codes));
          wait (port_reset_request[subject]);
          repeat (20) @(negedge clk);
          port_reset_request[subject] = 1'b0;
          settle();
        end
    for (int subject = 0; subject < 2; subject++)
      for (int other_swaps = 0; other_swaps < 2; other_swaps++)
        if (swap_beside_word[subject][other_swaps] == 0)
          fail($sformatf("port %0d swap and port reset never met a %s of the other port", subject,
                         other_swaps ? "swap" : "page word"));
    gap_percent   = 20;
    stall_percent = 10;
    latency_max   = 30;

    // both ports busy together, dictionaries interleaved
    $display("phase: interleaved ports");
    switches_before = dispatch_switches;
    for (int group = 0; group < 4; group++)
      for (int port = 0; port < 2; port++) begin
        send_dictionary(port, 32'hA00 + 16 * port + group, 500, 181);
        send_data(port, 32'hA00 + 16 * port + group, 0, 724, 500, 0);
        send_data(port, 32'hA00 + 16 * port + group, 1, 3, 500, 1);
      end
    settle();
    if (dispatch_switches - switches_before < 8)
      fail($sformatf("fragments of the two ports interleaved only %0d times",
                     dispatch_switches - switches_before));

    check_counts();

    // core reset in mid-traffic, first word offered in the first clock after it
    $display("phase: core reset");
    for (int port = 0; port < 2; port++) begin
      send_dictionary(port, 32'hB00 + port, 300, 181);
      send_data(port, 32'hB00 + port, 0, 200, 300, 0);
    end
    repeat (150) @(posedge clk);
    flush_rx = 1'b1;
    @(negedge clk);
    reset_n = 1'b0;
    repeat (3) @(posedge clk);
    forget_traffic();
    flush_rx = 1'b0;
    for (int port = 0; port < 2; port++) begin
      send_dictionary(port, 32'hC00 + port, 150, 100);
      send_data(port, 32'hC00 + port, 0, 300, 150, 1);
    end
    @(negedge clk);
    reset_n = 1'b1;
    settle();
    check_counts();

    for (int code = STATUS_OK; code <= STATUS_BAD_PAGE; code++)
      if (!status_seen.exists(code)) fail($sformatf("status %0h never replied", code));
      else $display("status %h replied %0d times", 8'(code), status_seen[code]);

    $display("replies %0d and %0d, dispatch numbers after reset %0d, INSERT words %0d, port changes %0d",
             replies[0], replies[1], dispatch_replies, insert_traces, dispatch_switches);
    $display("longest full data page %0d clocks", page_cycles_max);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
