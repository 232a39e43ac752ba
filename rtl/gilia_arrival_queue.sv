// Arrival-order queue of closed dies waiting for a first start
module gilia_arrival_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       push,
  input  logic [7:0] push_die,
  input  logic       pop,
  output logic [7:0] head_die,
  output logic       empty
);

  logic [31:0][7:0] queue_die;
  logic [4:0]       read_pointer;
  logic [4:0]       write_pointer;
  logic [5:0]       count;
  logic             die_clk;

  // The stored numbers change only at a push, so they take the clock only then.
  gilia_clock_gate u_die_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (die_clk)
  );

  always_ff @(posedge die_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_die <= '0;
    end else if (push) begin
      queue_die[write_pointer] <= push_die;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  // empty has a flop of its own, since the scheduler's choice of the next
  // start begins there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else if (push && !pop) begin
      count <= count + 6'd1;
      empty <= 1'b0;
    end else if (pop && !push) begin
      count <= count - 6'd1;
      empty <= count == 6'd1;
    end
  end

  assign head_die = queue_die[read_pointer];

  // at most 32 dies are resident
  no_overflow : assert property (@(posedge clk)
    push |-> (count != 6'd32 || pop));

  no_underflow : assert property (@(posedge clk)
    pop |-> !empty);

  empty_count : assert property (@(posedge clk)
    empty == (count == 6'd0));

endmodule
