// Crossbar between the slots and the fail-store banks.
// Each slot request is registered on its way to the banks, already decoded
// to its bank, and then carried three more cycles, so that it lines up with
// the bank read data. In that fourth cycle the slot gets the data of the bank
// that it asked, marked valid when that bank granted this slot and refused
// (nack) otherwise. The unit gate is open while any slot fetches, a request
// is in flight or MBIST runs, and each slot's pipeline has a gate of its own
// below it, which only that slot's requests open.
module gilia_crossbar #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   bist_active,

  input  logic [SLOTS-1:0]       fetch_valid,
  input  logic [SLOTS-1:0][4:0]  fetch_resident,
  input  logic [SLOTS-1:0][5:0]  fetch_index,

  output logic [7:0][SLOTS-1:0]  bank_request,
  output logic [SLOTS-1:0][7:0]  request_entry,

  input  logic [7:0][63:0]       bank_data,
  input  logic [7:0]             bank_grant_valid,
  input  logic [7:0][3:0]        bank_grant_slot,

  output logic [SLOTS-1:0]       fetch_return_valid,
  output logic [SLOTS-1:0]       fetch_return_nack,
  output logic [SLOTS-1:0][5:0]  fetch_return_index,
  output logic [SLOTS-1:0][63:0] fetch_return_data
);

  // unit clock gate
  logic             gated_clk;
  logic             clock_enable;
  logic [SLOTS-1:0] stage_valid;

  // The return stage's valid is part of the enable, so that the gate stays
  // open for the cycle in which the last return clears it.
  assign clock_enable = (|fetch_valid) | (|stage_valid) | bist_active;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       slot_clk;
    logic       request_valid;
    logic [4:0] request_resident;
    logic [5:0] request_index;
    logic       access_valid;
    logic [5:0] access_index;
    logic       waiting_valid;
    logic [5:0] waiting_index;
    logic       return_valid;
    logic [5:0] return_index;
    logic [2:0] bank;
    logic       granted;

    // A slot that does not fetch leaves its stages empty, so they hold
    // without the clock.
    gilia_clock_gate u_slot_gate (
      .clk         (gated_clk),
      .enable      (fetch_valid[s] | stage_valid[s] | bist_active),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    // request stage
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
      end else begin
        request_valid <= fetch_valid[s];
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_resident <= '0;
        request_index    <= '0;
      end else if (fetch_valid[s]) begin
        request_resident <= fetch_resident[s];
        request_index    <= fetch_index[s];
      end
    end

    // The bank is decoded ahead of the register, so each bank's arbiter
    // takes its requests straight from flops.
    for (genvar b = 0; b < 8; b++) begin : g_bank
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_request[b][s] <= 1'b0;
        end else begin
          bank_request[b][s] <= fetch_valid[s] & (fetch_index[s][2:0] == 3'(b));
        end
      end
    end

    assign request_entry[s] = {request_resident, request_index[5:3]};

    // memory access stage
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        access_valid <= 1'b0;
      end else begin
        access_valid <= request_valid;
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        access_index <= '0;
      end else if (request_valid) begin
        access_index <= request_index;
      end
    end

    // capture stage
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_valid <= 1'b0;
      end else begin
        waiting_valid <= access_valid;
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_index <= '0;
      end else if (access_valid) begin
        waiting_index <= access_index;
      end
    end

    // return stage
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= waiting_valid;
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        return_index <= '0;
      end else if (waiting_valid) begin
        return_index <= waiting_index;
      end
    end

    assign stage_valid[s] = request_valid | access_valid | waiting_valid | return_valid;

    // bank select
    assign bank    = return_index[2:0];
    assign granted = bank_grant_valid[bank] & (bank_grant_slot[bank] == 4'(s));

    assign fetch_return_valid[s] = return_valid & granted;
    assign fetch_return_nack[s]  = return_valid & ~granted;
    assign fetch_return_index[s] = return_index;
    assign fetch_return_data[s]  = bank_data[bank];
  end

endmodule
