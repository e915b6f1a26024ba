// Read subbursts in flight, matched to R beats to rebuild the burst's RLAST.
module read_table #(
  parameter int OUTSTANDING = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  // issue
  output logic       entry_free,
  input  logic       alloc_valid,
  input  logic [5:0] alloc_id,
  input  logic       alloc_final,
  // R beats from the spine
  input  logic       beat_valid,
  input  logic [5:0] beat_id,
  input  logic       beat_last,
  output logic       burst_last
);

  logic [OUTSTANDING-1:0]      open;
  logic [OUTSTANDING-1:0]      alloc_select;
  logic [OUTSTANDING-1:0]      lookup_match;
  logic [OUTSTANDING-1:0]      final_subburst;

  // FREE ENTRY
  assign alloc_select = ~open & (open + OUTSTANDING'(1));
  assign entry_free = open != '1;

  // ORDER PER ID
  // The NoC keeps same-ID order, so a beat belongs to the oldest open entry
  // of its ID, and the last beat of a subburst frees that entry.
  id_chain #(
    .ENTRIES (OUTSTANDING)
  ) u_chain (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_select (alloc_select),
    .alloc_id     (alloc_id),
    .lookup_id    (beat_id),
    .lookup_match (lookup_match),
    .close        (beat_valid && beat_last),
    .successor    (),
    .open         (open),
    .entry_id     ()
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (alloc_valid && alloc_select[i]) begin
        final_subburst[i] <= alloc_final;
      end
    end
  end

  // R SIDEBAND
  assign burst_last = beat_last && ((lookup_match & final_subburst) != '0);

endmodule
