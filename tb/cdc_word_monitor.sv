`timescale 1ns / 1ps

module cdc_word_monitor
  import lightship_axi_tb_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             request,
  input  logic             request_meta,    // first stage of the destination's request synchronizer
  input  logic             request_sync,
  input  logic             acknowledge,
  input  logic [WIDTH-1:0] held_word
);

  initial cdc_monitors++;

  // RESET STATE
  // Nothing is judged until both sides have been reset, since the
  // synchronizers start in any state.
  logic source_reset_seen = 1'b0;
  logic destination_reset_seen = 1'b0;

  always @(posedge dst_clk) begin
    if (dst_rst_n === 1'b0)
      destination_reset_seen = 1'b1;
  end

  // HELD WORD
  // A capture may be pending from the source edge where request rises until
  // request is low and both synchronizer stages and the acknowledge are back
  // at 0. Every flop involved is sampled just ahead of a source edge, so a
  // word that changed at the previous edge is judged against the state that
  // edge saw.
  logic             armed = 1'b0;
  logic [3:0]       state_before = 4'b0000;    // request, the two stages and the acknowledge
  logic [WIDTH-1:0] word_before;
  logic             source_reset_before = 1'b1;
  logic             first_change = 1'b0;    // no change yet since the last source reset

  always @(posedge src_clk) begin
    logic [3:0] state;
    state = {request, request_meta, request_sync, acknowledge};

    if (armed) begin
      if (held_word !== word_before) begin
        cdc_word_changes++;
        if (first_change)
          cdc_changes_after_reset++;
        first_change = 1'b0;
        a_held_word_stable: assert (state_before === 4'b0000)
          else fail($sformatf("%m: held_word changed from %h to %h with a capture pending (request, request_sync stages and acknowledge %b)",
                              word_before, held_word, state_before));
      end
      if (src_rst_n === 1'b0 && source_reset_before) begin
        cdc_source_resets++;
        if (state !== 4'b0000)
          cdc_pending_resets++;
        first_change = 1'b1;
      end
    end

    word_before = held_word;
    state_before = state;
    source_reset_before = (src_rst_n !== 1'b0);
    if (src_rst_n === 1'b0)
      source_reset_seen = 1'b1;
    armed = source_reset_seen && destination_reset_seen;
  end

endmodule

bind cdc_word cdc_word_monitor #(
  .WIDTH (WIDTH)
) u_monitor (
  .src_clk      (src_clk),
  .src_rst_n    (src_rst_n),
  .dst_clk      (dst_clk),
  .dst_rst_n    (dst_rst_n),
  .request      (request),
  .request_meta (u_request_sync.meta),
  .request_sync (request_sync),
  .acknowledge  (acknowledge),
  .held_word    (held_word)
);
