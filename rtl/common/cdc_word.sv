// Held-word crossing between two clock domains with a four-phase request and acknowledge.
module cdc_word #(
  parameter int WIDTH = 16
) (
  // source domain
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,       // taken only while src_ready is high
  input  logic [WIDTH-1:0] src_word,
  output logic             src_ready,
  output logic             src_done,       // acknowledge seen, the word has been taken
  // destination domain
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,      // one cycle, together with the new dst_word
  output logic [WIDTH-1:0] dst_word
);

  logic [WIDTH-1:0] held_word;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             capture;
  logic             ping;
  logic             ping_sync;
  logic             echo;
  logic             echo_sync;
  logic [1:0]       settle_count;   // round trips still to make after a source reset
  logic [1:0]       settled;

  // SOURCE SIDE
  // The acknowledge and echo synchronizers have no reset, so after a source
  // reset they still show the destination's own state.
  sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A source reset drops the request while the destination may still capture
  // the held word, up to three of its edges later. No word is loaded until
  // the ping has made two round trips through the destination after the
  // reset, at least six of its edges, and the acknowledge has had two source
  // edges to settle. The ping rests low, so its first toggle passes at once
  // and is not counted. A handshake, not a count of cycles or sampled toggles,
  // holds for any ratio of the two clocks.
  sync_2ff u_echo_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (echo),
    .q     (echo_sync)
  );

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      ping <= 1'b0;
      settle_count <= 2'd2;
      settled <= 2'b00;
    end else begin
      if (settle_count != 2'd0 && echo_sync == ping) begin
        ping <= !ping;
        settle_count <= settle_count - 2'd1;
      end
      settled <= {settled[0], settle_count == 2'd0 && echo_sync == ping};
    end
  end

  assign src_ready = !request && !acknowledge_sync && settled[1];
  assign src_done = request && acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_send && src_ready) begin
      request <= 1'b1;
    end else if (src_done) begin
      request <= 1'b0;
    end
  end

  // Held word stays stable from the request until the acknowledge returns
  always_ff @(posedge src_clk) begin
    if (src_send && src_ready) begin
      held_word <= src_word;
    end
  end

  // DESTINATION SIDE
  sync_2ff u_ping_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (ping),
    .q     (ping_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      echo <= 1'b0;
    end else begin
      echo <= ping_sync;
    end
  end

  sync_2ff u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      dst_valid <= capture;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_word <= held_word;
    end
  end

endmodule
