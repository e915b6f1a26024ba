// Simulation model of the ASAP7 64x64 two-port register file.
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
