// One byte stage of the configuration ring with frame decoding for its node.
module ring_stage (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [3:0]  node_number,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  // register access
  output logic [7:0]  address,         // held from byte 1 of the frame
  input  logic [15:0] read_value,      // register at address
  output logic        write_strobe,
  output logic [15:0] write_data
);

  logic [1:0] byte_index;
  logic [7:0] command;
  logic [7:0] data_low;
  logic [7:0] read_high;
  logic       addressed;
  logic       read_frame;

  // FRAME DECODE
  assign addressed = (command[6:4] == 3'd0) && (command[3:0] == node_number);
  assign read_frame = addressed && !command[7];
  assign write_strobe = in_valid && (byte_index == 2'd3) && addressed && command[7];
  assign write_data = {in_data, data_low};

  // BYTE COUNTER
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      byte_index <= 2'd0;
    end else if (in_valid) begin
      byte_index <= byte_index + 2'd1;
    end else begin
      byte_index <= 2'd0;
    end
  end

  // FRAME FIELDS
  always_ff @(posedge cfg_clk) begin
    if (in_valid && byte_index == 2'd0) begin
      command <= in_data;
    end
    if (in_valid && byte_index == 2'd1) begin
      address <= in_data;
    end
    if (in_valid && byte_index == 2'd2) begin
      data_low <= in_data;
      read_high <= read_value[15:8];
    end
  end

  // STAGE REGISTER
  // Both read bytes come from one sample of the register, so a status
  // update between bytes 2 and 3 cannot tear the value.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= in_valid;
      if (in_valid && read_frame && byte_index == 2'd2) begin
        out_data <= read_value[7:0];
      end else if (in_valid && read_frame && byte_index == 2'd3) begin
        out_data <= read_high;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
