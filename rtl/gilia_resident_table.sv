// Resident table of the scheduler.
// Each of the 32 places of the fail store is taken when ingest opens a die in
// it and holds that die's number from its close until the die's last result
// word has left. The lowest free place is offered to ingest from a register,
// computed for both outcomes of this cycle's allocate so that allocate only
// steers a final multiplexer.
module gilia_resident_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       allocate,
  output logic       free_valid,
  output logic [4:0] free_resident,

  input  logic       close_valid,
  input  logic [7:0] close_die,
  input  logic [4:0] close_resident,

  input  logic [7:0] check_die,
  output logic       check_resident,

  input  logic       report_valid,
  input  logic [7:0] report_die,

  output logic       resident_any,
  output logic       release_busy
);

  logic [31:0]      taken;
  logic [31:0]      closed;
  logic [31:0][7:0] table_die;
  logic             report_pending;
  logic [7:0]       report_die_held;
  logic [31:0]      release_mask;
  logic [31:0]      check_match;
  logic [31:0]      report_match;
  logic [31:0]      taken_kept;
  logic [31:0]      allocated;
  logic [31:0]      taken_next;
  logic [5:0]       first_free;
  logic [5:0]       second_free;
  logic             die_clk;
  logic             place_enable;
  logic             place_clk;

  function automatic logic [5:0] lowest_free(input logic [31:0] used);
    lowest_free = '0;
    for (int i = 31; i >= 0; i--) begin
      if (!used[i]) begin
        lowest_free = {1'b1, 5'(i)};
      end
    end
  endfunction

  // residency check
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      check_match[i]  = closed[i] & (table_die[i] == check_die);
      report_match[i] = closed[i] & (table_die[i] == report_die_held);
    end
  end

  assign check_resident = |check_match;

  // clock gates
  // The die numbers change only at a close, and the places only at an
  // allocation, a close or a release, while the scheduler's own clock runs
  // whenever a die is resident.
  assign place_enable = allocate | close_valid | report_valid | report_pending | (|release_mask);

  gilia_clock_gate u_die_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (test_enable),
    .gated_clk   (die_clk)
  );

  gilia_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_enable),
    .test_enable (test_enable),
    .gated_clk   (place_clk)
  );

  // release after the last word
  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending  <= 1'b0;
      report_die_held <= '0;
    end else begin
      report_pending  <= report_valid;
      report_die_held <= report_die;
    end
  end

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_mask <= '0;
    end else begin
      release_mask <= report_pending ? report_match : 32'd0;
    end
  end

  // places
  assign taken_kept  = taken & ~release_mask;
  assign allocated   = 32'd1 << free_resident;
  assign first_free  = lowest_free(taken_kept);
  assign second_free = lowest_free(taken_kept | allocated);
  assign taken_next  = allocate ? (taken_kept | allocated) : taken_kept;

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken         <= '0;
      free_valid    <= 1'b1;
      free_resident <= '0;
    end else begin
      taken         <= taken_next;
      free_valid    <= allocate ? second_free[5] : first_free[5];
      free_resident <= allocate ? second_free[4:0] : first_free[4:0];
    end
  end

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (close_valid && close_resident == 5'(i)) begin
          closed[i] <= 1'b1;
        end else if (release_mask[i]) begin
          closed[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge die_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_die <= '0;
    end else if (close_valid) begin
      table_die[close_resident] <= close_die;
    end
  end

  assign resident_any = |taken;
  assign release_busy = report_pending | (|release_mask);

  // ingest opens a die only in a free place and closes it in a taken one
  allocate_free : assert property (@(posedge clk)
    allocate |-> free_valid);

  close_taken : assert property (@(posedge clk)
    close_valid |-> (taken[close_resident] && !closed[close_resident]));

endmodule
