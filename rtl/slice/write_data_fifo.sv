// 64-beat write data buffer, released to the spine one subburst at a time.
module write_data_fifo #(
  parameter int OUTSTANDING = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // W beats from the slave interface
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_strb,
  input  logic         in_last,
  // beats counted at the slave port, claimed by AW subbursts
  input  logic         beat_accepted,
  output logic [6:0]   beats_available,
  input  logic         claim_valid,
  input  logic [3:0]   claim_len,
  input  logic         claim_final,
  // one pulse per issued AW subburst, in issue order
  input  logic         release_pulse,
  // macro pair, bits 63:0 and 127:64
  output logic         macro_wen,
  output logic [5:0]   macro_waddr,
  output logic [127:0] macro_wdata,
  output logic         macro_ren,
  output logic [5:0]   macro_raddr,
  input  logic [127:0] macro_rdata,
  // beats towards the spine
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_strb,
  output logic         out_last
);

  localparam int INDEX_BITS = (OUTSTANDING > 1) ? $clog2(OUTSTANDING) : 1;
  localparam int COUNT_BITS = $clog2(OUTSTANDING + 1);

  // WRITE SIDE
  logic [6:0]  used;
  logic [5:0]  write_pointer;
  logic        write;
  logic        write_clk;
  logic        read_done;

  assign in_ready = !used[6];
  assign write = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      write_pointer <= '0;
      macro_wen <= 1'b0;
    end else begin
      used <= used + 7'(write) - 7'(read_done);
      write_pointer <= write_pointer + 6'(write);
      macro_wen <= write;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_waddr <= write_pointer;
    macro_wdata <= in_data;
  end

  // STROBE AND WLAST ROWS
  logic [15:0] strb_row [64];
  logic        last_row [64];

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic [15:0] row_strb;
    logic        row_last;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (write && (write_pointer == 6'(row))),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_strb <= in_strb;
      row_last <= in_last;
    end

    assign strb_row[row] = row_strb;
    assign last_row[row] = row_last;
  end

  // BEATS AVAILABLE
  // Beats are counted at the slave port, a cycle before they reach the
  // macro write register, so that an AW subburst can issue in the cycle
  // after its last beat. Its release comes back many cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_available <= '0;
    end else begin
      beats_available <= beats_available + 7'(beat_accepted) - (claim_valid ? 7'(claim_len) + 7'd1 : 7'd0);
    end
  end

  // RELEASE QUEUE
  logic [OUTSTANDING-1:0][3:0] release_len;
  logic [OUTSTANDING-1:0]      release_final;
  logic [INDEX_BITS-1:0]       release_write;
  logic [INDEX_BITS-1:0]       release_read;
  logic [COUNT_BITS-1:0]       release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
    end else begin
      if (claim_valid) begin
        release_write <= (release_write == INDEX_BITS'(OUTSTANDING - 1)) ? '0 : release_write + 1'b1;
      end
      if (release_pulse) begin
        release_read <= (release_read == INDEX_BITS'(OUTSTANDING - 1)) ? '0 : release_read + 1'b1;
      end
      release_count <= release_count + COUNT_BITS'(claim_valid) - COUNT_BITS'(release_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      release_len[release_write] <= claim_len;
      release_final[release_write] <= claim_final;
    end
  end

  // SENDER
  // Each release reads its subburst in the pulse cycle and the following
  // ones, so the beats leave at a fixed latency from the pulse. WLAST comes
  // from the released count.
  logic [3:0] send_remaining;
  logic       sending;
  logic       send_last;
  logic       send_final;
  logic [5:0] read_pointer;

  assign sending = release_pulse || (send_remaining != 4'd0);
  assign send_last = release_pulse ? (release_len[release_read] == 4'd0) : (send_remaining == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_remaining <= '0;
      read_pointer <= '0;
      macro_ren <= 1'b0;
    end else begin
      if (release_pulse) begin
        send_remaining <= release_len[release_read];
      end else if (send_remaining != 4'd0) begin
        send_remaining <= send_remaining - 4'd1;
      end
      read_pointer <= read_pointer + 6'(sending);
      macro_ren <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pulse) begin
      send_final <= release_final[release_read];
    end
  end

  // READ PIPELINE
  logic       read_last;
  logic       read_final;
  logic [63:0] data_select;    // one-hot row of the beat on the macro output
  logic [15:0] data_strb;
  logic        data_stored_last;
  logic       data_valid;
  logic       data_last;
  logic       data_final;
  logic       capture_clk;
  logic       out_final;
  logic       out_stored_last;

  always_ff @(posedge clk) begin
    if (sending) begin
      macro_raddr <= read_pointer;
      read_last <= send_last;
      read_final <= release_pulse ? release_final[release_read] : send_final;
    end
    data_last <= read_last;
    data_final <= read_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      data_valid <= macro_ren;
      out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_ren) begin
      data_select <= 64'd1 << macro_raddr;
    end
  end

  always_comb begin
    data_strb = '0;
    data_stored_last = 1'b0;
    for (int row = 0; row < 64; row++) begin
      if (data_select[row]) begin
        data_strb = data_strb | strb_row[row];
        data_stored_last = data_stored_last | last_row[row];
      end
    end
  end

  // A slot is written again only after its data and strobes are captured
  assign read_done = data_valid;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (data_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    out_data <= macro_rdata;
    out_strb <= data_strb;
    out_last <= data_last;
    out_final <= data_final;
    out_stored_last <= data_stored_last;
  end

  // ASSERTIONS
  a_release_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_pulse |-> (send_remaining == 4'd0) && (release_count != '0));

  a_claim_buffered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    claim_valid |-> (beats_available > 7'(claim_len)));

  // The stored WLAST must fall on the last beat of the burst's final subburst
  a_wlast_position: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_valid |-> (out_stored_last == (out_last && out_final)));

endmodule
