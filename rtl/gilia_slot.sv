// The solver slot owns one die from start to done. It loads the die's
// records into its cache, searches each region that holds a fail and sends
// one packet per region, or a single status packet for a clean, overflowed
// or broken die. A preempt waits for the next node boundary, where the
// search state goes to the frame header in the stack SRAM, and a start with
// resume reloads the records and goes on from that header.
module gilia_slot #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int SLOT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start_valid,
  input  logic        start_resume,
  input  logic [7:0]  start_die,
  input  logic [4:0]  start_resident,
  input  logic [6:0]  start_count,
  input  logic [2:0]  start_status,
  input  logic [2:0]  start_frame,
  input  logic        preempt,
  output logic        busy,
  output logic        done_valid,
  output logic        done_saved,

  output logic        fetch_valid,
  output logic [4:0]  fetch_resident,
  output logic [5:0]  fetch_index,
  input  logic        fetch_return_valid,
  input  logic        fetch_return_nack,
  input  logic [5:0]  fetch_return_index,
  input  logic [63:0] fetch_return_data,

  output logic        result_request,
  input  logic        result_grant,
  output logic        result_valid,
  output logic [31:0] result_word,
  output logic        result_last,

  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [2:0] STATUS_OVERFLOW = 3'd2;
  localparam logic [2:0] STATUS_PROTOCOL = 3'd3;
  localparam logic [2:0] STATUS_CLEAN    = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SEARCH,
    STATUS_PACKET,
    FINISH
  } state_t;

  state_t state;

  // slot clock
  logic slot_clk;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start_valid | bist_active),
    .test_enable (test_mode | bist_active),
    .gated_clk   (slot_clk)
  );

  // start
  logic       accept;
  logic       status_only;
  logic [7:0] die;
  logic [2:0] frame;
  logic [2:0] die_status;
  logic       resume;

  assign accept      = start_valid & (state == IDLE);
  assign status_only = (start_status == STATUS_OVERFLOW) | (start_status == STATUS_PROTOCOL);

  // The load, with the cache clear, begins the cycle after the start, to
  // keep the start port off their wide fan-out.
  logic load_start;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start <= 1'b0;
    end else begin
      load_start <= accept & ~status_only;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      die        <= '0;
      frame      <= '0;
      die_status <= '0;
      resume     <= 1'b0;
    end else if (accept) begin
      die        <= start_die;
      frame      <= start_frame;
      die_status <= start_status;
      resume     <= start_resume;
    end
  end

  // units
  logic             load_done;
  logic             record_valid;
  logic [5:0]       record_index;
  logic [15:0]      record_row;
  logic [11:0]      record_column;
  logic [3:0]       record_region;
  logic [1:0]       record_type;
  logic [15:0]      region_occupied;
  logic [5:0]       select_index;
  logic [3:0]       region;
  logic [3:0]       search_region;
  logic [15:0]      selected_row;
  logic [11:0]      selected_column;
  logic [1:0]       selected_type;
  logic [63:0]      open_mask;
  logic [63:0]      row_mask;
  logic [63:0]      column_mask;
  logic [63:0]      region_fail;
  logic [63:0]      single_cell;
  logic             cache_settling;
  logic             search_start;
  logic             search_finished;
  logic             search_saved;
  logic             preempt_pending;
  logic             search_packet_start;
  logic [2:0]       search_packet_status;
  logic [2:0]       search_packet_rows;
  logic [2:0]       search_packet_columns;
  logic             search_packet_die_last;
  logic [3:0][15:0] best_rows;
  logic [3:0][11:0] best_columns;
  logic             status_packet_start;
  logic             packet_start;
  logic [3:0]       packet_region;
  logic [2:0]       packet_status;
  logic [2:0]       packet_rows;
  logic [2:0]       packet_columns;
  logic             packet_die_last;
  logic             packet_busy;
  logic             packet_done;
  logic             stack_read;
  logic             stack_write;
  logic [7:0]       stack_address;
  logic [31:0]      stack_write_data;
  logic [31:0]      stack_read_data;
  logic             stack_read_valid;

  gilia_slot_fetch u_fetch (
    .clk                (slot_clk),
    .rst_n              (rst_n),
    .take               (accept),
    .start              (load_start),
    .start_resident     (start_resident),
    .start_count        (start_count),
    .done               (load_done),
    .fetch_valid        (fetch_valid),
    .fetch_resident     (fetch_resident),
    .fetch_index        (fetch_index),
    .fetch_return_valid (fetch_return_valid),
    .fetch_return_nack  (fetch_return_nack),
    .fetch_return_index (fetch_return_index),
    .fetch_return_data  (fetch_return_data),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_row         (record_row),
    .record_column      (record_column),
    .record_region      (record_region),
    .record_type        (record_type)
  );

  gilia_slot_cache u_cache (
    .clk             (slot_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clear           (load_start),
    .load_valid      (record_valid),
    .load_index      (record_index),
    .load_row        (record_row),
    .load_column     (record_column),
    .load_region     (record_region),
    .load_type       (record_type),
    .region_occupied (region_occupied),
    .select_index    (select_index),
    .search_region   (search_region),
    .open_mask       (open_mask),
    .selected_row    (selected_row),
    .selected_column (selected_column),
    .selected_type   (selected_type),
    .row_mask        (row_mask),
    .column_mask     (column_mask),
    .region_fail     (region_fail),
    .single_cell     (single_cell),
    .settling        (cache_settling)
  );

  gilia_slot_search u_search (
    .clk              (slot_clk),
    .rst_n            (rst_n),
    .start            (search_start),
    .resume           (resume),
    .frame            (frame),
    .preempt_pending  (preempt_pending),
    .finished         (search_finished),
    .saved            (search_saved),
    .region_occupied  (region_occupied),
    .select_index     (select_index),
    .region           (region),
    .search_region    (search_region),
    .open_mask        (open_mask),
    .selected_row     (selected_row),
    .selected_column  (selected_column),
    .selected_type    (selected_type),
    .row_mask         (row_mask),
    .column_mask      (column_mask),
    .region_fail      (region_fail),
    .single_cell      (single_cell),
    .packet_start     (search_packet_start),
    .packet_status    (search_packet_status),
    .packet_rows      (search_packet_rows),
    .packet_columns   (search_packet_columns),
    .packet_die_last  (search_packet_die_last),
    .best_rows        (best_rows),
    .best_columns     (best_columns),
    .packet_busy      (packet_busy),
    .packet_done      (packet_done),
    .stack_read       (stack_read),
    .stack_write      (stack_write),
    .stack_address    (stack_address),
    .stack_write_data (stack_write_data),
    .stack_read_data  (stack_read_data),
    .stack_read_valid (stack_read_valid)
  );

  // A clean die, an overflow or a protocol error gets one packet from here.
  logic status_packet;

  assign status_packet   = state == STATUS_PACKET;
  assign packet_start    = search_packet_start | status_packet_start;
  assign packet_region   = status_packet ? 4'd0 : region;
  assign packet_status   = !status_packet ? search_packet_status
                         : (die_status == STATUS_OVERFLOW) | (die_status == STATUS_PROTOCOL) ? die_status
                         : STATUS_CLEAN;
  assign packet_rows     = status_packet ? 3'd0 : search_packet_rows;
  assign packet_columns  = status_packet ? 3'd0 : search_packet_columns;
  assign packet_die_last = status_packet | search_packet_die_last;

  gilia_slot_packet u_packet (
    .clk            (slot_clk),
    .rst_n          (rst_n),
    .start          (packet_start),
    .die            (die),
    .region         (packet_region),
    .status         (packet_status),
    .rows           (packet_rows),
    .columns        (packet_columns),
    .die_last       (packet_die_last),
    .spare_rows     (best_rows),
    .spare_columns  (best_columns),
    .busy           (packet_busy),
    .done           (packet_done),
    .result_request (result_request),
    .result_grant   (result_grant),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .result_last    (result_last)
  );

  // stack
  gilia_sram #(
    .WIDTH (32)
  ) u_stack (
    .clk             (slot_clk),
    .rst_n           (rst_n),
    .read            (stack_read),
    .write           (stack_write),
    .address         (stack_address),
    .write_data      (stack_write_data),
    .read_data       (stack_read_data),
    .read_data_valid (stack_read_valid),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // sequence
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      busy                <= 1'b0;
      done_valid          <= 1'b0;
      done_saved          <= 1'b0;
      search_start        <= 1'b0;
      status_packet_start <= 1'b0;
    end else begin
      search_start        <= 1'b0;
      status_packet_start <= 1'b0;
      done_valid          <= 1'b0;
      case (state)
        IDLE: begin
          if (start_valid) begin
            busy <= 1'b1;
            if (status_only) begin
              status_packet_start <= 1'b1;
              state               <= STATUS_PACKET;
            end else begin
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          if (load_done) begin
            if (region_occupied == '0) begin
              status_packet_start <= 1'b1;
              state               <= STATUS_PACKET;
            end else begin
              search_start <= 1'b1;
              state        <= SEARCH;
            end
          end
        end
        SEARCH: begin
          if (search_finished | search_saved) begin
            done_valid <= 1'b1;
            done_saved <= search_saved;
            state      <= FINISH;
          end
        end
        STATUS_PACKET: begin
          if (packet_done) begin
            done_valid <= 1'b1;
            done_saved <= 1'b0;
            state      <= FINISH;
          end
        end
        FINISH: begin
          busy  <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // preempt
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_pending <= 1'b0;
    end else if (accept) begin
      preempt_pending <= 1'b0;
    end else if (preempt & busy) begin
      preempt_pending <= 1'b1;
    end
  end

  // checks
  /* verilator lint_off SYNCASYNCNET */
  done_while_busy : assert property (@(posedge slot_clk) disable iff (!rst_n)
    done_valid |-> busy);

  start_while_free : assert property (@(posedge clk) disable iff (!rst_n)
    start_valid |-> !busy);

  types_settled_for_search : assert property (@(posedge slot_clk) disable iff (!rst_n)
    search_start |=> !cache_settling);
  /* verilator lint_on SYNCASYNCNET */

endmodule
