// APB register file in the pclk domain.
// A transfer is decoded in its first cycle with psel, and a local register
// answers with no wait state, while a core register read goes through the
// read crossing with pready low until the answer comes or the core is seen in
// reset. Settings and MBIST requests go to the core as one command word, and
// the settings go again each time the core reports that it has left reset.
module gilia_apb_regs #(
  parameter int SLOTS = 8
) (
  input  logic             pclk,
  input  logic             presetn,
  input  logic             test_mode,

  // APB
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             irq,

  // core out of reset, asynchronous to pclk
  input  logic             core_alive,

  // command crossing: bist request, budget factor, slot enable
  input  logic             command_ready,
  output logic             command_valid,
  output logic [SLOTS+8:0] command_data,

  // read crossing
  input  logic             read_ready,
  output logic             read_valid,
  output logic [2:0]       read_index,
  input  logic [16:0]      read_answer,

  // event crossing
  input  logic             event_valid,
  input  logic [4:0]       event_data
);

  localparam logic [2:0] ID          = 3'd0;
  localparam logic [2:0] CONTROL     = 3'd1;
  localparam logic [2:0] SLOT_ENABLE = 3'd2;
  localparam logic [2:0] BUDGET      = 3'd3;
  localparam logic [2:0] IRQ_STATUS  = 3'd4;
  localparam logic [2:0] IRQ_ENABLE  = 3'd5;

  localparam logic [7:0] SLOT_COUNT = 8'(SLOTS);

  logic             core_alive_sync;
  logic [1:0]       running_settle;
  logic             core_running;
  logic             enable;
  logic             gated_clk;

  logic             serving;
  logic             start;
  logic             access_end;
  logic             local_select;
  logic             core_select;
  logic             zero_slot_enable;
  logic             write_accept;
  logic [31:0]      local_value;

  logic [SLOTS-1:0] slot_enable;
  logic [7:0]       budget;
  logic [3:0]       irq_status;
  logic [3:0]       irq_enable;
  logic             settings_dirty;
  logic             bist_pending;
  logic             command_send;

  logic             read_start;
  logic             read_request;
  logic             read_waiting;
  logic             answer_arrived;
  logic             read_abandon;

  // core reset seen from the APB side
  gilia_sync u_core_running_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  // Until the synchronizer has settled after an APB reset, the core counts as
  // running, so that a core read in the first cycle is sent. A core that is
  // in fact in reset then ends that read with an error.
  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      running_settle <= 2'd0;
    end else if (running_settle != 2'd3) begin
      running_settle <= running_settle + 2'd1;
    end
  end

  assign core_running = core_alive_sync || (running_settle != 2'd3);

  // address decode
  // A transfer whose setup phase fell in the last cycles of an APB reset is
  // decoded in its access phase instead, one cycle late.
  assign start            = psel && !serving;
  assign access_end       = psel && penable && pready;
  assign local_select     = (paddr[11:5] == 7'h00) && (paddr[1:0] == 2'd0) && (paddr[4:2] <= IRQ_ENABLE);
  assign core_select      = (paddr[11:5] == 7'h08) && (paddr[1:0] == 2'd0) && (paddr[4:2] <= 3'd6);
  assign zero_slot_enable = pwdata[SLOTS-1:0] == '0;
  assign write_accept     = access_end && pwrite && !pslverr && local_select;

  always_comb begin
    case (paddr[4:2])
      ID:          local_value = {16'h4752, 8'h01, SLOT_COUNT};
      SLOT_ENABLE: local_value = {{(32 - SLOTS){1'b0}}, slot_enable};
      BUDGET:      local_value = {24'd0, budget};
      IRQ_STATUS:  local_value = {28'd0, irq_status};
      IRQ_ENABLE:  local_value = {28'd0, irq_enable};
      default:     local_value = 32'd0;
    endcase
  end

  // core read
  assign read_start     = start && core_select && !pwrite && core_running;
  assign read_valid     = read_ready && (read_start || read_request);
  assign read_index     = paddr[4:2];
  assign answer_arrived = read_waiting && read_ready;
  assign read_abandon   = (read_request || read_waiting) && !answer_arrived && !core_running;

  // settings and bist request
  assign command_send  = command_ready && core_running && (settings_dirty || bist_pending);
  assign command_valid = command_send;
  assign command_data  = {bist_pending, budget, slot_enable};

  // clock gate
  assign enable = psel | command_send | read_request | read_waiting | event_valid
                | (!core_running && bist_pending) | (running_settle != 2'd3);

  gilia_clock_gate u_clock_gate (
    .clk         (pclk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // response
  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else if (answer_arrived) begin
      pready  <= 1'b1;
      pslverr <= !read_answer[16];
      prdata  <= {16'd0, read_answer[15:0]};
    end else if (read_abandon) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= 32'd0;
    end else if (start) begin
      pready  <= !read_start;
      pslverr <= !(local_select || core_select)
              || (core_select && !core_running)
              || (pwrite && local_select && (paddr[4:2] == SLOT_ENABLE) && zero_slot_enable);
      prdata  <= (!pwrite && local_select) ? local_value : 32'd0;
    end else if (access_end) begin
      pready  <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      serving <= 1'b0;
    end else if (start) begin
      serving <= 1'b1;
    end else if (access_end) begin
      serving <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      read_request <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      read_request <= (read_start || read_request) && !read_ready && !read_abandon;
      read_waiting <= read_valid || (read_waiting && !read_ready && !read_abandon);
    end
  end

  // registers
  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      slot_enable <= '1;
      budget      <= 8'd8;
      irq_enable  <= 4'd0;
    end else if (write_accept) begin
      if (paddr[4:2] == SLOT_ENABLE) begin
        slot_enable <= pwdata[SLOTS-1:0];
      end
      if (paddr[4:2] == BUDGET) begin
        budget <= pwdata[7:0];
      end
      if (paddr[4:2] == IRQ_ENABLE) begin
        irq_enable <= pwdata[3:0];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~((write_accept && (paddr[4:2] == IRQ_STATUS)) ? pwdata[3:0] : 4'd0))
                  | (event_valid ? event_data[3:0] : 4'd0);
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Settings are sent after an APB reset, after each write and after each
  // restart event of the core. A bist request made while the core is in
  // reset is dropped.
  always_ff @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      settings_dirty <= 1'b1;
      bist_pending   <= 1'b0;
    end else begin
      settings_dirty <= (settings_dirty && !command_send)
                     || (event_valid && event_data[4])
                     || (write_accept && ((paddr[4:2] == SLOT_ENABLE) || (paddr[4:2] == BUDGET)));
      bist_pending   <= ((bist_pending && !command_send)
                     || (write_accept && (paddr[4:2] == CONTROL) && pwdata[0]))
                     && core_running;
    end
  end

endmodule
