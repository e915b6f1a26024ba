// Write subbursts in flight, merging their responses into one B per burst.
module write_table #(
  parameter int OUTSTANDING = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  // issue
  output logic       entry_free,
  input  logic       alloc_valid,
  input  logic [5:0] alloc_id,
  input  logic       alloc_final,
  // B of a subburst from the spine
  input  logic       response_valid,
  input  logic [5:0] response_id,
  input  logic [1:0] response_resp,
  // merged B towards the slave port
  output logic       b_valid,
  input  logic       b_ready,
  output logic [5:0] b_id,
  output logic [1:0] b_resp,
  input  logic       b_accept
);

  localparam int INDEX_BITS = (OUTSTANDING > 1) ? $clog2(OUTSTANDING) : 1;
  localparam int COUNT_BITS = $clog2(OUTSTANDING + 1);

  // Error flags: bit 1 any SLVERR or DECERR, bit 0 any DECERR
  logic [OUTSTANDING-1:0]      valid;
  logic [OUTSTANDING-1:0]      final_subburst;
  logic [OUTSTANDING-1:0][1:0] errors;
  logic [OUTSTANDING-1:0][1:0] merged;
  logic [1:0]                  pending_errors;   // B of issued subbursts not yet carried into an entry

  logic [OUTSTANDING-1:0]      alloc_select;
  logic [OUTSTANDING-1:0]      lookup_match;
  logic [OUTSTANDING-1:0]      successor;
  logic [OUTSTANDING-1:0][5:0] entry_id;

  // FREE ENTRY
  assign alloc_select = ~valid & (valid + OUTSTANDING'(1));
  assign entry_free = valid != '1;

  // ORDER PER ID
  logic close;

  id_chain #(
    .ENTRIES (OUTSTANDING)
  ) u_chain (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_select (alloc_select),
    .alloc_id     (alloc_id),
    .lookup_id    (response_id),
    .lookup_match (lookup_match),
    .close        (close),
    .successor    (successor),
    .open         (),
    .entry_id     (entry_id)
  );

  // RESPONSE MERGE
  // A subburst's B frees its entry and moves its error flags on to the next
  // subburst of the burst, or to pending_errors when that one is not issued
  // yet. The final entry keeps the merged response until the slave port
  // has taken it.
  logic                   matched_final;
  logic [1:0]             matched_errors;
  logic [1:0]             carry;
  logic [1:0]             merged_resp;
  logic                   carry_forward;
  logic                   carry_pending;
  logic [1:0]             alloc_errors;
  logic [INDEX_BITS-1:0]  matched_index;

  always_comb begin
    matched_errors = 2'b00;
    matched_index = '0;
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (lookup_match[i]) begin
        matched_errors = matched_errors | errors[i];
        matched_index = matched_index | INDEX_BITS'(i);
      end
    end
  end

  assign close = response_valid && (lookup_match != '0);
  assign matched_final = (lookup_match & final_subburst) != '0;
  assign carry = matched_errors | {response_resp[1], response_resp == 2'b11};
  assign merged_resp = carry[1] ? {1'b1, carry[0]} : response_resp;
  assign carry_forward = close && !matched_final && (successor != '0);
  assign carry_pending = close && !matched_final && (successor == '0);
  assign alloc_errors = pending_errors | (carry_pending ? carry : 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_errors <= 2'b00;
    end else if (alloc_valid) begin
      pending_errors <= 2'b00;
    end else if (carry_pending) begin
      pending_errors <= alloc_errors;
    end
  end

  // B QUEUE
  // Final entries whose merged response is ready, in the order their B
  // arrived, which keeps same-ID order.
  logic [OUTSTANDING-1:0][INDEX_BITS-1:0] queue;
  logic [INDEX_BITS-1:0]                  queue_write;
  logic [INDEX_BITS-1:0]                  queue_read;
  logic [COUNT_BITS-1:0]                  queue_count;
  logic                                   queue_push;
  logic                                   queue_pop;
  logic [INDEX_BITS-1:0]                  head_index;
  logic [INDEX_BITS-1:0]                  output_index;    // entry of the B in the output register
  logic                                   release_valid;
  logic [INDEX_BITS-1:0]                  release_index;

  assign queue_push = close && matched_final;
  assign queue_pop = b_valid && b_ready;
  assign head_index = queue[queue_read];
  assign b_valid = queue_count != '0;
  assign b_id = entry_id[head_index];
  assign b_resp = merged[head_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      release_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == INDEX_BITS'(OUTSTANDING - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == INDEX_BITS'(OUTSTANDING - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      release_valid <= b_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= matched_index;
    end
    if (queue_pop) begin
      output_index <= head_index;
    end
    release_index <= output_index;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < OUTSTANDING; i++) begin
        if (alloc_valid && alloc_select[i]) begin
          valid[i] <= 1'b1;
        end else if ((close && lookup_match[i] && !final_subburst[i]) || (release_valid && (release_index == INDEX_BITS'(i)))) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (alloc_valid && alloc_select[i]) begin
        final_subburst[i] <= alloc_final;
        errors[i] <= alloc_errors;
      end else if (carry_forward && successor[i]) begin
        errors[i] <= errors[i] | carry;
      end
      if (close && lookup_match[i]) begin
        merged[i] <= merged_resp;
      end
    end
  end

endmodule
