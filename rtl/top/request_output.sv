// Master port output register of one address channel with a two-entry skid behind it.
module request_output #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       occupancy,      // requests held, from registers
  output logic             loaded          // the output register takes a request at this edge
);

  logic [WIDTH-1:0] skid [2];
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;
  logic             out_free;
  logic [WIDTH-1:0] load_data;
  logic             out_clk;

  // CONTROL
  assign out_free = ~out_valid | out_ready;
  assign skid_empty = skid_count == 2'd0;
  assign loaded = out_free & (in_valid | ~skid_empty);
  assign skid_pop = out_free & ~skid_empty;
  assign skid_push = in_valid & ~(out_free & skid_empty);
  assign load_data = skid_empty ? in_data : skid[skid_read];
  assign occupancy = skid_count + 2'(out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end else begin
      out_valid <= ~out_free | loaded;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (loaded),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= load_data;
  end

  // SKID ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic             skid_clk;
    logic [WIDTH-1:0] skid_data;

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push & (skid_write == 1'(i))),
      .test_mode (test_mode),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end

    assign skid[i] = skid_data;
  end

  // CHECKS
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(skid_push && !skid_pop && skid_count == 2'd2));

endmodule
