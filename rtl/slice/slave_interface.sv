// AXI4 slave port registers, READY gating and protocol assertions.
module slave_interface (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         core_loaded,
  input  logic         mbist_en,
  input  logic         ar_allow,
  input  logic         aw_allow,
  // slave port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [5:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [5:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [5:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [5:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  // handshakes for the budget unit
  output logic         ar_accept,
  output logic         aw_accept,
  // read bursts
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [5:0]   ar_id,
  output logic [39:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [2:0]   ar_size,
  output logic [1:0]   ar_burst,
  output logic         ar_lock,
  output logic [3:0]   ar_cache,
  output logic [2:0]   ar_prot,
  output logic [3:0]   ar_qos,
  // write bursts
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [5:0]   aw_id,
  output logic [39:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic [2:0]   aw_size,
  output logic [1:0]   aw_burst,
  output logic         aw_lock,
  output logic [3:0]   aw_cache,
  output logic [2:0]   aw_prot,
  output logic [3:0]   aw_qos,
  // write beats
  output logic         w_valid,
  input  logic         w_ready,
  output logic [127:0] w_data,
  output logic [15:0]  w_strb,
  output logic         w_last,
  // registered handshakes for the stall monitor and the beat count
  output logic         monitor_aw_accept,
  output logic [5:0]   monitor_aw_id,
  output logic [7:0]   monitor_aw_len,
  output logic         monitor_w_valid,
  output logic         monitor_w_accept,
  output logic         monitor_w_last,
  // read beats
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [5:0]   r_id,
  input  logic [127:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,
  // merged write responses
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [5:0]   b_id,
  input  logic [1:0]   b_resp,
  output logic         b_accept
);

  // READY GATING
  // A READY of the skid buffers is registered. The budget unit's allow
  // signals and the loaded configuration gate it on the way out, so a
  // handshake happens only in a cycle where they are high.
  logic port_open;
  logic ar_skid_ready;
  logic aw_skid_ready;
  logic w_skid_ready;
  logic ar_open;
  logic aw_open;
  logic w_accept;

  assign port_open = core_loaded && !mbist_en;
  assign ar_open = port_open && ar_allow;
  assign aw_open = port_open && aw_allow;
  assign s_axi_arready = ar_skid_ready && ar_open;
  assign s_axi_awready = aw_skid_ready && aw_open;
  assign s_axi_wready = w_skid_ready && port_open;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;

  // AR INPUT
  skid_buffer #(
    .WIDTH (71)
  ) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (s_axi_arvalid && ar_open),
    .in_ready  (ar_skid_ready),
    .in_data   ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                 s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos})
  );

  // AW INPUT
  skid_buffer #(
    .WIDTH (71)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (s_axi_awvalid && aw_open),
    .in_ready  (aw_skid_ready),
    .in_data   ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst,
                 s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos})
  );

  // W INPUT
  skid_buffer #(
    .WIDTH (145)
  ) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (s_axi_wvalid && port_open),
    .in_ready  (w_skid_ready),
    .in_data   ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strb, w_last})
  );

  // MONITOR REGISTER STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitor_aw_accept <= 1'b0;
      monitor_w_valid <= 1'b0;
      monitor_w_accept <= 1'b0;
      monitor_w_last <= 1'b0;
    end else begin
      monitor_aw_accept <= aw_accept;
      monitor_w_valid <= s_axi_wvalid;
      monitor_w_accept <= w_accept;
      monitor_w_last <= s_axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      monitor_aw_id <= s_axi_awid;
      monitor_aw_len <= s_axi_awlen;
    end
  end

  // R OUTPUT
  logic r_clk;

  assign r_ready = !s_axi_rvalid || s_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (r_ready) begin
      s_axi_rvalid <= r_valid;
    end
  end

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_ready && r_valid),
    .test_mode (test_mode),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axi_rid <= r_id;
    s_axi_rdata <= r_data;
    s_axi_rresp <= r_resp;
  end

  // RLAST is reset so that the control outputs are known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rlast <= 1'b0;
    end else if (r_ready && r_valid) begin
      s_axi_rlast <= r_last;
    end
  end

  // B OUTPUT
  assign b_ready = !s_axi_bvalid || s_axi_bready;
  assign b_accept = s_axi_bvalid && s_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (b_ready) begin
      s_axi_bvalid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_ready && b_valid) begin
      s_axi_bid <= b_id;
      s_axi_bresp <= b_resp;
    end
  end

  // ASSERTIONS
  // Every property is a one-cycle implication, so each attempt ends in a
  // pass or a fail at the next edge (The way how threading works in
  // assertions, on ranges that never end). Held VALID and stable payload use
  // $stable and disable iff as in Basic Assertions Examples Part-2, sections
  // "$stable: no change between two edges" and "disable iff: pause a
  // property during reset". The simulators in use reject goto repetition.
  // The masters are reset with the block, and their VALID may fall in the
  // cycles between the reset pin and this slice's own reset, so the input
  // channels check the payload only while VALID stays high.
  a_aw_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s_axi_awvalid && !s_axi_awready |=>
      !s_axi_awvalid || $stable({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst,
                                s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos}));

  a_w_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s_axi_wvalid && !s_axi_wready |=> !s_axi_wvalid || $stable({s_axi_wdata, s_axi_wstrb, s_axi_wlast}));

  a_ar_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s_axi_arvalid && !s_axi_arready |=>
      !s_axi_arvalid || $stable({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                                s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos}));

  a_r_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}));

  a_b_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable({s_axi_bid, s_axi_bresp}));

  a_ready_closed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !port_open |-> !s_axi_arready && !s_axi_awready && !s_axi_wready);

  // WLAST against AWLEN. W bursts may run ahead of their AW, so the check
  // covers the beats whose AW has been accepted. Up to three AWs can wait
  // ahead of their data (two in the skid buffer, one in the splitter).
  logic [7:0][7:0] check_len;
  logic [2:0]      check_write;
  logic [2:0]      check_read;
  logic [3:0]      check_count;
  logic [7:0]      w_ahead;
  logic [7:0]      beat_index;
  logic            w_last_accept;
  logic            length_known;
  logic            aw_for_done;
  logic            aw_for_stream;
  logic            aw_with_last;
  logic            check_push;
  logic            check_pop;
  logic            w_done_alone;

  assign w_last_accept = w_accept && s_axi_wlast;
  assign length_known = (check_count != 4'd0) && (w_ahead == 8'd0);
  assign aw_for_done = aw_accept && (w_ahead != 8'd0);
  assign aw_for_stream = aw_accept && (w_ahead == 8'd0);
  assign aw_with_last = aw_for_stream && w_last_accept && (check_count == 4'd0);
  assign check_push = aw_for_stream && !aw_with_last;
  assign check_pop = w_last_accept && (check_count != 4'd0);
  assign w_done_alone = w_last_accept && (check_count == 4'd0) && !aw_for_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_write <= '0;
      check_read <= '0;
      check_count <= '0;
      w_ahead <= '0;
      beat_index <= '0;
    end else begin
      if (check_push) begin
        check_write <= check_write + 3'd1;
      end
      if (check_pop) begin
        check_read <= check_read + 3'd1;
      end
      check_count <= check_count + 4'(check_push) - 4'(check_pop);
      w_ahead <= w_ahead + 8'(w_done_alone) - 8'(aw_for_done);
      if (w_last_accept) begin
        beat_index <= '0;
      end else if (w_accept) begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_push) begin
      check_len[check_write] <= s_axi_awlen;
    end
  end

  a_wlast_position: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    w_accept && length_known |-> (s_axi_wlast == (beat_index == check_len[check_read])));

  a_check_depth: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    check_count <= 4'd8);

endmodule
