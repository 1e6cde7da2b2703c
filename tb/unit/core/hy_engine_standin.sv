// -----------------------------------------------------------------------------
// hy_engine_standin.sv : behavioural insertion engine for unit tests
// -----------------------------------------------------------------------------

module hy_engine_standin
  import hythe_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,

  input  logic           dispatch_valid,
  input  dispatch_t      dispatch,
  output logic           dispatch_ready,

  output logic           retire_valid,
  output retire_t        retire,

  input  logic           clear_start,
  output engine_status_t status,

  input  int             capacity,
  input  int             latency_max,
  input  int             stall_percent,
  input  int             clear_clocks
);

  // ===========================================================================
  // Table and flight queue
  // ===========================================================================
  typedef struct {
    dispatch_t   entry;
    longint      due;
  } flight_t;

  typedef struct {
    logic [63:0] value;
    int          local_index;
    logic        last;
    int          code;
    outcome_e    outcome;
  } logged_t;

  int          table_code [logic [63:0]];
  int          codes_used;
  flight_t     flight [$];
  logged_t     retire_log [2][$];
  longint      cycle;
  int          clear_left;
  logic        stall;

  // values with these top bits stand for damaged chains
  localparam logic [15:0] PREFIX_ECC  = 16'hECC0;
  localparam logic [15:0] PREFIX_WALK = 16'hDEAD;

  assign dispatch_ready = reset_n && !stall && flight.size() < RETIRE_DEPTH && clear_left == 0;

  always_comb begin
    status            = '0;
    status.idle       = flight.size() == 0 && clear_left == 0;
    status.clear_busy = clear_left != 0;
    status.codes_used = 15'(codes_used);
  end

  // ===========================================================================
  // Dispatch, retirement and clear
  // ===========================================================================
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      retire_valid <= 1'b0;
      retire       <= '0;
      cycle         = 0;
      codes_used    = 0;
      clear_left    = 0;
      stall        <= 1'b0;
      flight.delete();
      retire_log[0].delete();
      retire_log[1].delete();
      table_code.delete();
    end else begin
      cycle = cycle + 1;
      retire_valid <= 1'b0;

      if (dispatch_valid && dispatch_ready) begin
        flight_t item;
        if (clear_left != 0) $fatal(1, "dispatch during clear");
        item.entry = dispatch;
        item.due   = cycle + longint'($urandom_range(latency_max, 1));
        flight.push_back(item);
      end

      if (flight.size() != 0 && flight[0].due <= cycle) begin
        retire_t result;
        logged_t record;
        dispatch_t head;
        head = flight.pop_front().entry;
        result.value       = head.value;
        result.port        = head.port;
        result.local_index = head.local_index;
        result.last        = head.last;
        result.code        = '0;
        if (head.value[63:48] == PREFIX_ECC)       result.outcome = OUTCOME_ECC_ERROR;
        else if (head.value[63:48] == PREFIX_WALK) result.outcome = OUTCOME_WALK_LIMIT;
        else if (table_code.exists(head.value)) begin
          result.outcome = OUTCOME_FOUND;
          result.code    = CODE_BITS'(table_code[head.value]);
        end else if (codes_used < capacity) begin
          result.outcome = OUTCOME_INSERTED;
          result.code    = CODE_BITS'(codes_used);
          table_code[head.value] = codes_used;
          codes_used = codes_used + 1;
        end else begin
          result.outcome = OUTCOME_TABLE_FULL;
        end
        retire_valid <= 1'b1;
        retire       <= result;
        record.value       = head.value;
        record.local_index = int'(head.local_index);
        record.last        = head.last;
        record.outcome     = result.outcome;
        record.code        = (result.outcome == OUTCOME_FOUND || result.outcome == OUTCOME_INSERTED) ?
                             int'(result.code) : 'hFFFF;
        retire_log[head.port].push_back(record);
      end

      if (clear_start) begin
        if (flight.size() != 0 || clear_left != 0) $fatal(1, "clear_start while not idle");
        clear_left = clear_clocks;
      end else if (clear_left != 0) begin
        clear_left = clear_left - 1;
        if (clear_left == 0) begin
          table_code.delete();
          codes_used = 0;
        end
      end

      stall <= $urandom_range(99, 0) < stall_percent;
    end

endmodule
