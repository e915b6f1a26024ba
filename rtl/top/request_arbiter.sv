// Request queues, round-robin grant and master port register of one address channel.
module request_arbiter #(
  parameter int PORTS = 8,
  parameter int WIDTH = 67,
  localparam int PORT_BITS = $clog2(PORTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [PORTS-1:0]            in_valid,
  input  logic [PORTS-1:0][WIDTH-1:0] in_data,
  input  logic                        room,          // space downstream for one more grant
  input  logic                        out_ready,
  output logic                        out_valid,
  output logic [PORT_BITS+WIDTH-1:0]  out_data,      // {port, request}
  output logic                        out_loaded,    // a request enters the output register
  output logic [PORTS-1:0]            credit,
  output logic                        grant_valid,
  output logic [PORT_BITS-1:0]        grant_port,
  output logic [3:0]                  grant_length
);

  logic [PORTS-1:0]            available;
  logic [PORTS-1:0][3:0]       next_length;
  logic [PORTS-1:0][WIDTH-1:0] head_data;
  logic [PORTS-1:0]            priority_mask;        // ports after the one granted last
  logic [PORTS-1:0]            priority_mask_next;
  logic [PORTS-1:0]            masked;
  logic [PORTS-1:0]            pick;
  logic [PORTS-1:0]            grant;
  logic [PORT_BITS-1:0]        grant_port_next;
  logic [3:0]                  grant_length_next;
  logic [WIDTH-1:0]            request_data;
  logic [1:0]                  occupancy;
  logic                        stage_room;

  // QUEUES
  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    request_queue #(
      .WIDTH (WIDTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .in_valid    (in_valid[p]),
      .in_data     (in_data[p]),
      .grant       (grant[p]),
      .available   (available[p]),
      .next_length (next_length[p]),
      .selected    (credit[p]),
      .head_data   (head_data[p])
    );
  end

  // ROUND ROBIN
  // The grant is registered, so it may only be given when the output stage can hold
  // the granted request and the one granted at the last edge without a pop.
  assign stage_room = ({1'b0, occupancy} + 3'(grant_valid)) <= 3'd2;
  assign masked = available & priority_mask;
  assign pick = (|masked) ? (masked & (~masked + PORTS'(1))) : (available & (~available + PORTS'(1)));
  assign grant = pick & {PORTS{room & stage_room}};

  always_comb begin
    priority_mask_next = '0;
    grant_port_next = '0;
    grant_length_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (p > 0) begin
        priority_mask_next[p] = priority_mask_next[p-1] | grant[p-1];
      end
      grant_port_next = grant_port_next | (PORT_BITS'(p) & {PORT_BITS{grant[p]}});
      grant_length_next = grant_length_next | (next_length[p] & {4{grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      grant_valid <= 1'b0;
      grant_port <= '0;
      grant_length <= '0;
    end else begin
      if (|grant) begin
        priority_mask <= priority_mask_next;
      end
      grant_valid <= |grant;
      grant_port <= grant_port_next;
      grant_length <= grant_length_next;
    end
  end

  // HEAD MUX
  always_comb begin
    request_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      request_data = request_data | head_data[p];
    end
  end

  // MASTER REGISTER
  request_output #(
    .WIDTH (PORT_BITS + WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (grant_valid),
    .in_data   ({grant_port, request_data}),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .occupancy (occupancy),
    .loaded    (out_loaded)
  );

endmodule
