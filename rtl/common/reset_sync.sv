// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta;

  // These are the only flops of the design with an asynchronous reset
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_rst_n <= meta;
    end
  end

endmodule
