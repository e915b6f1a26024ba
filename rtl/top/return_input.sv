// Master port R and B input registers and the RREADY and BREADY register.
module return_input #(
  parameter int R_WIDTH = 140,
  parameter int B_WIDTH = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               rvalid,
  input  logic [R_WIDTH-1:0] r_data,       // {RID, RDATA, RRESP, RLAST}
  input  logic               bvalid,
  input  logic [B_WIDTH-1:0] b_data,       // {BID, BRESP}
  output logic               ready,        // RREADY and BREADY
  output logic               r_out_valid,
  output logic [R_WIDTH-1:0] r_out_data,
  output logic               b_out_valid,
  output logic [B_WIDTH-1:0] b_out_data
);

  logic r_clk;

  // Both READY outputs are high out of reset, since the slices reserve room for every
  // beat and every response before they issue a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      r_out_valid <= 1'b0;
      b_out_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      r_out_valid <= rvalid & ready;
      b_out_valid <= bvalid & ready;
    end
  end

  // R DATA
  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (rvalid),
    .test_mode (test_mode),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_out_data <= r_data;
  end

  // B DATA
  always_ff @(posedge clk) begin
    b_out_data <= b_data;
  end

endmodule
