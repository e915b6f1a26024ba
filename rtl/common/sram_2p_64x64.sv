// Two-port 64x64 register file macro on gated copies of the core clock.
module sram_2p_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // PORT CLOCKS
  // The macro charges each clock edge whether or not its port is enabled,
  // so each port's clock runs only in cycles that enable it. A stopped read
  // clock holds the read data, as a disabled read does.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wen),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ren),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  // Whole words only, so the bit mask is tied high
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
