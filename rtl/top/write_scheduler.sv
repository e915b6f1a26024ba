// W order queue and release of each granted write subburst onto the shared W bus.
module write_scheduler #(
  parameter int PORTS = 8,
  parameter int ORDER_DEPTH = 8,
  parameter int SKID_DEPTH = 30,
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int COLUMNS = PORTS / 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 grant_valid,     // AW grant register
  input  logic [PORT_BITS-1:0] grant_port,
  input  logic [3:0]           grant_length,
  input  logic                 w_transfer,      // a beat leaves on the master port at this edge
  output logic                 order_room,      // the AW arbiter may grant
  output logic [PORTS-1:0]     w_release        // to the spine, delayed per column
);

  localparam int SPACE_BITS = $clog2(SKID_DEPTH + 1);

  logic [ORDER_DEPTH-1:0] order_valid;          // filled from entry 0 up
  logic [PORT_BITS-1:0]   order_port [ORDER_DEPTH];
  logic [3:0]             order_length [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] shifted_valid;
  logic [ORDER_DEPTH-1:0] write_here;
  logic                   head_valid;
  logic                   candidate_valid;
  logic [PORT_BITS-1:0]   candidate_port;
  logic [3:0]             candidate_length;
  logic [3:0]             busy;                 // bus cycles still taken by the last release
  logic [SPACE_BITS-1:0]  space;                // skid room not yet promised to a release
  logic [SPACE_BITS-1:0]  space_kept;
  logic [SPACE_BITS-1:0]  space_taken;
  logic                   fire;
  logic                   push;
  logic                   pop;
  logic [PORTS-1:0]       release_q;

  // RELEASE
  // With an empty order queue the grant register itself is the candidate, so an idle
  // bus gets the release in the grant cycle.
  assign head_valid = order_valid[0];
  assign candidate_valid = head_valid | grant_valid;
  assign candidate_port = head_valid ? order_port[0] : grant_port;
  assign candidate_length = head_valid ? order_length[0] : grant_length;
  assign fire = candidate_valid & (busy == 4'd0) & (space > SPACE_BITS'(candidate_length));
  assign pop = fire & head_valid;
  assign push = grant_valid & (head_valid | ~fire);

  // The grant at this edge is written at the next one, on top of the grant register.
  assign order_room = ~order_valid[ORDER_DEPTH-1] & ~(grant_valid & order_valid[ORDER_DEPTH-2]);

  // Both space results are formed before the release decision, which only selects.
  assign space_kept = space + SPACE_BITS'(w_transfer);
  assign space_taken = space - SPACE_BITS'(candidate_length) - SPACE_BITS'(1) + SPACE_BITS'(w_transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      space <= SPACE_BITS'(SKID_DEPTH);
      release_q <= '0;
    end else begin
      if (fire) begin
        busy <= candidate_length;
      end else if (busy != 4'd0) begin
        busy <= busy - 4'd1;
      end
      space <= fire ? space_taken : space_kept;
      for (int p = 0; p < PORTS; p++) begin
        release_q[p] <= fire & (candidate_port == PORT_BITS'(p));
      end
    end
  end

  // ORDER QUEUE
  // Entries shift towards entry 0 on a release, and a grant is written into the lowest
  // free entry after the shift.
  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      shifted_valid[i] = pop ? (i < ORDER_DEPTH - 1) && order_valid[(i + 1) % ORDER_DEPTH] : order_valid[i];
    end
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      write_here[i] = push & ~shifted_valid[i] & ((i == 0) || shifted_valid[(i + ORDER_DEPTH - 1) % ORDER_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= '0;
    end else begin
      order_valid <= shifted_valid | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (write_here[i]) begin
        order_port[i] <= grant_port;
        order_length[i] <= grant_length;
      end else if (pop && i < ORDER_DEPTH - 1) begin
        order_port[i] <= order_port[(i + 1) % ORDER_DEPTH];
        order_length[i] <= order_length[(i + 1) % ORDER_DEPTH];
      end
    end
  end

  // COLUMN DELAY
  // Column N gets 2N extra stages, so that release to W register takes the same number
  // of cycles for every slice and the beats of successive releases meet no collision.
  for (genvar p = 0; p < PORTS; p++) begin : g_release
    localparam int DELAY = 2 * (p % COLUMNS);

    if (DELAY == 0) begin : g_direct
      assign w_release[p] = release_q[p];
    end else begin : g_delayed
      logic [DELAY-1:0] delay;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          delay <= '0;
        end else begin
          delay <= {delay[DELAY-2:0], release_q[p]};
        end
      end

      assign w_release[p] = delay[DELAY-1];
    end
  end

  // CHECKS
  a_space_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) space <= SPACE_BITS'(SKID_DEPTH));

endmodule
