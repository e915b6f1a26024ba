`timescale 1ns / 1ps

module sva_bad_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_en = 1'b0;

  always #0.5 clk = ~clk;

  // SLAVE PORT
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready = 1'b0;
  logic [5:0]   s_axi_awid = '0;
  logic [39:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = 3'd4;
  logic [1:0]   s_axi_awburst = 2'd1;
  logic         s_axi_awlock = 1'b0;
  logic [3:0]   s_axi_awcache = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic [3:0]   s_axi_awqos = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready = 1'b0;
  logic [127:0] s_axi_wdata = '0;
  logic [15:0]  s_axi_wstrb = '1;
  logic         s_axi_wlast = 1'b0;
  logic         s_axi_bvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [5:0]   s_axi_bid = '0;
  logic [1:0]   s_axi_bresp = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready = 1'b0;
  logic [5:0]   s_axi_arid = '0;
  logic [39:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = 3'd4;
  logic [1:0]   s_axi_arburst = 2'd1;
  logic         s_axi_arlock = 1'b0;
  logic [3:0]   s_axi_arcache = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic [3:0]   s_axi_arqos = '0;
  logic         s_axi_rvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic [5:0]   s_axi_rid = '0;
  logic [127:0] s_axi_rdata = '0;
  logic [1:0]   s_axi_rresp = '0;
  logic         s_axi_rlast = 1'b0;

  // STALL MONITOR
  logic        monitor_enable = 1'b0;
  logic [15:0] stall_limit = 16'd2;
  logic        status_clear = 1'b0;
  logic        aw_accept = 1'b0;
  logic [5:0]  aw_id = '0;
  logic        w_valid = 1'b0;
  logic        w_accept = 1'b0;
  logic        w_last = 1'b0;
  logic        stall_flag = 1'b0;
  logic [5:0]  stall_id = '0;
  logic [7:0]  stall_count = '0;

  slave_interface_checker u_port (.*);
  stall_monitor_checker u_monitor (.*);

  // SCRIPT
  // The clean case keeps every rule. Each other case breaks one, named by
  // +case, in the place marked with its name.
  string bad = "clean";

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The kept cases drop VALID for ten cycles while it waits
  task automatic wait_ready(ref logic valid, ref logic ready, input string channel);
    if (bad == {channel, "_kept"}) begin
      valid = 1'b0;
      cycles(10);
      valid = 1'b1;
    end
    ready = 1'b1;
    cycles(1);
  endtask

  task automatic write_beat(logic [127:0] data, logic last);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wlast = last;
    s_axi_wready = 1'b1;
    cycles(1);
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
  endtask

  task automatic monitor_beat(logic last);
    w_valid = 1'b1;
    w_accept = 1'b1;
    w_last = last;
    cycles(1);
    w_valid = 1'b0;
    w_accept = 1'b0;
    w_last = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("case=%s", bad));
    $display("SVA case %s", bad);
    cycles(4);
    rst_n = 1'b1;

    // Refresh: every READY low, then WREADY with the others
    cycles(bad == "refresh" ? 410 : 20);
    s_axi_awready = 1'b1;
    s_axi_wready = 1'b1;
    s_axi_arready = 1'b1;
    cycles(2);

    // AW of a 4-beat burst, waiting one cycle
    s_axi_awready = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awid = 6'd3;
    s_axi_awaddr = 40'h1000;
    s_axi_awlen = 8'd3;
    cycles(1);
    if (bad == "aw_held")
      s_axi_awaddr = 40'h1040;
    wait_ready(s_axi_awvalid, s_axi_awready, "aw");
    s_axi_awvalid = 1'b0;

    // Its W beats, the second waiting one cycle
    write_beat(128'h10, 1'b0);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 128'h11;
    s_axi_wready = 1'b0;
    cycles(1);
    if (bad == "w_held")
      s_axi_wdata = 128'h99;
    wait_ready(s_axi_wvalid, s_axi_wready, "w");
    write_beat(128'h12, 1'b0);
    write_beat(128'h13, bad != "wlast");

    // B, waiting two cycles
    s_axi_bvalid = 1'b1;
    s_axi_bid = 6'd3;
    cycles(1);
    if (bad == "b_held")
      s_axi_bresp = 2'd2;
    cycles(1);
    s_axi_bready = 1'b1;
    cycles(1);
    s_axi_bvalid = 1'b0;
    s_axi_bready = 1'b0;

    // AR of a 2-beat burst, waiting one cycle
    s_axi_arready = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_arid = 6'd7;
    s_axi_araddr = 40'h2000;
    s_axi_arlen = 8'd1;
    cycles(1);
    if (bad == "ar_held")
      s_axi_araddr = 40'h2040;
    wait_ready(s_axi_arvalid, s_axi_arready, "ar");
    s_axi_arvalid = 1'b0;

    // Its R beats, the first waiting one cycle
    s_axi_rvalid = 1'b1;
    s_axi_rid = 6'd7;
    s_axi_rdata = 128'h20;
    s_axi_rlast = 1'b0;
    cycles(1);
    if (bad == "r_held")
      s_axi_rdata = 128'h98;
    s_axi_rready = 1'b1;
    cycles(1);
    s_axi_rdata = 128'h21;
    s_axi_rlast = bad != "rlast";
    cycles(1);
    s_axi_rvalid = 1'b0;
    s_axi_rlast = 1'b0;
    s_axi_rready = 1'b0;

    // A 2-beat W burst ahead of its AW
    write_beat(128'h30, 1'b0);
    write_beat(128'h31, 1'b1);
    cycles(2);
    s_axi_awvalid = 1'b1;
    s_axi_awid = 6'd4;
    s_axi_awaddr = 40'h3000;
    s_axi_awlen = bad == "awlen" ? 8'd2 : 8'd1;
    cycles(1);
    s_axi_awvalid = 1'b0;
    cycles(4);

    // Stall monitor: a burst with three stall cycles passes a limit of 2
    monitor_enable = 1'b1;
    aw_accept = 1'b1;
    aw_id = 6'd5;
    cycles(1);
    aw_accept = 1'b0;
    cycles(bad == "stall_early" ? 2 : 3);
    if (bad == "stall_late")
      cycles(1);
    stall_flag = 1'b1;
    stall_id = 6'd5;
    stall_count = 8'd1;
    monitor_beat(1'b0);
    monitor_beat(1'b1);

    // One stall cycle only, and no flag
    aw_accept = 1'b1;
    aw_id = 6'd9;
    cycles(1);
    aw_accept = 1'b0;
    cycles(1);
    monitor_beat(1'b0);
    monitor_beat(1'b1);
    cycles(2);

    // Clear, then idle
    status_clear = 1'b1;
    cycles(1);
    status_clear = 1'b0;
    stall_flag = 1'b0;
    stall_id = '0;
    stall_count = bad == "stall_clear" ? stall_count : 8'd0;
    cycles(3);
    if (bad == "stall_idle")
      stall_count = stall_count + 8'd1;
    cycles(4);

    // An AW whose data never comes, or a monitored burst that never ends,
    // is still open when the run ends out of reset
    if (bad == "open") begin
      s_axi_awvalid = 1'b1;
      s_axi_awready = 1'b1;
      cycles(1);
      s_axi_awvalid = 1'b0;
      cycles(4);
    end else if (bad == "monitor_open") begin
      monitor_enable = 1'b0;
      aw_accept = 1'b1;
      cycles(1);
      aw_accept = 1'b0;
      cycles(4);
    end else begin
      // A master reset at the pin drops AWVALID, and the core follows at the
      // last cycle allowed
      s_axi_awready = 1'b0;
      s_axi_awvalid = 1'b1;
      cycles(2);
      s_axi_awvalid = 1'b0;
      cycles(bad == "reset_late" ? 6 : 5);
      rst_n = 1'b0;
      cycles(4);
    end

    $display("SVA case %s done", bad);
    $finish;
  end

endmodule
