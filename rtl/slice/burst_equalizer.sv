// Splits read and write bursts, issues the subbursts and tracks them to their responses.
module burst_equalizer #(
  parameter int OUTSTANDING = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // read bursts
  input  logic        ar_valid,
  output logic        ar_ready,
  input  logic [5:0]  ar_id,
  input  logic [39:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic [2:0]  ar_size,
  input  logic [1:0]  ar_burst,
  input  logic        ar_lock,
  input  logic [3:0]  ar_cache,
  input  logic [2:0]  ar_prot,
  input  logic [3:0]  ar_qos,
  // write bursts
  input  logic        aw_valid,
  output logic        aw_ready,
  input  logic [5:0]  aw_id,
  input  logic [39:0] aw_addr,
  input  logic [7:0]  aw_len,
  input  logic [2:0]  aw_size,
  input  logic [1:0]  aw_burst,
  input  logic        aw_lock,
  input  logic [3:0]  aw_cache,
  input  logic [2:0]  aw_prot,
  input  logic [3:0]  aw_qos,
  // conditions for issue
  input  logic        ar_credit_ok,
  input  logic        aw_credit_ok,
  input  logic [6:0]  read_space,
  input  logic [6:0]  write_beats,
  // read subburst issued
  output logic        ar_issue,
  output logic [5:0]  ar_sub_id,
  output logic [39:0] ar_sub_addr,
  output logic [3:0]  ar_sub_len,
  output logic [2:0]  ar_sub_size,
  output logic [1:0]  ar_sub_burst,
  output logic        ar_sub_lock,
  output logic [3:0]  ar_sub_cache,
  output logic [2:0]  ar_sub_prot,
  output logic [3:0]  ar_sub_qos,
  // write subburst issued
  output logic        aw_issue,
  output logic [5:0]  aw_sub_id,
  output logic [39:0] aw_sub_addr,
  output logic [3:0]  aw_sub_len,
  output logic [2:0]  aw_sub_size,
  output logic [1:0]  aw_sub_burst,
  output logic        aw_sub_lock,
  output logic [3:0]  aw_sub_cache,
  output logic [2:0]  aw_sub_prot,
  output logic [3:0]  aw_sub_qos,
  output logic        aw_sub_final,
  // R beats from the spine
  input  logic        r_beat_valid,
  input  logic [5:0]  r_beat_id,
  input  logic        r_beat_last,
  output logic        r_burst_last,
  // B of subbursts from the spine
  input  logic        response_valid,
  input  logic [5:0]  response_id,
  input  logic [1:0]  response_resp,
  // merged B towards the slave port
  output logic        b_valid,
  input  logic        b_ready,
  output logic [5:0]  b_id,
  output logic [1:0]  b_resp,
  input  logic        b_accept
);

  // READ SPLITTER
  logic ar_sub_valid;
  logic ar_sub_final;
  logic read_entry_free;

  burst_splitter u_read_splitter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .burst_valid (ar_valid),
    .burst_ready (ar_ready),
    .burst_id    (ar_id),
    .burst_addr  (ar_addr),
    .burst_len   (ar_len),
    .burst_size  (ar_size),
    .burst_type  (ar_burst),
    .burst_lock  (ar_lock),
    .burst_cache (ar_cache),
    .burst_prot  (ar_prot),
    .burst_qos   (ar_qos),
    .issue       (ar_issue),
    .sub_valid   (ar_sub_valid),
    .sub_id      (ar_sub_id),
    .sub_addr    (ar_sub_addr),
    .sub_len     (ar_sub_len),
    .sub_size    (ar_sub_size),
    .sub_burst   (ar_sub_burst),
    .sub_lock    (ar_sub_lock),
    .sub_cache   (ar_sub_cache),
    .sub_prot    (ar_sub_prot),
    .sub_qos     (ar_sub_qos),
    .sub_final   (ar_sub_final)
  );

  // An AR subburst needs a credit, a table entry and buffer space for all its beats
  assign ar_issue = ar_sub_valid && ar_credit_ok && read_entry_free && (read_space > 7'(ar_sub_len));

  // WRITE SPLITTER
  logic aw_sub_valid;
  logic write_entry_free;

  burst_splitter u_write_splitter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .burst_valid (aw_valid),
    .burst_ready (aw_ready),
    .burst_id    (aw_id),
    .burst_addr  (aw_addr),
    .burst_len   (aw_len),
    .burst_size  (aw_size),
    .burst_type  (aw_burst),
    .burst_lock  (aw_lock),
    .burst_cache (aw_cache),
    .burst_prot  (aw_prot),
    .burst_qos   (aw_qos),
    .issue       (aw_issue),
    .sub_valid   (aw_sub_valid),
    .sub_id      (aw_sub_id),
    .sub_addr    (aw_sub_addr),
    .sub_len     (aw_sub_len),
    .sub_size    (aw_sub_size),
    .sub_burst   (aw_sub_burst),
    .sub_lock    (aw_sub_lock),
    .sub_cache   (aw_sub_cache),
    .sub_prot    (aw_sub_prot),
    .sub_qos     (aw_sub_qos),
    .sub_final   (aw_sub_final)
  );

  // An AW subburst needs a credit, a table entry and all its beats buffered
  assign aw_issue = aw_sub_valid && aw_credit_ok && write_entry_free && (write_beats > 7'(aw_sub_len));

  // TABLES
  read_table #(
    .OUTSTANDING (OUTSTANDING)
  ) u_read_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_free  (read_entry_free),
    .alloc_valid (ar_issue),
    .alloc_id    (ar_sub_id),
    .alloc_final (ar_sub_final),
    .beat_valid  (r_beat_valid),
    .beat_id     (r_beat_id),
    .beat_last   (r_beat_last),
    .burst_last  (r_burst_last)
  );

  write_table #(
    .OUTSTANDING (OUTSTANDING)
  ) u_write_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .entry_free     (write_entry_free),
    .alloc_valid    (aw_issue),
    .alloc_id       (aw_sub_id),
    .alloc_final    (aw_sub_final),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_resp  (response_resp),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .b_accept       (b_accept)
  );

endmodule
