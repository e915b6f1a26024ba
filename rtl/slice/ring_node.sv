// Slice node of the configuration ring with its registers and their core-domain copy.
module ring_node (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_index,
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  // core-domain copy
  output logic        core_loaded,
  output logic        config_load,
  output logic        regulation_enable,
  output logic        monitor_enable,
  output logic [15:0] period,
  output logic [15:0] read_budget,
  output logic [15:0] write_budget,
  output logic [15:0] stall_limit,
  output logic        status_clear,
  // core-domain status
  input  logic        stall_flag,
  input  logic [5:0]  stall_id,
  input  logic [7:0]  stall_count,
  input  logic [3:0]  bist_done,
  input  logic [3:0]  bist_fail
);

  // REGISTER ADDRESSES
  localparam logic [7:0] NODE_INFO    = 8'h00;
  localparam logic [7:0] CONTROL      = 8'h01;
  localparam logic [7:0] PERIOD       = 8'h02;
  localparam logic [7:0] READ_BUDGET  = 8'h03;
  localparam logic [7:0] WRITE_BUDGET = 8'h04;
  localparam logic [7:0] STALL_LIMIT  = 8'h05;
  localparam logic [7:0] STALL_STATUS = 8'h06;
  localparam logic [7:0] BIST_STATUS  = 8'h07;

  // Transfer word: first and last of a refresh, register address, data
  localparam int WORD_WIDTH = 21;
  localparam int STATUS_WIDTH = 23;

  // RING SIDE
  logic [7:0]            address;
  logic [15:0]           read_value;
  logic                  write_strobe;
  logic [15:0]           write_data;
  logic [1:0]            ring_control;
  logic [15:0]           ring_period;
  logic [15:0]           ring_read_budget;
  logic [15:0]           ring_write_budget;
  logic [15:0]           ring_stall_limit;
  logic [14:0]           ring_stall_status;   // count, id, flag
  logic [7:0]            ring_bist_status;    // fail, done
  logic [6:1]            dirty;               // registers still to be sent, by address
  logic [2:0]            send_item;
  logic [6:1]            send_mask;
  logic [15:0]           send_data;
  logic                  send_last;
  logic                  config_send;
  logic                  config_ready;
  logic                  config_done;
  logic                  refresh_active;
  logic                  next_first;
  logic                  inflight_last;
  logic                  inflight_clear;
  logic                  discard_next;
  logic                  ring_loaded;
  logic                  request_sync;
  logic                  request_seen;
  logic                  restart;
  logic                  clear_wait;
  logic                  status_valid;
  logic [STATUS_WIDTH-1:0] status_word;
  logic [WORD_WIDTH-1:0] config_out_word;

  // CORE SIDE
  logic                  config_valid;
  logic [WORD_WIDTH-1:0] config_word;
  logic                  word_first;
  logic                  word_last;
  logic [2:0]            word_item;
  logic [15:0]           word_data;
  logic                  refresh_request;
  logic                  got_first;
  logic                  core_complete;
  logic                  ring_loaded_sync;
  logic                  status_ready;
  logic [STATUS_WIDTH-1:0] status_in_word;

  // RING STAGE
  ring_stage u_stage (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .node_number  ({1'b0, slice_index}),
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
      NODE_INFO:    read_value = {13'd0, slice_index};
      CONTROL:      read_value = {14'd0, ring_control};
      PERIOD:       read_value = ring_period;
      READ_BUDGET:  read_value = ring_read_budget;
      WRITE_BUDGET: read_value = ring_write_budget;
      STALL_LIMIT:  read_value = ring_stall_limit;
      STALL_STATUS: read_value = {ring_stall_status[14:7], 1'b0, ring_stall_status[6:0]};
      BIST_STATUS:  read_value = {8'd0, ring_bist_status};
      default:      read_value = 16'd0;
    endcase
  end

  // MASTER REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ring_control <= 2'd0;
      ring_period <= 16'h0100;
      ring_read_budget <= 16'h0010;
      ring_write_budget <= 16'h0010;
      ring_stall_limit <= 16'h0100;
    end else if (write_strobe) begin
      case (address)
        CONTROL:      ring_control <= write_data[1:0];
        PERIOD:       ring_period <= write_data;
        READ_BUDGET:  ring_read_budget <= write_data;
        WRITE_BUDGET: ring_write_budget <= write_data;
        STALL_LIMIT:  ring_stall_limit <= write_data;
        default:      ;
      endcase
    end
  end

  // REFRESH CONTROL
  // The core holds its refresh request from its own reset until the first
  // word of a refresh arrives. A rising request restarts the refresh at
  // once; a request still high when a refresh ends starts another one.
  sync_2ff u_request_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (refresh_request),
    .q     (request_sync)
  );

  assign restart = (request_sync && !request_seen) || (config_done && inflight_last && request_sync);

  // SEND SELECT
  always_comb begin
    send_item = 3'd0;
    for (int item = 6; item >= 1; item--) begin
      if (dirty[item]) begin
        send_item = 3'(item);
      end
    end
  end

  always_comb begin
    send_mask = '0;
    for (int item = 1; item <= 6; item++) begin
      send_mask[item] = (send_item == 3'(item));
    end
  end

  always_comb begin
    case (send_item)
      3'd1:    send_data = {14'd0, ring_control};
      3'd2:    send_data = ring_period;
      3'd3:    send_data = ring_read_budget;
      3'd4:    send_data = ring_write_budget;
      3'd5:    send_data = ring_stall_limit;
      default: send_data = 16'd0;
    endcase
  end

  assign send_last = refresh_active && ((dirty & ~send_mask) == '0);
  assign config_send = config_ready && (dirty != '0);
  assign config_out_word = {next_first, send_last, send_item, send_data};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      dirty <= '1;
      refresh_active <= 1'b1;
      next_first <= 1'b1;
      inflight_last <= 1'b0;
      inflight_clear <= 1'b0;
      ring_loaded <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;

      // dirty bits: a write during the transfer of its register sends it again
      if (restart) begin
        dirty <= '1;
      end else begin
        for (int item = 1; item <= 6; item++) begin
          if (write_strobe && address == 8'(item)) begin
            dirty[item] <= 1'b1;
          end else if (config_send && send_mask[item]) begin
            dirty[item] <= 1'b0;
          end
        end
      end

      if (restart) begin
        next_first <= 1'b1;
      end else if (config_send) begin
        next_first <= 1'b0;
      end

      if (restart) begin
        inflight_last <= 1'b0;
      end else if (config_send) begin
        inflight_last <= send_last;
      end

      if (config_send) begin
        inflight_clear <= send_mask[6];
      end else if (config_done) begin
        inflight_clear <= 1'b0;
      end

      if (restart) begin
        refresh_active <= 1'b1;
        ring_loaded <= 1'b0;
      end else if (config_done && inflight_last) begin
        refresh_active <= 1'b0;
        ring_loaded <= 1'b1;
      end
    end
  end

  // CONFIGURATION CROSSING
  cdc_word #(
    .WIDTH (WORD_WIDTH)
  ) u_config_cdc (
    .src_clk   (cfg_clk),
    .src_rst_n (cfg_rst_n),
    .src_send  (config_send),
    .src_word  (config_out_word),
    .src_ready (config_ready),
    .src_done  (config_done),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_valid (config_valid),
    .dst_word  (config_word)
  );

  // STATUS CROSSING
  // The core samples its status whenever the previous word has been taken.
  assign status_in_word = {bist_fail, bist_done, stall_count, stall_id, stall_flag};

  cdc_word #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_send  (status_ready),
    .src_word  (status_in_word),
    .src_ready (status_ready),
    .src_done  (),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_valid (status_valid),
    .dst_word  (status_word)
  );

  // STATUS REGISTERS
  // After a STALL_STATUS write the ring copy reads 0 at once. Stall words are
  // dropped until the core has applied the clear, and one more is dropped
  // because it may have been sampled before the clear.
  assign clear_wait = dirty[6] || inflight_clear;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ring_stall_status <= 15'd0;
      ring_bist_status <= 8'd0;
      discard_next <= 1'b0;
    end else begin
      if (status_valid) begin
        ring_bist_status <= status_word[22:15];
      end

      if (write_strobe && address == STALL_STATUS) begin
        ring_stall_status <= 15'd0;
      end else if (status_valid && !clear_wait && !discard_next) begin
        ring_stall_status <= status_word[14:0];
      end

      if (config_done && inflight_clear) begin
        discard_next <= !status_valid;
      end else if (status_valid) begin
        discard_next <= 1'b0;
      end
    end
  end

  // CORE COPY
  assign word_first = config_word[20];
  assign word_last = config_word[19];
  assign word_item = config_word[18:16];
  assign word_data = config_word[15:0];

  sync_2ff u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_loaded),
    .q     (ring_loaded_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regulation_enable <= 1'b0;
      monitor_enable <= 1'b0;
      period <= 16'h0100;
      read_budget <= 16'h0010;
      write_budget <= 16'h0010;
      stall_limit <= 16'h0100;
    end else if (config_valid) begin
      case (word_item)
        3'd1: begin
          regulation_enable <= word_data[0];
          monitor_enable <= word_data[1];
        end
        3'd2:    period <= word_data;
        3'd3:    read_budget <= word_data;
        3'd4:    write_budget <= word_data;
        3'd5:    stall_limit <= word_data;
        default: ;
      endcase
    end
  end

  // LOAD TRACKING
  // The copy counts as loaded only after a whole refresh, first word to
  // last, has arrived since the last core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_request <= 1'b1;
      got_first <= 1'b0;
      core_complete <= 1'b0;
      core_loaded <= 1'b0;
      config_load <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      if (config_valid && word_first) begin
        refresh_request <= 1'b0;
        got_first <= 1'b1;
      end

      if (config_valid && word_last && (got_first || word_first)) begin
        core_complete <= 1'b1;
      end else if (config_valid && word_first) begin
        core_complete <= 1'b0;
      end

      core_loaded <= core_complete && ring_loaded_sync;
      config_load <= config_valid && ((word_item >= 3'd1 && word_item <= 3'd4) || (word_last && (got_first || word_first)));
      status_clear <= config_valid && (word_item == 3'd6);
    end
  end

endmodule
