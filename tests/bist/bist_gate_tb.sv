// Memory BIST of the laid-out top and slices, started and read back through the configuration ring.
`timescale 1ns / 1ps

module bist_gate_tb #(
  parameter int CYCLE_LIMIT = 5000
);

  localparam int SLICES = 8;
  localparam int MACROS = 4;
  localparam int TOP_NODE = 8;
  localparam int CORE_RESET_CYCLES = 4;     // the minimum
  localparam int RING_RESET_CYCLES = 4;     // the minimum
  localparam int CORE_RELEASE_EDGES = 8;
  localparam int RING_RELEASE_EDGES = 4;
  localparam int REFRESH_CYCLES = 400;
  localparam int RING_STAGES = 10;
  localparam int POLL_CYCLES = 2 * CYCLE_LIMIT;  // core cycles after the start before polling gives up

  localparam logic [7:0] NODE_INFO = 8'h00;
  localparam logic [7:0] TOP_BIST_CONTROL = 8'h01;
  localparam logic [7:0] TOP_BIST_STATUS = 8'h02;
  localparam logic [7:0] TOP_BIST_CYCLES = 8'h03;
  localparam logic [7:0] SLICE_BIST_STATUS = 8'h07;

  localparam string MACRO_NAMES [MACROS] = '{"write buffer 63:0", "write buffer 127:64",
                                             "read buffer 63:0", "read buffer 127:64"};

  // CLOCKS
  // Half periods of 0.455 and 0.454 ns give the 0.909 ns period at 1 ps resolution
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint core_cycle = 0;

  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always #2.5 cfg_clk = ~cfg_clk;

  always @(posedge clk) core_cycle++;

  // STATIC PINS
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b1;
  logic [29:0] scan_in = '0;
  wire  [29:0] scan_out;

  // AXI PORTS
  // Idle masters and an idle NoC: every VALID low, every READY high, payloads at 0.
`define BIST_SLAVE_PORT(N) \
  logic         s``N``_axi_awvalid = 1'b0, s``N``_axi_wvalid = 1'b0, s``N``_axi_arvalid = 1'b0; \
  logic         s``N``_axi_awlock = 1'b0, s``N``_axi_arlock = 1'b0, s``N``_axi_wlast = 1'b0; \
  logic         s``N``_axi_bready = 1'b1, s``N``_axi_rready = 1'b1; \
  logic [39:0]  s``N``_axi_awaddr = '0, s``N``_axi_araddr = '0; \
  logic [7:0]   s``N``_axi_awlen = '0, s``N``_axi_arlen = '0; \
  logic [5:0]   s``N``_axi_awid = '0, s``N``_axi_arid = '0; \
  logic [3:0]   s``N``_axi_awcache = '0, s``N``_axi_arcache = '0, s``N``_axi_awqos = '0, s``N``_axi_arqos = '0; \
  logic [2:0]   s``N``_axi_awsize = '0, s``N``_axi_arsize = '0, s``N``_axi_awprot = '0, s``N``_axi_arprot = '0; \
  logic [1:0]   s``N``_axi_awburst = '0, s``N``_axi_arburst = '0; \
  logic [127:0] s``N``_axi_wdata = '0; \
  logic [15:0]  s``N``_axi_wstrb = '0; \
  wire          s``N``_axi_awready, s``N``_axi_wready, s``N``_axi_arready, s``N``_axi_bvalid, s``N``_axi_rvalid, s``N``_axi_rlast; \
  wire  [5:0]   s``N``_axi_bid, s``N``_axi_rid; \
  wire  [1:0]   s``N``_axi_bresp, s``N``_axi_rresp; \
  wire  [127:0] s``N``_axi_rdata;

  `BIST_SLAVE_PORT(0)
  `BIST_SLAVE_PORT(1)
  `BIST_SLAVE_PORT(2)
  `BIST_SLAVE_PORT(3)
  `BIST_SLAVE_PORT(4)
  `BIST_SLAVE_PORT(5)
  `BIST_SLAVE_PORT(6)
  `BIST_SLAVE_PORT(7)

`undef BIST_SLAVE_PORT

  logic         m_axi_awready = 1'b1, m_axi_wready = 1'b1, m_axi_arready = 1'b1;
  logic         m_axi_bvalid = 1'b0, m_axi_rvalid = 1'b0, m_axi_rlast = 1'b0;
  logic [8:0]   m_axi_bid = '0, m_axi_rid = '0;
  logic [1:0]   m_axi_bresp = '0, m_axi_rresp = '0;
  logic [127:0] m_axi_rdata = '0;
  wire          m_axi_awvalid, m_axi_awlock, m_axi_wvalid, m_axi_wlast, m_axi_bready;
  wire          m_axi_arvalid, m_axi_arlock, m_axi_rready;
  wire  [8:0]   m_axi_awid, m_axi_arid;
  wire  [39:0]  m_axi_awaddr, m_axi_araddr;
  wire  [7:0]   m_axi_awlen, m_axi_arlen;
  wire  [3:0]   m_axi_awcache, m_axi_arcache, m_axi_awqos, m_axi_arqos;
  wire  [2:0]   m_axi_awsize, m_axi_arsize, m_axi_awprot, m_axi_arprot;
  wire  [1:0]   m_axi_awburst, m_axi_arburst;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;

  // RING PINS
  logic       cfg_in_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  wire        cfg_out_valid;
  wire  [7:0] cfg_out_data;

  // DESIGN
  lightship_axi dut (.*);

  // CENSUS
  // Every flop and latch cell of the netlists and the clock gate's latch.
`define BIST_PROBE(CELL, PIN) bind CELL bist_flop_probe u_x_probe (.state (PIN));
  `BIST_PROBE(SDFHx1_ASAP7_75t_L, QN)
  `BIST_PROBE(SDFHx2_ASAP7_75t_L, QN)
  `BIST_PROBE(SDFHx3_ASAP7_75t_L, QN)
  `BIST_PROBE(SDFHx4_ASAP7_75t_L, QN)
  `BIST_PROBE(SDFHx1_ASAP7_75t_SL, QN)
  `BIST_PROBE(SDFHx2_ASAP7_75t_SL, QN)
  `BIST_PROBE(SDFHx3_ASAP7_75t_SL, QN)
  `BIST_PROBE(SDFHx4_ASAP7_75t_SL, QN)
  `BIST_PROBE(DFFHQNx1_ASAP7_75t_L, QN)
  `BIST_PROBE(DFFHQNx1_ASAP7_75t_SL, QN)
  `BIST_PROBE(DFFASRHQNx1_ASAP7_75t_L, QN)
  `BIST_PROBE(DFFASRHQNx1_ASAP7_75t_SL, QN)
  `BIST_PROBE(DLLx1_ASAP7_75t_L, Q)
  `BIST_PROBE(DLLx1_ASAP7_75t_SL, Q)
  `BIST_PROBE(ICGx1_ASAP7_75t_L, enable_latched)
`undef BIST_PROBE

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // The groups of unknown flops go to the census file, the totals to the log.
  int census_file = 0;

  task automatic take_census(string moment);
    @(negedge clk);
    bist_gate_pkg::clear();
    -> bist_gate_pkg::census;
    #0.1;
    $display("census %s: %0d of %0d storage cells unknown, in %0d groups", moment,
             bist_gate_pkg::unknown_flops, bist_gate_pkg::flops, bist_gate_pkg::unknown_groups.num());
    if (census_file != 0) begin
      foreach (bist_gate_pkg::unknown_groups[name]) begin
        $fdisplay(census_file, "%s %6d %s", moment, bist_gate_pkg::unknown_groups[name], name);
      end
    end
  endtask

  // RESETS
  // Both pins fall together at time 0 and rise on their own clock's falling edge.
  longint core_release_cycle;
  longint ring_release_cycle;
  bit ring_active = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = core_cycle;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    ring_release_cycle = core_cycle;
    repeat (RING_RELEASE_EDGES) @(posedge cfg_clk);
    ring_active = 1'b1;
  end

  // RING
  // Bytes go in and are taken back at the falling edge of cfg_clk, half a
  // cycle away from the ring's own edge.
  logic [7:0] returned [$];
  bit ring_unknown = 1'b0;

  always @(negedge cfg_clk) begin
    if (ring_active && $isunknown(cfg_out_valid) && !ring_unknown) begin
      ring_unknown = 1'b1;
      fail($sformatf("cfg_out_valid is %b with the ring out of reset", cfg_out_valid));
    end
    if (cfg_out_valid === 1'b1) returned.push_back(cfg_out_data);
  end

  // Frames go in back to back: command, address and two data bytes each. A
  // write comes back unchanged and a read with the register in the data
  // bytes. sampled is the core cycle at which the ring took the last byte,
  // back the one at which the last frame left the ring.
  typedef struct {
    bit write;
    int node;
    logic [7:0] address;
    logic [15:0] data;
  } frame_t;

  task automatic ring_frames(frame_t frames[$], output logic [15:0] results[$], output longint sampled,
                             output longint back);
    logic [7:0] bytes [$];
    int waited;
    foreach (frames[index]) begin
      bytes.push_back({frames[index].write, 3'b000, 4'(frames[index].node)});
      bytes.push_back(frames[index].address);
      bytes.push_back(frames[index].data[7:0]);
      bytes.push_back(frames[index].data[15:8]);
    end
    returned.delete();
    foreach (bytes[index]) begin
      @(negedge cfg_clk);
      cfg_in_valid = 1'b1;
      cfg_in_data = bytes[index];
    end
    @(posedge cfg_clk);
    sampled = core_cycle;
    @(negedge cfg_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    waited = 1;
    while (returned.size() < bytes.size() && waited <= 2 * RING_STAGES) begin
      @(negedge cfg_clk);
      waited++;
    end
    back = core_cycle;
    if (returned.size() != bytes.size()) begin
      $fatal(1, "%0d of %0d ring bytes came back within %0d cfg_clk cycles", returned.size(), bytes.size(),
             2 * RING_STAGES);
    end
    results.delete();
    foreach (frames[index]) begin
      logic [7:0] sent [4];
      logic [7:0] seen [4];
      for (int position = 0; position < 4; position++) begin
        sent[position] = bytes[4 * index + position];
        seen[position] = returned[4 * index + position];
      end
      if (seen[0] !== sent[0] || seen[1] !== sent[1] || (frames[index].write && {seen[3], seen[2]} !== frames[index].data)) begin
        fail($sformatf("frame %h %h %h %h came back as %h %h %h %h", sent[0], sent[1], sent[2], sent[3],
                       seen[0], seen[1], seen[2], seen[3]));
      end
      results.push_back({seen[3], seen[2]});
    end
  endtask

  function automatic frame_t read_frame(int node, logic [7:0] address);
    return '{write: 1'b0, node: node, address: address, data: 16'h0000};
  endfunction

  task automatic ring_read(int node, logic [7:0] address, output logic [15:0] value, output longint back);
    logic [15:0] results [$];
    longint sampled;
    ring_frames('{read_frame(node, address)}, results, sampled, back);
    value = results[0];
  endtask

  // MAIN
  logic [15:0] slice_status [SLICES];
  logic [15:0] top_status;
  logic [15:0] bist_cycles;

  initial begin
    string census_name;
    frame_t checks [$];
    logic [15:0] expected [$];
    frame_t slice_polls [$];
    logic [15:0] results [$];
    longint start_cycle;
    longint sampled;
    longint back;
    longint done_cycle;
    longint quiet_cycle;
    bit busy_seen;
    bit all_done;
    int passed;
    int failed;
    int ring_errors;
    int length_errors;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("census=%s", census_name)) begin
      census_file = $fopen(census_name, "w");
      if (census_file == 0) $fatal(1, "cannot write %s", census_name);
    end

    // OUT OF RESET
    // The refresh after the later release loads every ring register into the core.
    wait (ring_active && rst_n);
    quiet_cycle = (core_release_cycle + CORE_RELEASE_EDGES > ring_release_cycle ?
                   core_release_cycle + CORE_RELEASE_EDGES : ring_release_cycle) + REFRESH_CYCLES;
    while (core_cycle < quiet_cycle) @(negedge clk);
    $display("resets released at core cycles %0d (rst_n) and %0d (cfg_rst_n), BIST started after cycle %0d",
             core_release_cycle, ring_release_cycle, quiet_cycle);
    take_census("start");

    // Node numbers and the status left by the reset, through every ring node.
    for (int node = 0; node <= TOP_NODE; node++) begin
      checks.push_back(read_frame(node, NODE_INFO));
      expected.push_back(16'(node));
      checks.push_back(read_frame(node, node == TOP_NODE ? TOP_BIST_STATUS : SLICE_BIST_STATUS));
      expected.push_back(16'h0000);
    end
    ring_frames(checks, results, sampled, back);
    foreach (checks[index]) begin
      if (results[index] !== expected[index]) begin
        fail($sformatf("after reset: node %0d address %h reads %h, expected %h", checks[index].node,
                       checks[index].address, results[index], expected[index]));
      end
    end

    // START
    ring_frames('{'{write: 1'b1, node: TOP_NODE, address: TOP_BIST_CONTROL, data: 16'h0001}}, results, start_cycle, back);

    // The top's done comes first, and the result is final once every slice shows its four done bits.
    busy_seen = 1'b0;
    top_status = '0;
    done_cycle = -1;
    while (!(top_status[0] === 1'b1 && top_status[1] === 1'b0) && back - start_cycle < POLL_CYCLES) begin
      ring_read(TOP_NODE, TOP_BIST_STATUS, top_status, back);
      if (top_status[1] === 1'b1) busy_seen = 1'b1;
    end
    if (!busy_seen) fail("BIST_STATUS.busy never seen high");
    for (int node = 0; node < SLICES; node++) slice_polls.push_back(read_frame(node, SLICE_BIST_STATUS));
    do begin
      ring_frames(slice_polls, results, sampled, back);
      all_done = 1'b1;
      foreach (results[node]) begin
        slice_status[node] = results[node];
        if (results[node][3:0] !== 4'hf) all_done = 1'b0;
      end
    end while (!all_done && back - start_cycle < POLL_CYCLES);
    if (all_done) done_cycle = back;
    ring_read(TOP_NODE, TOP_BIST_CYCLES, bist_cycles, back);
    take_census("done");

    // RESULT TABLE
    passed = 0;
    failed = 0;
    $display("%5s %5s %4s %4s %10s  %s", "slice", "macro", "done", "fail", "status", "instance");
    for (int node = 0; node < SLICES; node++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        automatic logic done = slice_status[node][macro];
        automatic logic failing = slice_status[node][4 + macro];
        automatic string status = done !== 1'b1 ? "UNFINISHED" : failing === 1'b0 ? "PASS" : failing === 1'b1 ? "FAIL" : "UNKNOWN";
        if (status == "PASS") passed++;
        else failed++;
        $display("%5d %5d %4s %4s %10s  u_slice%0d.u_collar%0d.u_sram.u_macro (%s)", node, macro, $sformatf("%b", done),
                 $sformatf("%b", failing), status, node, macro, MACRO_NAMES[macro]);
      end
    end

    // CYCLES
    // BIST_CYCLES is the controller's own count from start to done. The
    // count at the pins runs from the start frame entering the ring to the
    // read that found the last slice done, so it bounds the run from above.
    $display("top BIST_STATUS %h, BIST_CYCLES %0d, %0d core cycles from the start frame to the last slice done at the pins",
             top_status, bist_cycles, done_cycle < 0 ? -1 : done_cycle - start_cycle);
    if (top_status !== 16'h0001) fail($sformatf("top BIST_STATUS %h, expected 0001 (done, not busy)", top_status));
    if (!all_done) fail($sformatf("not every slice done within %0d core cycles of the start", POLL_CYCLES));
    ring_errors = errors;
    if ($isunknown(bist_cycles) || bist_cycles == 0 || bist_cycles > CYCLE_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d outside 1 to %0d", bist_cycles, CYCLE_LIMIT));
    end
    if (all_done && done_cycle - start_cycle > CYCLE_LIMIT) begin
      fail($sformatf("%0d core cycles from start to done at the pins, above %0d", done_cycle - start_cycle, CYCLE_LIMIT));
    end
    if (all_done && !$isunknown(bist_cycles) && bist_cycles > done_cycle - start_cycle) begin
      fail($sformatf("BIST_CYCLES %0d exceeds the %0d cycles seen at the pins", bist_cycles, done_cycle - start_cycle));
    end
    length_errors = errors - ring_errors;
    if (failed != 0) fail($sformatf("%0d of %0d macros do not pass", failed, SLICES * MACROS));
    if (census_file != 0) $fclose(census_file);

    // The closing count holds the 32 macros, the run's length, and the ring
    // frames with the status reads.
    $display("bist gate: BIST_CYCLES %0d, %0d of %0d macros pass, length %s, ring and status %s", bist_cycles, passed,
             SLICES * MACROS, length_errors == 0 ? "PASS" : "FAIL", ring_errors == 0 ? "PASS" : "FAIL");
    $display("%0d passed, %0d failed", passed + (length_errors == 0) + (ring_errors == 0),
             failed + (length_errors != 0) + (ring_errors != 0));
    $finish;
  end

endmodule
