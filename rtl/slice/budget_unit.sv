// Per-period budget of accepted read and write bursts for one slave port.
module budget_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        regulation_enable,
  input  logic [15:0] period,
  input  logic [15:0] read_budget,
  input  logic [15:0] write_budget,
  input  logic        config_load,
  input  logic        ar_accept,
  input  logic        aw_accept,
  output logic        ar_allow,
  output logic        aw_allow
);

  logic [15:0] period_timer;   // cycles left in the period, minus one
  logic [15:0] read_left;
  logic [15:0] write_left;
  logic        restart;
  logic        read_take;
  logic        write_take;

  // PERIOD TIMER
  // Loading period - 1 gives 65,536 cycles for a period of 0.
  assign restart = config_load || (period_timer == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_timer <= 16'd0;
    end else if (restart) begin
      period_timer <= period - 16'd1;
    end else begin
      period_timer <= period_timer - 16'd1;
    end
  end

  // REMAINING BUDGET
  // The allow flags are computed from the next remaining count, so an accept
  // in this cycle already closes the port in the next one.
  assign read_take = ar_accept && (read_left != 16'd0);
  assign write_take = aw_accept && (write_left != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_left <= 16'd0;
      write_left <= 16'd0;
      ar_allow <= 1'b1;
      aw_allow <= 1'b1;
    end else if (restart) begin
      read_left <= read_budget;
      write_left <= write_budget;
      ar_allow <= !regulation_enable || (read_budget != 16'd0);
      aw_allow <= !regulation_enable || (write_budget != 16'd0);
    end else begin
      if (read_take) begin
        read_left <= read_left - 16'd1;
      end
      if (write_take) begin
        write_left <= write_left - 16'd1;
      end
      ar_allow <= !regulation_enable || (read_take ? (read_left != 16'd1) : (read_left != 16'd0));
      aw_allow <= !regulation_enable || (write_take ? (write_left != 16'd1) : (write_left != 16'd0));
    end
  end

  // ASSERTIONS
  a_read_allowed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ar_accept && regulation_enable |-> ar_allow);
  a_write_allowed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) aw_accept && regulation_enable |-> aw_allow);

endmodule
