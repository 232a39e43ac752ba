// Scheduler state of one slot.
// It tells the scheduler whether the slot is free and whether its next run is
// the resume of its oldest saved search or a new die, and counts down the
// budget of the run in progress. Up to three preempted searches are kept in
// save order, each with its frame and the number of dies finished on the
// slot since it was saved.
module gilia_slot_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        slot_enable,
  input  logic        queue_empty,

  // choice of the next run
  output logic        available,
  output logic        resume_wanted,
  output logic [7:0]  oldest_die,
  output logic [2:0]  oldest_frame,
  output logic [2:0]  new_frame,
  input  logic        assign_valid,
  input  logic        assign_resume,

  // run
  input  logic        launch,
  input  logic [7:0]  launch_die,
  input  logic [2:0]  launch_frame,
  input  logic        launch_limited,
  input  logic [11:0] launch_periods,
  input  logic [7:0]  launch_reload,
  output logic        preempt,

  // slot status
  input  logic        busy,
  input  logic        done_valid,
  input  logic        done_saved,

  // context save after a preemption
  output logic        save_pending,
  output logic [7:0]  running_die,
  output logic [2:0]  running_frame,
  input  logic        save_done
);

  logic             assigned;
  logic             running;
  logic             limited;
  logic             preempt_sent;
  logic [5:0]       periods_high;
  logic [5:0]       periods_low;
  logic [7:0]       cycles_left;
  logic [7:0]       reload;
  logic             reload_zero;
  logic             high_zero;
  logic             low_zero;
  logic             cycles_zero;
  logic             budget_passed;

  logic [2:0]       saved_valid;
  logic [2:0][7:0]  saved_die;
  logic [2:0][2:0]  saved_frame;
  logic [2:0][2:0]  saved_finishes;
  logic             finished;
  logic             saved;
  logic             free;
  logic             new_wanted;
  logic [3:0]       frame_used;
  logic [2:0]       append_at;
  logic             run_enable;
  logic             run_clk;
  logic             list_enable;
  logic             list_clk;

  assign finished = done_valid & assigned & ~done_saved;
  assign saved    = done_valid & assigned & done_saved;

  // clock gates
  // Every register holds while the slot has no run, no save to finish and
  // no preemption to lower, so a slot without work takes no clock. The list
  // of saved searches changes only at a resume, a save or a finish.
  assign run_enable  = assign_valid | assigned | save_pending | preempt;
  assign list_enable = (assign_valid & assign_resume) | saved | finished;

  gilia_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  gilia_clock_gate u_list_gate (
    .clk         (run_clk),
    .enable      (list_enable),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  // choice of the next run
  // A slot is free from the edge after its done. Its busy is left out here,
  // since the start follows the choice by several cycles.
  assign free          = ~assigned & ~save_pending;
  assign resume_wanted = saved_valid[0]
                       & (saved_valid[2] | queue_empty | (saved_finishes[0] >= 3'd4) | ~slot_enable);
  assign new_wanted    = ~resume_wanted & ~queue_empty & slot_enable;
  assign available     = free & (resume_wanted | new_wanted);
  assign oldest_die    = saved_die[0];
  assign oldest_frame  = saved_frame[0];

  always_comb begin
    frame_used = '0;
    for (int e = 0; e < 3; e++) begin
      if (saved_valid[e] && saved_frame[e][2] == 1'b0) begin
        frame_used[saved_frame[e][1:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    new_frame = 3'd0;
    for (int f = 3; f >= 0; f--) begin
      if (!frame_used[f]) begin
        new_frame = 3'(f);
      end
    end
  end

  // run state
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      assigned <= 1'b0;
      running  <= 1'b0;
    end else if (assign_valid) begin
      assigned <= 1'b1;
    end else if (launch) begin
      running  <= 1'b1;
    end else if (done_valid) begin
      assigned <= 1'b0;
      running  <= 1'b0;
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_die   <= '0;
      running_frame <= '0;
    end else if (launch) begin
      running_die   <= launch_die;
      running_frame <= launch_frame;
    end
  end

  // budget
  // The budget is counted as a number of periods of reload + 1 cycles each,
  // so the cycles left are {periods_high, periods_low} x (reload + 1) +
  // cycles_left. A run starts at the end of a period, and the budget has
  // passed once every count is zero. The period count is split in two
  // halves, so that no borrow runs over more than eight bits, and each count
  // keeps a flag of being zero, so that the choice of the next step waits
  // for no comparison.
  assign budget_passed = running & limited & ~preempt_sent & cycles_zero & low_zero & high_zero;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      limited      <= 1'b0;
      periods_high <= '0;
      periods_low  <= '0;
      cycles_left  <= '0;
      reload       <= '0;
      high_zero    <= 1'b1;
      low_zero     <= 1'b1;
      cycles_zero  <= 1'b1;
      reload_zero  <= 1'b1;
    end else if (launch) begin
      limited      <= launch_limited;
      periods_high <= launch_periods[11:6];
      periods_low  <= launch_periods[5:0];
      cycles_left  <= '0;
      reload       <= launch_reload;
      high_zero    <= launch_periods[11:6] == 6'd0;
      low_zero     <= launch_periods[5:0] == 6'd0;
      cycles_zero  <= 1'b1;
      reload_zero  <= launch_reload == 8'd0;
    end else if (running && !cycles_zero) begin
      cycles_left <= cycles_left - 8'd1;
      cycles_zero <= cycles_left == 8'd1;
    end else if (running && !low_zero) begin
      periods_low <= periods_low - 6'd1;
      low_zero    <= periods_low == 6'd1;
      cycles_left <= reload;
      cycles_zero <= reload_zero;
    end else if (running && !high_zero) begin
      periods_high <= periods_high - 6'd1;
      high_zero    <= periods_high == 6'd1;
      periods_low  <= 6'h3f;
      low_zero     <= 1'b0;
      cycles_left  <= reload;
      cycles_zero  <= reload_zero;
    end
  end

  // preempt only a slot that is busy and not finishing in this cycle
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt      <= 1'b0;
      preempt_sent <= 1'b0;
    end else if (launch) begin
      preempt      <= 1'b0;
      preempt_sent <= 1'b0;
    end else if (budget_passed && busy && !done_valid) begin
      preempt      <= 1'b1;
      preempt_sent <= 1'b1;
    end else begin
      preempt      <= 1'b0;
    end
  end

  // saved searches, oldest first
  assign append_at = saved_valid ^ {saved_valid[1:0], 1'b1};

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_valid    <= '0;
      saved_die      <= '0;
      saved_frame    <= '0;
      saved_finishes <= '0;
    end else if (assign_valid && assign_resume) begin
      saved_valid    <= {1'b0, saved_valid[2:1]};
      saved_die      <= {8'd0, saved_die[2:1]};
      saved_frame    <= {3'd0, saved_frame[2:1]};
      saved_finishes <= {3'd0, saved_finishes[2:1]};
    end else if (saved) begin
      for (int e = 0; e < 3; e++) begin
        if (append_at[e]) begin
          saved_valid[e]    <= 1'b1;
          saved_die[e]      <= running_die;
          saved_frame[e]    <= running_frame;
          saved_finishes[e] <= 3'd0;
        end
      end
    end else if (finished) begin
      for (int e = 0; e < 3; e++) begin
        if (saved_valid[e] && saved_finishes[e] != 3'd4) begin
          saved_finishes[e] <= saved_finishes[e] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      save_pending <= 1'b0;
    end else if (saved) begin
      save_pending <= 1'b1;
    end else if (save_done) begin
      save_pending <= 1'b0;
    end
  end

  // the zero flags follow their counts
  zero_flags : assert property (@(posedge clk)
    cycles_zero == (cycles_left == 8'd0) && low_zero == (periods_low == 6'd0)
      && high_zero == (periods_high == 6'd0) && reload_zero == (reload == 8'd0));

  // a slot never holds more than three saved searches
  saved_limit : assert property (@(posedge clk)
    saved |-> !saved_valid[2]);

  // starts and ends of runs arrive in order
  done_after_start : assert property (@(posedge clk)
    done_valid |-> running);

  assign_when_free : assert property (@(posedge clk)
    assign_valid |-> (free && (!assign_resume || saved_valid[0])));

endmodule
