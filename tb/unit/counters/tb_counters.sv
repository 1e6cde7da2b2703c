// -----------------------------------------------------------------------------
// tb_counters.sv : lane and bank counter unit testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_counters;

  import hythe_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  // The second instance clears every counter to 2^15 below the top, so that
  // saturation is reached in a short run. Its low 15 bits are zero, so its
  // CHAIN_LONGEST starts from zero as in the first instance.
  localparam logic [COUNTER_BITS-1:0] NEAR_TOP = 48'hFFFF_FFFF_8000;
  localparam longint TOP            = 64'h0000_FFFF_FFFF_FFFF;
  localparam int     INSTANCES      = 2;
  localparam int     SLOTS          = 16;
  localparam int     RESPONSE_LIMIT = 8;
  localparam int     HEADER_LIMIT   = 16;
  localparam int     HISTORY        = 16;
  localparam int     FAIL_LIMIT     = 20;
  localparam int     SKIPPED_TOP    = 16'hFFFF;

  localparam int BOUNDARY_LENGTHS [11] = '{0, 1, 2, 3, 4, 5, 7, 8, 15, 16, 16384};

  function automatic logic [COUNTER_BITS-1:0] clear_value(input int instance_index);
    return instance_index == 0 ? '0 : NEAR_TOP;
  endfunction

  // ===========================================================================
  // Clock, reset and design
  // ===========================================================================
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #10 clk = ~clk;

  counter_events_t   events          = '0;
  counter_control_t  control         = '0;
  counter_read_t     read            = '0;
  logic              trace_enable    = 1'b1;
  logic [4:0]        snapshot_period = '0;
  logic [31:0]       cycle_count     = '0;
  logic              snapshot_take   = 1'b0;

  counter_response_t response       [INSTANCES];
  logic              snapshot_valid [INSTANCES];
  logic [35:0]       snapshot_word  [INSTANCES];

  for (genvar i = 0; i < INSTANCES; i++) begin : bench
    hy_counters #(.CLEAR_VALUE(clear_value(i))) dut (
      .clk             (clk),
      .reset_n         (reset_n),
      .events          (events),
      .control         (control),
      .read            (read),
      .response        (response[i]),
      .trace_enable    (trace_enable),
      .snapshot_period (snapshot_period),
      .cycle_count     (cycle_count),
      .snapshot_valid  (snapshot_valid[i]),
      .snapshot_word   (snapshot_word[i]),
      .snapshot_take   (snapshot_take)
    );
  end

  // The checks of the top-level testbench, run alone with +counter_checks
  tb_counter_checks checks ();

  // ===========================================================================
  // Failures
  // ===========================================================================
  int     errors = 0;
  longint clock_index = 0;

  // +corrupt_expected=N makes the expected value of snapshot word N wrong
  int     corrupt_expected = -1;

  function automatic void fail(input string message);
    $display("FAIL clock %0d: %s", clock_index, message);
    errors++;
    if (errors >= FAIL_LIMIT || corrupt_expected >= 0) begin
      $display("FAIL tb_counters stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Counter map
  // ===========================================================================
  int unit_of   [COUNTERS];
  int number_of [COUNTERS];

  string counter_names [BANK_COUNTERS] = '{
    "CHAIN_BIN0", "CHAIN_BIN1", "CHAIN_BIN2", "CHAIN_BIN3", "CHAIN_BIN4", "CHAIN_BIN5",
    "CHAIN_BIN6", "CHAIN_BIN7", "CHAIN_READS", "CHAIN_LONGEST", "CONFLICTS",
    "READS_SERVED", "LOCK_WAITS"};

  function automatic int counters_of(input int unit);
    return unit < LANES ? LANE_COUNTERS : BANK_COUNTERS;
  endfunction

  function automatic string counter_name(input int unit, input int number);
    if (unit < LANES) return $sformatf("lane %0d %s", unit, counter_names[number]);
    return $sformatf("bank %0d %s", unit - LANES, counter_names[number]);
  endfunction

  initial begin
    int index;
    index = 0;
    for (int unit = 0; unit < COUNTER_UNITS; unit++)
      for (int number = 0; number < counters_of(unit); number++) begin
        unit_of[index]   = unit;
        number_of[index] = number;
        index++;
      end
  end

  // Value shown by an instance for a count since the last clear
  function automatic logic [COUNTER_BITS-1:0] shown(input int instance_index, input longint value,
                                                      input int number);
    longint total;
    if (number == COUNTER_CHAIN_LONGEST) return COUNTER_BITS'(value);
    total = longint'(clear_value(instance_index)) + value;
    return total > TOP ? COUNTER_BITS'(TOP) : COUNTER_BITS'(total);
  endfunction

  function automatic int bin_of(input int length);
    if (length <= 4)  return length;
    if (length <= 7)  return 5;
    if (length <= 15) return 6;
    return 7;
  endfunction

  // ===========================================================================
  // Reference counters
  // ===========================================================================
  // count holds the events since the last clear, unsaturated, as the counters
  // show them in the clock now in progress. An event presented at the port in
  // clock p is added at the end of clock p + 3, so three clocks of events wait
  // in the pipeline.
  longint          count   [COUNTER_UNITS][SLOTS];
  longint          history [HISTORY][COUNTER_UNITS][SLOTS];
  counter_events_t pipeline [$];
  longint          last_clear_clock;

  task automatic clear_counts();
    for (int unit = 0; unit < COUNTER_UNITS; unit++)
      for (int number = 0; number < SLOTS; number++) count[unit][number] = 0;
  endtask

  task automatic add_events(input counter_events_t seen);
    int named [BANKS];
    int length;
    int bank_unit;
    for (int bank = 0; bank < BANKS; bank++) named[bank] = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (seen.walk_done[lane]) begin
        length    = int'(seen.walk_length[lane]);
        bank_unit = LANES + int'(seen.walk_bank[lane]);
        count[lane][bin_of(length)]++;
        count[bank_unit][bin_of(length)]++;
        count[lane][COUNTER_CHAIN_READS]      += length;
        count[bank_unit][COUNTER_CHAIN_READS] += length;
        if (length > count[lane][COUNTER_CHAIN_LONGEST])
          count[lane][COUNTER_CHAIN_LONGEST] = length;
        if (length > count[bank_unit][COUNTER_CHAIN_LONGEST])
          count[bank_unit][COUNTER_CHAIN_LONGEST] = length;
      end
      if (seen.request_valid[lane]) begin
        named[seen.request_bank[lane]]++;
        if (!seen.request_grant[lane]) count[lane][COUNTER_CONFLICTS]++;
      end
    end

    for (int bank = 0; bank < BANKS; bank++)
      if (named[bank] > 0) begin
        count[LANES + bank][COUNTER_CONFLICTS] += named[bank] - 1;
        count[LANES + bank][COUNTER_READS_SERVED]++;
      end
    if (seen.lock_wait) count[LANES + int'(seen.lock_bank)][COUNTER_LOCK_WAITS]++;
  endtask

  // ===========================================================================
  // Reference snapshot sender
  // ===========================================================================
  logic   send_active;
  int     send_index;
  longint send_copy [COUNTER_UNITS][SLOTS];
  longint send_copy_clock;
  logic   send_requested;
  longint send_skips_at_copy;
  longint send_last_clear;
  longint header_clock;

  longint sent_count;
  longint previous_copy_clock;
  longint skip_total;
  longint sent_copy_skips;

  task automatic reset_model();
    clear_counts();
    pipeline.delete();
    repeat (3) pipeline.push_back('0);
    last_clear_clock    = -1;
    send_active         = 1'b0;
    send_index          = 0;
    sent_count          = 0;
    previous_copy_clock = -1;
    skip_total          = 0;
    sent_copy_skips     = 0;
  endtask

  // ===========================================================================
  // Run statistics
  // ===========================================================================
  int reads_checked      = 0;
  int high_reads_checked = 0;
  int unmapped_checked   = 0;
  int copies             = 0;
  int headers            = 0;
  int snapshots_whole    = 0;
  int snapshots_aborted  = 0;
  int back_to_back       = 0;
  int words_checked      = 0;
  int saturated_words    = 0;
  int period_skips       = 0;
  int disabled_skips     = 0;
  int merged_requests    = 0;
  int skipped_saturated  = 0;
  int resets_in_send     = 0;
  int clears             = 0;
  int number_wraps       = 0;

  // ===========================================================================
  // Stimulus settings
  // ===========================================================================
  typedef enum int {LENGTH_SHORT, LENGTH_BOUNDARY, LENGTH_MIXED, LENGTH_LONGEST} length_mode_e;
  typedef enum int {TAKE_NONE, TAKE_EVERY, TAKE_RANDOM} take_mode_e;

  int           walk_percent      = 0;
  int           request_percent   = 0;
  int           lock_percent      = 0;
  int           read_percent      = 0;
  int           write_percent     = 0;
  int           clear_percent     = 50;
  int           take_percent      = 50;
  int           walk_bank_focus   = -1;
  int           request_bank_span = BANKS;
  int           lock_bank_focus   = -1;
  length_mode_e length_mode       = LENGTH_MIXED;
  take_mode_e   take_mode         = TAKE_EVERY;

  // trace_enable and snapshot_period follow these from the next clock on
  logic         enable_setting    = 1'b1;
  int           period_setting    = 0;

  // one-clock plans from the directed tests
  logic            plan_events_valid = 1'b0;
  counter_events_t plan_events;
  logic            plan_write = 1'b0;
  logic            plan_clear = 1'b0;
  logic            plan_read  = 1'b0;
  logic [8:0]      plan_address;

  task automatic quiet();
    walk_percent    = 0;
    request_percent = 0;
    lock_percent    = 0;
    read_percent    = 0;
    write_percent   = 0;
  endtask

  function automatic int pick_length();
    int choice;
    case (length_mode)
      LENGTH_SHORT:    return $urandom_range(20);
      LENGTH_BOUNDARY: return BOUNDARY_LENGTHS[$urandom_range(10)];
      LENGTH_LONGEST:  return WALK_LIMIT;
      default: begin
        choice = $urandom_range(99);
        if (choice < 55) return $urandom_range(20);
        if (choice < 90) return BOUNDARY_LENGTHS[$urandom_range(10)];
        return $urandom_range(WALK_LIMIT);
      end
    endcase
  endfunction

  // Fields that carry no event hold random values, which must be ignored.
  function automatic counter_events_t random_events();
    counter_events_t generated;
    logic [127:0]    noise;
    int              requesters [$];
    noise     = {$urandom, $urandom, $urandom, $urandom};
    generated = noise[$bits(counter_events_t)-1:0];
    generated.walk_done     = '0;
    generated.request_valid = '0;
    generated.request_grant = '0;
    generated.lock_wait     = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(99) < walk_percent) begin
        generated.walk_done[lane]   = 1'b1;
        generated.walk_length[lane] = CHAIN_LENGTH_BITS'(pick_length());
        if (walk_bank_focus >= 0) generated.walk_bank[lane] = BANK_BITS'(walk_bank_focus);
      end
      if ($urandom_range(99) < request_percent) begin
        generated.request_valid[lane] = 1'b1;
        generated.request_bank[lane]  = BANK_BITS'($urandom_range(request_bank_span - 1));
      end
    end

    // one grant for every bank named, as the crossbar gives
    for (int bank = 0; bank < BANKS; bank++) begin
      requesters.delete();
      for (int lane = 0; lane < LANES; lane++)
        if (generated.request_valid[lane] && generated.request_bank[lane] == bank)
          requesters.push_back(lane);
      if (requesters.size() > 0)
        generated.request_grant[requesters[$urandom_range(requesters.size() - 1)]] = 1'b1;
    end

    if ($urandom_range(99) < lock_percent) begin
      generated.lock_wait = 1'b1;
      if (lock_bank_focus >= 0) generated.lock_bank = BANK_BITS'(lock_bank_focus);
    end
    return generated;
  endfunction

  // ===========================================================================
  // Register reads
  // ===========================================================================
  logic       read_pending [INSTANCES];
  longint     read_clock;
  logic [8:0] read_address;
  logic       latch_known [INSTANCES];
  logic [15:0] latch_options [INSTANCES][$];

  function automatic logic address_mapped(input logic [8:0] address);
    int unit;
    unit = int'(address[8:5]);
    return unit < COUNTER_UNITS && int'(address[4:1]) < counters_of(unit);
  endfunction

  function automatic logic [8:0] random_address();
    int choice;
    int unit;
    choice = $urandom_range(99);
    unit   = $urandom_range(COUNTER_UNITS - 1);
    if (choice < 80) return {4'(unit), 4'($urandom_range(counters_of(unit) - 1)), 1'b0};
    if (choice < 92) return {4'(unit), 4'($urandom_range(counters_of(unit) - 1)), 1'b1};
    return 9'($urandom);
  endfunction

  task automatic check_low_word(input int instance_index, input int unit, input int number,
                                input logic [31:0] data);
    logic [COUNTER_BITS-1:0] value;
    logic [COUNTER_BITS-1:0] first_value, last_value;
    logic                    matched;
    matched = 1'b0;
    latch_options[instance_index].delete();
    for (longint clock = read_clock; clock <= clock_index; clock++) begin
      value = shown(instance_index, history[clock % HISTORY][unit][number], number);
      if (clock == read_clock) first_value = value;
      last_value = value;
      if (value[31:0] == data) begin
        matched = 1'b1;
        latch_options[instance_index].push_back(value[47:32]);
      end
    end
    if (!matched)
      fail($sformatf("instance %0d read of %s gave %h, expected %h in clock %0d to %h in clock %0d",
                     instance_index, counter_name(unit, number), data, first_value[31:0],
                     read_clock, last_value[31:0], clock_index));
    latch_known[instance_index] = matched;
    reads_checked++;
  endtask

  task automatic check_response(input int instance_index);
    counter_response_t answer;
    int                unit, number;
    logic              found;
    answer = response[instance_index];
    if (!answer.valid) begin
      if (read_pending[instance_index] && clock_index - read_clock >= RESPONSE_LIMIT) begin
        fail($sformatf("instance %0d read of %h not answered within %0d clocks",
                       instance_index, read_address, RESPONSE_LIMIT));
        read_pending[instance_index] = 1'b0;
      end
      return;
    end
    if (!read_pending[instance_index]) begin
      fail($sformatf("instance %0d response with no read", instance_index));
      return;
    end
    read_pending[instance_index] = 1'b0;

    unit   = int'(read_address[8:5]);
    number = int'(read_address[4:1]);
    if (!address_mapped(read_address)) begin
      if (!answer.unmapped)
        fail($sformatf("instance %0d read of unmapped address %h answered as mapped",
                       instance_index, read_address));
      latch_known[instance_index] = 1'b0;
      unmapped_checked++;
      return;
    end
    if (answer.unmapped) begin
      fail($sformatf("instance %0d read of %s at %h answered as unmapped",
                     instance_index, counter_name(unit, number), read_address));
      latch_known[instance_index] = 1'b0;
      return;
    end

    if (!read_address[0]) begin
      check_low_word(instance_index, unit, number, answer.data);
    end else if (latch_known[instance_index]) begin
      found = 1'b0;
      foreach (latch_options[instance_index][option])
        if (answer.data == {16'h0, latch_options[instance_index][option]}) found = 1'b1;
      if (!found)
        fail($sformatf("instance %0d high-word read at %h gave %h, the latch holds %h",
                       instance_index, read_address, answer.data, latch_options[instance_index][0]));
      high_reads_checked++;
    end
  endtask

  // ===========================================================================
  // Snapshot words
  // ===========================================================================
  logic        offered_valid [INSTANCES];
  logic [35:0] offered_word  [INSTANCES];
  logic        previous_valid;
  logic [35:0] previous_word [INSTANCES];
  logic        previous_taken;
  logic        previous_disturbed;
  logic        enable_last_edge = 1'b1;
  logic        header_late_reported;
  logic        taken_every_clock;

  function automatic logic [35:0] counter_word(input int instance_index, input int index);
    int                      counter, unit, number;
    logic [COUNTER_BITS-1:0] value;
    logic [7:0]              code;
    counter = (index - 1) / 2;
    unit    = unit_of[counter];
    number  = number_of[counter];
    value   = shown(instance_index, send_copy[unit][number], number);
    code    = 8'(16 * unit + number);
    if (index % 2 == 1) return {TRACE_COUNT_LOW, code, value[23:0]};
    return {TRACE_COUNT_HIGH, code, value[47:24]};
  endfunction

  task automatic check_header(input logic [35:0] word);
    logic [11:0] number;
    logic [15:0] skipped;
    logic        cleared;
    longint      expected_skipped;
    number  = word[31:20];
    skipped = word[19:4];
    cleared = sent_count == 0 || send_last_clear >= previous_copy_clock;

    if (word[35:32] != TRACE_SNAPSHOT || word[3:2] != 2'b00)
      fail($sformatf("snapshot begins with %h, expected a SNAPSHOT word", word));
    if (number != 12'(sent_count))
      fail($sformatf("SNAPSHOT number %0d, expected %0d", number, sent_count % 4096));
    if (word[1] != send_requested)
      fail($sformatf("SNAPSHOT requested %b, expected %b", word[1], send_requested));
    if (word[0] != cleared)
      fail($sformatf("SNAPSHOT cleared %b, expected %b", word[0], cleared));

    // The skipped count is fixed at the copy. It holds every skip since the
    // copy of the last snapshot sent, so a copy whose SNAPSHOT word was never
    // taken hands its skips on to the next.
    expected_skipped = send_skips_at_copy - sent_copy_skips;
    if (expected_skipped > SKIPPED_TOP) expected_skipped = SKIPPED_TOP;
    if (skipped != 16'(expected_skipped))
      fail($sformatf("SNAPSHOT skipped %0d, expected %0d", skipped, expected_skipped));
    if (skipped == SKIPPED_TOP) skipped_saturated++;
    sent_copy_skips = send_skips_at_copy;

    sent_count++;
    if (sent_count == 4096) number_wraps++;
    previous_copy_clock = send_copy_clock;
    header_clock        = clock_index;
    headers++;
  endtask

  task automatic take_word();
    logic [35:0] expected;
    if (!send_active) begin
      fail($sformatf("snapshot word %h taken with no snapshot being sent", offered_word[0]));
      return;
    end
    if (send_index == 0) begin
      if (offered_word[0] != offered_word[1])
        fail($sformatf("SNAPSHOT words of the two instances differ: %h and %h",
                       offered_word[0], offered_word[1]));
      check_header(offered_word[0]);
      taken_every_clock = 1'b1;
    end else begin
      for (int i = 0; i < INSTANCES; i++) begin
        expected = counter_word(i, send_index);
        if (words_checked == corrupt_expected) expected[0] = ~expected[0];
        words_checked++;
        if (offered_word[i] != expected)
          fail($sformatf("instance %0d snapshot word %0d is %h, expected %h (%s, copy of clock %0d)",
                         i, send_index, offered_word[i], expected,
                         counter_name(unit_of[(send_index - 1) / 2], number_of[(send_index - 1) / 2]),
                         send_copy_clock));
        if (i == 1 && shown(1, send_copy[unit_of[(send_index - 1) / 2]][number_of[(send_index - 1) / 2]],
                            number_of[(send_index - 1) / 2]) == COUNTER_BITS'(TOP))
          saturated_words++;
      end
      if (clock_index != header_clock + send_index) taken_every_clock = 1'b0;
    end

    send_index++;
    if (send_index == SNAPSHOT_WORDS) begin
      send_active = 1'b0;
      snapshots_whole++;
      if (taken_every_clock) back_to_back++;
    end
  endtask

  task automatic skip();
    skip_total++;
  endtask

  task automatic start_copy(input logic requested);
    send_active          = 1'b1;
    send_index           = 0;
    send_copy            = count;
    send_copy_clock      = clock_index;
    send_requested       = requested;
    send_skips_at_copy   = skip_total;
    send_last_clear      = last_clear_clock;
    header_late_reported = 1'b0;
    copies++;
  endtask

  // Rules on the offered word, checked while trace was enabled at the last edge
  task automatic check_offers();
    if (offered_valid[0] !== offered_valid[1])
      fail($sformatf("snapshot_valid differs between the instances: %b and %b",
                     offered_valid[0], offered_valid[1]));
    if (!enable_last_edge) return;

    if (offered_valid[0] && !send_active)
      fail($sformatf("snapshot word %h offered with no snapshot being sent", offered_word[0]));
    if (send_active && send_index > 0 && !offered_valid[0])
      fail($sformatf("no snapshot word ready after word %0d of the snapshot", send_index - 1));
    if (send_active && send_index == 0 && !offered_valid[0] && !header_late_reported &&
        clock_index - send_copy_clock > HEADER_LIMIT) begin
      fail($sformatf("no SNAPSHOT word %0d clocks after the copy in clock %0d",
                     HEADER_LIMIT, send_copy_clock));
      header_late_reported = 1'b1;
    end
    if (previous_valid && !previous_taken && !previous_disturbed)
      for (int i = 0; i < INSTANCES; i++)
        if (!offered_valid[i] || offered_word[i] != previous_word[i])
          fail($sformatf("instance %0d snapshot word %h changed to %b %h before it was taken",
                         i, previous_word[i], offered_valid[i], offered_word[i]));
  endtask

  // ===========================================================================
  // One core clock
  // ===========================================================================
  // Everything happens at the falling edge: the outputs of the clock are
  // sampled, the inputs of the clock are driven, and the reference then steps
  // through the rising edge that ends the clock.
  longint next_cycle = 0;

  function automatic logic period_due();
    return snapshot_period != 0 &&
           (cycle_count & ((32'd1 << snapshot_period) - 32'd1)) == 32'd0;
  endfunction

  task automatic drive_inputs();
    logic write_now;
    logic last_word;

    cycle_count     = 32'(next_cycle);
    trace_enable    = enable_setting;
    snapshot_period = 5'(period_setting);
    next_cycle++;

    if (plan_events_valid) events = plan_events;
    else                   events = random_events();
    plan_events_valid = 1'b0;

    // A write in a due clock with trace disabled is left out, because the
    // count of skipped snapshots for it is not settled.
    write_now = plan_write || ($urandom_range(99) < write_percent);
    if (write_now && !trace_enable && period_due()) write_now = 1'b0;
    control.write = write_now;
    control.clear = write_now && (plan_write ? plan_clear : $urandom_range(99) < clear_percent);
    plan_write    = 1'b0;

    read = '0;
    if (!read_pending[0] && !read_pending[1] && (plan_read || $urandom_range(99) < read_percent)) begin
      read.valid   = 1'b1;
      read.address = plan_read ? plan_address : random_address();
      plan_read    = 1'b0;
      read_address = read.address;
      read_clock   = clock_index;
      for (int i = 0; i < INSTANCES; i++) read_pending[i] = 1'b1;
    end

    // The last word is never taken in a clock with a due period, a write or
    // trace disabled, because whether that send is still in progress is not
    // settled.
    last_word = send_active && send_index == SNAPSHOT_WORDS - 1;
    snapshot_take = 1'b0;
    if (offered_valid[0] && trace_enable && !(last_word && (period_due() || control.write)))
      case (take_mode)
        TAKE_EVERY:  snapshot_take = 1'b1;
        TAKE_RANDOM: snapshot_take = $urandom_range(99) < take_percent;
        default:     snapshot_take = 1'b0;
      endcase
  endtask

  task automatic model_edge();
    counter_events_t oldest;
    logic            due;
    if (snapshot_take) take_word();

    due = period_due();
    if (!trace_enable) begin
      if (send_active) begin
        skip();
        send_active = 1'b0;
        snapshots_aborted++;
      end
      if (due || control.write) begin
        skip();
        disabled_skips++;
      end
    end else if (control.write) begin
      if (send_active) begin
        skip();
        snapshots_aborted++;
      end
      start_copy(1'b1);
      if (due) merged_requests++;
    end else if (due) begin
      if (send_active) begin
        skip();
        period_skips++;
      end else begin
        start_copy(1'b0);
      end
    end

    oldest = pipeline.pop_front();
    pipeline.push_back(events);
    if (control.write && control.clear) begin
      clear_counts();
      last_clear_clock = clock_index;
      clears++;
    end else begin
      add_events(oldest);
    end

    previous_valid     = offered_valid[0];
    previous_word      = offered_word;
    previous_taken     = snapshot_take;
    previous_disturbed = control.write || !trace_enable;
    enable_last_edge   = trace_enable;
  endtask

  task automatic clock_body();
    clock_index++;
    history[clock_index % HISTORY] = count;
    for (int i = 0; i < INSTANCES; i++) begin
      offered_valid[i] = snapshot_valid[i];
      offered_word[i]  = snapshot_word[i];
      check_response(i);
    end
    check_offers();
    drive_inputs();
    model_edge();
  endtask

  // A clock in reset drives nothing and expects no answer and no word.
  task automatic held_clock();
    logic asserted_now;
    asserted_now = reset_n;
    if (reset_n) begin
      reset_n       = 1'b0;
      events        = '0;
      control       = '0;
      read          = '0;
      snapshot_take = 1'b0;
      cycle_count   = '0;
      next_cycle    = 0;
      reset_model();
      for (int i = 0; i < INSTANCES; i++) begin
        read_pending[i] = 1'b0;
        latch_known[i]  = 1'b0;
      end
      previous_valid = 1'b0;
    end
    clock_index++;
    history[clock_index % HISTORY] = count;
    for (int i = 0; i < INSTANCES; i++)
      if (!asserted_now && (response[i].valid || snapshot_valid[i]))
        fail($sformatf("instance %0d offers a response or a snapshot word in reset", i));
  endtask

  // The core reset is asserted at a falling edge and released at a later one,
  // whose clock is then a normal clock, so a read or a write can fall in the
  // first clock after the reset. All clocks run in this one process, and the
  // tests wait on clock_done, because Verilator copies a task with timing
  // into every place that calls it.
  int   reset_hold = 4;
  event clock_done;

  always @(negedge clk) begin
    if (reset_hold > 0) begin
      held_clock();
      reset_hold--;
    end else begin
      reset_n = 1'b1;
      clock_body();
    end
    -> clock_done;
  end

  task automatic clock_step(input int clocks = 1);
    repeat (clocks) @(clock_done);
  endtask

  task automatic core_reset(input int clocks);
    reset_hold = clocks;
    clock_step(clocks + 1);
  endtask

  // ===========================================================================
  // Directed helpers
  // ===========================================================================
  task automatic wait_reads();
    int waited;
    waited = 0;
    while ((plan_read || read_pending[0] || read_pending[1]) && waited < 4 * RESPONSE_LIMIT) begin
      clock_step();
      waited++;
    end
  endtask

  task automatic read_address_once(input logic [8:0] address);
    wait_reads();
    plan_read    = 1'b1;
    plan_address = address;
    clock_step();
    wait_reads();
  endtask

  task automatic read_counter(input int unit, input int number);
    read_address_once({4'(unit), 4'(number), 1'b0});
    read_address_once({4'(unit), 4'(number), 1'b1});
  endtask

  task automatic read_every_address();
    for (int address = 0; address < 512; address++) read_address_once(9'(address));
  endtask

  task automatic read_every_counter();
    for (int index = 0; index < COUNTERS; index++) read_counter(unit_of[index], number_of[index]);
  endtask

  task automatic request_snapshot(input logic clear);
    plan_write = 1'b1;
    plan_clear = clear;
    clock_step();
  endtask

  // Runs until the snapshot in progress has been sent or the limit is reached
  task automatic finish_send(input int limit);
    int waited;
    waited = 0;
    while (send_active && waited < limit) begin
      clock_step();
      waited++;
    end
    if (send_active) fail($sformatf("snapshot of clock %0d not sent after %0d clocks",
                                    send_copy_clock, limit));
  endtask

  task automatic walk_event(input int lane, input int length, input int bank);
    plan_events = '0;
    plan_events.walk_done[lane]   = 1'b1;
    plan_events.walk_length[lane] = CHAIN_LENGTH_BITS'(length);
    plan_events.walk_bank[lane]   = BANK_BITS'(bank);
    plan_events_valid = 1'b1;
    clock_step();
  endtask

  // Quiet clocks, then a requested snapshot sent whole and every counter read
  task automatic settle_and_compare();
    quiet();
    clock_step(COUNTER_LATENCY + 2);
    take_mode = TAKE_EVERY;
    request_snapshot(1'b0);
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    read_every_counter();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  task automatic test_reset_values();
    $display("test reset values and unmapped addresses");
    quiet();
    period_setting = 0;
    core_reset(4);
    read_every_address();
    take_mode = TAKE_EVERY;
    request_snapshot(1'b0);
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
  endtask

  // A read and a write in the first clock after the reset
  task automatic test_first_clock();
    $display("test first clock after a core reset");
    quiet();
    walk_percent = 100;
    clock_step(20);
    quiet();
    plan_read    = 1'b1;
    plan_address = {4'(LANES), 4'(0), 1'b0};
    plan_write   = 1'b1;
    plan_clear   = 1'b0;
    core_reset(3);
    wait_reads();
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    settle_and_compare();
  endtask

  task automatic test_bins();
    $display("test chain bins at every boundary");
    quiet();
    for (int lane = 0; lane < LANES; lane++)
      foreach (BOUNDARY_LENGTHS[index])
        walk_event(lane, BOUNDARY_LENGTHS[index], (lane + index) % BANKS);
    for (int length = 0; length <= 20; length++) walk_event(length % LANES, length, 7 - length % BANKS);
    settle_and_compare();
  endtask

  task automatic test_four_walks_one_bank();
    $display("test four walks a clock in one bank");
    quiet();
    for (int round = 0; round < 24; round++) begin
      plan_events = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        plan_events.walk_done[lane]   = 1'b1;
        plan_events.walk_length[lane] = CHAIN_LENGTH_BITS'(BOUNDARY_LENGTHS[(round + 3 * lane) % 11]);
        plan_events.walk_bank[lane]   = BANK_BITS'(round % BANKS);
      end
      plan_events_valid = 1'b1;
      clock_step();
    end
    settle_and_compare();
  endtask

  task automatic test_refusals();
    $display("test requests, grants and refusals");
    quiet();
    for (int round = 0; round < 64; round++) begin
      int named;
      int winner;
      named  = 1 + round % LANES;
      winner = $urandom_range(named - 1);
      plan_events = '0;
      for (int lane = 0; lane < named; lane++) begin
        plan_events.request_valid[lane] = 1'b1;
        plan_events.request_bank[lane]  = BANK_BITS'(round / LANES % BANKS);
        plan_events.request_grant[lane] = lane == winner;
      end
      plan_events_valid = 1'b1;
      clock_step();
    end
    request_percent   = 100;
    request_bank_span = 2;
    clock_step(200);
    request_bank_span = BANKS;
    settle_and_compare();
  endtask

  task automatic test_lock_waits();
    $display("test lock waits");
    quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int run = 0; run <= bank; run++) begin
        plan_events = '0;
        plan_events.lock_wait = 1'b1;
        plan_events.lock_bank = BANK_BITS'(bank);
        plan_events_valid = 1'b1;
        clock_step();
      end
      clock_step(bank % 3);
    end
    lock_percent = 60;
    clock_step(100);
    settle_and_compare();
  endtask

  // One walk in clock p must be missing from a copy in clock p + 3 and
  // present in a copy in clock p + 4.
  task automatic test_latency();
    $display("test event latency");
    quiet();
    take_mode = TAKE_EVERY;
    for (int offset = COUNTER_LATENCY - 3; offset <= COUNTER_LATENCY; offset++) begin
      walk_event(offset % LANES, 16, offset % BANKS);
      clock_step(offset - 1);
      request_snapshot(1'b0);
      finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
      clock_step(8);
    end
  endtask

  // A walk in each clock around a clear: the one whose addition falls in
  // the clock of the clear is lost.
  task automatic test_clear_and_event();
    $display("test clear and event in one clock");
    quiet();
    take_mode = TAKE_EVERY;
    for (int offset = 1; offset <= 6; offset++) begin
      walk_event(0, offset, 2);
      walk_event(1, offset + 8, 3);
      clock_step(offset - 1);
      request_snapshot(1'b1);
      finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
      clock_step(COUNTER_LATENCY + 2);
      request_snapshot(1'b0);
      finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
      read_counter(LANES + 2, bin_of(offset));
      read_counter(LANES + 3, COUNTER_CHAIN_READS);
    end
  endtask

  task automatic test_random_traffic(input int clocks, input take_mode_e mode, input int period);
    $display("test random traffic, %0d clocks, take mode %s, period %0d", clocks, mode.name(), period);
    walk_percent      = 45;
    request_percent   = 55;
    lock_percent      = 25;
    read_percent      = 30;
    write_percent     = 0;
    request_bank_span = 4;
    length_mode       = LENGTH_MIXED;
    take_mode         = mode;
    take_percent      = 40;
    period_setting    = period;
    for (int block = 0; block < clocks / 500; block++) begin
      write_percent = block % 3 == 2 ? 1 : 0;
      clock_step(500);
    end
    write_percent     = 0;
    request_bank_span = BANKS;
    period_setting    = 0;
    take_mode         = TAKE_EVERY;
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    settle_and_compare();
  endtask

  // Periods of 256 clocks against sends of 297 words or more
  task automatic test_period_during_send();
    int skips_before;
    $display("test period due during a send");
    skips_before    = period_skips;
    walk_percent    = 30;
    lock_percent    = 10;
    take_mode       = TAKE_RANDOM;
    take_percent    = 60;
    period_setting = 8;
    clock_step(4000);
    take_mode       = TAKE_EVERY;
    clock_step(3000);

    // Periods every 8 clocks while the merge leaves the SNAPSHOT word of a
    // new send waiting
    for (int round = 0; round < 8; round++) begin
      period_setting = 0;
      take_mode      = TAKE_EVERY;
      finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
      period_setting = 3;
      take_mode      = TAKE_RANDOM;
      take_percent   = 3;
      clock_step(120);
    end
    take_mode      = TAKE_EVERY;
    period_setting = 0;
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    if (period_skips == skips_before) fail("no period fell due during a send");
    settle_and_compare();
  endtask

  // Writes at random points of a send, with and without clear
  task automatic test_write_during_send();
    int aborted_before;
    $display("test COUNTER_CONTROL write during a send");
    aborted_before = snapshots_aborted;
    walk_percent    = 40;
    request_percent = 40;
    take_mode       = TAKE_RANDOM;
    take_percent    = 70;
    request_snapshot(1'b0);
    for (int round = 0; round < 40; round++) begin
      clock_step($urandom_range(1, 320));
      request_snapshot(round % 2 == 0);
    end
    take_mode = TAKE_EVERY;
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    if (snapshots_aborted == aborted_before) fail("no write fell inside a send");
    settle_and_compare();
  endtask

  // Writes placed exactly in a clock with a due period
  task automatic test_period_and_write();
    int merged_before;
    $display("test period and write in one clock");
    merged_before   = merged_requests;
    walk_percent    = 30;
    take_mode       = TAKE_EVERY;
    period_setting = 10;
    for (int round = 0; round < 6; round++) begin
      while ((next_cycle & 1023) != 0) clock_step();
      plan_write = 1'b1;
      plan_clear = round % 2;
      clock_step();
      if (!(send_active && send_requested && send_copy_clock == clock_index))
        fail("write in a due clock did not start one requested snapshot");
      finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
      clock_step($urandom_range(10, 200));
    end
    period_setting = 0;
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    if (merged_requests < merged_before + 6) fail("writes and due periods did not meet");
    settle_and_compare();
  endtask

  task automatic test_trace_disabled();
    int skips_before;
    $display("test trace disabled, then enabled");
    skips_before    = disabled_skips;
    walk_percent    = 40;
    take_mode       = TAKE_RANDOM;
    take_percent    = 50;
    period_setting = 7;
    request_snapshot(1'b0);
    clock_step(100);
    enable_setting    = 1'b0;
    clock_step(1000);
    request_snapshot(1'b1);
    clock_step(300);
    request_snapshot(1'b0);
    clock_step(300);
    enable_setting    = 1'b1;
    clock_step(2000);
    enable_setting    = 1'b0;
    clock_step(3);
    enable_setting    = 1'b1;
    period_setting = 0;
    take_mode       = TAKE_EVERY;
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    if (disabled_skips < skips_before + 10) fail("too few skips while trace was disabled");
    settle_and_compare();
  endtask

  task automatic test_reset_in_send();
    $display("test core reset in mid-send");
    // Short periods during the send leave skips to be reported, which the
    // reset must drop.
    for (int round = 0; round < 3; round++) begin
      walk_percent    = 50;
      request_percent = 30;
      take_mode       = TAKE_RANDOM;
      take_percent    = 50;
      request_snapshot(round == 1);
      period_setting  = 3;
      clock_step(40 + 90 * round);
      period_setting  = 0;
      if (!send_active) fail("no send in progress at the reset");
      if (skip_total == sent_copy_skips) fail("no skip waiting to be reported at the reset");
      resets_in_send++;
      core_reset(2 + round);
      period_setting = 6;
      clock_step(200);
      period_setting = 0;
      take_mode       = TAKE_EVERY;
      finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    end
    settle_and_compare();
  endtask

  // Each write waits for the SNAPSHOT word of the previous one, so every
  // snapshot is sent and then cut short.
  task automatic test_number_wrap();
    int waited;
    $display("test snapshot number wrap");
    quiet();
    walk_percent = 20;
    take_mode    = TAKE_EVERY;
    for (int round = 0; round < 4100; round++) begin
      request_snapshot(1'b0);
      waited = 0;
      while (send_active && send_index == 0 && waited < HEADER_LIMIT + 4) begin
        clock_step();
        waited++;
      end
      clock_step($urandom_range(0, 3));
    end
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    if (number_wraps == 0) fail("the snapshot number did not wrap");
  endtask

  task automatic test_skipped_saturation();
    $display("test skipped count saturation");
    quiet();
    enable_setting    = 1'b0;
    period_setting = 1;
    clock_step(2 * SKIPPED_TOP + 200);
    period_setting = 0;
    enable_setting    = 1'b1;
    take_mode       = TAKE_EVERY;
    request_snapshot(1'b0);
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    request_snapshot(1'b0);
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    if (skipped_saturated == 0) fail("no SNAPSHOT word showed a saturated skipped count");
  endtask

  // The second instance saturates. Bank 6 takes four longest walks a clock,
  // so its CHAIN_READS passes 2^32 in the first instance.
  task automatic test_saturation();
    $display("test saturation");
    quiet();
    take_mode = TAKE_EVERY;
    request_snapshot(1'b1);
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    length_mode     = LENGTH_LONGEST;
    walk_percent    = 100;
    walk_bank_focus = 6;
    lock_percent    = 100;
    lock_bank_focus = 5;
    for (int clock = 0; clock < 70000; clock++) begin
      plan_events = random_events();
      for (int lane = 0; lane < LANES; lane++) begin
        plan_events.request_valid[lane] = 1'b1;
        plan_events.request_bank[lane]  = clock < 34000 ? BANK_BITS'(lane) : BANK_BITS'(4);
        plan_events.request_grant[lane] = clock < 34000 || lane == clock % LANES;
      end
      plan_events_valid = 1'b1;
      clock_step();
    end
    length_mode     = LENGTH_MIXED;
    walk_bank_focus = -1;
    lock_bank_focus = -1;
    settle_and_compare();

    // One latch for all counters, kept over a clear. CHAIN_READS of bank 6
    // has a high word of 1 in the first instance, the others 0.
    read_address_once({4'(LANES + 6), 4'(COUNTER_CHAIN_READS), 1'b0});
    read_address_once({4'(0), 4'(0), 1'b0});
    read_address_once({4'(LANES + 6), 4'(COUNTER_CHAIN_READS), 1'b1});
    read_address_once({4'(LANES + 6), 4'(COUNTER_CHAIN_READS), 1'b0});
    read_address_once({4'(1), 4'(COUNTER_CONFLICTS), 1'b1});
    request_snapshot(1'b1);
    read_address_once({4'(2), 4'(0), 1'b1});
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);

    // a clear while saturated counters still count
    walk_percent    = 100;
    request_percent = 100;
    lock_percent    = 100;
    clock_step(20);
    request_snapshot(1'b1);
    finish_send(SNAPSHOT_WORDS + HEADER_LIMIT + 8);
    settle_and_compare();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt_expected=%d", corrupt_expected));
    void'($urandom(seed));
    if ($test$plusargs("counter_checks")) begin
      wait (checks.finished);
      $finish;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      read_pending[i] = 1'b0;
      latch_known[i]  = 1'b0;
    end
    reset_model();

    test_reset_values();
    test_first_clock();
    test_bins();
    test_four_walks_one_bank();
    test_refusals();
    test_lock_waits();
    test_latency();
    test_clear_and_event();
    test_random_traffic(12000, TAKE_RANDOM, 10);
    test_random_traffic(6000, TAKE_EVERY, 9);
    test_period_during_send();
    test_write_during_send();
    test_period_and_write();
    test_trace_disabled();
    test_reset_in_send();
    test_number_wrap();
    test_skipped_saturation();
    test_saturation();

    // Every kind of event must have been checked, so a test that stopped
    // exercising its case fails.
    if (snapshots_whole < 50)    fail($sformatf("only %0d snapshots sent whole", snapshots_whole));
    if (back_to_back == 0)       fail("no snapshot was taken at one word a clock");
    if (snapshots_aborted < 20)  fail($sformatf("only %0d snapshots cut short", snapshots_aborted));
    if (saturated_words == 0)    fail("no saturated counter was sent");
    if (unmapped_checked < 100)  fail($sformatf("only %0d unmapped reads", unmapped_checked));
    if (high_reads_checked < 100) fail($sformatf("only %0d high-word reads", high_reads_checked));

    $display("clocks %0d, reads %0d, high words %0d, unmapped %0d, copies %0d, SNAPSHOT words %0d",
             clock_index, reads_checked, high_reads_checked, unmapped_checked, copies, headers);
    $display("whole %0d, one word a clock %0d, cut short %0d, words %0d, saturated %0d, clears %0d",
             snapshots_whole, back_to_back, snapshots_aborted, words_checked, saturated_words, clears);
    $display("skips: period %0d, trace disabled %0d, merged with a period %0d, saturated count %0d",
             period_skips, disabled_skips, merged_requests, skipped_saturated);
    if (errors == 0) $display("PASS tb_counters");
    else             $display("FAIL tb_counters with %0d errors", errors);
    $finish;
  end

endmodule
