// Register file model with one stuck cell in the macro that +stuck_macro names.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // STUCK CELL
  // +stuck_macro names the instance without escapes, so that the path reads
  // alike in every simulator (bist_gate_tb.dut.u_slice5.u_collar2.u_sram.u_macro).
  bit stuck = 1'b0;
  int stuck_word;
  int stuck_bit;
  int stuck_value;

  function automatic string plain_path(string path);
    string plain = "";
    foreach (path[index]) begin
      if (path[index] != "\\" && path[index] != " ") plain = {plain, string'(path[index])};
    end
    return plain;
  endfunction

  initial begin
    string target;
    if ($value$plusargs("stuck_macro=%s", target) && plain_path($sformatf("%m")) == target) begin
      if (!$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_bit=%d", stuck_bit) ||
          !$value$plusargs("stuck_value=%d", stuck_value)) begin
        $fatal(1, "+stuck_macro needs +stuck_word, +stuck_bit and +stuck_value");
      end
      stuck = 1'b1;
      $display("stuck cell: %s word %0d bit %0d reads %0d", target, stuck_word, stuck_bit, stuck_value);
    end
  end

  // READ PORT
  // A read of the word being written in the same cycle returns X, because
  // the macro gives no defined result for that case.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
        a_one_port_per_address: assert (1'b0)
          else $error("fakeregfile_64x64: read and write of address %0d in one cycle", raddr_in);
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
        if (stuck && raddr_in == 6'(stuck_word)) rdata_out[stuck_bit] <= stuck_value[0];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // WRITE PORT
  // An unknown enable or address corrupts every bit that it could have written.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index] === 1'b1) begin
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end else if (wmask_in[bit_index] !== 1'b0) begin
          mem[waddr_in][bit_index] <= 1'bx;
        end
      end
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        if (waddr_in === word[5:0] || $isunknown(waddr_in)) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (wmask_in[bit_index] !== 1'b0) begin
              mem[word][bit_index] <= 1'bx;
            end
          end
        end
      end
    end
  end

endmodule
