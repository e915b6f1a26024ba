// BIST collar around one 64x64 register file macro.
module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        test_mode,
  input  logic        func_wen,
  input  logic [5:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [5:0]  func_raddr,
  output logic [63:0] func_rdata,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic [5:0]  mbist_addr,
  input  logic [1:0]  mbist_pattern,
  input  logic        mbist_clear,
  input  logic        mbist_finish,
  output logic        bist_fail,
  output logic        bist_done
);

  // COMMAND REGISTER
  // Even and odd bits of a pattern word are each one value, so two flops
  // hold the whole write and expected word.
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic        bist_even;
  logic        bist_odd;
  logic        bist_clear;
  logic        bist_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_clear <= 1'b0;
      bist_finish <= 1'b0;
    end else begin
      bist_wen <= mbist_en && mbist_valid && mbist_write;
      bist_ren <= mbist_en && mbist_valid && !mbist_write;
      bist_clear <= mbist_en && mbist_clear;
      bist_finish <= mbist_en && mbist_finish;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= mbist_addr;
    bist_even <= (mbist_pattern[1] && mbist_addr[0]) ^ mbist_pattern[0];
    bist_odd <= (mbist_pattern[1] && !mbist_addr[0]) ^ mbist_pattern[0];
  end

  // MACRO INPUT MUX
  // Scan shift loads random values into the flops behind the enables, so
  // test_mode holds both enables low.
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;

  assign macro_wen = !test_mode && (mbist_en ? bist_wen : func_wen);
  assign macro_ren = !test_mode && (mbist_en ? bist_ren : func_ren);
  assign macro_waddr = mbist_en ? bist_addr : func_waddr;
  assign macro_raddr = mbist_en ? bist_addr : func_raddr;
  assign macro_wdata = mbist_en ? {32{bist_odd, bist_even}} : func_wdata;

  sram_2p_64x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .wen       (macro_wen),
    .waddr     (macro_waddr),
    .wdata     (macro_wdata),
    .ren       (macro_ren),
    .raddr     (macro_raddr),
    .rdata     (macro_rdata)
  );

  assign func_rdata = macro_rdata;

  // READ PIPELINE
  // The macro output goes into a register and is compared a cycle later,
  // so the comparator is never on the macro read path. The finish flag runs
  // through the same stages, so done follows every compare issued before it.
  logic        read_issued;
  logic        read_captured;
  logic        finish_issued;
  logic        finish_captured;
  logic        expected_even_issued;
  logic        expected_odd_issued;
  logic        expected_even;
  logic        expected_odd;
  logic [63:0] read_data;
  logic        mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_captured <= 1'b0;
      finish_issued <= 1'b0;
      finish_captured <= 1'b0;
    end else begin
      read_issued <= bist_ren && !test_mode;
      read_captured <= read_issued;
      finish_issued <= bist_finish;
      finish_captured <= finish_issued;
    end
  end

  always_ff @(posedge clk) begin
    expected_even_issued <= bist_even;
    expected_odd_issued <= bist_odd;
    expected_even <= expected_even_issued;
    expected_odd <= expected_odd_issued;
    read_data <= macro_rdata;
  end

  assign mismatch = read_data != {32{expected_odd, expected_even}};

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      if (read_captured && mismatch) begin
        bist_fail <= 1'b1;
      end
      if (finish_captured) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
