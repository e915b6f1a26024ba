// Checker bound to every register file model that its enables stay low in test mode.
module scan_macro_check (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  int read_clocks;
  int write_clocks;

  initial scan_check_pkg::macros++;

  always @(posedge rclk) begin
    read_clocks++;
    scan_check_pkg::macro_clocks++;
    if (ren_in !== 1'b0) begin
      scan_check_pkg::macro_faults++;
      $error("%m: read enable is %b during shift", ren_in);
    end
  end

  always @(posedge wclk) begin
    write_clocks++;
    scan_check_pkg::macro_clocks++;
    if (wen_in !== 1'b0) begin
      scan_check_pkg::macro_faults++;
      $error("%m: write enable is %b during shift", wen_in);
    end
  end

endmodule
