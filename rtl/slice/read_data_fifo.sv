// 64-beat read data buffer with space reserved per subburst and a four-entry output stage.
module read_data_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // beats from the spine input register, which drives the macro write port
  input  logic         in_valid,
  input  logic [5:0]   in_id,
  input  logic [1:0]   in_resp,
  input  logic         in_last,
  // space reserved by AR subbursts
  output logic [6:0]   space,
  input  logic         reserve_valid,
  input  logic [3:0]   reserve_len,
  // macro pair, bits 63:0 and 127:64
  output logic [5:0]   macro_waddr,
  output logic         macro_ren,
  output logic [5:0]   macro_raddr,
  input  logic [127:0] macro_rdata,
  // head of the output stage
  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_id,
  output logic [127:0] out_data,
  output logic [1:0]   out_resp,
  output logic         out_last
);

  localparam int STAGE = 4;

  // WRITE SIDE
  // The write pointer is the macro write address. A beat can be read in
  // the cycle after its write because the read reaches the macro one edge
  // later.
  logic [5:0] write_pointer;

  assign macro_waddr = write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(in_valid);
    end
  end

  // SIDEBAND ROWS
  logic [8:0] side_row [64];

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic       row_clk;
    logic [8:0] row_side;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (in_valid && (write_pointer == 6'(row))),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_side <= {in_id, in_resp, in_last};
    end

    assign side_row[row] = row_side;
  end

  // READ ISSUE
  // Reads are issued against the free entries of the output stage,
  // counting reads in flight. The slave port's take is registered, and the
  // entry it freed is used in the cycle the registered take is seen, so a
  // slot turns round in four cycles and four entries carry one beat a cycle.
  logic [6:0] stored;
  logic [2:0] stage_free;
  logic       issue;
  logic [5:0] read_pointer;
  logic       pop;
  logic       pop_delayed;

  assign issue = ((stored != 7'd0) || in_valid) && ((stage_free != 3'd0) || pop_delayed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      stage_free <= 3'(STAGE);
      read_pointer <= '0;
      macro_ren <= 1'b0;
      pop_delayed <= 1'b0;
    end else begin
      stored <= stored + 7'(in_valid) - 7'(issue);
      stage_free <= stage_free - 3'(issue) + 3'(pop_delayed);
      read_pointer <= read_pointer + 6'(issue);
      macro_ren <= issue;
      pop_delayed <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      macro_raddr <= read_pointer;
    end
  end

  // RESERVATION
  logic data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 7'd64;
    end else begin
      space <= space + 7'(data_valid) - (reserve_valid ? 7'(reserve_len) + 7'd1 : 7'd0);
    end
  end

  // OUTPUT STAGE
  logic [63:0]                data_select;    // one-hot row of the beat on the macro output
  logic [8:0]                 data_side;
  logic [1:0]                 stage_write;
  logic [1:0]                 stage_read;
  logic [STAGE-1:0]           stage_valid;
  logic [127:0]               stage_data [STAGE];
  logic [8:0]                 stage_side [STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      stage_write <= '0;
      stage_read <= '0;
      stage_valid <= '0;
    end else begin
      data_valid <= macro_ren;
      stage_write <= stage_write + 2'(data_valid);
      stage_read <= stage_read + 2'(pop);
      for (int i = 0; i < STAGE; i++) begin
        if (data_valid && (stage_write == 2'(i))) begin
          stage_valid[i] <= 1'b1;
        end else if (pop && (stage_read == 2'(i))) begin
          stage_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (macro_ren) begin
      data_select <= 64'd1 << macro_raddr;
    end
  end

  always_comb begin
    data_side = '0;
    for (int row = 0; row < 64; row++) begin
      if (data_select[row]) begin
        data_side = data_side | side_row[row];
      end
    end
  end

  for (genvar entry = 0; entry < STAGE; entry++) begin : g_stage
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [8:0]   entry_side;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (data_valid && (stage_write == 2'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= macro_rdata;
      entry_side <= data_side;
    end

    assign stage_data[entry] = entry_data;
    assign stage_side[entry] = entry_side;
  end

  assign out_valid = stage_valid[stage_read];
  assign pop = out_valid && out_ready;
  assign out_data = stage_data[stage_read];
  assign {out_id, out_resp, out_last} = stage_side[stage_read];

  // ASSERTIONS
  a_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reserve_valid |-> (space > 7'(reserve_len)));

  a_no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> (stored < 7'd64));

  a_stage_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    data_valid |-> !stage_valid[stage_write]);

endmodule
