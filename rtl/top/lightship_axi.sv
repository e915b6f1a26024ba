// Top of the interconnect: eight port slices joined to the master port by the spine.
module lightship_axi (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  // slave port 0
  input  logic           s0_axi_awvalid,
  output logic           s0_axi_awready,
  input  logic [5:0]     s0_axi_awid,
  input  logic [39:0]    s0_axi_awaddr,
  input  logic [7:0]     s0_axi_awlen,
  input  logic [2:0]     s0_axi_awsize,
  input  logic [1:0]     s0_axi_awburst,
  input  logic           s0_axi_awlock,
  input  logic [3:0]     s0_axi_awcache,
  input  logic [2:0]     s0_axi_awprot,
  input  logic [3:0]     s0_axi_awqos,
  input  logic           s0_axi_wvalid,
  output logic           s0_axi_wready,
  input  logic [127:0]   s0_axi_wdata,
  input  logic [15:0]    s0_axi_wstrb,
  input  logic           s0_axi_wlast,
  output logic           s0_axi_bvalid,
  input  logic           s0_axi_bready,
  output logic [5:0]     s0_axi_bid,
  output logic [1:0]     s0_axi_bresp,
  input  logic           s0_axi_arvalid,
  output logic           s0_axi_arready,
  input  logic [5:0]     s0_axi_arid,
  input  logic [39:0]    s0_axi_araddr,
  input  logic [7:0]     s0_axi_arlen,
  input  logic [2:0]     s0_axi_arsize,
  input  logic [1:0]     s0_axi_arburst,
  input  logic           s0_axi_arlock,
  input  logic [3:0]     s0_axi_arcache,
  input  logic [2:0]     s0_axi_arprot,
  input  logic [3:0]     s0_axi_arqos,
  output logic           s0_axi_rvalid,
  input  logic           s0_axi_rready,
  output logic [5:0]     s0_axi_rid,
  output logic [127:0]   s0_axi_rdata,
  output logic [1:0]     s0_axi_rresp,
  output logic           s0_axi_rlast,
  // slave port 1
  input  logic           s1_axi_awvalid,
  output logic           s1_axi_awready,
  input  logic [5:0]     s1_axi_awid,
  input  logic [39:0]    s1_axi_awaddr,
  input  logic [7:0]     s1_axi_awlen,
  input  logic [2:0]     s1_axi_awsize,
  input  logic [1:0]     s1_axi_awburst,
  input  logic           s1_axi_awlock,
  input  logic [3:0]     s1_axi_awcache,
  input  logic [2:0]     s1_axi_awprot,
  input  logic [3:0]     s1_axi_awqos,
  input  logic           s1_axi_wvalid,
  output logic           s1_axi_wready,
  input  logic [127:0]   s1_axi_wdata,
  input  logic [15:0]    s1_axi_wstrb,
  input  logic           s1_axi_wlast,
  output logic           s1_axi_bvalid,
  input  logic           s1_axi_bready,
  output logic [5:0]     s1_axi_bid,
  output logic [1:0]     s1_axi_bresp,
  input  logic           s1_axi_arvalid,
  output logic           s1_axi_arready,
  input  logic [5:0]     s1_axi_arid,
  input  logic [39:0]    s1_axi_araddr,
  input  logic [7:0]     s1_axi_arlen,
  input  logic [2:0]     s1_axi_arsize,
  input  logic [1:0]     s1_axi_arburst,
  input  logic           s1_axi_arlock,
  input  logic [3:0]     s1_axi_arcache,
  input  logic [2:0]     s1_axi_arprot,
  input  logic [3:0]     s1_axi_arqos,
  output logic           s1_axi_rvalid,
  input  logic           s1_axi_rready,
  output logic [5:0]     s1_axi_rid,
  output logic [127:0]   s1_axi_rdata,
  output logic [1:0]     s1_axi_rresp,
  output logic           s1_axi_rlast,
  // slave port 2
  input  logic           s2_axi_awvalid,
  output logic           s2_axi_awready,
  input  logic [5:0]     s2_axi_awid,
  input  logic [39:0]    s2_axi_awaddr,
  input  logic [7:0]     s2_axi_awlen,
  input  logic [2:0]     s2_axi_awsize,
  input  logic [1:0]     s2_axi_awburst,
  input  logic           s2_axi_awlock,
  input  logic [3:0]     s2_axi_awcache,
  input  logic [2:0]     s2_axi_awprot,
  input  logic [3:0]     s2_axi_awqos,
  input  logic           s2_axi_wvalid,
  output logic           s2_axi_wready,
  input  logic [127:0]   s2_axi_wdata,
  input  logic [15:0]    s2_axi_wstrb,
  input  logic           s2_axi_wlast,
  output logic           s2_axi_bvalid,
  input  logic           s2_axi_bready,
  output logic [5:0]     s2_axi_bid,
  output logic [1:0]     s2_axi_bresp,
  input  logic           s2_axi_arvalid,
  output logic           s2_axi_arready,
  input  logic [5:0]     s2_axi_arid,
  input  logic [39:0]    s2_axi_araddr,
  input  logic [7:0]     s2_axi_arlen,
  input  logic [2:0]     s2_axi_arsize,
  input  logic [1:0]     s2_axi_arburst,
  input  logic           s2_axi_arlock,
  input  logic [3:0]     s2_axi_arcache,
  input  logic [2:0]     s2_axi_arprot,
  input  logic [3:0]     s2_axi_arqos,
  output logic           s2_axi_rvalid,
  input  logic           s2_axi_rready,
  output logic [5:0]     s2_axi_rid,
  output logic [127:0]   s2_axi_rdata,
  output logic [1:0]     s2_axi_rresp,
  output logic           s2_axi_rlast,
  // slave port 3
  input  logic           s3_axi_awvalid,
  output logic           s3_axi_awready,
  input  logic [5:0]     s3_axi_awid,
  input  logic [39:0]    s3_axi_awaddr,
  input  logic [7:0]     s3_axi_awlen,
  input  logic [2:0]     s3_axi_awsize,
  input  logic [1:0]     s3_axi_awburst,
  input  logic           s3_axi_awlock,
  input  logic [3:0]     s3_axi_awcache,
  input  logic [2:0]     s3_axi_awprot,
  input  logic [3:0]     s3_axi_awqos,
  input  logic           s3_axi_wvalid,
  output logic           s3_axi_wready,
  input  logic [127:0]   s3_axi_wdata,
  input  logic [15:0]    s3_axi_wstrb,
  input  logic           s3_axi_wlast,
  output logic           s3_axi_bvalid,
  input  logic           s3_axi_bready,
  output logic [5:0]     s3_axi_bid,
  output logic [1:0]     s3_axi_bresp,
  input  logic           s3_axi_arvalid,
  output logic           s3_axi_arready,
  input  logic [5:0]     s3_axi_arid,
  input  logic [39:0]    s3_axi_araddr,
  input  logic [7:0]     s3_axi_arlen,
  input  logic [2:0]     s3_axi_arsize,
  input  logic [1:0]     s3_axi_arburst,
  input  logic           s3_axi_arlock,
  input  logic [3:0]     s3_axi_arcache,
  input  logic [2:0]     s3_axi_arprot,
  input  logic [3:0]     s3_axi_arqos,
  output logic           s3_axi_rvalid,
  input  logic           s3_axi_rready,
  output logic [5:0]     s3_axi_rid,
  output logic [127:0]   s3_axi_rdata,
  output logic [1:0]     s3_axi_rresp,
  output logic           s3_axi_rlast,
  // slave port 4
  input  logic           s4_axi_awvalid,
  output logic           s4_axi_awready,
  input  logic [5:0]     s4_axi_awid,
  input  logic [39:0]    s4_axi_awaddr,
  input  logic [7:0]     s4_axi_awlen,
  input  logic [2:0]     s4_axi_awsize,
  input  logic [1:0]     s4_axi_awburst,
  input  logic           s4_axi_awlock,
  input  logic [3:0]     s4_axi_awcache,
  input  logic [2:0]     s4_axi_awprot,
  input  logic [3:0]     s4_axi_awqos,
  input  logic           s4_axi_wvalid,
  output logic           s4_axi_wready,
  input  logic [127:0]   s4_axi_wdata,
  input  logic [15:0]    s4_axi_wstrb,
  input  logic           s4_axi_wlast,
  output logic           s4_axi_bvalid,
  input  logic           s4_axi_bready,
  output logic [5:0]     s4_axi_bid,
  output logic [1:0]     s4_axi_bresp,
  input  logic           s4_axi_arvalid,
  output logic           s4_axi_arready,
  input  logic [5:0]     s4_axi_arid,
  input  logic [39:0]    s4_axi_araddr,
  input  logic [7:0]     s4_axi_arlen,
  input  logic [2:0]     s4_axi_arsize,
  input  logic [1:0]     s4_axi_arburst,
  input  logic           s4_axi_arlock,
  input  logic [3:0]     s4_axi_arcache,
  input  logic [2:0]     s4_axi_arprot,
  input  logic [3:0]     s4_axi_arqos,
  output logic           s4_axi_rvalid,
  input  logic           s4_axi_rready,
  output logic [5:0]     s4_axi_rid,
  output logic [127:0]   s4_axi_rdata,
  output logic [1:0]     s4_axi_rresp,
  output logic           s4_axi_rlast,
  // slave port 5
  input  logic           s5_axi_awvalid,
  output logic           s5_axi_awready,
  input  logic [5:0]     s5_axi_awid,
  input  logic [39:0]    s5_axi_awaddr,
  input  logic [7:0]     s5_axi_awlen,
  input  logic [2:0]     s5_axi_awsize,
  input  logic [1:0]     s5_axi_awburst,
  input  logic           s5_axi_awlock,
  input  logic [3:0]     s5_axi_awcache,
  input  logic [2:0]     s5_axi_awprot,
  input  logic [3:0]     s5_axi_awqos,
  input  logic           s5_axi_wvalid,
  output logic           s5_axi_wready,
  input  logic [127:0]   s5_axi_wdata,
  input  logic [15:0]    s5_axi_wstrb,
  input  logic           s5_axi_wlast,
  output logic           s5_axi_bvalid,
  input  logic           s5_axi_bready,
  output logic [5:0]     s5_axi_bid,
  output logic [1:0]     s5_axi_bresp,
  input  logic           s5_axi_arvalid,
  output logic           s5_axi_arready,
  input  logic [5:0]     s5_axi_arid,
  input  logic [39:0]    s5_axi_araddr,
  input  logic [7:0]     s5_axi_arlen,
  input  logic [2:0]     s5_axi_arsize,
  input  logic [1:0]     s5_axi_arburst,
  input  logic           s5_axi_arlock,
  input  logic [3:0]     s5_axi_arcache,
  input  logic [2:0]     s5_axi_arprot,
  input  logic [3:0]     s5_axi_arqos,
  output logic           s5_axi_rvalid,
  input  logic           s5_axi_rready,
  output logic [5:0]     s5_axi_rid,
  output logic [127:0]   s5_axi_rdata,
  output logic [1:0]     s5_axi_rresp,
  output logic           s5_axi_rlast,
  // slave port 6
  input  logic           s6_axi_awvalid,
  output logic           s6_axi_awready,
  input  logic [5:0]     s6_axi_awid,
  input  logic [39:0]    s6_axi_awaddr,
  input  logic [7:0]     s6_axi_awlen,
  input  logic [2:0]     s6_axi_awsize,
  input  logic [1:0]     s6_axi_awburst,
  input  logic           s6_axi_awlock,
  input  logic [3:0]     s6_axi_awcache,
  input  logic [2:0]     s6_axi_awprot,
  input  logic [3:0]     s6_axi_awqos,
  input  logic           s6_axi_wvalid,
  output logic           s6_axi_wready,
  input  logic [127:0]   s6_axi_wdata,
  input  logic [15:0]    s6_axi_wstrb,
  input  logic           s6_axi_wlast,
  output logic           s6_axi_bvalid,
  input  logic           s6_axi_bready,
  output logic [5:0]     s6_axi_bid,
  output logic [1:0]     s6_axi_bresp,
  input  logic           s6_axi_arvalid,
  output logic           s6_axi_arready,
  input  logic [5:0]     s6_axi_arid,
  input  logic [39:0]    s6_axi_araddr,
  input  logic [7:0]     s6_axi_arlen,
  input  logic [2:0]     s6_axi_arsize,
  input  logic [1:0]     s6_axi_arburst,
  input  logic           s6_axi_arlock,
  input  logic [3:0]     s6_axi_arcache,
  input  logic [2:0]     s6_axi_arprot,
  input  logic [3:0]     s6_axi_arqos,
  output logic           s6_axi_rvalid,
  input  logic           s6_axi_rready,
  output logic [5:0]     s6_axi_rid,
  output logic [127:0]   s6_axi_rdata,
  output logic [1:0]     s6_axi_rresp,
  output logic           s6_axi_rlast,
  // slave port 7
  input  logic           s7_axi_awvalid,
  output logic           s7_axi_awready,
  input  logic [5:0]     s7_axi_awid,
  input  logic [39:0]    s7_axi_awaddr,
  input  logic [7:0]     s7_axi_awlen,
  input  logic [2:0]     s7_axi_awsize,
  input  logic [1:0]     s7_axi_awburst,
  input  logic           s7_axi_awlock,
  input  logic [3:0]     s7_axi_awcache,
  input  logic [2:0]     s7_axi_awprot,
  input  logic [3:0]     s7_axi_awqos,
  input  logic           s7_axi_wvalid,
  output logic           s7_axi_wready,
  input  logic [127:0]   s7_axi_wdata,
  input  logic [15:0]    s7_axi_wstrb,
  input  logic           s7_axi_wlast,
  output logic           s7_axi_bvalid,
  input  logic           s7_axi_bready,
  output logic [5:0]     s7_axi_bid,
  output logic [1:0]     s7_axi_bresp,
  input  logic           s7_axi_arvalid,
  output logic           s7_axi_arready,
  input  logic [5:0]     s7_axi_arid,
  input  logic [39:0]    s7_axi_araddr,
  input  logic [7:0]     s7_axi_arlen,
  input  logic [2:0]     s7_axi_arsize,
  input  logic [1:0]     s7_axi_arburst,
  input  logic           s7_axi_arlock,
  input  logic [3:0]     s7_axi_arcache,
  input  logic [2:0]     s7_axi_arprot,
  input  logic [3:0]     s7_axi_arqos,
  output logic           s7_axi_rvalid,
  input  logic           s7_axi_rready,
  output logic [5:0]     s7_axi_rid,
  output logic [127:0]   s7_axi_rdata,
  output logic [1:0]     s7_axi_rresp,
  output logic           s7_axi_rlast,
  // master port
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [8:0]     m_axi_awid,
  output logic [39:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic           m_axi_awlock,
  output logic [3:0]     m_axi_awcache,
  output logic [2:0]     m_axi_awprot,
  output logic [3:0]     m_axi_awqos,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  input  logic [8:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  output logic [8:0]     m_axi_arid,
  output logic [39:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic           m_axi_arlock,
  output logic [3:0]     m_axi_arcache,
  output logic [2:0]     m_axi_arprot,
  output logic [3:0]     m_axi_arqos,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,
  input  logic [8:0]     m_axi_rid,
  input  logic [127:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  // configuration ring
  input  logic           cfg_in_valid,
  input  logic [7:0]     cfg_in_data,
  output logic           cfg_out_valid,
  output logic [7:0]     cfg_out_data,
  // test
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic           mbist_en,
  input  logic [29:0]    scan_in,
  output logic [29:0]    scan_out
);

  localparam int PORTS = 8;
  localparam int COLUMNS = 4;
  localparam int REQUEST_WIDTH = 67;       // {ID, ADDR, SIZE, BURST, LOCK, CACHE, PROT, QOS, LEN[3:0]}
  localparam int W_WIDTH = 145;            // {DATA, STRB, LAST}
  localparam int R_WIDTH = 140;            // {ID, DATA, RESP, LAST}
  localparam int B_WIDTH = 11;             // {ID, RESP}
  localparam int MBIST_WIDTH = 12;

  // SLICE_W_LATENCY counts the edges from the one that samples w_release high at the
  // slice pin to the one at which the next register on the W bus samples the first beat.
  // Release register to east W register then takes SLICE_W_LATENCY + 7 edges in every
  // column: the release sample at the pin and six stages of column delay, stations and
  // the W register. A beat leaves the master port two edges after the W register, and
  // only then does the scheduler get its skid entry back. The skid therefore holds those
  // W_RELEASE_LATENCY + 2 beats of one release plus a whole 16-beat subburst, so that
  // unsplit 16-beat releases can follow each other with a beat in every cycle.
  localparam int SLICE_W_LATENCY = 5;
  localparam int W_RELEASE_LATENCY = SLICE_W_LATENCY + 7;
  localparam int W_SKID_DEPTH = W_RELEASE_LATENCY + 18;
  localparam int W_ORDER_DEPTH = 8;

  // RESET
  logic                                     core_sync_n;
  logic [4:0]                               core_pipe;          // stage k in bit k-1
  logic                                     core_rst_n;
  logic [3:1]                               reset_chain;        // west-going pipeline into each station
  logic [COLUMNS-1:0]                       column_reset_n;     // slice pins, stage 4
  logic                                     cfg_sync_n;
  logic                                     cfg_ring_rst_n;

  // SLICE REQUESTS
  logic [PORTS-1:0]                         ar_req_valid;
  logic [PORTS-1:0][5:0]                    ar_req_id;
  logic [PORTS-1:0][39:0]                   ar_req_addr;
  logic [PORTS-1:0][3:0]                    ar_req_len;
  logic [PORTS-1:0][2:0]                    ar_req_size;
  logic [PORTS-1:0][1:0]                    ar_req_burst;
  logic [PORTS-1:0]                         ar_req_lock;
  logic [PORTS-1:0][3:0]                    ar_req_cache;
  logic [PORTS-1:0][2:0]                    ar_req_prot;
  logic [PORTS-1:0][3:0]                    ar_req_qos;
  logic [PORTS-1:0]                         aw_req_valid;
  logic [PORTS-1:0][5:0]                    aw_req_id;
  logic [PORTS-1:0][39:0]                   aw_req_addr;
  logic [PORTS-1:0][3:0]                    aw_req_len;
  logic [PORTS-1:0][2:0]                    aw_req_size;
  logic [PORTS-1:0][1:0]                    aw_req_burst;
  logic [PORTS-1:0]                         aw_req_lock;
  logic [PORTS-1:0][3:0]                    aw_req_cache;
  logic [PORTS-1:0][2:0]                    aw_req_prot;
  logic [PORTS-1:0][3:0]                    aw_req_qos;
  logic [PORTS-1:0][REQUEST_WIDTH-1:0]      slice_ar_data;
  logic [PORTS-1:0][REQUEST_WIDTH-1:0]      slice_aw_data;

  // SLICE W
  logic [PORTS-1:0]                         w_out_valid;
  logic [PORTS-1:0][127:0]                  w_out_data;
  logic [PORTS-1:0][15:0]                   w_out_strb;
  logic [PORTS-1:0]                         w_out_last;
  logic [PORTS-1:0][W_WIDTH-1:0]            slice_w_data;

  // EAST END, INDEXED BY PORT
  logic [PORTS-1:0]                         ar_credit;
  logic [PORTS-1:0]                         aw_credit;
  logic [PORTS-1:0]                         w_release;

  // STATIONS
  logic [1:0]                               station0_ar_valid;
  logic [1:0][REQUEST_WIDTH-1:0]            station0_ar_data;
  logic [1:0]                               station0_aw_valid;
  logic [1:0][REQUEST_WIDTH-1:0]            station0_aw_data;
  logic [1:0]                               station0_ar_credit;
  logic [1:0]                               station0_aw_credit;
  logic [1:0]                               station0_w_release;
  logic                                     station0_w_valid;
  logic [W_WIDTH-1:0]                       station0_w_data;
  logic [3:0]                               station1_ar_valid;
  logic [3:0][REQUEST_WIDTH-1:0]            station1_ar_data;
  logic [3:0]                               station1_aw_valid;
  logic [3:0][REQUEST_WIDTH-1:0]            station1_aw_data;
  logic [3:0]                               station1_ar_credit;
  logic [3:0]                               station1_aw_credit;
  logic [3:0]                               station1_w_release;
  logic                                     station1_w_valid;
  logic [W_WIDTH-1:0]                       station1_w_data;
  logic [5:0]                               station2_ar_valid;
  logic [5:0][REQUEST_WIDTH-1:0]            station2_ar_data;
  logic [5:0]                               station2_aw_valid;
  logic [5:0][REQUEST_WIDTH-1:0]            station2_aw_data;
  logic [5:0]                               station2_ar_credit;
  logic [5:0]                               station2_aw_credit;
  logic [5:0]                               station2_w_release;
  logic                                     station2_w_valid;
  logic [W_WIDTH-1:0]                       station2_w_data;

  // EAST COLUMN REQUESTS, AR OF SLICES 3 AND 7 THEN AW
  logic [3:0]                               east_in_valid;
  logic [3:0][REQUEST_WIDTH-1:0]            east_in_data;
  logic [3:0]                               east_valid;
  logic [3:0][REQUEST_WIDTH-1:0]            east_data;

  // COLUMN BUSES, COLUMN 3 DRIVEN FROM THE EAST END
  logic [COLUMNS-1:0]                       column_r_valid;
  logic [COLUMNS-1:0][R_WIDTH-1:0]          column_r_data;
  logic [COLUMNS-1:0]                       column_b_valid;
  logic [COLUMNS-1:0][B_WIDTH-1:0]          column_b_data;
  logic [COLUMNS-1:0][MBIST_WIDTH-1:0]      column_mbist;
  logic [COLUMNS-1:0][8:0]                  r_in_id;
  logic [COLUMNS-1:0][127:0]                r_in_data;
  logic [COLUMNS-1:0][1:0]                  r_in_resp;
  logic [COLUMNS-1:0]                       r_in_last;
  logic [COLUMNS-1:0][8:0]                  b_in_id;
  logic [COLUMNS-1:0][1:0]                  b_in_resp;
  logic [COLUMNS-1:0]                       mbist_valid;
  logic [COLUMNS-1:0]                       mbist_write;
  logic [COLUMNS-1:0][5:0]                  mbist_addr;
  logic [COLUMNS-1:0][1:0]                  mbist_pattern;
  logic [COLUMNS-1:0]                       mbist_clear;
  logic [COLUMNS-1:0]                       mbist_finish;

  // MASTER SIDE
  logic [2+REQUEST_WIDTH:0]                 ar_master_data;
  logic [2+REQUEST_WIDTH:0]                 aw_master_data;
  logic [3:0]                               ar_master_length;
  logic [3:0]                               aw_master_length;
  logic                                     aw_loaded;
  logic                                     aw_grant_valid;
  logic [2:0]                               aw_grant_port;
  logic [3:0]                               aw_grant_length;
  logic                                     w_order_room;
  logic                                     w_bus_valid;
  logic [W_WIDTH-1:0]                       w_bus_data;
  logic                                     w_transfer;
  logic                                     return_ready;

  // RING AND BIST
  logic [PORTS:0]                           ring_valid;         // ring_valid[0] from the top node
  logic [PORTS:0][7:0]                      ring_data;
  logic                                     bist_start;
  logic                                     bist_busy;
  logic                                     bist_done;
  logic [15:0]                              bist_cycles;
  logic                                     command_valid;
  logic                                     command_write;
  logic [5:0]                               command_addr;
  logic [1:0]                               command_pattern;
  logic                                     command_clear;
  logic                                     command_finish;

  // Outputs of the AR arbiter that only the write side needs.
  logic                                     unused_ar_loaded;
  logic                                     unused_ar_grant_valid;
  logic [2:0]                               unused_ar_grant_port;
  logic [3:0]                               unused_ar_grant_length;
  logic                                     unused_reset_west_n;
  logic [5:0]                               unused_scan_in;

  // CORE RESET
  // Assertion is asynchronous in the synchronizer, release takes its two stages. Five
  // more stages follow, the fourth at every slice pin (the slice adds the fifth) and the
  // fifth for the top logic, so the whole domain enters reset at the sixth edge after
  // the pin falls and leaves it at the eighth edge after the pin rises.
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_pipe <= {core_pipe[3:0], core_sync_n};
  end

  assign reset_chain[3] = core_pipe[0];
  assign column_reset_n[3] = core_pipe[3];
  assign core_rst_n = core_pipe[4];

  // RING RESET
  // The slices register cfg_rst_n once more, so the top's ring logic takes one stage here.
  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_ring_rst_n <= cfg_sync_n;
  end

  // REQUEST PACKING
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign slice_ar_data[p] = {ar_req_id[p], ar_req_addr[p], ar_req_size[p], ar_req_burst[p], ar_req_lock[p], ar_req_cache[p], ar_req_prot[p], ar_req_qos[p], ar_req_len[p]};
    assign slice_aw_data[p] = {aw_req_id[p], aw_req_addr[p], aw_req_size[p], aw_req_burst[p], aw_req_lock[p], aw_req_cache[p], aw_req_prot[p], aw_req_qos[p], aw_req_len[p]};
    assign slice_w_data[p] = {w_out_data[p], w_out_strb[p], w_out_last[p]};
  end

  // COLUMN UNPACKING
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign {r_in_id[c], r_in_data[c], r_in_resp[c], r_in_last[c]} = column_r_data[c];
    assign {b_in_id[c], b_in_resp[c]} = column_b_data[c];
    assign {mbist_valid[c], mbist_write[c], mbist_addr[c], mbist_pattern[c], mbist_clear[c], mbist_finish[c]} = column_mbist[c];
  end

  // SPINE STATIONS
  // Station N sits at the east boundary of column N. Its slots are ordered by column,
  // north before south, so slot 2N is slice N and slot 2N+1 is slice N+4.
  spine_station #(
    .COLUMNS       (1),
    .REQUEST_WIDTH (REQUEST_WIDTH),
    .W_WIDTH       (W_WIDTH),
    .R_WIDTH       (R_WIDTH),
    .B_WIDTH       (B_WIDTH),
    .MBIST_WIDTH   (MBIST_WIDTH)
  ) u_station0 (
    .clk            (clk),
    .test_mode      (test_mode),
    .reset_east_n   (reset_chain[1]),
    .reset_west_n   (unused_reset_west_n),
    .reset_column_n (column_reset_n[0]),
    .ar_in_valid    ({ar_req_valid[4], ar_req_valid[0]}),
    .ar_in_data     ({slice_ar_data[4], slice_ar_data[0]}),
    .aw_in_valid    ({aw_req_valid[4], aw_req_valid[0]}),
    .aw_in_data     ({slice_aw_data[4], slice_aw_data[0]}),
    .ar_out_valid   (station0_ar_valid),
    .ar_out_data    (station0_ar_data),
    .aw_out_valid   (station0_aw_valid),
    .aw_out_data    (station0_aw_data),
    .ar_credit_in   (station1_ar_credit[1:0]),
    .aw_credit_in   (station1_aw_credit[1:0]),
    .w_release_in   (station1_w_release[1:0]),
    .ar_credit_out  (station0_ar_credit),
    .aw_credit_out  (station0_aw_credit),
    .w_release_out  (station0_w_release),
    .w_west_valid   (1'b0),
    .w_west_data    ('0),
    .w_column_valid ({w_out_valid[4], w_out_valid[0]}),
    .w_column_data  ({slice_w_data[4], slice_w_data[0]}),
    .w_east_valid   (station0_w_valid),
    .w_east_data    (station0_w_data),
    .r_in_valid     (column_r_valid[1]),
    .r_in_data      (column_r_data[1]),
    .b_in_valid     (column_b_valid[1]),
    .b_in_data      (column_b_data[1]),
    .mbist_in       (column_mbist[1]),
    .r_out_valid    (column_r_valid[0]),
    .r_out_data     (column_r_data[0]),
    .b_out_valid    (column_b_valid[0]),
    .b_out_data     (column_b_data[0]),
    .mbist_out      (column_mbist[0])
  );

  spine_station #(
    .COLUMNS       (2),
    .REQUEST_WIDTH (REQUEST_WIDTH),
    .W_WIDTH       (W_WIDTH),
    .R_WIDTH       (R_WIDTH),
    .B_WIDTH       (B_WIDTH),
    .MBIST_WIDTH   (MBIST_WIDTH)
  ) u_station1 (
    .clk            (clk),
    .test_mode      (test_mode),
    .reset_east_n   (reset_chain[2]),
    .reset_west_n   (reset_chain[1]),
    .reset_column_n (column_reset_n[1]),
    .ar_in_valid    ({ar_req_valid[5], ar_req_valid[1], station0_ar_valid}),
    .ar_in_data     ({slice_ar_data[5], slice_ar_data[1], station0_ar_data}),
    .aw_in_valid    ({aw_req_valid[5], aw_req_valid[1], station0_aw_valid}),
    .aw_in_data     ({slice_aw_data[5], slice_aw_data[1], station0_aw_data}),
    .ar_out_valid   (station1_ar_valid),
    .ar_out_data    (station1_ar_data),
    .aw_out_valid   (station1_aw_valid),
    .aw_out_data    (station1_aw_data),
    .ar_credit_in   (station2_ar_credit[3:0]),
    .aw_credit_in   (station2_aw_credit[3:0]),
    .w_release_in   (station2_w_release[3:0]),
    .ar_credit_out  (station1_ar_credit),
    .aw_credit_out  (station1_aw_credit),
    .w_release_out  (station1_w_release),
    .w_west_valid   (station0_w_valid),
    .w_west_data    (station0_w_data),
    .w_column_valid ({w_out_valid[5], w_out_valid[1]}),
    .w_column_data  ({slice_w_data[5], slice_w_data[1]}),
    .w_east_valid   (station1_w_valid),
    .w_east_data    (station1_w_data),
    .r_in_valid     (column_r_valid[2]),
    .r_in_data      (column_r_data[2]),
    .b_in_valid     (column_b_valid[2]),
    .b_in_data      (column_b_data[2]),
    .mbist_in       (column_mbist[2]),
    .r_out_valid    (column_r_valid[1]),
    .r_out_data     (column_r_data[1]),
    .b_out_valid    (column_b_valid[1]),
    .b_out_data     (column_b_data[1]),
    .mbist_out      (column_mbist[1])
  );

  spine_station #(
    .COLUMNS       (3),
    .REQUEST_WIDTH (REQUEST_WIDTH),
    .W_WIDTH       (W_WIDTH),
    .R_WIDTH       (R_WIDTH),
    .B_WIDTH       (B_WIDTH),
    .MBIST_WIDTH   (MBIST_WIDTH)
  ) u_station2 (
    .clk            (clk),
    .test_mode      (test_mode),
    .reset_east_n   (reset_chain[3]),
    .reset_west_n   (reset_chain[2]),
    .reset_column_n (column_reset_n[2]),
    .ar_in_valid    ({ar_req_valid[6], ar_req_valid[2], station1_ar_valid}),
    .ar_in_data     ({slice_ar_data[6], slice_ar_data[2], station1_ar_data}),
    .aw_in_valid    ({aw_req_valid[6], aw_req_valid[2], station1_aw_valid}),
    .aw_in_data     ({slice_aw_data[6], slice_aw_data[2], station1_aw_data}),
    .ar_out_valid   (station2_ar_valid),
    .ar_out_data    (station2_ar_data),
    .aw_out_valid   (station2_aw_valid),
    .aw_out_data    (station2_aw_data),
    .ar_credit_in   ({ar_credit[6], ar_credit[2], ar_credit[5], ar_credit[1], ar_credit[4], ar_credit[0]}),
    .aw_credit_in   ({aw_credit[6], aw_credit[2], aw_credit[5], aw_credit[1], aw_credit[4], aw_credit[0]}),
    .w_release_in   ({w_release[6], w_release[2], w_release[5], w_release[1], w_release[4], w_release[0]}),
    .ar_credit_out  (station2_ar_credit),
    .aw_credit_out  (station2_aw_credit),
    .w_release_out  (station2_w_release),
    .w_west_valid   (station1_w_valid),
    .w_west_data    (station1_w_data),
    .w_column_valid ({w_out_valid[6], w_out_valid[2]}),
    .w_column_data  ({slice_w_data[6], slice_w_data[2]}),
    .w_east_valid   (station2_w_valid),
    .w_east_data    (station2_w_data),
    .r_in_valid     (column_r_valid[3]),
    .r_in_data      (column_r_data[3]),
    .b_in_valid     (column_b_valid[3]),
    .b_in_data      (column_b_data[3]),
    .mbist_in       (column_mbist[3]),
    .r_out_valid    (column_r_valid[2]),
    .r_out_data     (column_r_data[2]),
    .b_out_valid    (column_b_valid[2]),
    .b_out_data     (column_b_data[2]),
    .mbist_out      (column_mbist[2])
  );

  // EAST COLUMN REQUEST REGISTERS
  // Column 3 has no station, so its requests are registered here before the queues,
  // which would otherwise pass them straight into the round robin. The valid bits take
  // the top's own reset stage.
  assign east_in_valid = {aw_req_valid[7], aw_req_valid[3], ar_req_valid[7], ar_req_valid[3]};
  assign east_in_data = {slice_aw_data[7], slice_aw_data[3], slice_ar_data[7], slice_ar_data[3]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      east_valid <= '0;
    end else begin
      east_valid <= east_in_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_east
    logic                     data_clk;
    logic [REQUEST_WIDTH-1:0] data;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (east_in_valid[i]),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= east_in_data[i];
    end

    assign east_data[i] = data;
  end

  // AR ARBITER
  // Inputs by port, 7 down to 0: column 3 comes from its request registers, the other
  // columns from the slots of station 2.
  request_arbiter #(
    .PORTS (PORTS),
    .WIDTH (REQUEST_WIDTH)
  ) u_ar_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .in_valid     ({east_valid[1], station2_ar_valid[5], station2_ar_valid[3], station2_ar_valid[1], east_valid[0], station2_ar_valid[4], station2_ar_valid[2], station2_ar_valid[0]}),
    .in_data      ({east_data[1], station2_ar_data[5], station2_ar_data[3], station2_ar_data[1], east_data[0], station2_ar_data[4], station2_ar_data[2], station2_ar_data[0]}),
    .room         (1'b1),
    .out_ready    (m_axi_arready),
    .out_valid    (m_axi_arvalid),
    .out_data     (ar_master_data),
    .out_loaded   (unused_ar_loaded),
    .credit       (ar_credit),
    .grant_valid  (unused_ar_grant_valid),
    .grant_port   (unused_ar_grant_port),
    .grant_length (unused_ar_grant_length)
  );

  assign {m_axi_arid, m_axi_araddr, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos, ar_master_length} = ar_master_data;
  assign m_axi_arlen = {4'd0, ar_master_length};

  // AW ARBITER
  request_arbiter #(
    .PORTS (PORTS),
    .WIDTH (REQUEST_WIDTH)
  ) u_aw_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .in_valid     ({east_valid[3], station2_aw_valid[5], station2_aw_valid[3], station2_aw_valid[1], east_valid[2], station2_aw_valid[4], station2_aw_valid[2], station2_aw_valid[0]}),
    .in_data      ({east_data[3], station2_aw_data[5], station2_aw_data[3], station2_aw_data[1], east_data[2], station2_aw_data[4], station2_aw_data[2], station2_aw_data[0]}),
    .room         (w_order_room),
    .out_ready    (m_axi_awready),
    .out_valid    (m_axi_awvalid),
    .out_data     (aw_master_data),
    .out_loaded   (aw_loaded),
    .credit       (aw_credit),
    .grant_valid  (aw_grant_valid),
    .grant_port   (aw_grant_port),
    .grant_length (aw_grant_length)
  );

  assign {m_axi_awid, m_axi_awaddr, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos, aw_master_length} = aw_master_data;
  assign m_axi_awlen = {4'd0, aw_master_length};

  // W SCHEDULER
  write_scheduler #(
    .PORTS       (PORTS),
    .ORDER_DEPTH (W_ORDER_DEPTH),
    .SKID_DEPTH  (W_SKID_DEPTH)
  ) u_w_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .grant_valid  (aw_grant_valid),
    .grant_port   (aw_grant_port),
    .grant_length (aw_grant_length),
    .w_transfer   (w_transfer),
    .order_room   (w_order_room),
    .w_release    (w_release)
  );

  // W OUTPUT
  assign w_bus_valid = station2_w_valid | w_out_valid[3] | w_out_valid[7];
  assign w_bus_data = station2_w_data | slice_w_data[3] | slice_w_data[7];

  write_output #(
    .WIDTH       (W_WIDTH),
    .SKID_DEPTH  (W_SKID_DEPTH),
    .ORDER_DEPTH (W_ORDER_DEPTH)
  ) u_w_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .bus_valid  (w_bus_valid),
    .bus_data   (w_bus_data),
    .aw_offered (aw_loaded),
    .out_ready  (m_axi_wready),
    .out_valid  (m_axi_wvalid),
    .out_data   ({m_axi_wdata, m_axi_wstrb, m_axi_wlast}),
    .w_transfer (w_transfer)
  );

  // R AND B RETURN
  return_input #(
    .R_WIDTH (R_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_return (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rvalid      (m_axi_rvalid),
    .r_data      ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .bvalid      (m_axi_bvalid),
    .b_data      ({m_axi_bid, m_axi_bresp}),
    .ready       (return_ready),
    .r_out_valid (column_r_valid[3]),
    .r_out_data  (column_r_data[3]),
    .b_out_valid (column_b_valid[3]),
    .b_out_data  (column_b_data[3])
  );

  assign m_axi_rready = return_ready;
  assign m_axi_bready = return_ready;

  // MEMORY BIST
  mbist_controller u_mbist_controller (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_en      (mbist_en),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .run_cycles    (bist_cycles),
    .mbist_valid   (command_valid),
    .mbist_write   (command_write),
    .mbist_addr    (command_addr),
    .mbist_pattern (command_pattern),
    .mbist_clear   (command_clear),
    .mbist_finish  (command_finish)
  );

  assign column_mbist[3] = {command_valid, command_write, command_addr, command_pattern, command_clear, command_finish};

  // CONFIGURATION RING
  ring_top_node u_ring_top_node (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_ring_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (ring_valid[0]),
    .cfg_out_data  (ring_data[0]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_cycles   (bist_cycles)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_ring_rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end else begin
      cfg_out_valid <= ring_valid[PORTS];
      cfg_out_data <= ring_data[PORTS];
    end
  end

  // SCAN
  // Chains 24 to 29 run through the top's own flops once scan is stitched.
  assign unused_scan_in = scan_in[29:24];
  assign scan_out[29:24] = '0;

  // SLICES
  port_slice u_slice0 (
    .clk            (clk),
    .rst_n          (column_reset_n[0]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd0),
    .s_axi_awvalid  (s0_axi_awvalid),
    .s_axi_awready  (s0_axi_awready),
    .s_axi_awid     (s0_axi_awid),
    .s_axi_awaddr   (s0_axi_awaddr),
    .s_axi_awlen    (s0_axi_awlen),
    .s_axi_awsize   (s0_axi_awsize),
    .s_axi_awburst  (s0_axi_awburst),
    .s_axi_awlock   (s0_axi_awlock),
    .s_axi_awcache  (s0_axi_awcache),
    .s_axi_awprot   (s0_axi_awprot),
    .s_axi_awqos    (s0_axi_awqos),
    .s_axi_wvalid   (s0_axi_wvalid),
    .s_axi_wready   (s0_axi_wready),
    .s_axi_wdata    (s0_axi_wdata),
    .s_axi_wstrb    (s0_axi_wstrb),
    .s_axi_wlast    (s0_axi_wlast),
    .s_axi_bvalid   (s0_axi_bvalid),
    .s_axi_bready   (s0_axi_bready),
    .s_axi_bid      (s0_axi_bid),
    .s_axi_bresp    (s0_axi_bresp),
    .s_axi_arvalid  (s0_axi_arvalid),
    .s_axi_arready  (s0_axi_arready),
    .s_axi_arid     (s0_axi_arid),
    .s_axi_araddr   (s0_axi_araddr),
    .s_axi_arlen    (s0_axi_arlen),
    .s_axi_arsize   (s0_axi_arsize),
    .s_axi_arburst  (s0_axi_arburst),
    .s_axi_arlock   (s0_axi_arlock),
    .s_axi_arcache  (s0_axi_arcache),
    .s_axi_arprot   (s0_axi_arprot),
    .s_axi_arqos    (s0_axi_arqos),
    .s_axi_rvalid   (s0_axi_rvalid),
    .s_axi_rready   (s0_axi_rready),
    .s_axi_rid      (s0_axi_rid),
    .s_axi_rdata    (s0_axi_rdata),
    .s_axi_rresp    (s0_axi_rresp),
    .s_axi_rlast    (s0_axi_rlast),
    .ar_req_valid   (ar_req_valid[0]),
    .ar_req_id      (ar_req_id[0]),
    .ar_req_addr    (ar_req_addr[0]),
    .ar_req_len     (ar_req_len[0]),
    .ar_req_size    (ar_req_size[0]),
    .ar_req_burst   (ar_req_burst[0]),
    .ar_req_lock    (ar_req_lock[0]),
    .ar_req_cache   (ar_req_cache[0]),
    .ar_req_prot    (ar_req_prot[0]),
    .ar_req_qos     (ar_req_qos[0]),
    .ar_credit      (station0_ar_credit[0]),
    .aw_req_valid   (aw_req_valid[0]),
    .aw_req_id      (aw_req_id[0]),
    .aw_req_addr    (aw_req_addr[0]),
    .aw_req_len     (aw_req_len[0]),
    .aw_req_size    (aw_req_size[0]),
    .aw_req_burst   (aw_req_burst[0]),
    .aw_req_lock    (aw_req_lock[0]),
    .aw_req_cache   (aw_req_cache[0]),
    .aw_req_prot    (aw_req_prot[0]),
    .aw_req_qos     (aw_req_qos[0]),
    .aw_credit      (station0_aw_credit[0]),
    .w_release      (station0_w_release[0]),
    .w_out_valid    (w_out_valid[0]),
    .w_out_data     (w_out_data[0]),
    .w_out_strb     (w_out_strb[0]),
    .w_out_last     (w_out_last[0]),
    .r_in_valid     (column_r_valid[0]),
    .r_in_id        (r_in_id[0]),
    .r_in_data      (r_in_data[0]),
    .r_in_resp      (r_in_resp[0]),
    .r_in_last      (r_in_last[0]),
    .b_in_valid     (column_b_valid[0]),
    .b_in_id        (b_in_id[0]),
    .b_in_resp      (b_in_resp[0]),
    .cfg_in_valid   (ring_valid[0]),
    .cfg_in_data    (ring_data[0]),
    .cfg_out_valid  (ring_valid[1]),
    .cfg_out_data   (ring_data[1]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[0]),
    .mbist_write    (mbist_write[0]),
    .mbist_addr     (mbist_addr[0]),
    .mbist_pattern  (mbist_pattern[0]),
    .mbist_clear    (mbist_clear[0]),
    .mbist_finish   (mbist_finish[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  port_slice u_slice1 (
    .clk            (clk),
    .rst_n          (column_reset_n[1]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd1),
    .s_axi_awvalid  (s1_axi_awvalid),
    .s_axi_awready  (s1_axi_awready),
    .s_axi_awid     (s1_axi_awid),
    .s_axi_awaddr   (s1_axi_awaddr),
    .s_axi_awlen    (s1_axi_awlen),
    .s_axi_awsize   (s1_axi_awsize),
    .s_axi_awburst  (s1_axi_awburst),
    .s_axi_awlock   (s1_axi_awlock),
    .s_axi_awcache  (s1_axi_awcache),
    .s_axi_awprot   (s1_axi_awprot),
    .s_axi_awqos    (s1_axi_awqos),
    .s_axi_wvalid   (s1_axi_wvalid),
    .s_axi_wready   (s1_axi_wready),
    .s_axi_wdata    (s1_axi_wdata),
    .s_axi_wstrb    (s1_axi_wstrb),
    .s_axi_wlast    (s1_axi_wlast),
    .s_axi_bvalid   (s1_axi_bvalid),
    .s_axi_bready   (s1_axi_bready),
    .s_axi_bid      (s1_axi_bid),
    .s_axi_bresp    (s1_axi_bresp),
    .s_axi_arvalid  (s1_axi_arvalid),
    .s_axi_arready  (s1_axi_arready),
    .s_axi_arid     (s1_axi_arid),
    .s_axi_araddr   (s1_axi_araddr),
    .s_axi_arlen    (s1_axi_arlen),
    .s_axi_arsize   (s1_axi_arsize),
    .s_axi_arburst  (s1_axi_arburst),
    .s_axi_arlock   (s1_axi_arlock),
    .s_axi_arcache  (s1_axi_arcache),
    .s_axi_arprot   (s1_axi_arprot),
    .s_axi_arqos    (s1_axi_arqos),
    .s_axi_rvalid   (s1_axi_rvalid),
    .s_axi_rready   (s1_axi_rready),
    .s_axi_rid      (s1_axi_rid),
    .s_axi_rdata    (s1_axi_rdata),
    .s_axi_rresp    (s1_axi_rresp),
    .s_axi_rlast    (s1_axi_rlast),
    .ar_req_valid   (ar_req_valid[1]),
    .ar_req_id      (ar_req_id[1]),
    .ar_req_addr    (ar_req_addr[1]),
    .ar_req_len     (ar_req_len[1]),
    .ar_req_size    (ar_req_size[1]),
    .ar_req_burst   (ar_req_burst[1]),
    .ar_req_lock    (ar_req_lock[1]),
    .ar_req_cache   (ar_req_cache[1]),
    .ar_req_prot    (ar_req_prot[1]),
    .ar_req_qos     (ar_req_qos[1]),
    .ar_credit      (station1_ar_credit[2]),
    .aw_req_valid   (aw_req_valid[1]),
    .aw_req_id      (aw_req_id[1]),
    .aw_req_addr    (aw_req_addr[1]),
    .aw_req_len     (aw_req_len[1]),
    .aw_req_size    (aw_req_size[1]),
    .aw_req_burst   (aw_req_burst[1]),
    .aw_req_lock    (aw_req_lock[1]),
    .aw_req_cache   (aw_req_cache[1]),
    .aw_req_prot    (aw_req_prot[1]),
    .aw_req_qos     (aw_req_qos[1]),
    .aw_credit      (station1_aw_credit[2]),
    .w_release      (station1_w_release[2]),
    .w_out_valid    (w_out_valid[1]),
    .w_out_data     (w_out_data[1]),
    .w_out_strb     (w_out_strb[1]),
    .w_out_last     (w_out_last[1]),
    .r_in_valid     (column_r_valid[1]),
    .r_in_id        (r_in_id[1]),
    .r_in_data      (r_in_data[1]),
    .r_in_resp      (r_in_resp[1]),
    .r_in_last      (r_in_last[1]),
    .b_in_valid     (column_b_valid[1]),
    .b_in_id        (b_in_id[1]),
    .b_in_resp      (b_in_resp[1]),
    .cfg_in_valid   (ring_valid[1]),
    .cfg_in_data    (ring_data[1]),
    .cfg_out_valid  (ring_valid[2]),
    .cfg_out_data   (ring_data[2]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[1]),
    .mbist_write    (mbist_write[1]),
    .mbist_addr     (mbist_addr[1]),
    .mbist_pattern  (mbist_pattern[1]),
    .mbist_clear    (mbist_clear[1]),
    .mbist_finish   (mbist_finish[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  port_slice u_slice2 (
    .clk            (clk),
    .rst_n          (column_reset_n[2]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd2),
    .s_axi_awvalid  (s2_axi_awvalid),
    .s_axi_awready  (s2_axi_awready),
    .s_axi_awid     (s2_axi_awid),
    .s_axi_awaddr   (s2_axi_awaddr),
    .s_axi_awlen    (s2_axi_awlen),
    .s_axi_awsize   (s2_axi_awsize),
    .s_axi_awburst  (s2_axi_awburst),
    .s_axi_awlock   (s2_axi_awlock),
    .s_axi_awcache  (s2_axi_awcache),
    .s_axi_awprot   (s2_axi_awprot),
    .s_axi_awqos    (s2_axi_awqos),
    .s_axi_wvalid   (s2_axi_wvalid),
    .s_axi_wready   (s2_axi_wready),
    .s_axi_wdata    (s2_axi_wdata),
    .s_axi_wstrb    (s2_axi_wstrb),
    .s_axi_wlast    (s2_axi_wlast),
    .s_axi_bvalid   (s2_axi_bvalid),
    .s_axi_bready   (s2_axi_bready),
    .s_axi_bid      (s2_axi_bid),
    .s_axi_bresp    (s2_axi_bresp),
    .s_axi_arvalid  (s2_axi_arvalid),
    .s_axi_arready  (s2_axi_arready),
    .s_axi_arid     (s2_axi_arid),
    .s_axi_araddr   (s2_axi_araddr),
    .s_axi_arlen    (s2_axi_arlen),
    .s_axi_arsize   (s2_axi_arsize),
    .s_axi_arburst  (s2_axi_arburst),
    .s_axi_arlock   (s2_axi_arlock),
    .s_axi_arcache  (s2_axi_arcache),
    .s_axi_arprot   (s2_axi_arprot),
    .s_axi_arqos    (s2_axi_arqos),
    .s_axi_rvalid   (s2_axi_rvalid),
    .s_axi_rready   (s2_axi_rready),
    .s_axi_rid      (s2_axi_rid),
    .s_axi_rdata    (s2_axi_rdata),
    .s_axi_rresp    (s2_axi_rresp),
    .s_axi_rlast    (s2_axi_rlast),
    .ar_req_valid   (ar_req_valid[2]),
    .ar_req_id      (ar_req_id[2]),
    .ar_req_addr    (ar_req_addr[2]),
    .ar_req_len     (ar_req_len[2]),
    .ar_req_size    (ar_req_size[2]),
    .ar_req_burst   (ar_req_burst[2]),
    .ar_req_lock    (ar_req_lock[2]),
    .ar_req_cache   (ar_req_cache[2]),
    .ar_req_prot    (ar_req_prot[2]),
    .ar_req_qos     (ar_req_qos[2]),
    .ar_credit      (station2_ar_credit[4]),
    .aw_req_valid   (aw_req_valid[2]),
    .aw_req_id      (aw_req_id[2]),
    .aw_req_addr    (aw_req_addr[2]),
    .aw_req_len     (aw_req_len[2]),
    .aw_req_size    (aw_req_size[2]),
    .aw_req_burst   (aw_req_burst[2]),
    .aw_req_lock    (aw_req_lock[2]),
    .aw_req_cache   (aw_req_cache[2]),
    .aw_req_prot    (aw_req_prot[2]),
    .aw_req_qos     (aw_req_qos[2]),
    .aw_credit      (station2_aw_credit[4]),
    .w_release      (station2_w_release[4]),
    .w_out_valid    (w_out_valid[2]),
    .w_out_data     (w_out_data[2]),
    .w_out_strb     (w_out_strb[2]),
    .w_out_last     (w_out_last[2]),
    .r_in_valid     (column_r_valid[2]),
    .r_in_id        (r_in_id[2]),
    .r_in_data      (r_in_data[2]),
    .r_in_resp      (r_in_resp[2]),
    .r_in_last      (r_in_last[2]),
    .b_in_valid     (column_b_valid[2]),
    .b_in_id        (b_in_id[2]),
    .b_in_resp      (b_in_resp[2]),
    .cfg_in_valid   (ring_valid[2]),
    .cfg_in_data    (ring_data[2]),
    .cfg_out_valid  (ring_valid[3]),
    .cfg_out_data   (ring_data[3]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[2]),
    .mbist_write    (mbist_write[2]),
    .mbist_addr     (mbist_addr[2]),
    .mbist_pattern  (mbist_pattern[2]),
    .mbist_clear    (mbist_clear[2]),
    .mbist_finish   (mbist_finish[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  port_slice u_slice3 (
    .clk            (clk),
    .rst_n          (column_reset_n[3]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd3),
    .s_axi_awvalid  (s3_axi_awvalid),
    .s_axi_awready  (s3_axi_awready),
    .s_axi_awid     (s3_axi_awid),
    .s_axi_awaddr   (s3_axi_awaddr),
    .s_axi_awlen    (s3_axi_awlen),
    .s_axi_awsize   (s3_axi_awsize),
    .s_axi_awburst  (s3_axi_awburst),
    .s_axi_awlock   (s3_axi_awlock),
    .s_axi_awcache  (s3_axi_awcache),
    .s_axi_awprot   (s3_axi_awprot),
    .s_axi_awqos    (s3_axi_awqos),
    .s_axi_wvalid   (s3_axi_wvalid),
    .s_axi_wready   (s3_axi_wready),
    .s_axi_wdata    (s3_axi_wdata),
    .s_axi_wstrb    (s3_axi_wstrb),
    .s_axi_wlast    (s3_axi_wlast),
    .s_axi_bvalid   (s3_axi_bvalid),
    .s_axi_bready   (s3_axi_bready),
    .s_axi_bid      (s3_axi_bid),
    .s_axi_bresp    (s3_axi_bresp),
    .s_axi_arvalid  (s3_axi_arvalid),
    .s_axi_arready  (s3_axi_arready),
    .s_axi_arid     (s3_axi_arid),
    .s_axi_araddr   (s3_axi_araddr),
    .s_axi_arlen    (s3_axi_arlen),
    .s_axi_arsize   (s3_axi_arsize),
    .s_axi_arburst  (s3_axi_arburst),
    .s_axi_arlock   (s3_axi_arlock),
    .s_axi_arcache  (s3_axi_arcache),
    .s_axi_arprot   (s3_axi_arprot),
    .s_axi_arqos    (s3_axi_arqos),
    .s_axi_rvalid   (s3_axi_rvalid),
    .s_axi_rready   (s3_axi_rready),
    .s_axi_rid      (s3_axi_rid),
    .s_axi_rdata    (s3_axi_rdata),
    .s_axi_rresp    (s3_axi_rresp),
    .s_axi_rlast    (s3_axi_rlast),
    .ar_req_valid   (ar_req_valid[3]),
    .ar_req_id      (ar_req_id[3]),
    .ar_req_addr    (ar_req_addr[3]),
    .ar_req_len     (ar_req_len[3]),
    .ar_req_size    (ar_req_size[3]),
    .ar_req_burst   (ar_req_burst[3]),
    .ar_req_lock    (ar_req_lock[3]),
    .ar_req_cache   (ar_req_cache[3]),
    .ar_req_prot    (ar_req_prot[3]),
    .ar_req_qos     (ar_req_qos[3]),
    .ar_credit      (ar_credit[3]),
    .aw_req_valid   (aw_req_valid[3]),
    .aw_req_id      (aw_req_id[3]),
    .aw_req_addr    (aw_req_addr[3]),
    .aw_req_len     (aw_req_len[3]),
    .aw_req_size    (aw_req_size[3]),
    .aw_req_burst   (aw_req_burst[3]),
    .aw_req_lock    (aw_req_lock[3]),
    .aw_req_cache   (aw_req_cache[3]),
    .aw_req_prot    (aw_req_prot[3]),
    .aw_req_qos     (aw_req_qos[3]),
    .aw_credit      (aw_credit[3]),
    .w_release      (w_release[3]),
    .w_out_valid    (w_out_valid[3]),
    .w_out_data     (w_out_data[3]),
    .w_out_strb     (w_out_strb[3]),
    .w_out_last     (w_out_last[3]),
    .r_in_valid     (column_r_valid[3]),
    .r_in_id        (r_in_id[3]),
    .r_in_data      (r_in_data[3]),
    .r_in_resp      (r_in_resp[3]),
    .r_in_last      (r_in_last[3]),
    .b_in_valid     (column_b_valid[3]),
    .b_in_id        (b_in_id[3]),
    .b_in_resp      (b_in_resp[3]),
    .cfg_in_valid   (ring_valid[3]),
    .cfg_in_data    (ring_data[3]),
    .cfg_out_valid  (ring_valid[4]),
    .cfg_out_data   (ring_data[4]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[3]),
    .mbist_write    (mbist_write[3]),
    .mbist_addr     (mbist_addr[3]),
    .mbist_pattern  (mbist_pattern[3]),
    .mbist_clear    (mbist_clear[3]),
    .mbist_finish   (mbist_finish[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  port_slice u_slice4 (
    .clk            (clk),
    .rst_n          (column_reset_n[0]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd4),
    .s_axi_awvalid  (s4_axi_awvalid),
    .s_axi_awready  (s4_axi_awready),
    .s_axi_awid     (s4_axi_awid),
    .s_axi_awaddr   (s4_axi_awaddr),
    .s_axi_awlen    (s4_axi_awlen),
    .s_axi_awsize   (s4_axi_awsize),
    .s_axi_awburst  (s4_axi_awburst),
    .s_axi_awlock   (s4_axi_awlock),
    .s_axi_awcache  (s4_axi_awcache),
    .s_axi_awprot   (s4_axi_awprot),
    .s_axi_awqos    (s4_axi_awqos),
    .s_axi_wvalid   (s4_axi_wvalid),
    .s_axi_wready   (s4_axi_wready),
    .s_axi_wdata    (s4_axi_wdata),
    .s_axi_wstrb    (s4_axi_wstrb),
    .s_axi_wlast    (s4_axi_wlast),
    .s_axi_bvalid   (s4_axi_bvalid),
    .s_axi_bready   (s4_axi_bready),
    .s_axi_bid      (s4_axi_bid),
    .s_axi_bresp    (s4_axi_bresp),
    .s_axi_arvalid  (s4_axi_arvalid),
    .s_axi_arready  (s4_axi_arready),
    .s_axi_arid     (s4_axi_arid),
    .s_axi_araddr   (s4_axi_araddr),
    .s_axi_arlen    (s4_axi_arlen),
    .s_axi_arsize   (s4_axi_arsize),
    .s_axi_arburst  (s4_axi_arburst),
    .s_axi_arlock   (s4_axi_arlock),
    .s_axi_arcache  (s4_axi_arcache),
    .s_axi_arprot   (s4_axi_arprot),
    .s_axi_arqos    (s4_axi_arqos),
    .s_axi_rvalid   (s4_axi_rvalid),
    .s_axi_rready   (s4_axi_rready),
    .s_axi_rid      (s4_axi_rid),
    .s_axi_rdata    (s4_axi_rdata),
    .s_axi_rresp    (s4_axi_rresp),
    .s_axi_rlast    (s4_axi_rlast),
    .ar_req_valid   (ar_req_valid[4]),
    .ar_req_id      (ar_req_id[4]),
    .ar_req_addr    (ar_req_addr[4]),
    .ar_req_len     (ar_req_len[4]),
    .ar_req_size    (ar_req_size[4]),
    .ar_req_burst   (ar_req_burst[4]),
    .ar_req_lock    (ar_req_lock[4]),
    .ar_req_cache   (ar_req_cache[4]),
    .ar_req_prot    (ar_req_prot[4]),
    .ar_req_qos     (ar_req_qos[4]),
    .ar_credit      (station0_ar_credit[1]),
    .aw_req_valid   (aw_req_valid[4]),
    .aw_req_id      (aw_req_id[4]),
    .aw_req_addr    (aw_req_addr[4]),
    .aw_req_len     (aw_req_len[4]),
    .aw_req_size    (aw_req_size[4]),
    .aw_req_burst   (aw_req_burst[4]),
    .aw_req_lock    (aw_req_lock[4]),
    .aw_req_cache   (aw_req_cache[4]),
    .aw_req_prot    (aw_req_prot[4]),
    .aw_req_qos     (aw_req_qos[4]),
    .aw_credit      (station0_aw_credit[1]),
    .w_release      (station0_w_release[1]),
    .w_out_valid    (w_out_valid[4]),
    .w_out_data     (w_out_data[4]),
    .w_out_strb     (w_out_strb[4]),
    .w_out_last     (w_out_last[4]),
    .r_in_valid     (column_r_valid[0]),
    .r_in_id        (r_in_id[0]),
    .r_in_data      (r_in_data[0]),
    .r_in_resp      (r_in_resp[0]),
    .r_in_last      (r_in_last[0]),
    .b_in_valid     (column_b_valid[0]),
    .b_in_id        (b_in_id[0]),
    .b_in_resp      (b_in_resp[0]),
    .cfg_in_valid   (ring_valid[4]),
    .cfg_in_data    (ring_data[4]),
    .cfg_out_valid  (ring_valid[5]),
    .cfg_out_data   (ring_data[5]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[0]),
    .mbist_write    (mbist_write[0]),
    .mbist_addr     (mbist_addr[0]),
    .mbist_pattern  (mbist_pattern[0]),
    .mbist_clear    (mbist_clear[0]),
    .mbist_finish   (mbist_finish[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:12]),
    .scan_out       (scan_out[14:12])
  );

  port_slice u_slice5 (
    .clk            (clk),
    .rst_n          (column_reset_n[1]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd5),
    .s_axi_awvalid  (s5_axi_awvalid),
    .s_axi_awready  (s5_axi_awready),
    .s_axi_awid     (s5_axi_awid),
    .s_axi_awaddr   (s5_axi_awaddr),
    .s_axi_awlen    (s5_axi_awlen),
    .s_axi_awsize   (s5_axi_awsize),
    .s_axi_awburst  (s5_axi_awburst),
    .s_axi_awlock   (s5_axi_awlock),
    .s_axi_awcache  (s5_axi_awcache),
    .s_axi_awprot   (s5_axi_awprot),
    .s_axi_awqos    (s5_axi_awqos),
    .s_axi_wvalid   (s5_axi_wvalid),
    .s_axi_wready   (s5_axi_wready),
    .s_axi_wdata    (s5_axi_wdata),
    .s_axi_wstrb    (s5_axi_wstrb),
    .s_axi_wlast    (s5_axi_wlast),
    .s_axi_bvalid   (s5_axi_bvalid),
    .s_axi_bready   (s5_axi_bready),
    .s_axi_bid      (s5_axi_bid),
    .s_axi_bresp    (s5_axi_bresp),
    .s_axi_arvalid  (s5_axi_arvalid),
    .s_axi_arready  (s5_axi_arready),
    .s_axi_arid     (s5_axi_arid),
    .s_axi_araddr   (s5_axi_araddr),
    .s_axi_arlen    (s5_axi_arlen),
    .s_axi_arsize   (s5_axi_arsize),
    .s_axi_arburst  (s5_axi_arburst),
    .s_axi_arlock   (s5_axi_arlock),
    .s_axi_arcache  (s5_axi_arcache),
    .s_axi_arprot   (s5_axi_arprot),
    .s_axi_arqos    (s5_axi_arqos),
    .s_axi_rvalid   (s5_axi_rvalid),
    .s_axi_rready   (s5_axi_rready),
    .s_axi_rid      (s5_axi_rid),
    .s_axi_rdata    (s5_axi_rdata),
    .s_axi_rresp    (s5_axi_rresp),
    .s_axi_rlast    (s5_axi_rlast),
    .ar_req_valid   (ar_req_valid[5]),
    .ar_req_id      (ar_req_id[5]),
    .ar_req_addr    (ar_req_addr[5]),
    .ar_req_len     (ar_req_len[5]),
    .ar_req_size    (ar_req_size[5]),
    .ar_req_burst   (ar_req_burst[5]),
    .ar_req_lock    (ar_req_lock[5]),
    .ar_req_cache   (ar_req_cache[5]),
    .ar_req_prot    (ar_req_prot[5]),
    .ar_req_qos     (ar_req_qos[5]),
    .ar_credit      (station1_ar_credit[3]),
    .aw_req_valid   (aw_req_valid[5]),
    .aw_req_id      (aw_req_id[5]),
    .aw_req_addr    (aw_req_addr[5]),
    .aw_req_len     (aw_req_len[5]),
    .aw_req_size    (aw_req_size[5]),
    .aw_req_burst   (aw_req_burst[5]),
    .aw_req_lock    (aw_req_lock[5]),
    .aw_req_cache   (aw_req_cache[5]),
    .aw_req_prot    (aw_req_prot[5]),
    .aw_req_qos     (aw_req_qos[5]),
    .aw_credit      (station1_aw_credit[3]),
    .w_release      (station1_w_release[3]),
    .w_out_valid    (w_out_valid[5]),
    .w_out_data     (w_out_data[5]),
    .w_out_strb     (w_out_strb[5]),
    .w_out_last     (w_out_last[5]),
    .r_in_valid     (column_r_valid[1]),
    .r_in_id        (r_in_id[1]),
    .r_in_data      (r_in_data[1]),
    .r_in_resp      (r_in_resp[1]),
    .r_in_last      (r_in_last[1]),
    .b_in_valid     (column_b_valid[1]),
    .b_in_id        (b_in_id[1]),
    .b_in_resp      (b_in_resp[1]),
    .cfg_in_valid   (ring_valid[5]),
    .cfg_in_data    (ring_data[5]),
    .cfg_out_valid  (ring_valid[6]),
    .cfg_out_data   (ring_data[6]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[1]),
    .mbist_write    (mbist_write[1]),
    .mbist_addr     (mbist_addr[1]),
    .mbist_pattern  (mbist_pattern[1]),
    .mbist_clear    (mbist_clear[1]),
    .mbist_finish   (mbist_finish[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:15]),
    .scan_out       (scan_out[17:15])
  );

  port_slice u_slice6 (
    .clk            (clk),
    .rst_n          (column_reset_n[2]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd6),
    .s_axi_awvalid  (s6_axi_awvalid),
    .s_axi_awready  (s6_axi_awready),
    .s_axi_awid     (s6_axi_awid),
    .s_axi_awaddr   (s6_axi_awaddr),
    .s_axi_awlen    (s6_axi_awlen),
    .s_axi_awsize   (s6_axi_awsize),
    .s_axi_awburst  (s6_axi_awburst),
    .s_axi_awlock   (s6_axi_awlock),
    .s_axi_awcache  (s6_axi_awcache),
    .s_axi_awprot   (s6_axi_awprot),
    .s_axi_awqos    (s6_axi_awqos),
    .s_axi_wvalid   (s6_axi_wvalid),
    .s_axi_wready   (s6_axi_wready),
    .s_axi_wdata    (s6_axi_wdata),
    .s_axi_wstrb    (s6_axi_wstrb),
    .s_axi_wlast    (s6_axi_wlast),
    .s_axi_bvalid   (s6_axi_bvalid),
    .s_axi_bready   (s6_axi_bready),
    .s_axi_bid      (s6_axi_bid),
    .s_axi_bresp    (s6_axi_bresp),
    .s_axi_arvalid  (s6_axi_arvalid),
    .s_axi_arready  (s6_axi_arready),
    .s_axi_arid     (s6_axi_arid),
    .s_axi_araddr   (s6_axi_araddr),
    .s_axi_arlen    (s6_axi_arlen),
    .s_axi_arsize   (s6_axi_arsize),
    .s_axi_arburst  (s6_axi_arburst),
    .s_axi_arlock   (s6_axi_arlock),
    .s_axi_arcache  (s6_axi_arcache),
    .s_axi_arprot   (s6_axi_arprot),
    .s_axi_arqos    (s6_axi_arqos),
    .s_axi_rvalid   (s6_axi_rvalid),
    .s_axi_rready   (s6_axi_rready),
    .s_axi_rid      (s6_axi_rid),
    .s_axi_rdata    (s6_axi_rdata),
    .s_axi_rresp    (s6_axi_rresp),
    .s_axi_rlast    (s6_axi_rlast),
    .ar_req_valid   (ar_req_valid[6]),
    .ar_req_id      (ar_req_id[6]),
    .ar_req_addr    (ar_req_addr[6]),
    .ar_req_len     (ar_req_len[6]),
    .ar_req_size    (ar_req_size[6]),
    .ar_req_burst   (ar_req_burst[6]),
    .ar_req_lock    (ar_req_lock[6]),
    .ar_req_cache   (ar_req_cache[6]),
    .ar_req_prot    (ar_req_prot[6]),
    .ar_req_qos     (ar_req_qos[6]),
    .ar_credit      (station2_ar_credit[5]),
    .aw_req_valid   (aw_req_valid[6]),
    .aw_req_id      (aw_req_id[6]),
    .aw_req_addr    (aw_req_addr[6]),
    .aw_req_len     (aw_req_len[6]),
    .aw_req_size    (aw_req_size[6]),
    .aw_req_burst   (aw_req_burst[6]),
    .aw_req_lock    (aw_req_lock[6]),
    .aw_req_cache   (aw_req_cache[6]),
    .aw_req_prot    (aw_req_prot[6]),
    .aw_req_qos     (aw_req_qos[6]),
    .aw_credit      (station2_aw_credit[5]),
    .w_release      (station2_w_release[5]),
    .w_out_valid    (w_out_valid[6]),
    .w_out_data     (w_out_data[6]),
    .w_out_strb     (w_out_strb[6]),
    .w_out_last     (w_out_last[6]),
    .r_in_valid     (column_r_valid[2]),
    .r_in_id        (r_in_id[2]),
    .r_in_data      (r_in_data[2]),
    .r_in_resp      (r_in_resp[2]),
    .r_in_last      (r_in_last[2]),
    .b_in_valid     (column_b_valid[2]),
    .b_in_id        (b_in_id[2]),
    .b_in_resp      (b_in_resp[2]),
    .cfg_in_valid   (ring_valid[6]),
    .cfg_in_data    (ring_data[6]),
    .cfg_out_valid  (ring_valid[7]),
    .cfg_out_data   (ring_data[7]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[2]),
    .mbist_write    (mbist_write[2]),
    .mbist_addr     (mbist_addr[2]),
    .mbist_pattern  (mbist_pattern[2]),
    .mbist_clear    (mbist_clear[2]),
    .mbist_finish   (mbist_finish[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[20:18]),
    .scan_out       (scan_out[20:18])
  );

  port_slice u_slice7 (
    .clk            (clk),
    .rst_n          (column_reset_n[3]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_n),
    .slice_index    (3'd7),
    .s_axi_awvalid  (s7_axi_awvalid),
    .s_axi_awready  (s7_axi_awready),
    .s_axi_awid     (s7_axi_awid),
    .s_axi_awaddr   (s7_axi_awaddr),
    .s_axi_awlen    (s7_axi_awlen),
    .s_axi_awsize   (s7_axi_awsize),
    .s_axi_awburst  (s7_axi_awburst),
    .s_axi_awlock   (s7_axi_awlock),
    .s_axi_awcache  (s7_axi_awcache),
    .s_axi_awprot   (s7_axi_awprot),
    .s_axi_awqos    (s7_axi_awqos),
    .s_axi_wvalid   (s7_axi_wvalid),
    .s_axi_wready   (s7_axi_wready),
    .s_axi_wdata    (s7_axi_wdata),
    .s_axi_wstrb    (s7_axi_wstrb),
    .s_axi_wlast    (s7_axi_wlast),
    .s_axi_bvalid   (s7_axi_bvalid),
    .s_axi_bready   (s7_axi_bready),
    .s_axi_bid      (s7_axi_bid),
    .s_axi_bresp    (s7_axi_bresp),
    .s_axi_arvalid  (s7_axi_arvalid),
    .s_axi_arready  (s7_axi_arready),
    .s_axi_arid     (s7_axi_arid),
    .s_axi_araddr   (s7_axi_araddr),
    .s_axi_arlen    (s7_axi_arlen),
    .s_axi_arsize   (s7_axi_arsize),
    .s_axi_arburst  (s7_axi_arburst),
    .s_axi_arlock   (s7_axi_arlock),
    .s_axi_arcache  (s7_axi_arcache),
    .s_axi_arprot   (s7_axi_arprot),
    .s_axi_arqos    (s7_axi_arqos),
    .s_axi_rvalid   (s7_axi_rvalid),
    .s_axi_rready   (s7_axi_rready),
    .s_axi_rid      (s7_axi_rid),
    .s_axi_rdata    (s7_axi_rdata),
    .s_axi_rresp    (s7_axi_rresp),
    .s_axi_rlast    (s7_axi_rlast),
    .ar_req_valid   (ar_req_valid[7]),
    .ar_req_id      (ar_req_id[7]),
    .ar_req_addr    (ar_req_addr[7]),
    .ar_req_len     (ar_req_len[7]),
    .ar_req_size    (ar_req_size[7]),
    .ar_req_burst   (ar_req_burst[7]),
    .ar_req_lock    (ar_req_lock[7]),
    .ar_req_cache   (ar_req_cache[7]),
    .ar_req_prot    (ar_req_prot[7]),
    .ar_req_qos     (ar_req_qos[7]),
    .ar_credit      (ar_credit[7]),
    .aw_req_valid   (aw_req_valid[7]),
    .aw_req_id      (aw_req_id[7]),
    .aw_req_addr    (aw_req_addr[7]),
    .aw_req_len     (aw_req_len[7]),
    .aw_req_size    (aw_req_size[7]),
    .aw_req_burst   (aw_req_burst[7]),
    .aw_req_lock    (aw_req_lock[7]),
    .aw_req_cache   (aw_req_cache[7]),
    .aw_req_prot    (aw_req_prot[7]),
    .aw_req_qos     (aw_req_qos[7]),
    .aw_credit      (aw_credit[7]),
    .w_release      (w_release[7]),
    .w_out_valid    (w_out_valid[7]),
    .w_out_data     (w_out_data[7]),
    .w_out_strb     (w_out_strb[7]),
    .w_out_last     (w_out_last[7]),
    .r_in_valid     (column_r_valid[3]),
    .r_in_id        (r_in_id[3]),
    .r_in_data      (r_in_data[3]),
    .r_in_resp      (r_in_resp[3]),
    .r_in_last      (r_in_last[3]),
    .b_in_valid     (column_b_valid[3]),
    .b_in_id        (b_in_id[3]),
    .b_in_resp      (b_in_resp[3]),
    .cfg_in_valid   (ring_valid[7]),
    .cfg_in_data    (ring_data[7]),
    .cfg_out_valid  (ring_valid[8]),
    .cfg_out_data   (ring_data[8]),
    .mbist_en       (mbist_en),
    .mbist_valid    (mbist_valid[3]),
    .mbist_write    (mbist_write[3]),
    .mbist_addr     (mbist_addr[3]),
    .mbist_pattern  (mbist_pattern[3]),
    .mbist_clear    (mbist_clear[3]),
    .mbist_finish   (mbist_finish[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:21]),
    .scan_out       (scan_out[23:21])
  );
endmodule
