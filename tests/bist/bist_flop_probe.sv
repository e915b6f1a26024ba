// Probe bound into every flop, latch and clock gate cell that counts it when its state is unknown.
module bist_flop_probe (
  input logic state
);

  initial bist_gate_pkg::flops++;

  always @(bist_gate_pkg::census) begin
    if ($isunknown(state)) bist_gate_pkg::note_unknown($sformatf("%m"));
  end

endmodule
