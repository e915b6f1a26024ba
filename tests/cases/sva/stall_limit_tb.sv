`timescale 1ns / 1ps

module stall_limit_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        monitor_enable = 1'b1;
  logic [15:0] stall_limit = 16'd5;
  logic        status_clear = 1'b0;
  logic        aw_accept = 1'b0;
  logic [5:0]  aw_id = 6'd7;
  logic [7:0]  aw_len = 8'd0;
  logic        w_valid = 1'b0;
  logic        w_accept = 1'b0;
  logic        w_last = 1'b0;
  logic        stall_flag;
  logic [5:0]  stall_id;
  logic [7:0]  stall_count;

  always #0.5 clk = ~clk;

  stall_monitor u_monitor (.*);

  // STALL_LIMIT LOWERED UNDER A BURST
  // Three stall cycles under a limit of 5, then the limit drops to 1 and four
  // more stall cycles pass before the single beat.
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    aw_accept = 1'b1;
    @(negedge clk);
    aw_accept = 1'b0;
    repeat (3) @(negedge clk);
    stall_limit = 16'd1;
    repeat (4) @(negedge clk);
    w_valid = 1'b1;
    w_accept = 1'b1;
    w_last = 1'b1;
    @(negedge clk);
    w_valid = 1'b0;
    w_accept = 1'b0;
    w_last = 1'b0;
    repeat (3) @(negedge clk);
    $display("SVA limit case: flag %b id %0d count %0d", stall_flag, stall_id, stall_count);
    $finish;
  end

endmodule
