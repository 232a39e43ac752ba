// Scheduler of the solver slots.
// Closed dies join the arrival queue and their context is written into the
// die-context table. One sequencer then serves, one at a time, the context
// saves of preempted searches and the starts of free slots: it reads the
// die's context, sends the start with the run's budget, and on a save writes
// the context back with the preemption count, slot and frame.
module gilia_scheduler #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // ingest
  input  logic                  close_valid,
  input  logic [7:0]            close_die,
  input  logic [4:0]            close_resident,
  input  logic [6:0]            close_count,
  input  logic [2:0]            close_status,
  input  logic [15:0]           close_estimate,
  output logic                  free_valid,
  output logic [4:0]            free_resident,
  input  logic                  allocate,
  input  logic [7:0]            check_die,
  output logic                  check_resident,

  // output stage
  input  logic                  report_valid,
  input  logic [7:0]            report_die,

  // settings
  input  logic [SLOTS-1:0]      slot_enable,
  input  logic [7:0]            budget_factor,

  // slots
  output logic [SLOTS-1:0]      start_valid,
  output logic                  start_resume,
  output logic [7:0]            start_die,
  output logic [4:0]            start_resident,
  output logic [6:0]            start_count,
  output logic [2:0]            start_status,
  output logic [2:0]            start_frame,
  output logic [SLOTS-1:0]      preempt,
  input  logic [SLOTS-1:0]      busy,
  input  logic [SLOTS-1:0]      done_valid,
  input  logic [SLOTS-1:0]      done_saved,

  output logic                  resident_any,
  output logic                  preempt_event,

  input  logic                  bist_active,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    START_CLAIM,
    START_READ,
    START_WAIT,
    START_ISSUE,
    SAVE_CLAIM,
    SAVE_READ,
    SAVE_WAIT,
    SAVE_WRITE
  } step_t;

  logic                  gated_clk;
  logic                  clock_enable;
  logic                  sequence_clk;
  logic                  sequence_enable;
  logic                  table_busy;
  logic                  release_busy;
  logic [SLOTS-1:0]      enable_held;

  step_t                 step;
  logic [3:0]            operation_slot;
  logic                  operation_resume;
  logic [7:0]            operation_die;
  logic [2:0]            operation_frame;

  logic                  queue_empty;
  logic [7:0]            queue_head;
  logic                  queue_pop;

  logic [SLOTS-1:0]      available;
  logic [SLOTS-1:0]      resume_wanted;
  logic [SLOTS-1:0][7:0] oldest_die;
  logic [SLOTS-1:0][2:0] oldest_frame;
  logic [SLOTS-1:0][2:0] new_frame;
  logic [SLOTS-1:0]      save_pending;
  logic [SLOTS-1:0][7:0] running_die;
  logic [SLOTS-1:0][2:0] running_frame;
  logic [SLOTS-1:0]      assign_valid;
  logic [SLOTS-1:0]      launch;
  logic [SLOTS-1:0]      save_done;

  logic [SLOTS-1:0]      start_grant;
  logic [SLOTS-1:0]      save_grant;
  logic [SLOTS-1:0]      save_claim;
  logic                  save_claiming;
  logic [SLOTS-1:0]      claim;
  logic [SLOTS-1:0]      claim_resume;
  logic                  claiming;
  logic                  claim_resumes;
  logic [3:0]            claim_slot;
  logic                  start_chosen;
  logic [7:0]            claim_die;
  logic [2:0]            claim_saved_frame;
  logic [2:0]            claim_new_frame;
  logic                  save_chosen;
  logic [3:0]            save_slot;
  logic [7:0]            save_die;
  logic [2:0]            save_frame;

  logic                  table_read;
  logic                  table_write;
  logic [7:0]            table_die;
  logic [4:0]            table_write_resident;
  logic [6:0]            table_write_count;
  logic [2:0]            table_write_status;
  logic [15:0]           table_write_estimate;
  logic [1:0]            table_write_preemptions;
  logic [3:0]            table_write_slot;
  logic [2:0]            table_write_frame;
  logic                  table_read_valid;
  logic [7:0]            table_read_die;
  logic [4:0]            table_read_resident;
  logic [6:0]            table_read_count;
  logic [2:0]            table_read_status;
  logic [15:0]           table_read_estimate;
  logic [1:0]            table_read_preemptions;
  logic [3:0]            table_read_slot;
  logic [2:0]            table_read_frame;
  logic [1:0]            preemptions_next;

  logic [9:0]            estimate_quarters;
  logic [11:0]           launch_periods;
  logic [7:0]            launch_reload;
  logic                  launch_limited;

  // unit clock gate
  assign clock_enable = allocate
                      | report_valid
                      | release_busy
                      | resident_any
                      | (|busy)
                      | (|done_valid)
                      | bist_active;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode | bist_active),
    .gated_clk   (gated_clk)
  );

  // sequencer clock gate
  // The unit clock runs while any slot is busy, for the trackers' budget
  // counts, and that is nearly always under load. The sequencer, the queue
  // and the context table's port change only while a save, a start or a
  // close is under way, so they take the clock only then. preempt_event and
  // the table's write flop are pulses that must see the edge that clears them.
  assign sequence_enable = (step != IDLE)
                         | save_chosen
                         | start_chosen
                         | close_valid
                         | table_busy
                         | preempt_event;

  gilia_clock_gate u_sequence_gate (
    .clk         (gated_clk),
    .enable      (sequence_enable),
    .test_enable (test_mode | bist_active),
    .gated_clk   (sequence_clk)
  );

  // settings
  // SLOT_ENABLE is taken into a register of our own, which keeps the long
  // wire from the register file off the choice of the next start.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_held <= '1;
    end else begin
      enable_held <= slot_enable;
    end
  end

  // resident table
  gilia_resident_table u_resident_table (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .test_enable    (test_mode | bist_active),
    .allocate       (allocate),
    .free_valid     (free_valid),
    .free_resident  (free_resident),
    .close_valid    (close_valid),
    .close_die      (close_die),
    .close_resident (close_resident),
    .check_die      (check_die),
    .check_resident (check_resident),
    .report_valid   (report_valid),
    .report_die     (report_die),
    .resident_any   (resident_any),
    .release_busy   (release_busy)
  );

  // arrival queue
  gilia_arrival_queue u_queue (
    .clk         (sequence_clk),
    .rst_n       (rst_n),
    .test_enable (test_mode | bist_active),
    .push        (close_valid),
    .push_die    (close_die),
    .pop         (queue_pop),
    .head_die    (queue_head),
    .empty       (queue_empty)
  );

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    gilia_slot_tracker u_tracker (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .test_enable    (test_mode | bist_active),
      .slot_enable    (enable_held[s]),
      .queue_empty    (queue_empty),
      .available      (available[s]),
      .resume_wanted  (resume_wanted[s]),
      .oldest_die     (oldest_die[s]),
      .oldest_frame   (oldest_frame[s]),
      .new_frame      (new_frame[s]),
      .assign_valid   (assign_valid[s]),
      .assign_resume  (claim_resume[s]),
      .launch         (launch[s]),
      .launch_die     (operation_die),
      .launch_frame   (start_frame),
      .launch_limited (launch_limited),
      .launch_periods (launch_periods),
      .launch_reload  (launch_reload),
      .preempt        (preempt[s]),
      .busy           (busy[s]),
      .done_valid     (done_valid[s]),
      .done_saved     (done_saved[s]),
      .save_pending   (save_pending[s]),
      .running_die    (running_die[s]),
      .running_frame  (running_frame[s]),
      .save_done      (save_done[s])
    );

    assign assign_valid[s] = claim[s];
    assign save_done[s]    = (step == SAVE_WRITE) & ~close_valid & (operation_slot == 4'(s));
  end

  // slot choice, round robin so that no slot waits behind busier ones
  gilia_round_robin #(
    .WIDTH (SLOTS)
  ) u_start_choice (
    .clk     (sequence_clk),
    .rst_n   (rst_n),
    .block   ((step != IDLE) | save_chosen),
    .request (available),
    .grant   (start_grant)
  );

  gilia_round_robin #(
    .WIDTH (SLOTS)
  ) u_save_choice (
    .clk     (sequence_clk),
    .rst_n   (rst_n),
    .block   (step != IDLE),
    .request (save_pending),
    .grant   (save_grant)
  );

  assign start_chosen = |available;
  assign save_chosen  = |save_pending;

  // claims of the chosen save or start
  // Each grant is held one-hot for a claim cycle, which then numbers the slot
  // and takes the die and frame from the slot's run, its list or the queue.
  // None of these can change in between, since a slot with a save pending
  // does not start, a chosen slot is free and only a claim pops.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      save_claim    <= '0;
      save_claiming <= 1'b0;
      claim         <= '0;
      claim_resume  <= '0;
      claiming      <= 1'b0;
    end else begin
      save_claim    <= save_grant;
      save_claiming <= (step == IDLE) & save_chosen;
      claim         <= start_grant;
      claim_resume  <= start_grant & resume_wanted;
      claiming      <= (step == IDLE) & ~save_chosen & start_chosen;
    end
  end

  always_comb begin
    save_slot  = '0;
    save_die   = '0;
    save_frame = '0;
    for (int s = 0; s < SLOTS; s++) begin
      save_slot  = save_slot | (4'(s) & {4{save_claim[s]}});
      save_die   = save_die | (running_die[s] & {8{save_claim[s]}});
      save_frame = save_frame | (running_frame[s] & {3{save_claim[s]}});
    end
  end

  always_comb begin
    claim_slot        = '0;
    claim_die         = '0;
    claim_saved_frame = '0;
    claim_new_frame   = '0;
    for (int s = 0; s < SLOTS; s++) begin
      claim_slot        = claim_slot | (4'(s) & {4{claim[s]}});
      claim_die         = claim_die | (oldest_die[s] & {8{claim[s]}});
      claim_saved_frame = claim_saved_frame | (oldest_frame[s] & {3{claim[s]}});
      claim_new_frame   = claim_new_frame | (new_frame[s] & {3{claim[s]}});
    end
    if (!claim_resumes) begin
      claim_die = queue_head;
    end
  end

  assign claim_resumes = |claim_resume;
  assign queue_pop     = claiming & ~claim_resumes;

  // sequencer
  // Saves go first, so that a search is written back before it can be
  // resumed. A save or a start is chosen in one cycle and claimed in the
  // next, to keep the choice off the list and operation registers. A close
  // from ingest owns the table port in its cycle, and a read or write of the
  // sequencer waits for the next one.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (save_chosen) begin
            step <= SAVE_CLAIM;
          end else if (start_chosen) begin
            step <= START_CLAIM;
          end
        end
        START_CLAIM: begin
          step <= START_READ;
        end
        START_READ: begin
          if (!close_valid) begin
            step <= START_WAIT;
          end
        end
        START_WAIT: begin
          if (table_read_valid) begin
            step <= START_ISSUE;
          end
        end
        START_ISSUE: begin
          step <= IDLE;
        end
        SAVE_CLAIM: begin
          step <= SAVE_READ;
        end
        SAVE_READ: begin
          if (!close_valid) begin
            step <= SAVE_WAIT;
          end
        end
        SAVE_WAIT: begin
          if (table_read_valid) begin
            step <= SAVE_WRITE;
          end
        end
        SAVE_WRITE: begin
          if (!close_valid) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_slot   <= '0;
      operation_resume <= 1'b0;
      operation_die    <= '0;
      operation_frame  <= '0;
    end else if (claiming) begin
      operation_slot   <= claim_slot;
      operation_resume <= claim_resumes;
      operation_die    <= claim_die;
      operation_frame  <= claim_resumes ? claim_saved_frame : claim_new_frame;
    end else if (save_claiming) begin
      operation_slot   <= save_slot;
      operation_resume <= 1'b0;
      operation_die    <= save_die;
      operation_frame  <= save_frame;
    end
  end

  // start
  // launch is a copy of start_valid for the trackers, so that the start
  // toward the slot drives no tracker load.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= '0;
      launch      <= '0;
    end else if (step == START_WAIT && table_read_valid) begin
      start_valid <= SLOTS'(1) << operation_slot;
      launch      <= SLOTS'(1) << operation_slot;
    end else begin
      start_valid <= '0;
      launch      <= '0;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_resume          <= 1'b0;
      start_die             <= '0;
      start_resident        <= '0;
      start_count           <= '0;
      start_status          <= '0;
      start_frame           <= '0;
    end else if (step == START_WAIT && table_read_valid) begin
      start_resume          <= operation_resume;
      start_die             <= operation_die;
      start_resident        <= table_read_resident;
      start_count           <= table_read_count;
      start_status          <= table_read_status;
      start_frame           <= operation_frame;
    end
  end

  // budget of the run
  // (estimate x factor) / 4 cycles, doubled for each earlier preemption, and
  // none after the third. The estimate is always a multiple of 4, so it is
  // taken in quarters and the division is exact. No product is formed. The
  // slot's counter runs through estimate / 4 periods of factor cycles each,
  // with the number of periods doubled for each preemption, and a factor of
  // 0 gives no periods. The factor is sampled with the context, so a change
  // applies from the next start.
  assign estimate_quarters = (|table_read_estimate[15:12]) ? 10'h3ff : table_read_estimate[11:2];

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_periods <= '0;
      launch_reload  <= '0;
      launch_limited <= 1'b0;
    end else if (step == START_WAIT && table_read_valid) begin
      launch_periods <= (budget_factor == 8'd0) ? 12'd0 : {2'd0, estimate_quarters} << table_read_preemptions;
      launch_reload  <= budget_factor - 8'd1;
      launch_limited <= table_read_preemptions != 2'd3;
    end
  end

  // die-context table port
  assign preemptions_next = (table_read_preemptions == 2'd3) ? 2'd3 : table_read_preemptions + 2'd1;

  assign table_read  = ~close_valid & ((step == START_READ) | (step == SAVE_READ));
  assign table_write = close_valid | (step == SAVE_WRITE);
  assign table_die   = close_valid ? close_die : operation_die;

  always_comb begin
    if (close_valid) begin
      table_write_resident    = close_resident;
      table_write_count       = close_count;
      table_write_status      = close_status;
      table_write_estimate    = close_estimate;
      table_write_preemptions = 2'd0;
      table_write_slot        = 4'd0;
      table_write_frame       = 3'd0;
    end else begin
      table_write_resident    = table_read_resident;
      table_write_count       = table_read_count;
      table_write_status      = table_read_status;
      table_write_estimate    = table_read_estimate;
      table_write_preemptions = preemptions_next;
      table_write_slot        = operation_slot;
      table_write_frame       = operation_frame;
    end
  end

  gilia_context_table u_context_table (
    .clk               (sequence_clk),
    .rst_n             (rst_n),
    .read              (table_read),
    .write             (table_write),
    .die               (table_die),
    .write_resident    (table_write_resident),
    .write_count       (table_write_count),
    .write_status      (table_write_status),
    .write_estimate    (table_write_estimate),
    .write_preemptions (table_write_preemptions),
    .write_slot        (table_write_slot),
    .write_frame       (table_write_frame),
    .read_valid        (table_read_valid),
    .read_die          (table_read_die),
    .read_resident     (table_read_resident),
    .read_count        (table_read_count),
    .read_status       (table_read_status),
    .read_estimate     (table_read_estimate),
    .read_preemptions  (table_read_preemptions),
    .read_slot         (table_read_slot),
    .read_frame        (table_read_frame),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .port_busy         (table_busy)
  );

  // counter event
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_event <= 1'b0;
    end else begin
      preempt_event <= (step == SAVE_WRITE) & ~close_valid;
    end
  end

  // With the sequencer's gate shut, no pulse is left set and no choice is
  // pending, so every register behind it holds what it would have loaded.
  sequence_quiet : assert property (@(posedge gated_clk)
    !sequence_enable |-> (claim == '0 && save_claim == '0 && !claiming && !save_claiming
                          && start_valid == '0 && launch == '0));

  claim_step : assert property (@(posedge gated_clk)
    claiming == (step == START_CLAIM) && save_claiming == (step == SAVE_CLAIM));

  // the entry read is the one asked for, and a resumed search finds its own
  // slot and frame there
  read_entry : assert property (@(posedge gated_clk)
    table_read_valid |-> (table_read_die == operation_die));

  estimate_in_quarters : assert property (@(posedge gated_clk)
    table_read_valid |-> (table_read_estimate[1:0] == 2'd0));

  resume_place : assert property (@(posedge gated_clk)
    (step == START_WAIT && table_read_valid && operation_resume)
      |-> (table_read_slot == operation_slot && table_read_frame == operation_frame));

endmodule
