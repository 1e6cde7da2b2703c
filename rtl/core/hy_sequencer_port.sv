// -----------------------------------------------------------------------------
// hy_sequencer_port.sv : page parser, row-group records, reply builder
// -----------------------------------------------------------------------------

module hy_sequencer_port
  import hythe_pkg::*;
  import hy_core_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  rx_valid,
  input  rx_word_t              rx_word,
  output logic                  rx_ready,

  input  logic                  port_reset_request,

  input  logic                  tx_ready,
  input  logic                  tx_space,
  output logic                  tx_write,
  output logic [31:0]           tx_data,
  output logic                  tx_header_write,
  output logic [1:0]            tx_header_index,
  output logic [31:0]           tx_header_data,
  output logic                  tx_commit,
  output logic [10:0]           tx_length,

  output logic                  request_valid,
  output logic [2:0]            request_kind,
  output logic [11:0]           request_index,
  input  logic                  request_grant,
  input  logic [31:0]           grant_number,

  output logic                  value_valid,
  output logic [63:0]           value_data,
  output logic [LOCAL_BITS-1:0] value_local,
  output logic                  value_last,
  input  logic                  value_ready,

  input  logic                  column_done,
  input  logic                  column_grant,
  input  logic                  column_fail,
  output logic                  swap_ready,
  input  logic                  swap_hold,

  input  logic                  retire_valid,
  input  logic [LOCAL_BITS-1:0] retire_local,
  input  logic [15:0]           retire_code,
  input  page_status_e          retire_status,
  output logic                  retire_busy,

  output logic                  trace_valid,
  output trace_event_t          trace_word,
  input  logic                  trace_grant,

  output logic [31:0]           pages_bad,
  output logic [31:0]           row_groups_failed
);

  // ===========================================================================
  // Page state machine encoding
  // ===========================================================================
  typedef enum logic [3:0] {
    S_IDLE,
    S_HEADER,
    S_CHECK,
    S_DROP,
    S_DRAIN,
    S_REQUEST,
    S_DICT_STREAM,
    S_DICT_COLLECT,
    S_COLUMN_WAIT,
    S_DATA_WAIT,
    S_DATA_SWAP,
    S_DATA_FEED,
    S_DATA_FLUSH,
    S_REPLY_HEADER,
    S_REPLY_COMMIT
  } state_e;

  state_e          state;
  state_e          after_drain;
  request_header_t header;
  logic [1:0]      header_word;
  logic [10:0]     frame_length;
  logic            frame_done;

  build_record_t   build;
  active_record_t  active;

  // ===========================================================================
  // Header fields
  // ===========================================================================
  logic is_dict, is_data, is_column;
  logic bad_page;
  logic [19:0] needed_bytes;

  assign is_dict   = header.page_type == PAGE_DICT;
  assign is_data   = header.page_type == PAGE_DATA;
  assign is_column = header.page_type == PAGE_COLUMN_RESET;

  always_comb begin
    needed_bytes = 20'(REQUEST_HEADER_BYTES);
    if (is_dict) needed_bytes = 20'(REQUEST_HEADER_BYTES) + {header.count, 3'b000};
    if (is_data) needed_bytes = 20'(REQUEST_HEADER_BYTES) + {3'b000, header.count, 1'b0};

    bad_page = header.version != PAGE_VERSION || !(is_dict || is_data || is_column);
    if (is_dict)
      bad_page |= header.count == 16'd0 || header.count > 16'(MAX_DICT_VALUES) ||
                  header.dict_size == 16'd0 || header.dict_size > 16'(REMAP_ENTRIES) ||
                  17'(header.first_local) + 17'(header.count) > 17'(header.dict_size);
    if (is_data)
      bad_page |= header.count == 16'd0 || header.count > 16'(MAX_DATA_CODES);
    if (is_column)
      bad_page |= header.count != 16'd0;
    if (is_dict || is_data)
      bad_page |= needed_bytes > 20'(frame_length);
  end

  // ===========================================================================
  // Fragment rules
  // ===========================================================================
  logic fragment_follows, build_complete;

  assign fragment_follows = build.valid && !build.last_seen &&
                            header.row_group == build.row_group &&
                            header.index == build.next_index &&
                            header.first_local[SIZE_BITS-1:0] == build.next_local &&
                            header.dict_size[SIZE_BITS-1:0] == build.dict_size;

  assign build_complete = build.complete;

  // ===========================================================================
  // Reply fields
  // ===========================================================================
  page_status_e         page_status;
  logic                 page_bypass;
  logic [SIZE_BITS-1:0] page_size;
  logic [15:0]          reply_count;
  logic [31:0]          reply_info;
  logic [9:0]           range_misses;
  logic [15:0]          value_count;
  logic [15:0]          codes_appended;
  logic [9:0]           codes_left;
  logic                 code_half;
  logic [2:0]           flush_count;
  logic [1:0]           header_count;
  logic                 reset_request_seen;
  logic                 column_cut;
  page_status_e         swap_status;

  // ===========================================================================
  // Receive handshake and value stream
  // ===========================================================================
  logic running;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) running <= 1'b0;
    else          running <= 1'b1;

  logic header_take;
  logic header_drop;
  logic header_short;
  logic header_start;
  logic feed_last;
  logic value_take;

  // Word 0 of a page is taken in S_IDLE, in the clock that sees transmit room.
  assign header_start = running && rx_word.sop && tx_ready && tx_space && !trace_valid;
  assign header_take  = rx_valid && (state == S_HEADER || (state == S_IDLE && header_start));
  assign header_short = rx_word.eop && header_word != 2'd2;
  assign header_drop  = header_word == 2'd0 &&
                       (rx_word.length < 11'(REQUEST_HEADER_BYTES) ||
                        rx_word.data[63:48] != PAGE_MAGIC);
  assign feed_last   = codes_left <= 10'd2;

  assign value_valid = state == S_DICT_STREAM && rx_valid;
  assign value_data  = rx_word.data;
  assign value_local = LOCAL_BITS'(header.first_local + value_count);
  assign value_last  = value_count == header.count - 16'd1;
  assign value_take  = value_valid && value_ready;

  always_comb
    case (state)
      S_IDLE:                    rx_ready = running && (!rx_word.sop || header_start);
      S_HEADER, S_DROP, S_DRAIN: rx_ready = 1'b1;
      S_DICT_STREAM:             rx_ready = value_ready;
      S_DATA_FEED:               rx_ready = code_half || feed_last;
      default:                   rx_ready = 1'b0;
    endcase

  assign request_valid = state == S_REQUEST;
  assign request_kind  = is_column ? KIND_COLUMN_RESET : KIND_FRAGMENT;
  assign request_index = is_column ? 12'd0 : header.index[11:0];

  // ===========================================================================
  // Translation lanes
  // ===========================================================================
  logic        lookup_valid [2];
  logic [15:0] lookup_code  [2];
  logic        result_valid [2];
  logic [15:0] result_code  [2];
  logic        result_miss  [2];
  logic        lane_swap;
  logic        remap_write;

  assign lookup_valid[0] = state == S_DATA_FEED && rx_valid;
  assign lookup_valid[1] = state == S_DATA_FEED && rx_valid && codes_left >= 10'd2;
  assign lookup_code[0]  = code_half ? rx_word.data[31:16] : rx_word.data[63:48];
  assign lookup_code[1]  = code_half ? rx_word.data[15:0]  : rx_word.data[47:32];
  assign swap_ready      = state == S_DATA_SWAP && !trace_valid;
  assign lane_swap       = swap_ready && !swap_hold;
  assign remap_write     = retire_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hy_translate_lane translate (
      .clk           (clk),
      .reset_n       (reset_n),
      .swap          (lane_swap),
      .write_enable  (remap_write),
      .write_local   (retire_local),
      .write_code    (retire_code),
      .lookup_valid  (lookup_valid[lane]),
      .lookup_code   (lookup_code[lane]),
      .lookup_size   (page_size),
      .lookup_bypass (page_bypass),
      .result_valid  (result_valid[lane]),
      .result_code   (result_code[lane]),
      .result_miss   (result_miss[lane])
    );
  end

  // ===========================================================================
  // Retirement, one clock behind the remap write
  // ===========================================================================
  logic         done_valid;
  logic [15:0]  done_code;
  page_status_e done_status;
  logic         half_valid;
  logic [15:0]  half_code;
  logic         code_write;
  logic         code_flush;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) done_valid <= 1'b0;
    else          done_valid <= retire_valid;

  always_ff @(posedge clk) begin
    done_code   <= retire_code;
    done_status <= retire_status;
  end

  assign retire_busy = retire_valid || done_valid;
  assign code_write  = done_valid && half_valid;
  assign code_flush  = state == S_DICT_COLLECT && codes_appended == header.count && half_valid;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      half_valid <= 1'b0;
      half_code  <= '0;
    end else if (done_valid) begin
      half_valid <= ~half_valid;
      half_code  <= done_code;
    end else if (code_flush) begin
      half_valid <= 1'b0;
    end

  // ===========================================================================
  // Transmit words
  // ===========================================================================
  logic [31:0] header_data [4];

  assign header_data[0] = {PAGE_MAGIC, header.page_type | PAGE_REPLY_FLAG, page_status};
  assign header_data[1] = header.row_group;
  assign header_data[2] = {header.index, reply_count};
  assign header_data[3] = reply_info;

  always_comb begin
    tx_write = 1'b0;
    tx_data  = '0;
    if (result_valid[0]) begin
      tx_write = 1'b1;
      tx_data  = {result_code[0], result_valid[1] ? result_code[1] : 16'h0000};
    end else if (code_write) begin
      tx_write = 1'b1;
      tx_data  = {half_code, done_code};
    end else if (code_flush) begin
      tx_write = 1'b1;
      tx_data  = {half_code, 16'h0000};
    end
  end

  // Header word 0 holds the status, so it is written last.
  assign tx_header_write = state == S_REPLY_HEADER;
  assign tx_header_index = header_count;
  assign tx_header_data  = header_data[header_count];
  assign tx_commit       = state == S_REPLY_COMMIT && !(is_data && trace_valid);
  assign tx_length       = 11'(REPLY_HEADER_BYTES) + {reply_count[9:0], 1'b0};

  // ===========================================================================
  // Page state machine
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state        <= S_IDLE;
      after_drain  <= S_IDLE;
      header       <= '0;
      header_word  <= '0;
      frame_length <= '0;
      frame_done   <= 1'b0;
      page_status  <= STATUS_OK;
      page_bypass  <= 1'b0;
      page_size    <= '0;
      reply_count  <= '0;
      reply_info   <= '0;
      range_misses <= '0;
      value_count  <= '0;
      codes_left   <= '0;
      code_half    <= 1'b0;
      flush_count  <= '0;
      header_count <= '0;
    end else begin
      if (result_valid[0])
        range_misses <= range_misses + 10'(result_miss[0]) + 10'(result_miss[1]);

      case (state)
        S_IDLE, S_HEADER:
          if (header_take) begin
            header_word  <= header_word + 2'd1;
            frame_length <= rx_word.length;
            frame_done   <= rx_word.eop;
            case (header_word)
              2'd0:    header[191:128] <= rx_word.data;
              2'd1:    header[127:64]  <= rx_word.data;
              default: header[63:0]    <= rx_word.data;
            endcase
            if (header_drop || header_short) begin
              header_word <= 2'd0;
              if (rx_word.eop) state <= S_IDLE;
              else             state <= S_DROP;
            end else if (header_word == 2'd2) begin
              header_word <= 2'd0;
              state       <= S_CHECK;
            end else begin
              state       <= S_HEADER;
            end
          end

        S_DROP:
          if (rx_valid && rx_word.eop) state <= S_IDLE;

        S_DRAIN:
          if (rx_valid && rx_word.eop) state <= after_drain;

        S_CHECK: begin
          value_count  <= '0;
          range_misses <= '0;
          reply_count  <= header.count;
          reply_info   <= '0;
          page_bypass  <= 1'b0;
          page_status  <= STATUS_OK;
          codes_left   <= header.count[9:0];
          code_half    <= 1'b0;
          header_count <= 2'd3;
          if (bad_page) begin
            page_status <= STATUS_BAD_PAGE;
            reply_count <= '0;
            after_drain <= S_REPLY_HEADER;
            if (frame_done) state <= S_REPLY_HEADER;
            else            state <= S_DRAIN;
          end else if (is_column) begin
            reply_count <= '0;
            after_drain <= S_REQUEST;
            if (frame_done) state <= S_REQUEST;
            else            state <= S_DRAIN;
          end else if (is_dict) begin
            state <= S_REQUEST;
          end else if (build.valid && header.row_group == build.row_group) begin
            state <= S_DATA_WAIT;
          end else if (active.valid && header.row_group == active.row_group) begin
            page_size   <= active.dict_size;
            page_status <= active.status;
            page_bypass <= active.status != STATUS_OK;
            state       <= S_DATA_FEED;
          end else begin
            page_status <= STATUS_NO_REMAP;
            page_bypass <= 1'b1;
            state       <= S_DATA_FEED;
          end
        end

        S_REQUEST:
          if (request_grant) begin
            reply_info <= grant_number;
            if (is_column) state <= S_COLUMN_WAIT;
            else           state <= S_DICT_STREAM;
          end

        S_DICT_STREAM:
          if (value_take) begin
            value_count <= value_count + 16'd1;
            frame_done  <= rx_word.eop;
            if (value_last) begin
              after_drain <= S_DICT_COLLECT;
              if (rx_word.eop) state <= S_DICT_COLLECT;
              else             state <= S_DRAIN;
            end
          end

        S_DICT_COLLECT:
          if (codes_appended == header.count && !done_valid && !retire_valid) begin
            page_status <= build.status;
            state       <= S_REPLY_HEADER;
          end

        S_COLUMN_WAIT:
          if (column_done) state <= S_REPLY_HEADER;

        S_DATA_WAIT:
          if (build.dispatched == build.retired && !retire_busy) state <= S_DATA_SWAP;

        S_DATA_SWAP:
          if (lane_swap) state <= S_DATA_FEED;

        S_DATA_FEED:
          if (rx_valid) begin
            codes_left <= feed_last ? 10'd0 : codes_left - 10'd2;
            code_half  <= ~code_half;
            if (rx_ready) frame_done <= rx_word.eop;
            if (feed_last) begin
              flush_count <= 3'(LOOKUP_LATENCY + 1);
              after_drain <= S_DATA_FLUSH;
              if (rx_word.eop) state <= S_DATA_FLUSH;
              else             state <= S_DRAIN;
            end
          end

        S_DATA_FLUSH:
          if (flush_count != 3'd0) begin
            flush_count <= flush_count - 3'd1;
          end else begin
            if (!page_bypass) begin
              if (range_misses != 10'd0) page_status <= STATUS_OUT_OF_RANGE;
              else                       page_status <= STATUS_OK;
              reply_info  <= 32'(range_misses);
            end
            state <= S_REPLY_HEADER;
          end

        S_REPLY_HEADER: begin
          header_count <= header_count - 2'd1;
          if (header_count == 2'd0) state <= S_REPLY_COMMIT;
        end

        S_REPLY_COMMIT:
          if (tx_commit) state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase

      // swap takes its status from the record it brings in
      if (lane_swap) begin
        page_size   <= build.dict_size;
        page_status <= swap_status;
        page_bypass <= swap_status != STATUS_OK;
      end
    end

  // ===========================================================================
  // Row-group records
  // ===========================================================================
  always_comb begin
    swap_status = build.status;
    if (column_cut && swap_status == STATUS_OK)
      swap_status = STATUS_COLUMN_RESET;
    if (port_reset_request && !reset_request_seen && !build_complete && swap_status == STATUS_OK)
      swap_status = STATUS_PORT_RESET;
    if (swap_status == STATUS_OK && !build_complete)
      swap_status = STATUS_DICT_INCOMPLETE;
  end

  build_record_t next_build;
  logic [1:0]    failures;
  logic          open_record;
  page_status_e  open_status;

  always_comb begin
    next_build  = build;
    failures    = 2'd0;
    open_record = 1'b0;
    open_status = STATUS_OK;

    // A record cut by a column reset counts as failed from the grant, so a
    // port reset during the clear leaves it alone. Its status is written at
    // the reopen, ahead of a fragment granted in that clock.
    if (column_fail && column_cut && next_build.valid && next_build.status == STATUS_OK) begin
      next_build.status = STATUS_COLUMN_RESET;
      failures          = failures + 2'd1;
    end

    if (port_reset_request && !reset_request_seen && !column_cut && next_build.valid &&
        !next_build.complete && next_build.status == STATUS_OK) begin
      next_build.status = STATUS_PORT_RESET;
      failures          = failures + 2'd1;
    end

    // A fragment joins its record when it is granted, so a column reset
    // granted ahead of it finds the dictionary still open.
    if (state == S_REQUEST && request_grant && is_dict) begin
      if (header.index == 16'd0) begin
        open_record = 1'b1;
        if (header.first_local != 16'd0) open_status = STATUS_FRAGMENT_GAP;
      end else if (fragment_follows) begin
        next_build.next_index = build.next_index + 16'd1;
        next_build.next_local = build.next_local + SIZE_BITS'(header.count);
        next_build.received   = build.received + SIZE_BITS'(header.count);
        next_build.last_seen  = (header.flags & FLAG_LAST) != 8'd0;
      end else if (build.valid && header.row_group == build.row_group) begin
        if (next_build.status == STATUS_OK) begin
          next_build.status = STATUS_FRAGMENT_GAP;
          failures          = failures + 2'd1;
        end
      end else begin
        open_record = 1'b1;
        open_status = STATUS_FRAGMENT_GAP;
      end

      if (open_record) begin
        next_build.valid      = 1'b1;
        next_build.row_group  = header.row_group;
        next_build.dict_size  = header.dict_size[SIZE_BITS-1:0];
        next_build.received   = header.count[SIZE_BITS-1:0];
        next_build.next_index = header.index + 16'd1;
        next_build.next_local = SIZE_BITS'(header.first_local + header.count);
        next_build.last_seen  = (header.flags & FLAG_LAST) != 8'd0;
        next_build.status     = open_status;
        next_build.dispatched = '0;
        next_build.retired    = '0;
        if (open_status != STATUS_OK) failures = failures + 2'd1;
      end

      next_build.complete = next_build.last_seen && next_build.received == next_build.dict_size;
    end

    // dispatch and retirement counts
    if (value_take) next_build.dispatched = next_build.dispatched + 1'b1;

    if (done_valid) begin
      next_build.retired = next_build.retired + 1'b1;
      if (done_status != STATUS_OK && next_build.status == STATUS_OK) begin
        next_build.status = done_status;
        failures          = failures + 2'd1;
      end
    end

    // swap
    if (lane_swap) begin
      next_build.valid = 1'b0;
      if (swap_status == STATUS_DICT_INCOMPLETE) failures = failures + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      build              <= '0;
      active             <= '0;
      reset_request_seen <= 1'b0;
      column_cut         <= 1'b0;
      codes_appended     <= '0;
      row_groups_failed  <= '0;
    end else begin
      build              <= next_build;
      reset_request_seen <= port_reset_request;
      row_groups_failed  <= row_groups_failed + 32'(failures);

      // The cut is taken after the retirements of this clock, because their
      // values were dispatched before the column reset.
      if (column_grant && next_build.valid && !next_build.complete &&
          next_build.status == STATUS_OK)
        column_cut <= 1'b1;
      else if (column_fail)
        column_cut <= 1'b0;

      if (state == S_REQUEST && request_grant && is_dict) codes_appended <= '0;
      else if (done_valid)                                 codes_appended <= codes_appended + 16'd1;

      if (lane_swap) begin
        active.valid     <= 1'b1;
        active.row_group <= build.row_group;
        active.dict_size <= build.dict_size;
        active.status    <= swap_status;
      end
    end

  // ===========================================================================
  // Trace and counters
  // ===========================================================================
  logic bad_count, drop_count;

  assign bad_count  = state == S_CHECK && bad_page;
  assign drop_count = header_take && (header_drop || header_short);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pages_bad   <= '0;
      trace_valid <= 1'b0;
      trace_word  <= '0;
    end else begin
      if (bad_count || drop_count) pages_bad <= pages_bad + 32'd1;

      if (trace_grant) trace_valid <= 1'b0;

      if (drop_count) begin
        trace_valid <= 1'b1;
        trace_word  <= {1'b1, TRACE_ERROR, ERROR_FRAME_DROPPED, PORT, DROP_SHORT_OR_MAGIC, 24'd0};
      end else if (lane_swap) begin
        trace_valid <= 1'b1;
        trace_word  <= {1'b1, TRACE_ROW_GROUP, PORT, swap_status[6:0], build.row_group[23:0]};
      end else if (tx_commit && is_data) begin
        trace_valid <= 1'b1;
        trace_word  <= {1'b1, TRACE_DATA_PAGE, PORT, page_status[6:0], 8'd0, header.index};
      end
    end

endmodule
