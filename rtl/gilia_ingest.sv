// Ingest of fault records into the fail store.
// Records pass an input register at the pins and a processing register,
// which together hold the two records that ingest has room for. A record
// with first spends two cycles in the processing register: in the first its
// die goes to the residency check, and in the second it opens that die once
// the die is not resident and a place is free. Any other record is stored,
// dropped or closes its die in one cycle, so a die takes two cycles more
// than its records.
module gilia_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rec_valid,
  // reserved bits 19:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rec_ready,

  output logic        store_write_valid,
  output logic [2:0]  store_write_bank,
  output logic [7:0]  store_write_entry,
  output logic [63:0] store_write_data,

  output logic        close_valid,
  output logic [7:0]  close_die,
  output logic [4:0]  close_resident,
  output logic [6:0]  close_count,
  output logic [2:0]  close_status,
  output logic [15:0] close_estimate,

  input  logic        free_valid,
  input  logic [4:0]  free_resident,
  output logic        allocate,

  output logic [7:0]  check_die,
  input  logic        check_resident,

  output logic        ingest_busy,
  output logic        die_open,
  input  logic        bist_hold,
  input  logic        bist_active,

  output logic        die_closed_event,
  output logic        protocol_error_event,
  output logic        dropped_event,
  output logic        overflow_event
);

  // record bits 63:20
  typedef struct packed {
    logic [7:0]  die;
    logic [3:0]  region;
    logic [15:0] row;
    logic [11:0] column;
    logic [1:0]  fail_type;
    logic        last;
    logic        first;
  } record_t;

  localparam logic [1:0] TYPE_ROW_LINE    = 2'd1;
  localparam logic [1:0] TYPE_COLUMN_LINE = 2'd2;
  localparam logic [1:0] TYPE_NO_FAIL     = 2'd3;

  localparam logic [2:0] STATUS_NORMAL   = 3'd0;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd2;
  localparam logic [2:0] STATUS_PROTOCOL = 3'd3;

  logic        gated_clk;
  logic        clock_enable;
  logic        hold_delayed;

  logic        port_clk;
  logic        record_clk;
  logic        current_clk;
  logic        port_valid;
  logic        ready_taken;
  logic        input_held;
  logic        input_valid;
  record_t     input_record;
  logic        advance;

  logic        current_valid;
  record_t     current_record;
  logic        current_checked;
  logic        current_resident;
  logic        place_free;
  logic        current_done;

  logic        open_valid;
  logic [7:0]  open_die;
  logic [4:0]  open_resident;
  logic [6:0]  record_count;
  logic        overflowed;
  logic [15:0] regions_seen;
  logic [9:0]  estimate;

  logic        recent_close;

  logic        same_die;
  logic        continues_die;
  logic        open_after;
  logic        matches_current;
  logic        matches_open;
  logic        entering_same_die;
  logic        conflict;
  logic        continue_die;
  logic        drop;
  logic        opening;
  logic        store;
  logic        store_continue;
  logic        overflow_record;
  logic        closing_normal;
  logic        closing;
  logic        is_fail;
  logic        is_line;
  logic        new_region;
  logic        region_unseen;
  logic        same_region;
  logic        entering_region_seen;
  logic [9:0]  estimate_step;
  logic [9:0]  first_step;
  logic [6:0]  continued_count;
  logic [9:0]  continued_estimate;
  logic [5:0]  index;
  logic [4:0]  resident;
  logic [6:0]  count_next;
  logic [9:0]  estimate_next;
  logic [15:0] regions_next;
  logic        overflow_next;
  logic        input_next;
  logic        current_holds_next;
  logic        event_pending;

  // unit clock gate
  assign event_pending = die_closed_event | protocol_error_event | dropped_event | overflow_event;
  assign clock_enable  = input_valid
                       | current_valid
                       | open_valid
                       | close_valid
                       | store_write_valid
                       | event_pending
                       | bist_active;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // input register
  // The pins are taken in every cycle in which rec_ready is high, through a
  // gate that rec_ready opens, so that no logic lies between the pins and
  // the flops. Whether a record came in is then known from flops alone.
  gilia_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rec_ready),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rec_valid;
    end
  end

  // The record bits are read only with port_valid, so they load only when
  // a record comes. rec_valid opens their gate below the port gate, and
  // still no logic lies in front of a D pin.
  gilia_clock_gate u_record_gate (
    .clk         (port_clk),
    .enable      (rec_valid),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_record <= '0;
    end else begin
      input_record <= rec_data[63:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_taken <= 1'b0;
    end else begin
      ready_taken <= rec_ready;
    end
  end

  // a record that can't advance waits in the input register, whose gate
  // rec_ready then keeps shut
  assign input_valid = (port_valid & ready_taken) | input_held;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_held <= 1'b0;
    end else begin
      input_held <= input_valid & ~advance;
    end
  end

  // processing register
  assign current_done = current_valid & (current_checked ? opening : ~current_record.first);
  assign advance      = input_valid & (~current_valid | current_done);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_checked <= 1'b0;
    end else if (advance) begin
      current_valid   <= 1'b1;
      current_checked <= 1'b0;
    end else if (current_done) begin
      current_valid   <= 1'b0;
      current_checked <= 1'b0;
    end else if (current_valid) begin
      current_checked <= 1'b1;
    end
  end

  // The record moves through its own gate, which keeps advance off 44
  // enable multiplexers.
  gilia_clock_gate u_current_gate (
    .clk         (gated_clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_record <= '0;
    end else begin
      current_record <= input_record;
    end
  end

  // The die compare and the region lookup are made on the way in, against
  // the die and the regions as they stand once this edge has passed, to keep
  // them off the store and close paths. The region flag is used only by a
  // record without first, which is handled in its first cycle here.
  assign open_after        = opening ? ~current_record.last : (open_valid & ~closing);
  assign matches_current   = input_record.die == current_record.die;
  assign matches_open      = input_record.die == open_die;
  assign entering_same_die = opening ? matches_current : matches_open;

  assign same_region          = input_record.region == current_record.region;
  assign entering_region_seen = opening ? (is_fail & same_region)
                                        : (regions_seen[input_record.region] | (store & is_fail & same_region));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      same_die      <= 1'b0;
      continues_die <= 1'b0;
      region_unseen <= 1'b0;
    end else if (advance) begin
      same_die      <= entering_same_die;
      continues_die <= entering_same_die & open_after & ~input_record.first;
      region_unseen <= ~entering_region_seen;
    end
  end

  // residency check
  // The scheduler's table takes a close one edge after close_valid, so its
  // answer can miss the close on the port and the one that we issue now.
  // Both are matched here and registered beside the answer.
  assign check_die = current_record.die;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_resident <= 1'b0;
      recent_close     <= 1'b0;
    end else begin
      current_resident <= check_resident;
      recent_close     <= (close_valid & (close_die == current_record.die))
                        | (conflict & same_die);
    end
  end

  // free place
  // free_valid is taken a cycle late, which is safe because only our own
  // allocate can take the last place and two opens are at least two cycles
  // apart. free_resident itself is used as it stands, since the scheduler
  // takes that very place on allocate.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_free <= 1'b0;
    end else begin
      place_free <= free_valid;
    end
  end

  // stream rules
  assign conflict     = current_valid & ~current_checked & open_valid & (current_record.first | ~same_die);
  assign continue_die = current_valid & continues_die;
  assign drop         = current_valid & ~current_checked & ~current_record.first & ~continue_die;
  assign opening      = current_valid & current_checked & ~current_resident & ~recent_close & place_free;
  assign allocate     = opening;

  assign store_continue  = continue_die & ~record_count[6];
  assign overflow_record = continue_die & record_count[6];
  assign store           = store_continue | opening;
  assign closing_normal  = (continue_die | opening) & current_record.last;
  assign closing         = conflict | closing_normal;

  // estimate terms
  // Every term of the estimate is a multiple of 4, so it is summed in
  // quarters. The sums are formed ahead of the die compare and of opening,
  // which then only select the result.
  assign is_fail    = current_record.fail_type != TYPE_NO_FAIL;
  assign is_line    = (current_record.fail_type == TYPE_ROW_LINE) | (current_record.fail_type == TYPE_COLUMN_LINE);
  assign new_region = is_fail & region_unseen;

  always_comb begin
    first_step    = 10'd1;
    estimate_step = 10'd1;
    if (is_fail) begin
      first_step = first_step + 10'd4;
    end
    if (new_region) begin
      estimate_step = estimate_step + 10'd4;
    end
    if (is_line) begin
      first_step    = first_step + 10'd8;
      estimate_step = estimate_step + 10'd8;
    end
  end

  // die after this record
  assign index              = opening ? 6'd0 : record_count[5:0];
  assign resident           = opening ? free_resident : open_resident;
  assign continued_count    = store_continue ? record_count + 7'd1 : record_count;
  assign continued_estimate = store_continue ? estimate + estimate_step : estimate;
  assign count_next         = opening ? 7'd1 : continued_count;
  assign estimate_next      = opening ? first_step : continued_estimate;
  assign overflow_next      = ~opening & (overflowed | overflow_record);

  always_comb begin
    regions_next = opening ? 16'd0 : regions_seen;
    if (store & is_fail) begin
      regions_next[current_record.region] = 1'b1;
    end
  end

  // open die
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (opening) begin
      open_valid <= ~current_record.last;
    end else if (closing) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_die      <= '0;
      open_resident <= '0;
    end else if (opening) begin
      open_die      <= current_record.die;
      open_resident <= free_resident;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      overflowed   <= 1'b0;
      regions_seen <= '0;
      estimate     <= '0;
    end else if (opening | continue_die) begin
      record_count <= count_next;
      overflowed   <= overflow_next;
      regions_seen <= regions_next;
      estimate     <= estimate_next;
    end
  end

  // store write
  // The fields of the write and of the close load in every cycle and mean
  // something only with their valid, so store and closing drive no enables.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_valid <= 1'b0;
    end else begin
      store_write_valid <= store;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_bank  <= '0;
      store_write_entry <= '0;
      store_write_data  <= '0;
    end else begin
      store_write_bank  <= index[2:0];
      store_write_entry <= {resident, index[5:3]};
      store_write_data  <= {current_record, 20'd0};
    end
  end

  // close
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= closing;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_die      <= '0;
      close_resident <= '0;
      close_count    <= '0;
      close_status   <= STATUS_NORMAL;
      close_estimate <= '0;
    end else begin
      close_die      <= opening ? current_record.die : open_die;
      close_resident <= resident;
      close_count    <= count_next;
      close_estimate <= {4'd0, estimate_next, 2'd0};
      if (conflict) begin
        close_status <= STATUS_PROTOCOL;
      end else if (overflow_next) begin
        close_status <= STATUS_OVERFLOW;
      end else begin
        close_status <= STATUS_NORMAL;
      end
    end
  end

  // counter events
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      die_closed_event     <= 1'b0;
      protocol_error_event <= 1'b0;
      dropped_event        <= 1'b0;
      overflow_event       <= 1'b0;
    end else begin
      die_closed_event     <= closing;
      protocol_error_event <= conflict;
      dropped_event        <= drop;
      overflow_event       <= closing_normal & overflow_next;
    end
  end

  // record ready
  // rec_ready is set a cycle ahead, so it assumes that a record arrives
  // whenever it is high. It falls when the input register could then be
  // full while the processing register holds, which keeps the record count
  // inside ingest at two.
  assign input_next         = rec_ready | (input_valid & ~advance);
  assign current_holds_next = advance ? input_record.first : (current_valid & ~current_done);

  // MBIST samples idle in the cycle after bist_hold and raises bist_active
  // in the one after that, so rec_ready stays low for both cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_delayed <= 1'b0;
    end else begin
      hold_delayed <= bist_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ~(input_next & current_holds_next) & ~bist_hold & ~hold_delayed & ~bist_active;
    end
  end

  // status
  assign ingest_busy = input_valid | current_valid | open_valid | close_valid;
  assign die_open    = open_valid;

  // the region flag agrees with the regions of the open die
  region_flag : assert property (@(posedge clk)
    (continue_die & is_fail) |-> (region_unseen == ~regions_seen[current_record.region]));

  // the input register is free, or frees itself, whenever rec_ready is high
  input_room : assert property (@(posedge clk)
    rec_ready |-> (~input_valid | advance));

endmodule
