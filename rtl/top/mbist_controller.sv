// March C- memory BIST controller broadcasting to every macro collar.
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [15:0] run_cycles,
  output logic        mbist_valid,
  output logic        mbist_write,
  output logic [5:0]  mbist_addr,
  output logic [1:0]  mbist_pattern,
  output logic        mbist_clear,
  output logic        mbist_finish
);

  // March elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0.
  // Each runs over 64 words, first with a solid and then with a
  // checkerboard background.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The command bus passes the top's stations, the slice input register and
  // the collar pipeline before a compare is made. Eight idle cycles cover
  // that path before finish is sent.
  localparam logic [3:0] TAIL_CYCLES = 4'd8;

  logic       issuing;
  logic       tail_active;
  logic [3:0] tail_count;
  logic [2:0] element;
  logic       second_op;
  logic [5:0] address;
  logic       checkerboard;
  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       op_data;
  logic       element_end;
  logic       word_end;
  logic [2:0] next_element;

  // OPERATION DECODE
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (two_ops && second_op);
  assign op_data = two_ops && (second_op ^ (element == 3'd2 || element == 3'd4));
  assign word_end = !two_ops || second_op;
  assign element_end = word_end && (down ? (address == 6'd0) : (address == 6'd63));
  assign next_element = element + 3'd1;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      tail_active <= 1'b0;
      tail_count <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 6'd0;
      checkerboard <= 1'b0;
    end else if (start && mbist_en && !busy) begin
      issuing <= 1'b1;
      tail_active <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 6'd0;
      checkerboard <= 1'b0;
    end else if (issuing) begin
      second_op <= two_ops && !second_op;
      if (element_end) begin
        if (element != LAST_ELEMENT) begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? 6'd63 : 6'd0;
        end else if (!checkerboard) begin
          element <= 3'd0;
          address <= 6'd0;
          checkerboard <= 1'b1;
        end else begin
          issuing <= 1'b0;
          tail_active <= 1'b1;
          tail_count <= TAIL_CYCLES;
        end
      end else if (word_end) begin
        address <= down ? address - 6'd1 : address + 6'd1;
      end
    end else if (tail_active) begin
      tail_count <= tail_count - 4'd1;
      if (tail_count == 4'd1) begin
        tail_active <= 1'b0;
      end
    end
  end

  // COMMAND BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_valid <= 1'b0;
      mbist_write <= 1'b0;
      mbist_addr <= 6'd0;
      mbist_pattern <= 2'd0;
      mbist_clear <= 1'b0;
      mbist_finish <= 1'b0;
    end else begin
      mbist_valid <= issuing;
      mbist_write <= issuing && op_write;
      mbist_addr <= address;
      mbist_pattern <= {checkerboard, op_data};
      mbist_clear <= start && mbist_en && !busy;
      mbist_finish <= tail_active && (tail_count == 4'd1);
    end
  end

  // STATUS
  // run_cycles counts every cycle from the start to done, saturating.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      run_cycles <= 16'd0;
    end else if (start && mbist_en && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      run_cycles <= 16'd1;
    end else if (busy) begin
      if (run_cycles != 16'hffff) begin
        run_cycles <= run_cycles + 16'd1;
      end
      if (tail_active && tail_count == 4'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
