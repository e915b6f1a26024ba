// Registers and credit counters on the spine side of the slice.
module spine_interface (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   slice_index,
  // read subbursts
  input  logic         ar_issue,
  input  logic [5:0]   ar_id,
  input  logic [39:0]  ar_addr,
  input  logic [3:0]   ar_len,
  input  logic [2:0]   ar_size,
  input  logic [1:0]   ar_burst,
  input  logic         ar_lock,
  input  logic [3:0]   ar_cache,
  input  logic [2:0]   ar_prot,
  input  logic [3:0]   ar_qos,
  output logic         ar_credit_ok,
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
  // write subbursts
  input  logic         aw_issue,
  input  logic [5:0]   aw_id,
  input  logic [39:0]  aw_addr,
  input  logic [3:0]   aw_len,
  input  logic [2:0]   aw_size,
  input  logic [1:0]   aw_burst,
  input  logic         aw_lock,
  input  logic [3:0]   aw_cache,
  input  logic [2:0]   aw_prot,
  input  logic [3:0]   aw_qos,
  output logic         aw_credit_ok,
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
  // write data
  input  logic         w_release,
  output logic         release_pulse,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_strb,
  input  logic         beat_last,
  output logic         w_out_valid,
  output logic [127:0] w_out_data,
  output logic [15:0]  w_out_strb,
  output logic         w_out_last,
  // read return
  input  logic         r_in_valid,
  input  logic [8:0]   r_in_id,
  input  logic [127:0] r_in_data,
  input  logic [1:0]   r_in_resp,
  input  logic         r_in_last,
  output logic         r_valid,
  output logic [5:0]   r_id,
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,
  // write response return
  input  logic         b_in_valid,
  input  logic [8:0]   b_in_id,
  input  logic [1:0]   b_in_resp,
  output logic         b_valid,
  output logic [5:0]   b_id,
  output logic [1:0]   b_resp
);

  // CREDITS
  // Three credits per direction, one for each queue entry of the top
  logic [1:0] ar_credits;
  logic [1:0] aw_credits;
  logic       ar_credit_return;
  logic       aw_credit_return;

  assign ar_credit_ok = ar_credits != 2'd0;
  assign aw_credit_ok = aw_credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credits <= 2'd3;
      aw_credits <= 2'd3;
      ar_credit_return <= 1'b0;
      aw_credit_return <= 1'b0;
    end else begin
      ar_credits <= ar_credits - 2'(ar_issue) + 2'(ar_credit_return);
      aw_credits <= aw_credits - 2'(aw_issue) + 2'(aw_credit_return);
      ar_credit_return <= ar_credit;
      aw_credit_return <= aw_credit;
    end
  end

  // REQUEST REGISTERS
  logic ar_clk;
  logic aw_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_req_valid <= 1'b0;
      aw_req_valid <= 1'b0;
    end else begin
      ar_req_valid <= ar_issue;
      aw_req_valid <= aw_issue;
    end
  end

  clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_issue),
    .test_mode (test_mode),
    .gated_clk (ar_clk)
  );

  clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_issue),
    .test_mode (test_mode),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_req_id <= ar_id;
    ar_req_addr <= ar_addr;
    ar_req_len <= ar_len;
    ar_req_size <= ar_size;
    ar_req_burst <= ar_burst;
    ar_req_lock <= ar_lock;
    ar_req_cache <= ar_cache;
    ar_req_prot <= ar_prot;
    ar_req_qos <= ar_qos;
  end

  always_ff @(posedge aw_clk) begin
    aw_req_id <= aw_id;
    aw_req_addr <= aw_addr;
    aw_req_len <= aw_len;
    aw_req_size <= aw_size;
    aw_req_burst <= aw_burst;
    aw_req_lock <= aw_lock;
    aw_req_cache <= aw_cache;
    aw_req_prot <= aw_prot;
    aw_req_qos <= aw_qos;
  end

  // WRITE DATA
  // The W bus is OR-merged across the slices, so every field is zero
  // while w_out_valid is low.
  logic w_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pulse <= 1'b0;
      w_out_valid <= 1'b0;
    end else begin
      release_pulse <= w_release;
      w_out_valid <= beat_valid;
    end
  end

  clock_gate u_w_gate (
    .clk       (clk),
    .enable    (beat_valid || w_out_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (!rst_n || !beat_valid) begin
      w_out_data <= '0;
      w_out_strb <= '0;
      w_out_last <= 1'b0;
    end else begin
      w_out_data <= beat_data;
      w_out_strb <= beat_strb;
      w_out_last <= beat_last;
    end
  end

  // RETURN REGISTERS
  logic r_take;
  logic r_clk;

  assign r_take = r_in_valid && (r_in_id[8:6] == slice_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= r_take;
      b_valid <= b_in_valid && (b_in_id[8:6] == slice_index);
    end
  end

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_take),
    .test_mode (test_mode),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= r_in_id[5:0];
    r_data <= r_in_data;
    r_resp <= r_in_resp;
    r_last <= r_in_last;
  end

  always_ff @(posedge clk) begin
    b_id <= b_in_id[5:0];
    b_resp <= b_in_resp;
  end

endmodule
