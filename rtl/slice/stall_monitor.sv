// Write-stall monitor that counts WVALID-low cycles of each write burst in AW order.
module stall_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        monitor_enable,
  input  logic [15:0] stall_limit,
  input  logic        status_clear,
  input  logic        aw_accept,
  input  logic [5:0]  aw_id,
  input  logic [7:0]  aw_len,
  input  logic        w_valid,
  input  logic        w_accept,
  input  logic        w_last,
  output logic        stall_flag,
  output logic [5:0]  stall_id,
  output logic [7:0]  stall_count
);

  localparam int DEPTH = 8;

  // BURST QUEUE
  // Accepted AWs whose last W beat has not been accepted, oldest at the head.
  // The queue covers the AW buffering of the slave interface. Bursts accepted
  // while it is full are only counted in untracked and are not monitored,
  // and every later burst joins them until they have drained.
  logic [5:0]  queue_id [DEPTH];
  logic [7:0]  queue_len [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  queued;
  logic [7:0]  untracked;
  logic [7:0]  ahead;          // bursts whose WLAST came before their AW
  logic        head_valid;
  logic [5:0]  head_id;
  logic [7:0]  head_len;
  logic        last_accept;
  logic        pending;
  logic        pop_queue;
  logic        pop_untracked;
  logic        aw_matches_ahead;
  logic        aw_done_at_once;
  logic        push;
  logic        push_queue;
  logic        push_untracked;

  // STALL TRACKING
  logic [15:0] stall_cycles;
  logic        head_flagged;
  logic        stall;
  logic        exceeded;
  logic [7:0]  beat_count;     // beats of the burst now in the W channel

  assign head_valid = (queued != 4'd0);
  assign head_id = queue_id[head];
  assign head_len = queue_len[head];
  assign last_accept = w_accept && w_last;
  assign pending = head_valid || (untracked != 8'd0);

  // A WLAST with no burst pending belongs to a burst whose AW is still to
  // come. An AW in the same cycle as that WLAST is the AW of that burst.
  assign pop_queue = last_accept && head_valid;
  assign pop_untracked = last_accept && !head_valid && (untracked != 8'd0);
  assign aw_matches_ahead = aw_accept && (ahead != 8'd0);
  assign aw_done_at_once = aw_accept && last_accept && !pending && (ahead == 8'd0);
  assign push = aw_accept && !aw_matches_ahead && !aw_done_at_once;
  assign push_untracked = push && ((untracked > 8'(pop_untracked)) || (queued == 4'(DEPTH) && !pop_queue));
  assign push_queue = push && !push_untracked;

  always_ff @(posedge clk) begin
    if (push_queue) begin
      queue_id[tail] <= aw_id;
      queue_len[tail] <= aw_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      queued <= 4'd0;
      untracked <= 8'd0;
      ahead <= 8'd0;
    end else begin
      if (pop_queue) begin
        head <= head + 3'd1;
      end
      if (push_queue) begin
        tail <= tail + 3'd1;
      end
      queued <= queued + 4'(push_queue) - 4'(pop_queue);
      untracked <= untracked + 8'(push_untracked) - 8'(pop_untracked);

      if (last_accept && !pending && !aw_accept) begin
        ahead <= ahead + 8'd1;
      end else if (aw_matches_ahead && !last_accept) begin
        ahead <= ahead - 8'd1;
      end
    end
  end

  // STALL COUNT
  // Only the head burst counts stalls, from the cycle after its AW (it
  // enters the queue then) to its WLAST. Each burst is flagged at most once.
  assign stall = monitor_enable && head_valid && !w_valid;
  assign exceeded = stall && !head_flagged && (stall_cycles >= stall_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_cycles <= 16'd0;
      head_flagged <= 1'b0;
    end else if (pop_queue) begin
      stall_cycles <= 16'd0;
      head_flagged <= 1'b0;
    end else begin
      if (stall && stall_cycles != 16'hffff) begin
        stall_cycles <= stall_cycles + 16'd1;
      end
      if (exceeded) begin
        head_flagged <= 1'b1;
      end
    end
  end

  // STATUS
  // A burst that passes the limit in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_flag <= 1'b0;
      stall_id <= 6'd0;
      stall_count <= 8'd0;
    end else if (exceeded) begin
      stall_flag <= 1'b1;
      stall_id <= head_id;
      if (status_clear) begin
        stall_count <= 8'd1;
      end else if (stall_count != 8'd255) begin
        stall_count <= stall_count + 8'd1;
      end
    end else if (status_clear) begin
      stall_flag <= 1'b0;
      stall_id <= 6'd0;
      stall_count <= 8'd0;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (last_accept) begin
      beat_count <= 8'd0;
    end else if (w_accept) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // Every property has a fixed length, so each attempt ends in a pass or a
  // fail and none is left open (The way how threading works in assertions,
  // reply to questions 3 and 4). The simulator that runs the bench has no
  // goto repetition, so instead of [->N] (Basic Assertions Examples Part-2,
  // "[->m]: goto (non-consecutive) repetition") the WLAST beat is checked at
  // every beat against the length at the head of the queue. VALID and WLAST
  // hold until the handshake ("$stable: no change between two edges"). The
  // masters are reset with the block and drop WVALID at the reset pin, which
  // reaches this slice up to five edges later. A WVALID dropped without a
  // handshake is therefore judged five edges on, and passes if the slice's
  // reset came within them.
  a_w_accept_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) w_accept |-> w_valid);
  a_w_valid_held: assert property (@(posedge clk) disable iff (1'b0)
    ($past(rst_n, 6) === 1'b1) && ($past(rst_n, 5) === 1'b1) && $past(w_valid && !w_accept, 6) && !$past(w_valid, 5)
      |-> !(rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)));
  a_w_last_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(w_valid && !w_accept) && w_valid |-> $stable(w_last));
  a_w_last_position: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) w_accept && head_valid |-> w_last == (beat_count == head_len));
  a_burst_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> ahead == 8'd0);

endmodule
