// Spine pipeline station at the east boundary of a slice column.
module spine_station #(
  parameter int COLUMNS = 1,               // columns to the west, own column included
  parameter int REQUEST_WIDTH = 67,
  parameter int W_WIDTH = 145,
  parameter int R_WIDTH = 140,
  parameter int B_WIDTH = 11,
  parameter int MBIST_WIDTH = 12,
  localparam int SLOTS = 2 * COLUMNS       // slot 2 * column + row, row 1 is the south slice
) (
  input  logic                                clk,
  input  logic                                test_mode,
  // reset pipeline
  input  logic                                reset_east_n,
  output logic                                reset_west_n,
  output logic                                reset_column_n,
  // requests from the west
  input  logic [SLOTS-1:0]                    ar_in_valid,
  input  logic [SLOTS-1:0][REQUEST_WIDTH-1:0] ar_in_data,
  input  logic [SLOTS-1:0]                    aw_in_valid,
  input  logic [SLOTS-1:0][REQUEST_WIDTH-1:0] aw_in_data,
  output logic [SLOTS-1:0]                    ar_out_valid,
  output logic [SLOTS-1:0][REQUEST_WIDTH-1:0] ar_out_data,
  output logic [SLOTS-1:0]                    aw_out_valid,
  output logic [SLOTS-1:0][REQUEST_WIDTH-1:0] aw_out_data,
  // credits and releases from the east
  input  logic [SLOTS-1:0]                    ar_credit_in,
  input  logic [SLOTS-1:0]                    aw_credit_in,
  input  logic [SLOTS-1:0]                    w_release_in,
  output logic [SLOTS-1:0]                    ar_credit_out,
  output logic [SLOTS-1:0]                    aw_credit_out,
  output logic [SLOTS-1:0]                    w_release_out,
  // W bus
  input  logic                                w_west_valid,
  input  logic [W_WIDTH-1:0]                  w_west_data,
  input  logic [1:0]                          w_column_valid,
  input  logic [1:0][W_WIDTH-1:0]             w_column_data,
  output logic                                w_east_valid,
  output logic [W_WIDTH-1:0]                  w_east_data,
  // return buses and BIST commands from the east
  input  logic                                r_in_valid,
  input  logic [R_WIDTH-1:0]                  r_in_data,
  input  logic                                b_in_valid,
  input  logic [B_WIDTH-1:0]                  b_in_data,
  input  logic [MBIST_WIDTH-1:0]              mbist_in,
  output logic                                r_out_valid,
  output logic [R_WIDTH-1:0]                  r_out_data,
  output logic                                b_out_valid,
  output logic [B_WIDTH-1:0]                  b_out_data,
  output logic [MBIST_WIDTH-1:0]              mbist_out
);

  logic [COLUMNS:0]         reset_pipe;
  logic                     rst_n;
  logic                     w_merge_valid;
  logic [W_WIDTH-1:0]       w_merge_data;
  logic                     w_clk;
  logic                     r_clk;

  // RESET PIPELINE
  // The station adds one stage to the chain going west and taps it so that the slice
  // pins of its column see four stages after the synchronizer and its own logic five.
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[COLUMNS-1:0], reset_east_n};
  end

  assign reset_west_n = reset_pipe[0];
  assign reset_column_n = reset_pipe[COLUMNS-1];
  assign rst_n = reset_pipe[COLUMNS];

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_valid <= '0;
      aw_out_valid <= '0;
      ar_credit_out <= '0;
      aw_credit_out <= '0;
      w_release_out <= '0;
      w_east_valid <= 1'b0;
      r_out_valid <= 1'b0;
      b_out_valid <= 1'b0;
      mbist_out <= '0;
    end else begin
      ar_out_valid <= ar_in_valid;
      aw_out_valid <= aw_in_valid;
      ar_credit_out <= ar_credit_in;
      aw_credit_out <= aw_credit_in;
      w_release_out <= w_release_in;
      w_east_valid <= w_merge_valid;
      r_out_valid <= r_in_valid;
      b_out_valid <= b_in_valid;
      mbist_out <= mbist_in;
    end
  end

  // REQUEST DATA
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                     ar_clk;
    logic                     aw_clk;
    logic [REQUEST_WIDTH-1:0] ar_data;
    logic [REQUEST_WIDTH-1:0] aw_data;

    clock_gate u_ar_gate (
      .clk       (clk),
      .enable    (ar_in_valid[s]),
      .test_mode (test_mode),
      .gated_clk (ar_clk)
    );

    clock_gate u_aw_gate (
      .clk       (clk),
      .enable    (aw_in_valid[s]),
      .test_mode (test_mode),
      .gated_clk (aw_clk)
    );

    always_ff @(posedge ar_clk) begin
      ar_data <= ar_in_data[s];
    end

    always_ff @(posedge aw_clk) begin
      aw_data <= aw_in_data[s];
    end

    assign ar_out_data[s] = ar_data;
    assign aw_out_data[s] = aw_data;
  end

  // W BUS
  // The bus is OR-merged, so its data must be zero whenever it is not valid: the
  // register is reset and reloads the all-zero idle bus in the cycle after a beat.
  assign w_merge_valid = w_west_valid | (|w_column_valid);
  assign w_merge_data = w_west_data | w_column_data[0] | w_column_data[1];

  clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_merge_valid | w_east_valid | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (!rst_n) begin
      w_east_data <= '0;
    end else begin
      w_east_data <= w_merge_data;
    end
  end

  // RETURN DATA
  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_in_valid),
    .test_mode (test_mode),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_out_data <= r_in_data;
  end

  always_ff @(posedge clk) begin
    b_out_data <= b_in_data;
  end

endmodule
