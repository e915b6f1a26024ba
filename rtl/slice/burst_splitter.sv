// Splits AXI4 bursts into line-bounded subbursts of up to four beats, keeping legal exclusive and Non-modifiable ones whole.
module burst_splitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // bursts from the slave interface
  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [5:0]  burst_id,
  input  logic [39:0] burst_addr,
  input  logic [7:0]  burst_len,
  input  logic [2:0]  burst_size,
  input  logic [1:0]  burst_type,
  input  logic        burst_lock,
  input  logic [3:0]  burst_cache,
  input  logic [2:0]  burst_prot,
  input  logic [3:0]  burst_qos,
  // current subburst, taken by issue
  input  logic        issue,
  output logic        sub_valid,
  output logic [5:0]  sub_id,
  output logic [39:0] sub_addr,
  output logic [3:0]  sub_len,
  output logic [2:0]  sub_size,
  output logic [1:0]  sub_burst,
  output logic        sub_lock,
  output logic [3:0]  sub_cache,
  output logic [2:0]  sub_prot,
  output logic [3:0]  sub_qos,
  output logic        sub_final
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // Two-bit count capped at three (beats minus one of a four-beat subburst)
  function automatic logic [1:0] cap_three(input logic [7:0] value);
    return (value[7:2] != 6'd0) ? 2'd3 : value[1:0];
  endfunction

  // Byte offset mask of one beat
  function automatic logic [7:0] size_mask(input logic [2:0] size);
    return 8'((9'd1 << size) - 9'd1);
  endfunction

  // STATE OF THE BURST
  logic       fixed_mode;
  logic       wrap_mode;
  logic [5:0] region_beats;     // beats of a whole boundary region, minus one
  logic [7:0] wrap_mask;        // byte mask of the wrap container
  logic       wrap_wide;        // container larger than a line
  logic [7:0] remaining;        // beats left including this subburst, minus one
  logic [5:0] boundary_beats;   // beats up to the next boundary, minus one
  logic [27:0] page_next;       // 4 KB page after the burst's first

  // FIRST SUBBURST
  logic       first_fixed;
  logic       first_wrap;
  logic [5:0] line_beats;
  logic [5:0] beat_mask;
  logic [5:0] first_region;
  logic [5:0] first_boundary;
  logic [7:0] first_wrap_mask;
  logic       first_wrap_wide;
  logic [7:0] exclusive_limit;
  logic       exclusive;
  logic       whole;
  logic [1:0] first_cap;
  logic [1:0] first_len_cap;
  logic [3:0] first_len;
  logic       first_final;
  logic [1:0] first_burst;

  assign first_fixed = burst_type == BURST_FIXED;
  assign first_wrap = burst_type == BURST_WRAP;
  assign line_beats = 6'h3f >> burst_size;
  assign beat_mask = first_wrap ? {2'b00, burst_len[3:0]} : 6'h3f;
  assign first_region = beat_mask & line_beats;
  assign first_boundary = first_fixed ? 6'h3f : (((~burst_addr[5:0]) >> burst_size) & beat_mask);
  assign first_wrap_mask = 8'({4'b0000, burst_len[3:0]} << burst_size) | size_mask(burst_size);
  assign first_wrap_wide = ({2'b00, burst_len[3:0]} & ~line_beats) != 6'd0;

  // An exclusive burst of up to 16 beats and 128 bytes goes out whole
  assign exclusive_limit = 8'(8'd128 >> burst_size) - 8'd1;
  assign exclusive = burst_lock && (burst_len[7:4] == 4'd0) && (burst_len <= exclusive_limit);

  // AXI4 forbids splitting a Non-modifiable burst of up to 16 beats
  assign whole = exclusive || (!burst_cache[1] && (burst_len[7:4] == 4'd0));

  assign first_cap = cap_three({2'b00, first_boundary});
  assign first_len_cap = cap_three(burst_len);
  assign first_len = whole ? burst_len[3:0] : {2'b00, (first_cap < first_len_cap) ? first_cap : first_len_cap};
  assign first_final = whole || ((burst_len[7:2] == 6'd0) && (burst_len[1:0] <= first_cap));
  assign first_burst = (whole && (first_fixed || first_wrap)) ? burst_type : (first_fixed ? BURST_FIXED : BURST_INCR);

  // NEXT SUBBURST
  // A subburst that ends short of four beats has reached its boundary, so
  // the next one starts on the next line or at the wrap container base. A
  // burst spans at most 4 KB, so it enters at most one further page, whose
  // number is computed with the burst to keep the long carry out of the loop.
  logic        boundary_hit;
  logic [5:0]  beat_offset_mask;
  logic [5:0]  step;
  logic [5:0]  step_low;
  logic [39:0] line_next;
  logic [7:0]  wrap_region;
  logic [7:0]  wrap_boundary;
  logic [7:0]  wrap_low;
  logic [39:0] next_addr;
  logic [5:0]  next_boundary;
  logic [7:0]  next_remaining;
  logic [1:0]  next_cap;
  logic [1:0]  next_remaining_cap;
  logic [3:0]  next_len;
  logic        next_final;

  assign boundary_hit = boundary_beats[5:2] == 4'd0;
  assign beat_offset_mask = 6'(size_mask(sub_size));
  assign step = 6'(7'd4 << sub_size);
  assign step_low = (sub_addr[5:0] & ~beat_offset_mask) + step;
  assign line_next = {(sub_addr[11:6] == 6'h3f) ? page_next : sub_addr[39:12], sub_addr[11:6] + 6'd1, 6'd0};
  assign wrap_region = wrap_wide ? 8'h3f : wrap_mask;
  assign wrap_boundary = (sub_addr[7:0] | wrap_region) + 8'd1;
  assign wrap_low = (sub_addr[7:0] & ~wrap_mask) | (wrap_boundary & wrap_mask);

  always_comb begin
    if (fixed_mode) begin
      next_addr = sub_addr;
    end else if (!boundary_hit) begin
      next_addr = {sub_addr[39:6], step_low};
    end else if (wrap_mode) begin
      next_addr = {sub_addr[39:8], wrap_low};
    end else begin
      next_addr = line_next;
    end
  end

  always_comb begin
    if (fixed_mode) begin
      next_boundary = 6'h3f;
    end else if (boundary_hit) begin
      next_boundary = region_beats;
    end else begin
      next_boundary = boundary_beats - 6'd4;
    end
  end

  assign next_remaining = remaining - {4'd0, sub_len} - 8'd1;
  assign next_cap = cap_three({2'b00, next_boundary});
  assign next_remaining_cap = cap_three(next_remaining);
  assign next_len = {2'b00, (next_cap < next_remaining_cap) ? next_cap : next_remaining_cap};
  assign next_final = (next_remaining[7:2] == 6'd0) && (next_remaining[1:0] <= next_cap);

  // CONTROL
  logic take_burst;
  logic advance;
  logic load;

  assign burst_ready = !sub_valid || (issue && sub_final);
  assign take_burst = burst_valid && burst_ready;
  assign advance = issue && !sub_final;
  assign load = take_burst || advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
    end else if (load) begin
      sub_valid <= 1'b1;
    end else if (issue) begin
      sub_valid <= 1'b0;
    end
  end

  // SUBBURST REGISTER
  logic burst_clk;
  logic sub_clk;

  clock_gate u_burst_gate (
    .clk       (clk),
    .enable    (take_burst),
    .test_mode (test_mode),
    .gated_clk (burst_clk)
  );

  clock_gate u_sub_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (sub_clk)
  );

  always_ff @(posedge burst_clk) begin
    sub_id <= burst_id;
    sub_size <= burst_size;
    sub_burst <= first_burst;
    sub_lock <= exclusive;
    sub_cache <= burst_cache;
    sub_prot <= burst_prot;
    sub_qos <= burst_qos;
    fixed_mode <= first_fixed;
    wrap_mode <= first_wrap;
    region_beats <= first_region;
    wrap_mask <= first_wrap_mask;
    wrap_wide <= first_wrap_wide;
    page_next <= burst_addr[39:12] + 28'd1;
  end

  always_ff @(posedge sub_clk) begin
    if (take_burst) begin
      sub_addr <= burst_addr;
      sub_len <= first_len;
      sub_final <= first_final;
      remaining <= burst_len;
      boundary_beats <= first_boundary;
    end else begin
      sub_addr <= next_addr;
      sub_len <= next_len;
      sub_final <= next_final;
      remaining <= next_remaining;
      boundary_beats <= next_boundary;
    end
  end

endmodule
