`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int PORTS = 8;
  localparam int CORE_RESET_CYCLES = 5;     // minimum is 4
  localparam int RING_RESET_CYCLES = 5;     // minimum is 4
  localparam int CORE_RELEASE_EDGES = 8;
  localparam int RING_RELEASE_EDGES = 4;
  localparam int REFRESH_CYCLES = 400;
  localparam int CHECK_CYCLES = 500;

  // CLOCKS, RESETS AND STATIC PINS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  // Half periods of 0.454 and 0.455 ns give the 0.909 ns period at 1 ps resolution
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always #2.5 cfg_clk = ~cfg_clk;

  // SLAVE PORTS
  logic         s_awready [PORTS];
  logic         s_wready  [PORTS];
  logic         s_bvalid  [PORTS];
  logic [5:0]   s_bid     [PORTS];
  logic [1:0]   s_bresp   [PORTS];
  logic         s_arready [PORTS];
  logic         s_rvalid  [PORTS];
  logic [5:0]   s_rid     [PORTS];
  logic [127:0] s_rdata   [PORTS];
  logic [1:0]   s_rresp   [PORTS];
  logic         s_rlast   [PORTS];

  // MASTER PORT
  logic         m_awvalid;
  logic [8:0]   m_awid;
  logic [39:0]  m_awaddr;
  logic [7:0]   m_awlen;
  logic [2:0]   m_awsize;
  logic [1:0]   m_awburst;
  logic         m_awlock;
  logic [3:0]   m_awcache;
  logic [2:0]   m_awprot;
  logic [3:0]   m_awqos;
  logic         m_wvalid;
  logic [127:0] m_wdata;
  logic [15:0]  m_wstrb;
  logic         m_wlast;
  logic         m_bready;
  logic         m_arvalid;
  logic [8:0]   m_arid;
  logic [39:0]  m_araddr;
  logic [7:0]   m_arlen;
  logic [2:0]   m_arsize;
  logic [1:0]   m_arburst;
  logic         m_arlock;
  logic [3:0]   m_arcache;
  logic [2:0]   m_arprot;
  logic [3:0]   m_arqos;
  logic         m_rready;

  // RING
  logic       cfg_out_valid;
  logic [7:0] cfg_out_data;

  // DESIGN
  // Idle masters: VALIDs low, READYs high and every payload at 0
`define XCHECK_SLAVE_PORT(N) \
    .s``N``_axi_awvalid (1'b0), \
    .s``N``_axi_awready (s_awready[N]), \
    .s``N``_axi_awid    ('0), \
    .s``N``_axi_awaddr  ('0), \
    .s``N``_axi_awlen   ('0), \
    .s``N``_axi_awsize  ('0), \
    .s``N``_axi_awburst ('0), \
    .s``N``_axi_awlock  (1'b0), \
    .s``N``_axi_awcache ('0), \
    .s``N``_axi_awprot  ('0), \
    .s``N``_axi_awqos   ('0), \
    .s``N``_axi_wvalid  (1'b0), \
    .s``N``_axi_wready  (s_wready[N]), \
    .s``N``_axi_wdata   ('0), \
    .s``N``_axi_wstrb   ('0), \
    .s``N``_axi_wlast   (1'b0), \
    .s``N``_axi_bvalid  (s_bvalid[N]), \
    .s``N``_axi_bready  (1'b1), \
    .s``N``_axi_bid     (s_bid[N]), \
    .s``N``_axi_bresp   (s_bresp[N]), \
    .s``N``_axi_arvalid (1'b0), \
    .s``N``_axi_arready (s_arready[N]), \
    .s``N``_axi_arid    ('0), \
    .s``N``_axi_araddr  ('0), \
    .s``N``_axi_arlen   ('0), \
    .s``N``_axi_arsize  ('0), \
    .s``N``_axi_arburst ('0), \
    .s``N``_axi_arlock  (1'b0), \
    .s``N``_axi_arcache ('0), \
    .s``N``_axi_arprot  ('0), \
    .s``N``_axi_arqos   ('0), \
    .s``N``_axi_rvalid  (s_rvalid[N]), \
    .s``N``_axi_rready  (1'b1), \
    .s``N``_axi_rid     (s_rid[N]), \
    .s``N``_axi_rdata   (s_rdata[N]), \
    .s``N``_axi_rresp   (s_rresp[N]), \
    .s``N``_axi_rlast   (s_rlast[N]),

  lightship_axi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    `XCHECK_SLAVE_PORT(0)
    `XCHECK_SLAVE_PORT(1)
    `XCHECK_SLAVE_PORT(2)
    `XCHECK_SLAVE_PORT(3)
    `XCHECK_SLAVE_PORT(4)
    `XCHECK_SLAVE_PORT(5)
    `XCHECK_SLAVE_PORT(6)
    `XCHECK_SLAVE_PORT(7)
    .m_axi_awvalid  (m_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awid     (m_awid),
    .m_axi_awaddr   (m_awaddr),
    .m_axi_awlen    (m_awlen),
    .m_axi_awsize   (m_awsize),
    .m_axi_awburst  (m_awburst),
    .m_axi_awlock   (m_awlock),
    .m_axi_awcache  (m_awcache),
    .m_axi_awprot   (m_awprot),
    .m_axi_awqos    (m_awqos),
    .m_axi_wvalid   (m_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (m_wdata),
    .m_axi_wstrb    (m_wstrb),
    .m_axi_wlast    (m_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_bready),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .m_axi_arvalid  (m_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_arid     (m_arid),
    .m_axi_araddr   (m_araddr),
    .m_axi_arlen    (m_arlen),
    .m_axi_arsize   (m_arsize),
    .m_axi_arburst  (m_arburst),
    .m_axi_arlock   (m_arlock),
    .m_axi_arcache  (m_arcache),
    .m_axi_arprot   (m_arprot),
    .m_axi_arqos    (m_arqos),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_rready),
    .m_axi_rid      ('0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .cfg_in_valid   (1'b0),
    .cfg_in_data    ('0),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef XCHECK_SLAVE_PORT

  // RESETS
  // Both pins fall together at time 0 and rise on their own clock's falling edge.
  event core_released;
  event ring_released;

  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    -> core_released;
  end

  // The design's assertions see an unknown reset until it has passed the
  // synchronizer and the reset pipeline, so they are held off until the 7th edge,
  // from which the whole core domain is in reset.
  localparam int CORE_ENTRY_EDGES = 7;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    repeat (CORE_ENTRY_EDGES) @(posedge clk);
    $asserton(0, dut);
  end

  initial begin
    cfg_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    -> ring_released;
  end

  // CHECK BOOKKEEPING
  // Every check is listed once and keeps its first failure.
  localparam string SLAVE_OUTPUTS [6] = '{"awready", "wready", "bvalid", "arready", "rvalid", "rlast"};
  localparam string MASTER_OUTPUTS [6] = '{"awvalid", "wvalid", "wlast", "bready", "arvalid", "rready"};
  localparam string SLAVE_READIES [3] = '{"awready", "wready", "arready"};
  localparam string MASTER_FIELDS [4] = '{"len", "size", "burst", "lock"};

  string known_checks[$];
  string ready_checks[$];
  string field_checks[$];
  string failure_text[string];
  int field_samples[string];
  int first_ready_edge[string];
  int unknown_edges[string];
  int last_unknown_edge[string];

  initial begin
    foreach (SLAVE_OUTPUTS[kind]) begin
      for (int port = 0; port < PORTS; port++) begin
        known_checks.push_back($sformatf("s%0d_axi_%s", port, SLAVE_OUTPUTS[kind]));
      end
    end
    foreach (MASTER_OUTPUTS[kind]) begin
      known_checks.push_back({"m_axi_", MASTER_OUTPUTS[kind]});
    end
    known_checks.push_back("cfg_out_valid");
    known_checks.push_back("scan_out");

    foreach (SLAVE_READIES[kind]) begin
      for (int port = 0; port < PORTS; port++) begin
        ready_checks.push_back($sformatf("s%0d_axi_%s", port, SLAVE_READIES[kind]));
      end
    end
    ready_checks.push_back("m_axi_rready");
    ready_checks.push_back("m_axi_bready");

    foreach (MASTER_FIELDS[kind]) begin
      field_checks.push_back({"m_axi_aw", MASTER_FIELDS[kind]});
      field_checks.push_back({"m_axi_ar", MASTER_FIELDS[kind]});
    end
  end

  function automatic void fail(string name, int edge_index, string text);
    if (!failure_text.exists(name)) begin
      failure_text[name] = $sformatf("%s at clk edge %0d after the rst_n release (%0t)", text, edge_index, $realtime);
      $error("%s: %s", name, failure_text[name]);
    end
  endfunction

  function automatic void expect_known(string name, logic [29:0] value, int edge_index);
    if ($isunknown(value)) begin
      fail(name, edge_index, $sformatf("unknown (%b)", value));
      unknown_edges[name] = unknown_edges.exists(name) ? unknown_edges[name] + 1 : 1;
      last_unknown_edge[name] = edge_index;
    end
  endfunction

  function automatic void expect_field(string name, logic [29:0] value, int edge_index);
    field_samples[name] = field_samples.exists(name) ? field_samples[name] + 1 : 1;
    expect_known(name, value, edge_index);
  endfunction

  // SAMPLING
  // Outputs are read at the clk edge before the design updates, as a receiver samples them.
  int core_edge;
  int refresh_deadline;
  bit ring_out;

  function automatic void sample_outputs(int edge_index);
    for (int port = 0; port < PORTS; port++) begin
      expect_known($sformatf("s%0d_axi_awready", port), s_awready[port], edge_index);
      expect_known($sformatf("s%0d_axi_wready", port), s_wready[port], edge_index);
      expect_known($sformatf("s%0d_axi_bvalid", port), s_bvalid[port], edge_index);
      expect_known($sformatf("s%0d_axi_arready", port), s_arready[port], edge_index);
      expect_known($sformatf("s%0d_axi_rvalid", port), s_rvalid[port], edge_index);
      expect_known($sformatf("s%0d_axi_rlast", port), s_rlast[port], edge_index);
    end

    expect_known("m_axi_awvalid", m_awvalid, edge_index);
    expect_known("m_axi_wvalid", m_wvalid, edge_index);
    expect_known("m_axi_wlast", m_wlast, edge_index);
    expect_known("m_axi_bready", m_bready, edge_index);
    expect_known("m_axi_arvalid", m_arvalid, edge_index);
    expect_known("m_axi_rready", m_rready, edge_index);
    expect_known("cfg_out_valid", cfg_out_valid, edge_index);
    expect_known("scan_out", scan_out, edge_index);

    // An unknown VALID has already failed, so the fields are judged on it as well
    if (m_awvalid !== 1'b0) begin
      expect_field("m_axi_awlen", m_awlen, edge_index);
      expect_field("m_axi_awsize", m_awsize, edge_index);
      expect_field("m_axi_awburst", m_awburst, edge_index);
      expect_field("m_axi_awlock", m_awlock, edge_index);
    end
    if (m_arvalid !== 1'b0) begin
      expect_field("m_axi_arlen", m_arlen, edge_index);
      expect_field("m_axi_arsize", m_arsize, edge_index);
      expect_field("m_axi_arburst", m_arburst, edge_index);
      expect_field("m_axi_arlock", m_arlock, edge_index);
    end
  endfunction

  // READY AFTER THE REFRESH
  // Once high, a READY must stay high, because nothing here can lower it again.
  function automatic void expect_ready(string name, logic value, int edge_index);
    if (value === 1'b1) begin
      if (!first_ready_edge.exists(name)) begin
        first_ready_edge[name] = edge_index;
      end
    end else if (first_ready_edge.exists(name)) begin
      fail({name, " stays high"}, edge_index, $sformatf("fell to %b after rising at edge %0d", value, first_ready_edge[name]));
    end else if (ring_out && edge_index > refresh_deadline) begin
      fail({name, " rises"}, edge_index, $sformatf("still %b past edge %0d", value, refresh_deadline));
    end
  endfunction

  function automatic void sample_readies(int edge_index);
    for (int port = 0; port < PORTS; port++) begin
      expect_ready($sformatf("s%0d_axi_awready", port), s_awready[port], edge_index);
      expect_ready($sformatf("s%0d_axi_wready", port), s_wready[port], edge_index);
      expect_ready($sformatf("s%0d_axi_arready", port), s_arready[port], edge_index);
    end
    expect_ready("m_axi_rready", m_rready, edge_index);
    expect_ready("m_axi_bready", m_bready, edge_index);
  endfunction

  // The refresh limit counts from the later of the two reset exits.
  // The ring leaves reset at its 4th cfg_clk edge after the pin rises.
  initial begin
    @(ring_released);
    repeat (RING_RELEASE_EDGES) @(posedge cfg_clk);
    refresh_deadline = core_edge + REFRESH_CYCLES;
    if (refresh_deadline < CORE_RELEASE_EDGES + REFRESH_CYCLES) begin
      refresh_deadline = CORE_RELEASE_EDGES + REFRESH_CYCLES;
    end
    ring_out = 1'b1;
  end

  // MAIN
  initial begin
    int last_edge;

    last_edge = CORE_RELEASE_EDGES + CHECK_CYCLES;
    core_edge = 0;
    @(core_released);
    while (core_edge < last_edge) begin
      @(posedge clk);
      core_edge++;
      if (core_edge >= CORE_RELEASE_EDGES) begin
        sample_outputs(core_edge);
        sample_readies(core_edge);
      end
    end

    if (!ring_out) begin
      fail("ring reset release", core_edge, "no release seen");
    end
    summarize(last_edge);
    $finish;
  end

  // SUMMARY
  function automatic void summarize(int last_edge);
    int passed = 0;
    int failed = 0;
    int earliest = last_edge;
    int latest = 0;

    $display("checked clk edges %0d to %0d after the rst_n release, refresh deadline edge %0d",
             CORE_RELEASE_EDGES, last_edge, refresh_deadline);

    foreach (ready_checks[index]) begin
      string name = ready_checks[index];
      if (!first_ready_edge.exists(name)) begin
        fail({name, " rises"}, last_edge, "never high");
      end else if (name.substr(0, 0) == "s") begin
        earliest = first_ready_edge[name] < earliest ? first_ready_edge[name] : earliest;
        latest = first_ready_edge[name] > latest ? first_ready_edge[name] : latest;
      end else begin
        $display("%s rose at clk edge %0d", name, first_ready_edge[name]);
      end
    end
    $display("slave AWREADY, WREADY and ARREADY rose between clk edges %0d and %0d", earliest, latest);

    foreach (field_checks[index]) begin
      if (!field_samples.exists(field_checks[index])) begin
        $display("not exercised: %s (its VALID was never high)", field_checks[index]);
      end
    end

    foreach (failure_text[name]) begin
      if (unknown_edges.exists(name)) begin
        $display("FAIL %s: first %s, unknown at %0d of %0d sampled edges, last at edge %0d",
                 name, failure_text[name], unknown_edges[name], last_edge - CORE_RELEASE_EDGES + 1, last_unknown_edge[name]);
      end else begin
        $display("FAIL %s: %s", name, failure_text[name]);
      end
    end

    failed = failure_text.num();
    foreach (known_checks[index]) begin
      passed += !failure_text.exists(known_checks[index]);
    end
    foreach (ready_checks[index]) begin
      passed += !failure_text.exists({ready_checks[index], " rises"}) && !failure_text.exists({ready_checks[index], " stays high"});
    end
    foreach (field_checks[index]) begin
      passed += field_samples.exists(field_checks[index]) && !failure_text.exists(field_checks[index]);
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

endmodule
