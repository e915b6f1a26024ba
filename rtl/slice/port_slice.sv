// One slave port of lightship-axi, from the AXI4 slave port to the spine.
module port_slice #(
  parameter int OUTSTANDING = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [2:0]   slice_index,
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
  // spine read requests
  output logic         ar_req_valid,
  output logic [5:0]   ar_req_id,
  output logic [39:0]  ar_req_addr,
  output logic [3:0]   ar_req_len,
  output logic [2:0]   ar_req_size,
  output logic [1:0]   ar_req_burst,
  output logic         ar_req_lock,
  output logic [3:0]   ar_req_cache,
  output logic [2:0]   ar_req_prot,
  output logic [3:0]   ar_req_qos,
  input  logic         ar_credit,
  // spine write requests
  output logic         aw_req_valid,
  output logic [5:0]   aw_req_id,
  output logic [39:0]  aw_req_addr,
  output logic [3:0]   aw_req_len,
  output logic [2:0]   aw_req_size,
  output logic [1:0]   aw_req_burst,
  output logic         aw_req_lock,
  output logic [3:0]   aw_req_cache,
  output logic [2:0]   aw_req_prot,
  output logic [3:0]   aw_req_qos,
  input  logic         aw_credit,
  // spine write data
  input  logic         w_release,
  output logic         w_out_valid,
  output logic [127:0] w_out_data,
  output logic [15:0]  w_out_strb,
  output logic         w_out_last,
  // spine return buses
  input  logic         r_in_valid,
  input  logic [8:0]   r_in_id,
  input  logic [127:0] r_in_data,
  input  logic [1:0]   r_in_resp,
  input  logic         r_in_last,
  input  logic         b_in_valid,
  input  logic [8:0]   b_in_id,
  input  logic [1:0]   b_in_resp,
  // configuration ring
  input  logic         cfg_in_valid,
  input  logic [7:0]   cfg_in_data,
  output logic         cfg_out_valid,
  output logic [7:0]   cfg_out_data,
  // memory BIST command bus
  input  logic         mbist_en,
  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [5:0]   mbist_addr,
  input  logic [1:0]   mbist_pattern,
  input  logic         mbist_clear,
  input  logic         mbist_finish,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  // RESETS
  // Both resets arrive synchronous and are registered once more here, the
  // last stage of the top's reset pipeline.
  logic core_rst_n;
  logic ring_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    ring_rst_n <= cfg_rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 3'b000;

  // CONFIGURATION
  logic        core_loaded;
  logic        config_load;
  logic        regulation_enable;
  logic        monitor_enable;
  logic [15:0] period;
  logic [15:0] read_budget;
  logic [15:0] write_budget;
  logic [15:0] stall_limit;
  logic        status_clear;
  logic        stall_flag;
  logic [5:0]  stall_id;
  logic [7:0]  stall_count;
  logic [3:0]  bist_done;
  logic [3:0]  bist_fail;

  ring_node u_ring_node (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (ring_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slice_index       (slice_index),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_data      (cfg_out_data),
    .core_loaded       (core_loaded),
    .config_load       (config_load),
    .regulation_enable (regulation_enable),
    .monitor_enable    (monitor_enable),
    .period            (period),
    .read_budget       (read_budget),
    .write_budget      (write_budget),
    .stall_limit       (stall_limit),
    .status_clear      (status_clear),
    .stall_flag        (stall_flag),
    .stall_id          (stall_id),
    .stall_count       (stall_count),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // SLAVE PORT
  logic         ar_allow;
  logic         aw_allow;
  logic         ar_accept;
  logic         aw_accept;
  logic         ar_valid;
  logic         ar_ready;
  logic [5:0]   ar_id;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;
  logic         ar_lock;
  logic [3:0]   ar_cache;
  logic [2:0]   ar_prot;
  logic [3:0]   ar_qos;
  logic         aw_valid;
  logic         aw_ready;
  logic [5:0]   aw_id;
  logic [39:0]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         aw_lock;
  logic [3:0]   aw_cache;
  logic [2:0]   aw_prot;
  logic [3:0]   aw_qos;
  logic         w_valid;
  logic         w_ready;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         monitor_aw_accept;
  logic [5:0]   monitor_aw_id;
  logic [7:0]   monitor_aw_len;
  logic         monitor_w_valid;
  logic         monitor_w_accept;
  logic         monitor_w_last;
  logic         r_valid;
  logic         r_ready;
  logic [5:0]   r_id;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         b_valid;
  logic         b_ready;
  logic [5:0]   b_id;
  logic [1:0]   b_resp;
  logic         b_accept;

  slave_interface u_slave_interface (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .core_loaded       (core_loaded),
    .mbist_en          (mbist_en),
    .ar_allow          (ar_allow),
    .aw_allow          (aw_allow),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awid        (s_axi_awid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awlen       (s_axi_awlen),
    .s_axi_awsize      (s_axi_awsize),
    .s_axi_awburst     (s_axi_awburst),
    .s_axi_awlock      (s_axi_awlock),
    .s_axi_awcache     (s_axi_awcache),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awqos       (s_axi_awqos),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wlast       (s_axi_wlast),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bid         (s_axi_bid),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_arid        (s_axi_arid),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arlen       (s_axi_arlen),
    .s_axi_arsize      (s_axi_arsize),
    .s_axi_arburst     (s_axi_arburst),
    .s_axi_arlock      (s_axi_arlock),
    .s_axi_arcache     (s_axi_arcache),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arqos       (s_axi_arqos),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rid         (s_axi_rid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rlast       (s_axi_rlast),
    .ar_accept         (ar_accept),
    .aw_accept         (aw_accept),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_id             (ar_id),
    .ar_addr           (ar_addr),
    .ar_len            (ar_len),
    .ar_size           (ar_size),
    .ar_burst          (ar_burst),
    .ar_lock           (ar_lock),
    .ar_cache          (ar_cache),
    .ar_prot           (ar_prot),
    .ar_qos            (ar_qos),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_id             (aw_id),
    .aw_addr           (aw_addr),
    .aw_len            (aw_len),
    .aw_size           (aw_size),
    .aw_burst          (aw_burst),
    .aw_lock           (aw_lock),
    .aw_cache          (aw_cache),
    .aw_prot           (aw_prot),
    .aw_qos            (aw_qos),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .w_strb            (w_strb),
    .w_last            (w_last),
    .monitor_aw_accept (monitor_aw_accept),
    .monitor_aw_id     (monitor_aw_id),
    .monitor_aw_len    (monitor_aw_len),
    .monitor_w_valid   (monitor_w_valid),
    .monitor_w_accept  (monitor_w_accept),
    .monitor_w_last    (monitor_w_last),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_resp            (r_resp),
    .r_last            (r_last),
    .b_valid           (b_valid),
    .b_ready           (b_ready),
    .b_id              (b_id),
    .b_resp            (b_resp),
    .b_accept          (b_accept)
  );

  // REGULATION AND MONITOR
  budget_unit u_budget_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .regulation_enable (regulation_enable),
    .period            (period),
    .read_budget       (read_budget),
    .write_budget      (write_budget),
    .config_load       (config_load),
    .ar_accept         (ar_accept),
    .aw_accept         (aw_accept),
    .ar_allow          (ar_allow),
    .aw_allow          (aw_allow)
  );

  stall_monitor u_stall_monitor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .monitor_enable (monitor_enable),
    .stall_limit    (stall_limit),
    .status_clear   (status_clear),
    .aw_accept      (monitor_aw_accept),
    .aw_id          (monitor_aw_id),
    .aw_len         (monitor_aw_len),
    .w_valid        (monitor_w_valid),
    .w_accept       (monitor_w_accept),
    .w_last         (monitor_w_last),
    .stall_flag     (stall_flag),
    .stall_id       (stall_id),
    .stall_count    (stall_count)
  );

  // BURST EQUALIZER
  logic         ar_credit_ok;
  logic         aw_credit_ok;
  logic [6:0]   read_space;
  logic [6:0]   write_beats;
  logic         ar_issue;
  logic [5:0]   ar_sub_id;
  logic [39:0]  ar_sub_addr;
  logic [3:0]   ar_sub_len;
  logic [2:0]   ar_sub_size;
  logic [1:0]   ar_sub_burst;
  logic         ar_sub_lock;
  logic [3:0]   ar_sub_cache;
  logic [2:0]   ar_sub_prot;
  logic [3:0]   ar_sub_qos;
  logic         aw_issue;
  logic [5:0]   aw_sub_id;
  logic [39:0]  aw_sub_addr;
  logic [3:0]   aw_sub_len;
  logic [2:0]   aw_sub_size;
  logic [1:0]   aw_sub_burst;
  logic         aw_sub_lock;
  logic [3:0]   aw_sub_cache;
  logic [2:0]   aw_sub_prot;
  logic [3:0]   aw_sub_qos;
  logic         aw_sub_final;
  logic         r_in_taken;
  logic [5:0]   r_in_taken_id;
  logic [127:0] r_in_taken_data;
  logic [1:0]   r_in_taken_resp;
  logic         r_in_taken_last;
  logic         r_burst_last;
  logic         b_in_taken;
  logic [5:0]   b_in_taken_id;
  logic [1:0]   b_in_taken_resp;

  burst_equalizer #(
    .OUTSTANDING (OUTSTANDING)
  ) u_burst_equalizer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .ar_valid       (ar_valid),
    .ar_ready       (ar_ready),
    .ar_id          (ar_id),
    .ar_addr        (ar_addr),
    .ar_len         (ar_len),
    .ar_size        (ar_size),
    .ar_burst       (ar_burst),
    .ar_lock        (ar_lock),
    .ar_cache       (ar_cache),
    .ar_prot        (ar_prot),
    .ar_qos         (ar_qos),
    .aw_valid       (aw_valid),
    .aw_ready       (aw_ready),
    .aw_id          (aw_id),
    .aw_addr        (aw_addr),
    .aw_len         (aw_len),
    .aw_size        (aw_size),
    .aw_burst       (aw_burst),
    .aw_lock        (aw_lock),
    .aw_cache       (aw_cache),
    .aw_prot        (aw_prot),
    .aw_qos         (aw_qos),
    .ar_credit_ok   (ar_credit_ok),
    .aw_credit_ok   (aw_credit_ok),
    .read_space     (read_space),
    .write_beats    (write_beats),
    .ar_issue       (ar_issue),
    .ar_sub_id      (ar_sub_id),
    .ar_sub_addr    (ar_sub_addr),
    .ar_sub_len     (ar_sub_len),
    .ar_sub_size    (ar_sub_size),
    .ar_sub_burst   (ar_sub_burst),
    .ar_sub_lock    (ar_sub_lock),
    .ar_sub_cache   (ar_sub_cache),
    .ar_sub_prot    (ar_sub_prot),
    .ar_sub_qos     (ar_sub_qos),
    .aw_issue       (aw_issue),
    .aw_sub_id      (aw_sub_id),
    .aw_sub_addr    (aw_sub_addr),
    .aw_sub_len     (aw_sub_len),
    .aw_sub_size    (aw_sub_size),
    .aw_sub_burst   (aw_sub_burst),
    .aw_sub_lock    (aw_sub_lock),
    .aw_sub_cache   (aw_sub_cache),
    .aw_sub_prot    (aw_sub_prot),
    .aw_sub_qos     (aw_sub_qos),
    .aw_sub_final   (aw_sub_final),
    .r_beat_valid   (r_in_taken),
    .r_beat_id      (r_in_taken_id),
    .r_beat_last    (r_in_taken_last),
    .r_burst_last   (r_burst_last),
    .response_valid (b_in_taken),
    .response_id    (b_in_taken_id),
    .response_resp  (b_in_taken_resp),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .b_accept       (b_accept)
  );

  // WRITE DATA BUFFER
  logic         write_release;
  logic         write_macro_wen;
  logic [5:0]   write_macro_waddr;
  logic [127:0] write_macro_wdata;
  logic         write_macro_ren;
  logic [5:0]   write_macro_raddr;
  logic [127:0] write_macro_rdata;
  logic         write_beat_valid;
  logic [127:0] write_beat_data;
  logic [15:0]  write_beat_strb;
  logic         write_beat_last;

  write_data_fifo #(
    .OUTSTANDING (OUTSTANDING)
  ) u_write_data_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_valid        (w_valid),
    .in_ready        (w_ready),
    .in_data         (w_data),
    .in_strb         (w_strb),
    .in_last         (w_last),
    .beat_accepted   (monitor_w_accept),
    .beats_available (write_beats),
    .claim_valid     (aw_issue),
    .claim_len       (aw_sub_len),
    .claim_final     (aw_sub_final),
    .release_pulse   (write_release),
    .macro_wen       (write_macro_wen),
    .macro_waddr     (write_macro_waddr),
    .macro_wdata     (write_macro_wdata),
    .macro_ren       (write_macro_ren),
    .macro_raddr     (write_macro_raddr),
    .macro_rdata     (write_macro_rdata),
    .out_valid       (write_beat_valid),
    .out_data        (write_beat_data),
    .out_strb        (write_beat_strb),
    .out_last        (write_beat_last)
  );

  // READ DATA BUFFER
  logic [5:0]   read_macro_waddr;
  logic         read_macro_ren;
  logic [5:0]   read_macro_raddr;
  logic [127:0] read_macro_rdata;

  read_data_fifo u_read_data_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .in_valid      (r_in_taken),
    .in_id         (r_in_taken_id),
    .in_resp       (r_in_taken_resp),
    .in_last       (r_burst_last),
    .space         (read_space),
    .reserve_valid (ar_issue),
    .reserve_len   (ar_sub_len),
    .macro_waddr   (read_macro_waddr),
    .macro_ren     (read_macro_ren),
    .macro_raddr   (read_macro_raddr),
    .macro_rdata   (read_macro_rdata),
    .out_valid     (r_valid),
    .out_ready     (r_ready),
    .out_id        (r_id),
    .out_data      (r_data),
    .out_resp      (r_resp),
    .out_last      (r_last)
  );

  // SPINE SIDE
  spine_interface u_spine_interface (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .slice_index   (slice_index),
    .ar_issue      (ar_issue),
    .ar_id         (ar_sub_id),
    .ar_addr       (ar_sub_addr),
    .ar_len        (ar_sub_len),
    .ar_size       (ar_sub_size),
    .ar_burst      (ar_sub_burst),
    .ar_lock       (ar_sub_lock),
    .ar_cache      (ar_sub_cache),
    .ar_prot       (ar_sub_prot),
    .ar_qos        (ar_sub_qos),
    .ar_credit_ok  (ar_credit_ok),
    .ar_req_valid  (ar_req_valid),
    .ar_req_id     (ar_req_id),
    .ar_req_addr   (ar_req_addr),
    .ar_req_len    (ar_req_len),
    .ar_req_size   (ar_req_size),
    .ar_req_burst  (ar_req_burst),
    .ar_req_lock   (ar_req_lock),
    .ar_req_cache  (ar_req_cache),
    .ar_req_prot   (ar_req_prot),
    .ar_req_qos    (ar_req_qos),
    .ar_credit     (ar_credit),
    .aw_issue      (aw_issue),
    .aw_id         (aw_sub_id),
    .aw_addr       (aw_sub_addr),
    .aw_len        (aw_sub_len),
    .aw_size       (aw_sub_size),
    .aw_burst      (aw_sub_burst),
    .aw_lock       (aw_sub_lock),
    .aw_cache      (aw_sub_cache),
    .aw_prot       (aw_sub_prot),
    .aw_qos        (aw_sub_qos),
    .aw_credit_ok  (aw_credit_ok),
    .aw_req_valid  (aw_req_valid),
    .aw_req_id     (aw_req_id),
    .aw_req_addr   (aw_req_addr),
    .aw_req_len    (aw_req_len),
    .aw_req_size   (aw_req_size),
    .aw_req_burst  (aw_req_burst),
    .aw_req_lock   (aw_req_lock),
    .aw_req_cache  (aw_req_cache),
    .aw_req_prot   (aw_req_prot),
    .aw_req_qos    (aw_req_qos),
    .aw_credit     (aw_credit),
    .w_release     (w_release),
    .release_pulse (write_release),
    .beat_valid    (write_beat_valid),
    .beat_data     (write_beat_data),
    .beat_strb     (write_beat_strb),
    .beat_last     (write_beat_last),
    .w_out_valid   (w_out_valid),
    .w_out_data    (w_out_data),
    .w_out_strb    (w_out_strb),
    .w_out_last    (w_out_last),
    .r_in_valid    (r_in_valid),
    .r_in_id       (r_in_id),
    .r_in_data     (r_in_data),
    .r_in_resp     (r_in_resp),
    .r_in_last     (r_in_last),
    .r_valid       (r_in_taken),
    .r_id          (r_in_taken_id),
    .r_data        (r_in_taken_data),
    .r_resp        (r_in_taken_resp),
    .r_last        (r_in_taken_last),
    .b_in_valid    (b_in_valid),
    .b_in_id       (b_in_id),
    .b_in_resp     (b_in_resp),
    .b_valid       (b_in_taken),
    .b_id          (b_in_taken_id),
    .b_resp        (b_in_taken_resp)
  );

  // BIST COLLARS
  // Collars 0 and 1 hold bits 63:0 and 127:64 of the write buffer, 2 and 3
  // those of the read buffer.
  mbist_collar u_collar0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_wen      (write_macro_wen),
    .func_waddr    (write_macro_waddr),
    .func_wdata    (write_macro_wdata[63:0]),
    .func_ren      (write_macro_ren),
    .func_raddr    (write_macro_raddr),
    .func_rdata    (write_macro_rdata[63:0]),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_pattern (mbist_pattern),
    .mbist_clear   (mbist_clear),
    .mbist_finish  (mbist_finish),
    .bist_fail     (bist_fail[0]),
    .bist_done     (bist_done[0])
  );

  mbist_collar u_collar1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_wen      (write_macro_wen),
    .func_waddr    (write_macro_waddr),
    .func_wdata    (write_macro_wdata[127:64]),
    .func_ren      (write_macro_ren),
    .func_raddr    (write_macro_raddr),
    .func_rdata    (write_macro_rdata[127:64]),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_pattern (mbist_pattern),
    .mbist_clear   (mbist_clear),
    .mbist_finish  (mbist_finish),
    .bist_fail     (bist_fail[1]),
    .bist_done     (bist_done[1])
  );

  mbist_collar u_collar2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_wen      (r_in_taken),
    .func_waddr    (read_macro_waddr),
    .func_wdata    (r_in_taken_data[63:0]),
    .func_ren      (read_macro_ren),
    .func_raddr    (read_macro_raddr),
    .func_rdata    (read_macro_rdata[63:0]),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_pattern (mbist_pattern),
    .mbist_clear   (mbist_clear),
    .mbist_finish  (mbist_finish),
    .bist_fail     (bist_fail[2]),
    .bist_done     (bist_done[2])
  );

  mbist_collar u_collar3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_wen      (r_in_taken),
    .func_waddr    (read_macro_waddr),
    .func_wdata    (r_in_taken_data[127:64]),
    .func_ren      (read_macro_ren),
    .func_raddr    (read_macro_raddr),
    .func_rdata    (read_macro_rdata[127:64]),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_pattern (mbist_pattern),
    .mbist_clear   (mbist_clear),
    .mbist_finish  (mbist_finish),
    .bist_fail     (bist_fail[3]),
    .bist_done     (bist_done[3])
  );

endmodule
