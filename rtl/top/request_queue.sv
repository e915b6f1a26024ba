// Three-entry subburst request queue of one port in front of an address arbiter.
module request_queue #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,        // LEN in bits 3:0
  input  logic             grant,          // the head leaves at the next edge
  output logic             available,      // holds a request after this edge
  output logic [3:0]       next_length,    // LEN of the head after this edge
  output logic             selected,       // granted head, popped at the next edge
  output logic [WIDTH-1:0] head_data       // zero unless selected
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0] write_pointer;         // one-hot
  logic [DEPTH-1:0] read_pointer;          // one-hot
  logic [DEPTH-1:0] read_select;           // one-hot entry of the granted head
  logic [1:0]       count;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] read_pointer_next;
  logic             remaining;
  logic [3:0]       head_length;

  // POINTERS AND COUNT
  assign read_pointer_next = selected ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;
  assign remaining = (count > 2'd1) | ((count == 2'd1) & ~selected);
  assign available = remaining | in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      read_select <= '0;
      selected <= 1'b0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= read_pointer_next;
      read_select <= read_pointer_next & {DEPTH{grant}};
      selected <= grant;
      count <= count + 2'(in_valid) - 2'(selected);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_valid & write_pointer[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign entry[i] = entry_data;
  end

  // READ
  always_comb begin
    head_data = '0;
    head_length = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
      head_length = head_length | (entry[i][3:0] & {4{read_pointer_next[i]}});
    end
  end

  // An empty queue passes the arriving request's LEN, since it becomes the head.
  assign next_length = remaining ? head_length : in_data[3:0];

  // CHECKS
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && count == 2'd3 && !selected));

endmodule
