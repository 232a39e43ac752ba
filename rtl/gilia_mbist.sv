// March C- controller for every SRAM of the block, all run in parallel.
// A request (rising edge of the bist_start pin or a CONTROL write) first
// raises bist_hold for two cycles and then starts the test only if the core
// was idle in both of them, else it is refused. The controller only issues
// the operations with the expected read value, since the collar in each SRAM
// wrapper compares by itself, and it reads the combined fail flag once the
// last read has left the wrappers' pipelines.
module gilia_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // requests
  input  logic       bist_start,
  input  logic       control_start,

  // idle check
  output logic       bist_hold,
  input  logic       ingest_busy,
  input  logic       resident_any,
  input  logic       buffer_empty,
  input  logic       slot_busy,

  // MBIST bus
  output logic       bist_active,
  output logic       bist_read,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic       memory_fail,

  // result
  output logic       bist_done,
  output logic       bist_fail,
  output logic       bist_refused,
  output logic       done_event,
  output logic       refused_event
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CHECK,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // Clearing lasts three cycles, so that a compare armed by the last
  // functional read before the start is also cleared. Draining lasts eight
  // cycles: the bus register, the three collar stages and the fail register
  // here take five, and three are left for a unit that registers its fail.
  localparam logic [2:0] CLEAR_LAST = 3'd2;
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  state_t     state;
  logic [2:0] element;
  logic [7:0] step;
  logic       second_op;
  logic [2:0] wait_count;
  logic       idle_now;
  logic       idle_seen;
  logic       pin_sync;
  logic       pin_seen;
  logic [1:0] settle;
  logic       pin_start;
  logic       start;
  logic       fail_seen;
  logic       enable;
  logic       gated_clk;

  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic       element_down;
  logic       element_single;
  logic       element_end;

  // start pin
  gilia_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bist_start),
    .sync_out (pin_sync)
  );

  // A level already high when the reset ends is taken as seen, so only a
  // rising edge after the reset starts a test.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle   <= 2'd0;
      pin_seen <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      pin_seen <= pin_sync;
    end
  end

  assign pin_start = (settle == 2'd3) && pin_sync && !pin_seen;
  assign start     = pin_start || control_start;
  assign idle_now  = !ingest_busy && !resident_any && buffer_empty && !slot_busy;

  // clock gate
  assign enable = (state != IDLE) | start | (settle != 2'd3) | (pin_sync ^ pin_seen)
                | done_event | refused_event;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  // The step counter always counts up, and a down element sends its
  // complement as the address.
  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign op_read        = (element != 3'd0) && !second_op;
  assign op_write       = (element != 3'd5) && (second_op || element_single);
  assign op_value       = second_op ? ((element == 3'd1) || (element == 3'd3))
                                    : ((element == 3'd2) || (element == 3'd4));
  assign element_end    = (step == 8'd255) && (second_op || element_single);

  // sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      element    <= 3'd0;
      step       <= 8'd0;
      second_op  <= 1'b0;
      wait_count <= 3'd0;
      idle_seen  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          idle_seen <= idle_now;
          state     <= CHECK;
        end
        CHECK: begin
          wait_count <= 3'd0;
          state      <= (idle_seen && idle_now) ? CLEAR : IDLE;
        end
        CLEAR: begin
          wait_count <= wait_count + 3'd1;
          element    <= 3'd0;
          step       <= 8'd0;
          second_op  <= 1'b0;
          if (wait_count == CLEAR_LAST) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          wait_count <= 3'd0;
          if (!element_single && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step <= step + 8'd1;
            if (element_end) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == DRAIN_LAST) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MBIST bus
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold    <= 1'b0;
      bist_active  <= 1'b0;
      bist_clear   <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= 8'd0;
      bist_data    <= 1'b0;
    end else begin
      bist_hold    <= (state == IDLE && start) || (state == HOLD);
      bist_active  <= (state == CHECK && idle_seen && idle_now) || (state == CLEAR) || (state == MARCH)
                   || (state == DRAIN && wait_count != DRAIN_LAST);
      bist_clear   <= (state == CHECK && idle_seen && idle_now) || (state == CLEAR && wait_count != CLEAR_LAST);
      bist_read    <= (state == MARCH) && op_read;
      bist_write   <= (state == MARCH) && op_write;
      bist_address <= element_down ? ~step : step;
      bist_data    <= op_value;
    end
  end

  // One register serves as write data and as the value expected by a read.
  assign bist_expect = bist_data;

  // result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_refused  <= 1'b0;
      done_event    <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      fail_seen     <= memory_fail;
      done_event    <= (state == DRAIN) && (wait_count == DRAIN_LAST);
      refused_event <= (state == CHECK) && !(idle_seen && idle_now);
      if (state == CHECK && idle_seen && idle_now) begin
        bist_done    <= 1'b0;
        bist_fail    <= 1'b0;
        bist_refused <= 1'b0;
      end else if (state == CHECK) begin
        bist_refused <= 1'b1;
      end else if (state == DRAIN && wait_count == DRAIN_LAST) begin
        bist_done <= 1'b1;
        bist_fail <= fail_seen;
      end
    end
  end

endmodule
