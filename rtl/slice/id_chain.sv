// Orders the open entries of a table by issue within each ID.
module id_chain #(
  parameter int ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // new entry, youngest of its ID
  input  logic                    alloc_valid,
  input  logic [ENTRIES-1:0]      alloc_select,   // one-hot, a closed entry
  input  logic [5:0]              alloc_id,
  // oldest open entry of an ID
  input  logic [5:0]              lookup_id,
  output logic [ENTRIES-1:0]      lookup_match,   // one-hot, zero when no entry of the ID is open
  input  logic                    close,          // the matched entry leaves the chain
  output logic [ENTRIES-1:0]      successor,      // next open entry of the matched entry's ID
  // entry state
  output logic [ENTRIES-1:0]      open,
  output logic [ENTRIES-1:0][5:0] entry_id
);

  logic [ENTRIES-1:0]              head;
  logic [ENTRIES-1:0]              tail;
  logic [ENTRIES-1:0][ENTRIES-1:0] next;   // one-hot link to the next entry of the same ID
  logic [ENTRIES-1:0]              tail_match;
  logic [ENTRIES-1:0]              close_select;
  logic                            predecessor_found;
  logic                            predecessor_closing;

  // MATCHING
  always_comb begin
    successor = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_match[i] = open[i] && head[i] && (entry_id[i] == lookup_id);
      tail_match[i] = alloc_valid && open[i] && tail[i] && (entry_id[i] == alloc_id);
      if (lookup_match[i] && !tail[i]) begin
        successor = successor | next[i];
      end
    end
  end

  assign close_select = close ? lookup_match : '0;
  assign predecessor_found = tail_match != '0;
  assign predecessor_closing = (tail_match & close_select) != '0;

  // ENTRIES
  // A new entry is the head of its ID when no open entry has the ID, or
  // when the only one is closing in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_valid && alloc_select[i]) begin
          open[i] <= 1'b1;
          head[i] <= !predecessor_found || predecessor_closing;
          tail[i] <= 1'b1;
        end else begin
          if (close_select[i]) begin
            open[i] <= 1'b0;
          end
          if (tail_match[i]) begin
            tail[i] <= 1'b0;
          end
          if (close && successor[i]) begin
            head[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_valid && alloc_select[i]) begin
        entry_id[i] <= alloc_id;
      end
      if (tail_match[i]) begin
        next[i] <= alloc_select;
      end
    end
  end

endmodule
