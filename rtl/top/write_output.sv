// W register at the east end of the spine, W skid buffer and master port W register.
module write_output #(
  parameter int WIDTH = 145,
  parameter int SKID_DEPTH = 30,
  parameter int ORDER_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             bus_valid,       // merged W bus, WLAST in bit 0
  input  logic [WIDTH-1:0] bus_data,
  input  logic             aw_offered,      // an AW enters the master AW register at this edge
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             w_transfer
);

  // AWs offered ahead of their first W beat: the grant register, the order queue and
  // at most one subburst per promised skid entry.
  localparam int AHEAD_BITS = $clog2(ORDER_DEPTH + SKID_DEPTH + 2);
  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);

  logic                  bus_q_valid;
  logic [WIDTH-1:0]      bus_q_data;
  logic                  bus_clk;
  logic [WIDTH-1:0]      skid [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] write_pointer;         // one-hot
  logic [SKID_DEPTH-1:0] read_pointer;          // one-hot
  logic [COUNT_BITS-1:0] skid_count;
  logic                  skid_empty;
  logic                  skid_push;
  logic                  skid_pop;
  logic [WIDTH-1:0]      skid_head;
  logic                  head_valid;
  logic [WIDTH-1:0]      head_data;
  logic                  first;                 // the next beat to load starts a subburst
  logic                  aw_offered_q;
  logic [AHEAD_BITS-1:0] aw_ahead;
  logic                  start_allowed;
  logic                  out_free;
  logic                  load;
  logic [WIDTH-1:1]      out_body;              // data and strobes
  logic                  out_last;
  logic                  out_clk;

  // W REGISTER
  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_valid),
    .test_mode (test_mode),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_q_data <= bus_data;
  end

  // CONTROL
  // A first beat waits until its AW has reached the master AW register, because the
  // AW may still sit in the AW skid while WREADY runs ahead of AWREADY. The AW event is
  // counted one cycle late to keep AWREADY off the counter, which only delays a beat
  // that has caught up with its AW.
  assign skid_empty = skid_count == '0;
  assign head_valid = ~skid_empty | bus_q_valid;
  assign head_data = skid_empty ? bus_q_data : skid_head;
  assign start_allowed = ~first | (aw_ahead != '0);
  assign out_free = ~out_valid | out_ready;
  assign load = out_free & head_valid & start_allowed;
  assign skid_pop = load & ~skid_empty;
  assign skid_push = bus_q_valid & ~(load & skid_empty);
  assign w_transfer = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_q_valid <= 1'b0;
      write_pointer <= SKID_DEPTH'(1);
      read_pointer <= SKID_DEPTH'(1);
      skid_count <= '0;
      first <= 1'b1;
      aw_offered_q <= 1'b0;
      aw_ahead <= '0;
      out_valid <= 1'b0;
    end else begin
      bus_q_valid <= bus_valid;
      if (skid_push) begin
        write_pointer <= {write_pointer[SKID_DEPTH-2:0], write_pointer[SKID_DEPTH-1]};
      end
      if (skid_pop) begin
        read_pointer <= {read_pointer[SKID_DEPTH-2:0], read_pointer[SKID_DEPTH-1]};
      end
      skid_count <= skid_count + COUNT_BITS'(skid_push) - COUNT_BITS'(skid_pop);
      if (load) begin
        first <= head_data[0];
      end
      aw_offered_q <= aw_offered;
      aw_ahead <= aw_ahead + AHEAD_BITS'(aw_offered_q) - AHEAD_BITS'(load & first);
      out_valid <= ~out_free | load;
    end
  end

  // SKID ENTRIES
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic             skid_clk;
    logic [WIDTH-1:0] skid_data;

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push & write_pointer[i]),
      .test_mode (test_mode),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= bus_q_data;
    end

    assign skid[i] = skid_data;
  end

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_head = skid_head | (skid[i] & {WIDTH{read_pointer[i]}});
    end
  end

  // MASTER REGISTER
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_body <= head_data[WIDTH-1:1];
  end

  // LAST is reset so that the control outputs are known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (load) begin
      out_last <= head_data[0];
    end
  end

  assign out_data = {out_body, out_last};

  // CHECKS
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(skid_push && !skid_pop && skid_count == COUNT_BITS'(SKID_DEPTH)));

endmodule
