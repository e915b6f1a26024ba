// Two-entry skid buffer with a registered ready towards its source.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             out_clk;
  logic             skid_clk;

  // CONTROL
  // in_ready is low whenever the skid entry is full, so the input and the
  // skid entry never compete for the output register.
  assign in_fire = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !out_free;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid || in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA REGISTERS
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
