// Top node of the configuration ring, which starts the memory BIST and reports it.
module ring_top_node (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_cycles
);

  // REGISTER ADDRESSES
  localparam logic [7:0] NODE_INFO    = 8'h00;
  localparam logic [7:0] BIST_CONTROL = 8'h01;
  localparam logic [7:0] BIST_STATUS  = 8'h02;
  localparam logic [7:0] BIST_CYCLES  = 8'h03;

  localparam int STATUS_WIDTH = 18;

  logic [7:0]              address;
  logic [15:0]             read_value;
  logic                    write_strobe;
  logic [15:0]             write_data;
  logic                    start_pending;
  logic                    start_request;
  logic                    start_request_sync;
  logic                    start_acknowledge;
  logic                    start_acknowledge_sync;
  logic [1:0]              ring_bist_status;   // busy, done
  logic [15:0]             ring_bist_cycles;
  logic                    status_ready;
  logic                    status_valid;
  logic [STATUS_WIDTH-1:0] status_word;

  // RING STAGE
  ring_stage u_stage (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .node_number  (4'd8),
    .in_valid     (cfg_in_valid),
    .in_data      (cfg_in_data),
    .out_valid    (cfg_out_valid),
    .out_data     (cfg_out_data),
    .address      (address),
    .read_value   (read_value),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  // READ MUX
  always_comb begin
    case (address)
      NODE_INFO:   read_value = 16'h0008;
      BIST_STATUS: read_value = {14'd0, ring_bist_status};
      BIST_CYCLES: read_value = ring_bist_cycles;
      default:     read_value = 16'd0;
    endcase
  end

  // START REQUEST
  // The start crosses as a four-phase request without a data word. A start
  // written while one is crossing is sent after it, and the controller
  // ignores it if the run has begun.
  sync_2ff u_start_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (start_acknowledge),
    .q     (start_acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      if (write_strobe && address == BIST_CONTROL && write_data[0]) begin
        start_pending <= 1'b1;
      end else if (!start_request && !start_acknowledge_sync) begin
        start_pending <= 1'b0;
      end

      if (start_pending && !start_request && !start_acknowledge_sync) begin
        start_request <= 1'b1;
      end else if (start_request && start_acknowledge_sync) begin
        start_request <= 1'b0;
      end
    end
  end

  sync_2ff u_start_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_acknowledge <= start_request_sync;
      bist_start <= start_request_sync && !start_acknowledge;
    end
  end

  // STATUS CROSSING
  cdc_word #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_send  (status_ready),
    .src_word  ({bist_cycles, bist_busy, bist_done}),
    .src_ready (status_ready),
    .src_done  (),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_valid (status_valid),
    .dst_word  (status_word)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ring_bist_status <= 2'd0;
      ring_bist_cycles <= 16'd0;
    end else if (status_valid) begin
      ring_bist_status <= status_word[1:0];
      ring_bist_cycles <= status_word[17:2];
    end
  end

endmodule
