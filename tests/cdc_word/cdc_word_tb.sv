`timescale 1ps / 1ps

module cdc_word_tb;

  localparam int WIDTH = 16;
  localparam logic [WIDTH-1:0] WORD_STEP = 16'h9e37;  // odd, so 65536 cycles pass before a word repeats
  localparam int LAST_OFFSET = 24;
  localparam int MIN_SOURCE_RESET = 6;
  localparam int MIN_DESTINATION_RESET = 4;
  localparam int STALL_CYCLES = 2000;
  localparam int SETTLE_EDGES = 200;
  localparam int REPORT_LIMIT = 10;

  // A flop whose input moves within 100 ps of its edge, before or after it,
  // may take either value. Captures must find the held word steady over
  // that window, and synchronizers may resolve either way within it.
  localparam int WINDOW = 100;

  // Destination states {meta, request_sync, acknowledge} as bits of a set
  localparam logic [7:0] IDLE_STATE = 8'b0000_0001;
  localparam logic [7:0] CAPTURE_STATES = 8'b0100_0100;

  // SETTINGS
  // Periods in ps, from the plusargs
  int source_period = 910;
  int destination_period = 5003;
  int rounds = 100;
  bit locked;                   // fixed periods, the ratio exact
  logic configured = 1'b0;

  // CLOCKS
  // Each period wanders by 1 ps now and then, within half a percent of its
  // nominal value, so the two clocks drift against each other.
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  function automatic int wander(int period, int nominal);
    int limit = nominal / 200;
    int draw = $urandom_range(0, 15);
    if (locked) return period;
    if (draw == 0 && period < nominal + limit) return period + 1;
    if (draw == 1 && period > nominal - limit) return period - 1;
    return period;
  endfunction

  initial begin : source_clock
    int period;
    wait (configured);
    period = source_period;
    #($urandom_range(1, source_period));
    forever begin
      src_clk = 1'b1;
      #(period / 2);
      src_clk = 1'b0;
      #(period - period / 2);
      period = wander(period, source_period);
    end
  end

  initial begin : destination_clock
    int period;
    wait (configured);
    period = destination_period;
    #($urandom_range(1, destination_period));
    forever begin
      dst_clk = 1'b1;
      #(period / 2);
      dst_clk = 1'b0;
      #(period - period / 2);
      period = wander(period, destination_period);
    end
  end

  // DESIGN
  logic             src_rst_n = 1'b0;
  logic             src_send = 1'b0;
  logic [WIDTH-1:0] src_word = '0;
  logic             src_ready;
  logic             src_done;
  logic             dst_rst_n = 1'b0;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_word;

  cdc_word #(
    .WIDTH (WIDTH)
  ) dut (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_send  (src_send),
    .src_word  (src_word),
    .src_ready (src_ready),
    .src_done  (src_done),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_valid (dst_valid),
    .dst_word  (dst_word)
  );

  // SOURCE TRAFFIC
  // The word changes every source cycle and src_send stays high while the
  // sender is on, as in the status crossings.
  always @(posedge src_clk) begin
    src_word <= src_word + WORD_STEP;
  end

  // COUNTS
  logic monitoring = 1'b0;
  int requests = 0;
  int sends = 0;
  int loads = 0;
  int captures = 0;
  int deliveries = 0;
  int source_resets = 0;
  int source_resets_open = 0;
  int destination_resets = 0;
  int destination_resets_open = 0;
  int settle_checks = 0;
  int open_loads = 0;
  int hazard_loads = 0;
  int unstable_captures = 0;
  int wrong_words = 0;
  int lost_words = 0;
  int model_misses = 0;
  int stalls = 0;
  int offset_resets [LAST_OFFSET + 1];
  int offset_open [LAST_OFFSET + 1];
  int offset_open_loads [LAST_OFFSET + 1];
  int current_offset = 0;
  logic after_source_reset = 1'b0;
  time source_reset_time = 0;
  time idle_since = 0;
  time least_idle = 0;

  // DESTINATION MODEL
  // The destination pipeline {meta, request_sync, acknowledge} as a set of
  // states, which the design must match at every destination edge.
  logic [7:0] possible = IDLE_STATE;
  logic [7:0] edge_states = IDLE_STATE;   // the set just before the last edge
  int request_moves = 0;                  // changes of request since the last edge
  time last_move_time = 0;
  time last_destination_edge = 0;
  time source_edge_time = 0;
  logic request_at_source_edge = 1'b0;

  function automatic logic [7:0] step(logic [7:0] states, logic [1:0] samples, logic reset);
    logic [7:0] next = '0;
    for (int state = 0; state < 8; state++) begin
      if (states[state]) begin
        if (reset) begin
          next[0] = 1'b1;
        end else begin
          for (int sample = 0; sample < 2; sample++) begin
            if (samples[sample]) next[{sample[0], state[2], state[1]}] = 1'b1;
          end
        end
      end
    end
    return next;
  endfunction

  // The handshake is open from the source edge where request rises until
  // the destination is idle again: meta, request_sync and acknowledge all 0
  // and request low since before the last destination edge.
  function automatic logic handshake_open(logic request_high, int moves, logic [7:0] states);
    return request_high || moves != 0 || (states & ~IDLE_STATE) != '0;
  endfunction

  // Narrower: a capture can still happen with request staying low. The next
  // edge may take either value of a request that moved since the last one.
  function automatic logic capture_reachable(logic request_high, int moves, logic [7:0] states);
    logic [7:0] reached = states;
    if (request_high) return 1'b1;
    for (int depth = 0; depth < 4; depth++) begin
      if ((reached & CAPTURE_STATES) != '0) return 1'b1;
      reached = step(reached, (depth == 0 && moves != 0) ? 2'b11 : 2'b01, 1'b0);
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] with_meta(logic [7:0] states, logic value);
    logic [7:0] next = '0;
    for (int state = 0; state < 8; state++) begin
      if (states[state]) next[{value, state[1], state[0]}] = 1'b1;
    end
    return next;
  endfunction

  function automatic logic [7:0] state_set();
    logic [2:0] state = {dut.u_request_sync.meta, dut.u_request_sync.q, dut.acknowledge};
    return $isunknown(state) ? 8'hff : 8'b1 << state;
  endfunction

  // SYNCHRONIZER RESOLUTION
  // A first stage whose input moved within WINDOW of its edge, before or
  // after it, may settle to either value. On half of those edges, in both
  // directions of the crossing, it is given the value the simulation did not
  // take, 1 ps after the edge or the move, once the design's updates are done.
  int flipped_requests = 0;
  int flipped_acknowledges = 0;
  int acknowledge_moves = 0;
  time acknowledge_move_time = 0;
  logic last_edge_reset = 1'b0;

  task automatic set_request_meta(logic value, logic update_model);
    #1;
    if (value) force dut.u_request_sync.meta = 1'b1;
    else force dut.u_request_sync.meta = 1'b0;
    release dut.u_request_sync.meta;
    if (update_model) possible = with_meta(possible, value);
  endtask

  task automatic set_acknowledge_meta(logic value);
    #1;
    if (value) force dut.u_acknowledge_sync.meta = 1'b1;
    else force dut.u_acknowledge_sync.meta = 1'b0;
    release dut.u_acknowledge_sync.meta;
  endtask

  always @(dut.acknowledge) begin
    if (monitoring) begin
      if ($time - source_edge_time < WINDOW && $urandom_range(0, 1) == 0) begin
        flipped_acknowledges++;
        fork
          set_acknowledge_meta(dut.acknowledge);
        join_none
      end else begin
        acknowledge_moves++;
        acknowledge_move_time = $time;
      end
    end
  end

  always @(posedge src_clk) begin
    if (monitoring && acknowledge_moves != 0 && $time - acknowledge_move_time < WINDOW
        && $urandom_range(0, 1) == 0) begin
      flipped_acknowledges++;
      fork
        set_acknowledge_meta(!dut.acknowledge);
      join_none
    end
    acknowledge_moves = 0;
  end

  // SENDS AND SOURCE RESETS
  logic [WIDTH-1:0] last_sent_word;
  time last_sent_time = 0;
  int held_serial = 0;
  logic source_reset_before = 1'b1;
  int idle_cycles = 0;

  always @(posedge src_clk) begin
    if (monitoring) begin
      source_edge_time = $time;
      request_at_source_edge = dut.request;
      if (src_send && src_ready) begin
        sends++;
        last_sent_word = src_word;
        last_sent_time = $time;
      end
      if (!src_rst_n && source_reset_before) begin
        source_resets++;
        after_source_reset = 1'b1;
        source_reset_time = $time;
        offset_resets[current_offset]++;
        if (handshake_open(dut.request, request_moves, possible)) begin
          source_resets_open++;
          offset_open[current_offset]++;
        end
      end
      idle_cycles = src_send ? idle_cycles + 1 : 0;
      if (idle_cycles > STALL_CYCLES) begin
        stalls++;
        $error("no request for %0d source cycles at %0t ps", STALL_CYCLES, $time);
        finish_run();
      end
    end
    source_reset_before = src_rst_n;
  end

  always @(dut.request) begin
    if (monitoring) begin
      if (dut.request === 1'b1) begin
        requests++;
        idle_cycles = 0;
      end
      if ($time - last_destination_edge < WINDOW && !last_edge_reset && $urandom_range(0, 1) == 0) begin
        flipped_requests++;
        fork
          set_request_meta(dut.request, 1'b1);
        join_none
      end else begin
        request_moves++;
        last_move_time = $time;
      end
    end
  end

  // HELD WORD
  time held_change_time = 0;
  time capture_time = 0;

  always @(dut.held_word) begin
    if (monitoring) begin
      logic request_high;
      int moves;
      logic [7:0] states;
      logic open;

      loads++;
      request_high = source_edge_time == $time ? request_at_source_edge : dut.request;

      // A request rising with this load belongs to the new word
      moves = request_moves - (last_move_time == $time && request_moves != 0 ? 1 : 0);
      states = possible | (last_destination_edge == $time ? edge_states : '0);
      open = handshake_open(request_high, moves, states);
      if (open) begin
        open_loads++;
        offset_open_loads[current_offset]++;
        if (capture_reachable(request_high, moves, states)) hazard_loads++;
      end else if (after_source_reset && $time != source_reset_time && !request_high) begin
        if (least_idle == 0 || $time - idle_since < least_idle) least_idle = $time - idle_since;
      end
      if ($time != source_reset_time) after_source_reset = 1'b0;
      a_held_word_stable: assert (!open) else begin
        if (open_loads <= REPORT_LIMIT)
          $error("held_word changed at %0t ps with a capture pending: request %b, states %b, request moves %0d",
                 $time, request_high, states, moves);
      end

      if (last_sent_time != $time || dut.held_word !== last_sent_word) begin
        wrong_words++;
        if (wrong_words <= REPORT_LIMIT)
          $error("held_word changed at %0t ps to %h, which was not sent there", $time, dut.held_word);
      end
      held_serial = sends;

      if ($time - capture_time < WINDOW && captures != 0) begin
        unstable_captures++;
        if (unstable_captures <= REPORT_LIMIT)
          $error("held_word changed at %0t ps, %0d ps after a capture", $time, $time - capture_time);
      end
      held_change_time = $time;
    end
  end

  // DESTINATION EDGES
  logic [WIDTH-1:0] capture_word;
  int capture_serial = 0;
  int delivered_serial = 0;
  logic destination_reset_before = 1'b1;

  always @(posedge dst_clk) begin
    if (monitoring) begin
      logic [7:0] actual;
      logic sample;

      // Model against the design
      actual = state_set();
      a_model: assert ((actual & ~possible) == '0) else begin
        model_misses++;
        if (model_misses <= REPORT_LIMIT)
          $error("destination state %b at %0t ps is outside the model's set %b", actual, $time, possible);
        possible = possible | actual;
      end

      if (!dst_rst_n && destination_reset_before) begin
        destination_resets++;
        if (handshake_open(dut.request, request_moves, possible)) destination_resets_open++;
      end

      // Delivery of the word captured at the edge before
      if (dst_valid) begin
        deliveries++;
        if (dst_word !== capture_word || capture_serial < delivered_serial) begin
          wrong_words++;
          if (wrong_words <= REPORT_LIMIT)
            $error("word %h delivered at %0t ps, captured as %h (send %0d, last delivered %0d)",
                   dst_word, $time, capture_word, capture_serial, delivered_serial);
        end
        delivered_serial = capture_serial;
      end

      // Capture
      if (dut.u_request_sync.q && !dut.acknowledge) begin
        captures++;
        capture_time = $time;
        capture_word = dut.held_word;
        capture_serial = held_serial;
        if ($time - held_change_time < WINDOW && loads != 0) begin
          unstable_captures++;
          if (unstable_captures <= REPORT_LIMIT)
            $error("capture at %0t ps, %0d ps after held_word changed", $time, $time - held_change_time);
        end
      end

      // Request as sampled, the other value on some edges
      sample = dut.request;
      if (dst_rst_n && request_moves != 0 && $time - last_move_time < WINDOW && $urandom_range(0, 1) == 0) begin
        sample = !sample;
        flipped_requests++;
        fork
          set_request_meta(sample, 1'b0);
        join_none
      end
      edge_states = possible;
      possible = step(possible, sample ? 2'b10 : 2'b01, !dst_rst_n);
      if (possible == IDLE_STATE && (edge_states != IDLE_STATE || request_moves != 0)) idle_since = $time;
      request_moves = 0;
      last_destination_edge = $time;
      last_edge_reset = !dst_rst_n;
    end
    destination_reset_before = dst_rst_n;
  end

  // RESETS
  logic destination_reset_busy = 1'b0;

  // Reset lengths are drawn from 6 to 9 source cycles and 4 to 7 destination
  // cycles, applied and released on their own clock edges.
  task automatic source_reset(int offset);
    current_offset = offset;
    repeat (offset - 1) @(posedge src_clk);
    src_rst_n <= 1'b0;
    repeat (MIN_SOURCE_RESET + $urandom_range(0, 3)) @(posedge src_clk);
    src_rst_n <= 1'b1;
  endtask

  task automatic destination_reset(int delay);
    destination_reset_busy = 1'b1;
    repeat (delay) @(posedge src_clk);
    @(posedge dst_clk);
    dst_rst_n <= 1'b0;
    repeat (MIN_DESTINATION_RESET + $urandom_range(0, 3)) @(posedge dst_clk);
    dst_rst_n <= 1'b1;
    destination_reset_busy = 1'b0;
  endtask

  // SETTLE CHECK
  // One word sent with no reset after it, then the sender stops. Once the
  // handshake has closed and the source is ready again, the destination
  // must hold that word and have delivered it.
  task automatic settle_check();
    int edges = 0;
    @(posedge dut.request);
    src_send <= 1'b0;
    while (edges < SETTLE_EDGES) begin
      @(posedge src_clk or posedge dst_clk);
      edges++;
      if (src_ready && !dut.request && request_moves == 0 && possible == IDLE_STATE) break;
    end
    settle_checks++;
    if (edges >= SETTLE_EDGES) begin
      lost_words++;
      $error("the handshake of the word sent at %0t ps had not closed by %0t ps", last_sent_time, $time);
    end else if (dst_word !== last_sent_word || delivered_serial != sends) begin
      lost_words++;
      if (lost_words <= REPORT_LIMIT)
        $error("at %0t ps the destination holds %h (send %0d), the last word sent was %h (send %0d) at %0t ps",
               $time, dst_word, delivered_serial, last_sent_word, sends, last_sent_time);
    end
    @(posedge src_clk);
    src_send <= 1'b1;
  endtask

  // REPORT
  task automatic finish_run();
    logic pass;
    pass = open_loads == 0 && unstable_captures == 0 && wrong_words == 0 && lost_words == 0
           && model_misses == 0 && stalls == 0 && settle_checks != 0 && source_resets != 0;
    $display("cdc_word: source %0d ps, destination %0d ps, %0d rounds of offsets 1 to %0d, ended at %0t ps",
             source_period, destination_period, rounds, LAST_OFFSET, $time);
    $display("requests %0d, sends %0d, captures %0d, deliveries %0d", requests, sends, captures, deliveries);
    $display("synchronizer edges given the other value: request %0d, acknowledge %0d",
             flipped_requests, flipped_acknowledges);
    $display("source resets %0d, with a capture pending %0d", source_resets, source_resets_open);
    $display("destination resets %0d, with a capture pending %0d", destination_resets, destination_resets_open);
    $display("held word loads %0d, with a capture pending %0d (%0d with a capture still reachable)",
             loads, open_loads, hazard_loads);
    $display("first loads after a source reset: at least %0d ps after the destination went idle", least_idle);
    $display("captures of a changing word %0d, wrong words %0d, lost words %0d in %0d settle checks, model misses %0d, stalls %0d",
             unstable_captures, wrong_words, lost_words, settle_checks, model_misses, stalls);
    $display("offset  resets  pending  loads pending");
    for (int offset = 1; offset <= LAST_OFFSET; offset++)
      $display("%6d  %6d  %7d  %13d", offset, offset_resets[offset], offset_open[offset], offset_open_loads[offset]);
    if (pass) begin
      $display("cdc word PASS");
    end else begin
      $display("cdc word FAIL");
      $error("cdc word failed");
    end
    $finish;
  endtask

  // STIMULUS
  // Every round sweeps the reset offset over 1 to LAST_OFFSET source cycles
  // after a request rises. Of four rounds two reset the source alone, one
  // resets both sides with overlapping resets and one the destination alone.
  initial begin : stimulus
    int mode;

    void'($value$plusargs("source_period=%d", source_period));
    void'($value$plusargs("destination_period=%d", destination_period));
    void'($value$plusargs("rounds=%d", rounds));
    locked = $test$plusargs("locked");
    configured = 1'b1;

    // Start-up reset, the destination released first
    repeat (8) @(posedge dst_clk);
    repeat (8) @(posedge src_clk);
    @(posedge dst_clk);
    dst_rst_n <= 1'b1;
    repeat (4) @(posedge dst_clk);
    repeat (4) @(posedge src_clk);
    src_rst_n <= 1'b1;
    @(posedge src_clk);
    possible = state_set();
    monitoring = 1'b1;
    src_send <= 1'b1;

    for (int round = 0; round < rounds; round++) begin
      mode = round % 4;
      for (int offset = 1; offset <= LAST_OFFSET; offset++) begin
        repeat ($urandom_range(0, 3)) @(posedge dut.request);
        @(posedge dut.request);
        case (mode)
          0, 1: source_reset(offset);
          2: begin
            fork
              destination_reset(offset > 3 ? offset - 3 + $urandom_range(0, 9) : $urandom_range(0, 9));
            join_none
            source_reset(offset);
          end
          default: begin
            current_offset = 0;
            destination_reset(offset - 1);
          end
        endcase
        wait (!destination_reset_busy);
        if ($urandom_range(0, 1) == 0) settle_check();
      end
    end

    settle_check();
    finish_run();
  end

endmodule
