// Core-domain side of the register file.
// It holds the event counters, answers register reads that arrive through the
// read crossing, unpacks the settings word from the APB side and collects
// interrupt events until the event crossing can take them. The first event
// word after a core reset also tells the APB side to send the settings again,
// since the core copy has returned to its reset values.
module gilia_core_regs #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             core_alive,

  // settings word from the APB side: bist request, budget factor, slot enable
  input  logic             command_valid,
  input  logic [SLOTS+8:0] command_data,
  output logic [SLOTS-1:0] slot_enable,
  output logic [7:0]       budget_factor,
  output logic             control_start,

  // register read
  input  logic             read_valid,
  input  logic [2:0]       read_index,
  output logic             read_done,
  output logic [16:0]      read_answer,

  // counted events
  input  logic             die_closed_event,
  input  logic             protocol_error_event,
  input  logic             overflow_event,
  input  logic             dropped_event,
  input  logic             report_valid,
  input  logic             preempt_event,
  input  logic             bist_done_event,
  input  logic             bist_refused_event,

  // status
  input  logic             bist_active,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic             bist_refused,
  input  logic             die_open,
  input  logic             resident_any,
  input  logic             buffer_empty,

  // interrupt events to the APB side
  input  logic             event_ready,
  output logic             event_valid,
  output logic [4:0]       event_data
);

  localparam logic [2:0] STATUS          = 3'd0;
  localparam logic [2:0] DIES_IN         = 3'd1;
  localparam logic [2:0] DIES_OUT        = 3'd2;
  localparam logic [2:0] PROTOCOL_ERRORS = 3'd3;
  localparam logic [2:0] DROPPED         = 3'd4;
  localparam logic [2:0] OVERFLOWS       = 3'd5;
  localparam logic [2:0] PREEMPTIONS     = 3'd6;

  logic        closed;
  logic        protocol_error;
  logic        overflow;
  logic        dropped_record;
  logic        reported;
  logic        preempted;
  logic [4:0]  new_events;
  logic [4:0]  pending_events;
  logic        event_send;
  logic        enable;
  logic        gated_clk;

  logic [15:0] dies_in;
  logic [15:0] dies_out;
  logic [15:0] protocol_errors;
  logic [15:0] dropped;
  logic [15:0] overflows;
  logic [15:0] preemptions;
  logic [5:0]  status;
  logic [15:0] read_value;

  // This flag rises right after a core reset and is synchronized on the APB
  // side. It stays on the free-running clock, so it needs no gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // settings
  assign slot_enable   = command_data[SLOTS-1:0];
  assign budget_factor = command_data[SLOTS+7:SLOTS];
  assign control_start = command_valid & command_data[SLOTS+8];

  // Events are registered here before they are counted, since they come
  // from units across the block.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed         <= 1'b0;
      protocol_error <= 1'b0;
      overflow       <= 1'b0;
      dropped_record <= 1'b0;
      reported       <= 1'b0;
      preempted      <= 1'b0;
    end else begin
      closed         <= die_closed_event;
      protocol_error <= protocol_error_event;
      overflow       <= overflow_event;
      dropped_record <= dropped_event;
      reported       <= report_valid;
      preempted      <= preempt_event;
    end
  end

  assign new_events     = {1'b0, bist_refused_event, dropped_record, protocol_error, bist_done_event};
  assign event_send     = event_ready && (pending_events != 5'd0);
  assign event_valid    = event_send;
  assign event_data     = pending_events;

  // clock gate
  assign enable = die_closed_event | protocol_error_event | overflow_event | dropped_event
                | report_valid | preempt_event
                | closed | protocol_error | overflow | dropped_record | reported | preempted
                | bist_done_event | bist_refused_event | read_valid
                | (pending_events != 5'd0);

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // interrupt events, and the restart flag on top
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_events <= 5'b10000;
    end else if (event_send) begin
      pending_events <= new_events;
    end else begin
      pending_events <= pending_events | new_events;
    end
  end

  // counters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dies_in         <= 16'd0;
      dies_out        <= 16'd0;
      protocol_errors <= 16'd0;
      dropped         <= 16'd0;
      overflows       <= 16'd0;
      preemptions     <= 16'd0;
    end else begin
      if (closed) begin
        dies_in <= dies_in + 16'd1;
      end
      if (reported) begin
        dies_out <= dies_out + 16'd1;
      end
      if (protocol_error) begin
        protocol_errors <= protocol_errors + 16'd1;
      end
      if (dropped_record) begin
        dropped <= dropped + 16'd1;
      end
      if (overflow) begin
        overflows <= overflows + 16'd1;
      end
      if (preempted) begin
        preemptions <= preemptions + 16'd1;
      end
    end
  end

  // read answer
  assign status = {die_open,
                   !die_open && !resident_any && buffer_empty,
                   bist_refused,
                   bist_fail,
                   bist_done,
                   bist_active};

  always_comb begin
    case (read_index)
      STATUS:          read_value = {10'd0, status};
      DIES_IN:         read_value = dies_in;
      DIES_OUT:        read_value = dies_out;
      PROTOCOL_ERRORS: read_value = protocol_errors;
      DROPPED:         read_value = dropped;
      OVERFLOWS:       read_value = overflows;
      PREEMPTIONS:     read_value = preemptions;
      default:         read_value = 16'd0;
    endcase
  end

  // The top bit marks an answer made by a read. It is 0 after a core reset,
  // which the APB side turns into an error response.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_answer <= 17'd0;
    end else if (read_valid) begin
      read_answer <= {1'b1, read_value};
    end
  end

  assign read_done = read_valid;

endmodule
