// -----------------------------------------------------------------------------
// hy_sequencer.sv : row-group sequencer, dispatcher and retirement
// -----------------------------------------------------------------------------

module hy_sequencer
  import hythe_pkg::*;
  import hy_core_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   reset_n,

  input  logic [1:0]             rx_valid,
  input  rx_word_t [1:0]         rx_word,
  output logic [1:0]             rx_ready,

  input  logic [1:0]             port_reset_request,

  input  logic [1:0]             tx_ready,
  input  logic [1:0]             tx_space,
  output logic [1:0]             tx_write,
  output logic [1:0][31:0]       tx_data,
  output logic [1:0]             tx_header_write,
  output logic [1:0][1:0]        tx_header_index,
  output logic [1:0][31:0]       tx_header_data,
  output logic [1:0]             tx_commit,
  output logic [1:0][10:0]       tx_length,

  output logic                   dispatch_valid,
  output dispatch_t              dispatch,
  input  logic                   dispatch_ready,

  input  logic                   retire_valid,
  input  retire_t                retire,

  output logic                   clear_start,
  input  engine_status_t         engine_status,

  output trace_event_t           trace_dispatch,
  output trace_event_t           trace_insert,
  output trace_event_t           trace_page,

  output sequencer_status_t      status
);

  // ===========================================================================
  // Per-port signals
  // ===========================================================================
  logic [1:0]                 request_valid;
  logic [1:0][2:0]            request_kind;
  logic [1:0][11:0]           request_index;
  logic [1:0]                 request_grant;
  logic [1:0]                 value_valid;
  logic [1:0][63:0]           value_data;
  logic [1:0][LOCAL_BITS-1:0] value_local;
  logic [1:0]                 value_last;
  logic [1:0]                 value_ready;
  logic [1:0]                 column_done;
  logic                       column_grant;
  logic                       column_fail;
  logic                       column_pending;
  logic [1:0]                 swap_ready;
  logic [1:0]                 swap_hold;
  logic [1:0]                 port_retire_valid;
  logic [1:0]                 retire_busy;
  logic [1:0]                 trace_valid;
  trace_event_t [1:0]         trace_word;
  logic [1:0]                 trace_grant;
  logic [1:0][31:0]           pages_bad;
  logic [1:0][31:0]           row_groups_failed;

  logic [31:0]                dispatch_number;

  // ===========================================================================
  // Retirement register
  // ===========================================================================
  logic                  retire_q_valid;
  logic                  retire_q_port;
  logic [LOCAL_BITS-1:0] retire_q_local;
  logic [15:0]           retire_q_code;
  page_status_e          retire_q_status;
  logic                  retire_found;

  assign retire_found = retire.outcome == OUTCOME_FOUND || retire.outcome == OUTCOME_INSERTED;

  always_ff @(posedge clk_core or negedge reset_n)
    if (!reset_n) begin
      retire_q_valid <= 1'b0;
      trace_insert   <= '0;
    end else begin
      retire_q_valid <= retire_valid;
      trace_insert   <= {retire_valid, TRACE_INSERT, retire.outcome, retire.port, 2'b00,
                         retire.local_index, retire_found ? retire.code : {CODE_BITS{1'b0}}};
    end

  always_ff @(posedge clk_core) begin
    retire_q_port  <= retire.port;
    retire_q_local <= retire.local_index;
    retire_q_code  <= retire_found ? 16'(retire.code) : CODE_NONE;
    case (retire.outcome)
      OUTCOME_TABLE_FULL: retire_q_status <= STATUS_TABLE_FULL;
      OUTCOME_ECC_ERROR:  retire_q_status <= STATUS_ECC_ERROR;
      OUTCOME_WALK_LIMIT: retire_q_status <= STATUS_WALK_LIMIT;
      default:            retire_q_status <= STATUS_OK;
    endcase
  end

  assign port_retire_valid[0] = retire_q_valid && !retire_q_port;
  assign port_retire_valid[1] = retire_q_valid &&  retire_q_port;

  // ===========================================================================
  // Ports
  // ===========================================================================
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    hy_sequencer_port #(.PORT(1'(port))) page (
      .clk                (clk_core),
      .reset_n            (reset_n),
      .rx_valid           (rx_valid[port]),
      .rx_word            (rx_word[port]),
      .rx_ready           (rx_ready[port]),
      .port_reset_request (port_reset_request[port]),
      .tx_ready           (tx_ready[port]),
      .tx_space           (tx_space[port]),
      .tx_write           (tx_write[port]),
      .tx_data            (tx_data[port]),
      .tx_header_write    (tx_header_write[port]),
      .tx_header_index    (tx_header_index[port]),
      .tx_header_data     (tx_header_data[port]),
      .tx_commit          (tx_commit[port]),
      .tx_length          (tx_length[port]),
      .request_valid      (request_valid[port]),
      .request_kind       (request_kind[port]),
      .request_index      (request_index[port]),
      .request_grant      (request_grant[port]),
      .grant_number       (dispatch_number),
      .value_valid        (value_valid[port]),
      .value_data         (value_data[port]),
      .value_local        (value_local[port]),
      .value_last         (value_last[port]),
      .value_ready        (value_ready[port]),
      .column_done        (column_done[port]),
      .column_grant       (column_grant),
      .column_fail        (column_fail),
      .swap_ready         (swap_ready[port]),
      .swap_hold          (swap_hold[port]),
      .retire_valid       (port_retire_valid[port]),
      .retire_local       (retire_q_local),
      .retire_code        (retire_q_code),
      .retire_status      (retire_q_status),
      .retire_busy        (retire_busy[port]),
      .trace_valid        (trace_valid[port]),
      .trace_word         (trace_word[port]),
      .trace_grant        (trace_grant[port]),
      .pages_bad          (pages_bad[port]),
      .row_groups_failed  (row_groups_failed[port])
    );
  end

  // ===========================================================================
  // Dispatch arbitration
  // ===========================================================================
  typedef enum logic [2:0] {
    D_IDLE,
    D_STREAM,
    D_DRAIN,
    D_CLEAR,
    D_CLEAR_RISE,
    D_CLEAR_FALL
  } dispatch_state_e;

  dispatch_state_e dispatch_state;
  logic            owner;
  logic            first_port;
  logic [1:0]      request_seen;
  logic [1:0]      request_rise;
  logic            grant_any;
  logic            grant_port;
  logic            grant_hold;
  logic [1:0]      reset_seen;
  logic [1:0]      reset_rise;
  logic [1:0]      group_word;
  logic            stream_take;
  logic            dispatch_free;

  // Grants wait while a page unit holds a ROW_GROUP word and in the clock in
  // which a port reset request rises. A DISPATCH word trails its grant by one
  // clock, a ROW_GROUP word its swap by two and the port's reset word its
  // request by one, and the hold keeps the earlier event first in the trace.
  assign reset_rise    = port_reset_request & ~reset_seen;
  assign group_word[0] = trace_valid[0] && trace_word[0].kind == TRACE_ROW_GROUP;
  assign group_word[1] = trace_valid[1] && trace_word[1].kind == TRACE_ROW_GROUP;
  assign grant_hold    = group_word != 2'b00 || reset_rise != 2'b00;

  assign request_rise  = request_valid & ~request_seen;
  assign grant_any     = dispatch_state == D_IDLE && request_valid != 2'b00 && !grant_hold;
  assign grant_port    = request_valid == 2'b11 ? first_port : request_valid[1];

  always_ff @(posedge clk_core or negedge reset_n)
    if (!reset_n) reset_seen <= '0;
    else          reset_seen <= port_reset_request;

  // The other port's pending request is served next, whoever asks later.
  always_ff @(posedge clk_core or negedge reset_n)
    if (!reset_n) begin
      request_seen <= '0;
      first_port   <= 1'b0;
    end else begin
      request_seen <= request_valid & ~request_grant;
      if (grant_any)
        first_port <= ~grant_port;
      else if (request_rise[0] && !request_seen[1])
        first_port <= 1'b0;
      else if (request_rise[1] && !request_seen[0])
        first_port <= 1'b1;
    end

  // A record swap waits from the grant of a column reset to its reopen, so a
  // data page never swaps in a record that the column reset is about to fail.
  // Port 1 also waits in a clock in which port 0 swaps, so the two ROW_GROUP
  // words never meet at the trace merge.
  assign column_grant   = grant_any && request_kind[grant_port] == KIND_COLUMN_RESET;
  assign column_pending = column_grant || (dispatch_state != D_IDLE && dispatch_state != D_STREAM);
  assign swap_hold[0]   = column_pending;
  assign swap_hold[1]   = column_pending || swap_ready[0];

  assign request_grant[0] = grant_any && !grant_port;
  assign request_grant[1] = grant_any &&  grant_port;

  // ===========================================================================
  // Value stream to the engine
  // ===========================================================================
  assign dispatch_free  = !dispatch_valid || dispatch_ready;
  assign value_ready[0] = dispatch_state == D_STREAM && !owner && dispatch_free;
  assign value_ready[1] = dispatch_state == D_STREAM &&  owner && dispatch_free;
  assign stream_take    = dispatch_state == D_STREAM && value_valid[owner] && dispatch_free;

  always_ff @(posedge clk_core or negedge reset_n)
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
      dispatch       <= '0;
    end else if (dispatch_free) begin
      dispatch_valid <= stream_take;
      if (stream_take)
        dispatch <= {value_data[owner], owner, value_local[owner], value_last[owner]};
    end

  // ===========================================================================
  // Dispatcher and column reset sequence
  // ===========================================================================
  logic engine_drained;

  assign engine_drained = !dispatch_valid && engine_status.idle && !retire_valid &&
                          !retire_q_valid && retire_busy == 2'b00;

  always_ff @(posedge clk_core or negedge reset_n)
    if (!reset_n) begin
      dispatch_state  <= D_IDLE;
      owner           <= 1'b0;
      dispatch_number <= '0;
      clear_start     <= 1'b0;
      column_done     <= '0;
      column_fail     <= 1'b0;
      trace_dispatch  <= '0;
    end else begin
      clear_start    <= 1'b0;
      column_done    <= '0;
      column_fail    <= 1'b0;
      trace_dispatch <= '0;

      case (dispatch_state)
        D_IDLE:
          if (grant_any) begin
            owner           <= grant_port;
            dispatch_number <= dispatch_number + 32'd1;
            trace_dispatch  <= {1'b1, TRACE_DISPATCH, grant_port, request_kind[grant_port],
                                request_index[grant_port], dispatch_number[15:0]};
            if (request_kind[grant_port] == KIND_COLUMN_RESET) dispatch_state <= D_DRAIN;
            else                                               dispatch_state <= D_STREAM;
          end

        D_STREAM:
          if (stream_take && value_last[owner]) dispatch_state <= D_IDLE;

        D_DRAIN:
          if (engine_drained) begin
            clear_start    <= 1'b1;
            dispatch_state <= D_CLEAR;
          end

        D_CLEAR:
          dispatch_state <= D_CLEAR_RISE;

        D_CLEAR_RISE:
          if (engine_status.clear_busy) dispatch_state <= D_CLEAR_FALL;

        D_CLEAR_FALL:
          if (!engine_status.clear_busy) begin
            column_fail        <= 1'b1;
            column_done[owner] <= 1'b1;
            dispatch_state     <= D_IDLE;
          end

        default:
          dispatch_state <= D_IDLE;
      endcase
    end

  // ===========================================================================
  // Page trace merge
  // ===========================================================================
  // A ROW_GROUP word goes ahead of the other port's word, so it always
  // leaves two clocks after its swap. Other words take turns.
  logic trace_turn;

  assign trace_grant[0] = trace_valid[0] &&
                          (group_word[0] || !trace_valid[1] || (!group_word[1] && !trace_turn));
  assign trace_grant[1] = trace_valid[1] && !group_word[0] &&
                          (group_word[1] || !trace_valid[0] || trace_turn);

  always_ff @(posedge clk_core or negedge reset_n)
    if (!reset_n) begin
      trace_turn <= 1'b0;
      trace_page <= '0;
    end else begin
      if (trace_grant != 2'b00) trace_turn <= trace_grant[0];
      trace_page <= trace_grant[1] ? trace_word[1] : trace_grant[0] ? trace_word[0] : '0;
    end

  // ===========================================================================
  // Status
  // ===========================================================================
  assign status.dispatch_count    = dispatch_number;
  assign status.pages_bad         = pages_bad;
  assign status.row_groups_failed = row_groups_failed;

endmodule
