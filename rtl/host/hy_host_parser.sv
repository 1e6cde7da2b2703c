// -----------------------------------------------------------------------------
// hy_host_parser.sv : host command parser and trace readout groups
// -----------------------------------------------------------------------------

module hy_host_parser #(
  parameter int LEVEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  position_reset_n,

  input  logic                  command_valid,
  output logic                  command_ready,
  input  logic [31:0]           command_data,

  output logic                  response_valid,
  input  logic                  response_ready,
  output logic [31:0]           response_data,

  output logic                  register_start,
  output logic                  register_write,
  output logic [15:0]           register_address,
  output logic [31:0]           register_data,
  input  logic                  register_link_up,
  input  logic                  register_done,
  input  logic                  register_failed,
  input  logic                  register_error,
  input  logic [31:0]           register_read_data,

  input  logic                  trace_active,
  input  logic                  trace_valid,
  output logic                  trace_ready,
  input  logic [35:0]           trace_word,
  input  logic [LEVEL_BITS-1:0] trace_level,
  output logic [31:0]           trace_dropped
);

  localparam logic [3:0] OP_REG_READ   = 4'h1;
  localparam logic [3:0] OP_REG_WRITE  = 4'h2;
  localparam logic [3:0] OP_TRACE_READ = 4'h3;

  localparam logic [3:0] STATUS_DONE     = 4'd0;
  localparam logic [3:0] STATUS_IN_RESET = 4'd1;
  localparam logic [3:0] STATUS_NO_REG   = 4'd2;
  localparam logic [3:0] STATUS_BAD_OP   = 4'd3;

  localparam logic [3:0] TRACE_OVERFLOW = 4'h7;
  localparam logic [3:0] TRACE_SYNC     = 4'h8;

  localparam int         GROUPS_MAX     = 64;

  typedef enum logic [3:0] {
    PARSE_IDLE,
    PARSE_WRITE_DATA,
    PARSE_ISSUE,
    PARSE_WAIT,
    PARSE_PLAN,
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_GROUP_WORD,
    PARSE_GROUP_TYPES
  } parse_state_e;

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  parse_state_e parse_state;
  logic [3:0]   opcode;
  logic [3:0]   status;
  logic [15:0]  field;
  logic [31:0]  data_word;

  // ===========================================================================
  // Trace group plan
  // ===========================================================================
  // The plan is made from a registered copy of the words already visible in
  // the readout FIFO, held while the header is built, so no group ever waits
  // for trace. The copy can only be lower than the words available.
  logic [LEVEL_BITS-1:0] plan_level;
  logic [LEVEL_BITS:0]   groups_ready;
  logic [15:0]           groups_left;
  logic                  last_group;
  logic [15:0]           groups_total;
  logic [LEVEL_BITS-1:0] words_left;
  logic                  words_owed;
  logic                  group_word;
  logic [2:0]            slot;
  logic [31:0]           types;
  logic [15:0]           header_groups;
  logic [18:0]           words_in_groups;

  // Trace stage
  // The readout FIFO output comes straight from block RAM, so each word is
  // registered before it reaches the outbound queue.
  logic        stage_valid;
  logic [35:0] stage_word;
  logic        stage_is_sync;
  logic        stage_take;
  logic        stage_load;

  assign stage_load  = trace_valid && (!stage_valid || stage_take);
  assign trace_ready = !stage_valid || stage_take;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_valid   <= 1'b0;
      stage_word    <= '0;
      stage_is_sync <= 1'b0;
    end else if (!trace_active) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid   <= 1'b1;
      stage_word    <= trace_word;
      stage_is_sync <= (trace_word[35:32] == TRACE_SYNC);
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end

  // ===========================================================================
  // Delivered position and SYNC words
  // ===========================================================================
  // The delivered position counts every word passed into a response at its
  // weight, one for an event and the count for an OVERFLOW word. It is
  // cleared only when every trace domain is in reset, so it survives a reset
  // of this domain. A SYNC word carries the position of the word after it, so
  // the difference is exactly what was lost in between. It is sent as an
  // OVERFLOW word with that count, or taken without a slot when nothing was
  // lost. Its difference is registered and used from the second clock in the
  // stage, when the position no longer moves under it.
  logic [31:0] delivered;
  logic [31:0] sync_loss;
  logic        sync_zero;
  logic        stage_fresh;
  logic        stage_sync;
  logic        sync_wait;
  logic        sync_silent;
  logic        stage_out_valid;
  logic [3:0]  stage_type;
  logic [31:0] stage_payload;
  logic        stage_sent;

  assign stage_sync      = stage_valid && stage_is_sync;
  assign sync_wait       = stage_sync && stage_fresh;
  assign sync_silent     = stage_sync && !stage_fresh && sync_zero;
  assign stage_out_valid = stage_valid && !sync_wait && !sync_silent;
  assign stage_type      = stage_sync ? TRACE_OVERFLOW : stage_word[35:32];
  assign stage_payload   = stage_sync ? sync_loss : stage_word[31:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_fresh <= 1'b0;
      sync_loss   <= '0;
      sync_zero   <= 1'b0;
    end else begin
      stage_fresh <= stage_load && trace_active;
      sync_loss   <= stage_word[31:0] - delivered;
      sync_zero   <= (stage_word[31:0] == delivered);
    end

  // The count of a sent OVERFLOW word is held for a clock before it is added
  // to TRACE_DROPPED, so the saturating sum starts from registers.
  logic [31:0] dropped_step;
  logic        dropped_due;

  always_ff @(posedge clk or negedge position_reset_n)
    if (!position_reset_n) begin
      delivered     <= '0;
      trace_dropped <= '0;
      dropped_step  <= '0;
      dropped_due   <= 1'b0;
    end else begin
      if (stage_take) begin
        if (stage_sync)                        delivered <= stage_word[31:0];
        else if (stage_type == TRACE_OVERFLOW) delivered <= delivered + stage_word[31:0];
        else                                   delivered <= delivered + 1'b1;
        dropped_step <= stage_payload;
      end
      dropped_due <= stage_sent && stage_type == TRACE_OVERFLOW;
      if (dropped_due) trace_dropped <= add_saturated(trace_dropped, dropped_step);
    end

  // The plan takes three clocks. The group count of the first is registered,
  // the second clamps it to the groups wanted and registers the result, and
  // the third loads it, so no compare reaches the group registers directly.
  // The staged word and the read-ahead slots can make more than 512 words
  // visible, so the count is capped at 64 groups, which is the response
  // limit of the interface.
  logic [1:0]  plan_wait;
  logic [15:0] planned_groups;
  logic        planned_last;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      groups_ready   <= '0;
      planned_groups <= '0;
      planned_last   <= 1'b0;
    end else begin
      groups_ready   <= (plan_level > LEVEL_BITS'(8 * GROUPS_MAX))
                        ? (LEVEL_BITS+1)'(GROUPS_MAX)
                        : ((LEVEL_BITS+1)'(plan_level) + (LEVEL_BITS+1)'(7)) >> 3;
      planned_groups <= header_groups;
      planned_last   <= (16'(groups_ready) == 16'd1 && field != '0) ||
                        (field == 16'd1 && groups_ready != '0);
    end

  assign header_groups   = (16'(groups_ready) < field) ? 16'(groups_ready) : field;
  assign words_in_groups = {groups_total, 3'b000};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)                                                   plan_level <= '0;
    else if (parse_state != PARSE_PLAN && parse_state != PARSE_HEADER)
      plan_level <= trace_level + LEVEL_BITS'(stage_valid);

  // A reset of the SRAM side empties the readout FIFO, so the rest of an open
  // group is filled with PAD words.
  logic word_from_fifo;
  assign word_from_fifo = words_owed && trace_active;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (reset_n)
      assert (words_owed == (words_left != '0) && group_word == (parse_state == PARSE_GROUP_WORD) &&
              (parse_state != PARSE_GROUP_TYPES || last_group == (groups_left == 16'd1)))
        else $error("%m: a registered flag does not match the parser state");
`endif
  // The group word state and the last group are also held in flags of their
  // own, so the take, the readout FIFO read and the command queue skip the
  // state decode and the group compare.
  assign stage_sent     = group_word && word_from_fifo && stage_out_valid && response_ready;
  assign stage_take     = stage_sent || (group_word && word_from_fifo && sync_silent);

  // The group word handshake is formed here rather than from response_valid,
  // so the registers of the group states skip the output mux of every state.
  logic group_fire;
  assign group_fire = response_ready && (!word_from_fifo || stage_out_valid);

  // ===========================================================================
  // Outputs
  // ===========================================================================
  always_comb begin
    command_ready  = 1'b0;
    response_valid = 1'b0;
    response_data  = '0;
    register_start = 1'b0;

    case (parse_state)
      PARSE_IDLE, PARSE_WRITE_DATA: command_ready = 1'b1;
      PARSE_ISSUE:                  register_start = register_link_up;
      PARSE_HEADER: begin
        response_valid = 1'b1;
        response_data  = {opcode, status, 8'h00,
                          (opcode == OP_TRACE_READ && status == STATUS_DONE) ? groups_total : field};
      end
      PARSE_DATA: begin
        response_valid = 1'b1;
        response_data  = data_word;
      end
      PARSE_GROUP_WORD: begin
        response_valid = !word_from_fifo || stage_out_valid;
        response_data  = word_from_fifo ? stage_payload : 32'h0;
      end
      PARSE_GROUP_TYPES: begin
        response_valid = 1'b1;
        response_data  = types;
      end
      default: ;
    endcase
  end

  assign register_write   = (opcode == OP_REG_WRITE);
  assign register_address = field;
  assign register_data    = data_word;

  // ===========================================================================
  // Command sequence
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      parse_state  <= PARSE_IDLE;
      opcode       <= '0;
      status       <= '0;
      field        <= '0;
      data_word    <= '0;
      groups_left  <= '0;
      groups_total <= '0;
      last_group   <= 1'b0;
      plan_wait    <= '0;
      words_left   <= '0;
      words_owed   <= 1'b0;
      group_word   <= 1'b0;
      slot         <= '0;
      types        <= '0;
    end else begin
      case (parse_state)
        PARSE_IDLE:
          if (command_valid) begin
            opcode    <= command_data[31:28];
            field     <= command_data[15:0];
            status    <= STATUS_DONE;
            data_word <= '0;
            case (command_data[31:28])
              OP_REG_READ:   parse_state <= PARSE_ISSUE;
              OP_REG_WRITE:  parse_state <= PARSE_WRITE_DATA;
              OP_TRACE_READ: parse_state <= PARSE_PLAN;
              default: begin
                status      <= STATUS_BAD_OP;
                parse_state <= PARSE_HEADER;
              end
            endcase
          end

        PARSE_WRITE_DATA:
          if (command_valid) begin
            data_word   <= command_data;
            parse_state <= PARSE_ISSUE;
          end

        PARSE_ISSUE:
          if (register_link_up) parse_state <= PARSE_WAIT;
          else begin
            status      <= STATUS_IN_RESET;
            data_word   <= '0;
            parse_state <= PARSE_HEADER;
          end

        PARSE_WAIT:
          if (register_failed) begin
            status      <= STATUS_IN_RESET;
            data_word   <= '0;
            parse_state <= PARSE_HEADER;
          end else if (register_done) begin
            status      <= register_error ? STATUS_NO_REG : STATUS_DONE;
            data_word   <= register_error ? 32'h0 : register_read_data;
            parse_state <= PARSE_HEADER;
          end

        PARSE_PLAN:
          if (plan_wait != 2'd2) plan_wait <= plan_wait + 2'd1;
          else begin
            plan_wait    <= '0;
            groups_total <= planned_groups;
            groups_left  <= planned_groups;
            last_group   <= planned_last;
            slot         <= '0;
            types        <= '0;
            parse_state  <= PARSE_HEADER;
          end

        PARSE_HEADER:
          if (response_ready) begin
            if (opcode == OP_TRACE_READ && status == STATUS_DONE) begin
              words_left  <= (19'(plan_level) < words_in_groups) ? plan_level :
                                                                  LEVEL_BITS'(words_in_groups);
              words_owed  <= (plan_level != '0) && (groups_total != '0);
              parse_state <= (groups_total == '0) ? PARSE_IDLE : PARSE_GROUP_WORD;
              group_word  <= (groups_total != '0);
            end
            else
              parse_state <= (opcode == OP_REG_READ) ? PARSE_DATA : PARSE_IDLE;
          end

        PARSE_DATA:
          if (response_ready) parse_state <= PARSE_IDLE;

        PARSE_GROUP_WORD:
          if (group_fire) begin
            if (!trace_active) begin
              words_left <= '0;
              words_owed <= 1'b0;
            end else if (word_from_fifo) begin
              words_left <= words_left - 1'b1;
              words_owed <= (words_left != LEVEL_BITS'(1));
              types      <= types | (32'(stage_type) << {slot, 2'b00});
            end
            slot <= slot + 1'b1;
            if (slot == 3'd7) begin
              parse_state <= PARSE_GROUP_TYPES;
              group_word  <= 1'b0;
            end
          end else if (word_from_fifo && sync_silent) begin
            words_left <= words_left - 1'b1;
            words_owed <= (words_left != LEVEL_BITS'(1));
          end

        PARSE_GROUP_TYPES:
          if (response_ready) begin
            types       <= '0;
            groups_left <= groups_left - 1'b1;
            last_group  <= (groups_left == 16'd2);
            parse_state <= last_group ? PARSE_IDLE : PARSE_GROUP_WORD;
            group_word  <= !last_group;
          end

        default: begin
          parse_state <= PARSE_IDLE;
          group_word  <= 1'b0;
        end
      endcase
    end

endmodule
