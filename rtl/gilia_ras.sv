// Gilia-RAS repair-analysis scheduler.
// Records pass ingest into the eight-bank fail store, the scheduler hands the
// closed dies to the solver slots, which fetch their records through the
// crossbar and send result packets to the result buffer and the res_ link.
// The APB register file runs on pclk and reaches the core through three
// handshake crossings, and MBIST tests every SRAM through its wrapper.
module gilia_ras #(
  parameter int SLOTS = 6
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // fault records
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  // results
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        res_ready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // MBIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // scan, stitched by the physical flow
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int COMMAND_WIDTH = SLOTS + 9;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  gilia_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  gilia_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  assign scan_out = 16'd0;

  // MBIST bus
  logic       bist_active;
  logic       bist_read;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_expect;
  logic       bist_clear;
  logic       bist_hold;
  logic       store_fail;
  logic       scheduler_fail;
  logic       buffer_fail;
  logic [SLOTS-1:0] slot_fail;

  // ingest
  logic        store_write_valid;
  logic [2:0]  store_write_bank;
  logic [7:0]  store_write_entry;
  logic [63:0] store_write_data;
  logic        close_valid;
  logic [7:0]  close_die;
  logic [4:0]  close_resident;
  logic [6:0]  close_count;
  logic [2:0]  close_status;
  logic [15:0] close_estimate;
  logic        free_valid;
  logic [4:0]  free_resident;
  logic        allocate;
  logic [7:0]  check_die;
  logic        check_resident;
  logic        ingest_busy;
  logic        die_open;
  logic        die_closed_event;
  logic        protocol_error_event;
  logic        dropped_event;
  logic        overflow_event;

  gilia_ingest u_ingest (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data),
    .rec_ready            (rec_ready),
    .store_write_valid    (store_write_valid),
    .store_write_bank     (store_write_bank),
    .store_write_entry    (store_write_entry),
    .store_write_data     (store_write_data),
    .close_valid          (close_valid),
    .close_die            (close_die),
    .close_resident       (close_resident),
    .close_count          (close_count),
    .close_status         (close_status),
    .close_estimate       (close_estimate),
    .free_valid           (free_valid),
    .free_resident        (free_resident),
    .allocate             (allocate),
    .check_die            (check_die),
    .check_resident       (check_resident),
    .ingest_busy          (ingest_busy),
    .die_open             (die_open),
    .bist_hold            (bist_hold),
    .bist_active          (bist_active),
    .die_closed_event     (die_closed_event),
    .protocol_error_event (protocol_error_event),
    .dropped_event        (dropped_event),
    .overflow_event       (overflow_event)
  );

  // fail store and crossbar
  logic [SLOTS-1:0]       fetch_valid;
  logic [SLOTS-1:0][4:0]  fetch_resident;
  logic [SLOTS-1:0][5:0]  fetch_index;
  logic [7:0][SLOTS-1:0]  bank_request;
  logic [SLOTS-1:0][7:0]  request_entry;
  logic [7:0][63:0]       bank_data;
  logic [7:0]             bank_grant_valid;
  logic [7:0][3:0]        bank_grant_slot;
  logic [SLOTS-1:0]       fetch_return_valid;
  logic [SLOTS-1:0]       fetch_return_nack;
  logic [SLOTS-1:0][5:0]  fetch_return_index;
  logic [SLOTS-1:0][63:0] fetch_return_data;

  gilia_fail_store #(
    .SLOTS (SLOTS)
  ) u_fail_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .store_write_valid (store_write_valid),
    .store_write_bank  (store_write_bank),
    .store_write_entry (store_write_entry),
    .store_write_data  (store_write_data),
    .bank_request      (bank_request),
    .request_entry     (request_entry),
    .bank_data         (bank_data),
    .bank_grant_valid  (bank_grant_valid),
    .bank_grant_slot   (bank_grant_slot),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (store_fail)
  );

  gilia_crossbar #(
    .SLOTS (SLOTS)
  ) u_crossbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bist_active        (bist_active),
    .fetch_valid        (fetch_valid),
    .fetch_resident     (fetch_resident),
    .fetch_index        (fetch_index),
    .bank_request       (bank_request),
    .request_entry      (request_entry),
    .bank_data          (bank_data),
    .bank_grant_valid   (bank_grant_valid),
    .bank_grant_slot    (bank_grant_slot),
    .fetch_return_valid (fetch_return_valid),
    .fetch_return_nack  (fetch_return_nack),
    .fetch_return_index (fetch_return_index),
    .fetch_return_data  (fetch_return_data)
  );

  // slots
  logic [SLOTS-1:0]       start_valid;
  logic                   start_resume;
  logic [7:0]             start_die;
  logic [4:0]             start_resident;
  logic [6:0]             start_count;
  logic [2:0]             start_status;
  logic [2:0]             start_frame;
  logic [SLOTS-1:0]       preempt;
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       done_valid;
  logic [SLOTS-1:0]       done_saved;
  logic [SLOTS-1:0]       result_request;
  logic [SLOTS-1:0]       result_grant;
  logic [SLOTS-1:0]       result_valid;
  logic [SLOTS-1:0][31:0] result_word;
  logic [SLOTS-1:0]       result_last;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    gilia_slot #(
      .SLOT (i)
    ) u_slot (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .start_valid        (start_valid[i]),
      .start_resume       (start_resume),
      .start_die          (start_die),
      .start_resident     (start_resident),
      .start_count        (start_count),
      .start_status       (start_status),
      .start_frame        (start_frame),
      .preempt            (preempt[i]),
      .busy               (slot_busy[i]),
      .done_valid         (done_valid[i]),
      .done_saved         (done_saved[i]),
      .fetch_valid        (fetch_valid[i]),
      .fetch_resident     (fetch_resident[i]),
      .fetch_index        (fetch_index[i]),
      .fetch_return_valid (fetch_return_valid[i]),
      .fetch_return_nack  (fetch_return_nack[i]),
      .fetch_return_index (fetch_return_index[i]),
      .fetch_return_data  (fetch_return_data[i]),
      .result_request     (result_request[i]),
      .result_grant       (result_grant[i]),
      .result_valid       (result_valid[i]),
      .result_word        (result_word[i]),
      .result_last        (result_last[i]),
      .bist_active        (bist_active),
      .bist_read          (bist_read),
      .bist_write         (bist_write),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_expect        (bist_expect),
      .bist_clear         (bist_clear),
      .bist_fail          (slot_fail[i])
    );
  end

  // scheduler
  logic [SLOTS-1:0] slot_enable;
  logic [7:0]       budget_factor;
  logic             report_valid;
  logic [7:0]       report_die;
  logic             resident_any;
  logic             preempt_event;

  gilia_scheduler #(
    .SLOTS (SLOTS)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .close_valid    (close_valid),
    .close_die      (close_die),
    .close_resident (close_resident),
    .close_count    (close_count),
    .close_status   (close_status),
    .close_estimate (close_estimate),
    .free_valid     (free_valid),
    .free_resident  (free_resident),
    .allocate       (allocate),
    .check_die      (check_die),
    .check_resident (check_resident),
    .report_valid   (report_valid),
    .report_die     (report_die),
    .slot_enable    (slot_enable),
    .budget_factor  (budget_factor),
    .start_valid    (start_valid),
    .start_resume   (start_resume),
    .start_die      (start_die),
    .start_resident (start_resident),
    .start_count    (start_count),
    .start_status   (start_status),
    .start_frame    (start_frame),
    .preempt        (preempt),
    .busy           (slot_busy),
    .done_valid     (done_valid),
    .done_saved     (done_saved),
    .resident_any   (resident_any),
    .preempt_event  (preempt_event),
    .bist_active    (bist_active),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (scheduler_fail)
  );

  // result buffer
  logic buffer_empty;

  gilia_result_buffer #(
    .SLOTS (SLOTS)
  ) u_result_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .result_request (result_request),
    .result_grant   (result_grant),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .result_last    (result_last),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .report_valid   (report_valid),
    .report_die     (report_die),
    .buffer_empty   (buffer_empty),
    .bist_active    (bist_active),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (buffer_fail)
  );

  // registers and crossings
  logic                     command_ready;
  logic                     command_valid;
  logic [COMMAND_WIDTH-1:0] command_data;
  logic                     command_delivered;
  logic [COMMAND_WIDTH-1:0] command_word;
  logic                     read_ready;
  logic                     read_valid;
  logic [2:0]               read_index;
  logic                     read_delivered;
  logic [2:0]               read_index_core;
  logic                     read_done;
  logic [16:0]              read_answer;
  logic                     event_ready;
  logic                     event_valid;
  logic [4:0]               event_data;
  logic                     event_delivered;
  logic [4:0]               event_word;
  logic                     control_start;
  logic                     bist_refused;
  logic                     bist_done_event;
  logic                     core_alive;
  logic                     bist_refused_event;

  gilia_apb_regs #(
    .SLOTS (SLOTS)
  ) u_apb_regs (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .test_mode     (test_mode),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .core_alive    (core_alive),
    .command_ready (command_ready),
    .command_valid (command_valid),
    .command_data  (command_data),
    .read_ready    (read_ready),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .read_answer   (read_answer),
    .event_valid   (event_delivered),
    .event_data    (event_word)
  );

  // The core copy of the settings is the destination register of this
  // crossing, so it takes the reset values of the APB registers.
  gilia_cdc_handshake #(
    .WIDTH       (COMMAND_WIDTH),
    .RESET_VALUE ({1'b0, 8'd8, {SLOTS{1'b1}}})
  ) u_command_crossing (
    .source_clk        (pclk),
    .source_rst_n      (apb_rst_n),
    .source_valid      (command_valid),
    .source_data       (command_data),
    .source_ready      (command_ready),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .destination_valid (command_delivered),
    .destination_data  (command_word),
    .destination_done  (command_delivered)
  );

  gilia_cdc_handshake #(
    .WIDTH (3)
  ) u_read_crossing (
    .source_clk        (pclk),
    .source_rst_n      (apb_rst_n),
    .source_valid      (read_valid),
    .source_data       (read_index),
    .source_ready      (read_ready),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .destination_valid (read_delivered),
    .destination_data  (read_index_core),
    .destination_done  (read_done)
  );

  gilia_cdc_handshake #(
    .WIDTH (5)
  ) u_event_crossing (
    .source_clk        (clk),
    .source_rst_n      (core_rst_n),
    .source_valid      (event_valid),
    .source_data       (event_data),
    .source_ready      (event_ready),
    .destination_clk   (pclk),
    .destination_rst_n (apb_rst_n),
    .destination_valid (event_delivered),
    .destination_data  (event_word),
    .destination_done  (event_delivered)
  );

  gilia_core_regs #(
    .SLOTS (SLOTS)
  ) u_core_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .core_alive           (core_alive),
    .command_valid        (command_delivered),
    .command_data         (command_word),
    .slot_enable          (slot_enable),
    .budget_factor        (budget_factor),
    .control_start        (control_start),
    .read_valid           (read_delivered),
    .read_index           (read_index_core),
    .read_done            (read_done),
    .read_answer          (read_answer),
    .die_closed_event     (die_closed_event),
    .protocol_error_event (protocol_error_event),
    .overflow_event       (overflow_event),
    .dropped_event        (dropped_event),
    .report_valid         (report_valid),
    .preempt_event        (preempt_event),
    .bist_done_event      (bist_done_event),
    .bist_refused_event   (bist_refused_event),
    .bist_active          (bist_active),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_refused         (bist_refused),
    .die_open             (die_open),
    .resident_any         (resident_any),
    .buffer_empty         (buffer_empty),
    .event_ready          (event_ready),
    .event_valid          (event_valid),
    .event_data           (event_data)
  );

  // MBIST
  gilia_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .control_start (control_start),
    .bist_hold     (bist_hold),
    .ingest_busy   (ingest_busy),
    .resident_any  (resident_any),
    .buffer_empty  (buffer_empty),
    .slot_busy     (slot_busy != '0),
    .bist_active   (bist_active),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .memory_fail   (store_fail | scheduler_fail | buffer_fail | (slot_fail != '0)),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_refused  (bist_refused),
    .done_event    (bist_done_event),
    .refused_event (bist_refused_event)
  );

endmodule
