// Crossbar between the slots and the fail-store banks.
// Each slot request is registered on its way to the banks and then carried
// two more cycles, so that it lines up with the bank read data. In that third
// cycle the slot gets the data of the bank that it asked, marked valid when
// that bank granted this slot and refused (nack) otherwise.
module gilia_crossbar #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SLOTS-1:0]       fetch_valid,
  input  logic [SLOTS-1:0][4:0]  fetch_resident,
  input  logic [SLOTS-1:0][5:0]  fetch_index,

  output logic [SLOTS-1:0]       request_valid,
  output logic [SLOTS-1:0][4:0]  request_resident,
  output logic [SLOTS-1:0][5:0]  request_index,

  input  logic [7:0][63:0]       bank_data,
  input  logic [7:0]             bank_grant_valid,
  input  logic [7:0][3:0]        bank_grant_slot,

  output logic [SLOTS-1:0]       fetch_return_valid,
  output logic [SLOTS-1:0]       fetch_return_nack,
  output logic [SLOTS-1:0][5:0]  fetch_return_index,
  output logic [SLOTS-1:0][63:0] fetch_return_data
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       waiting_valid;
    logic [5:0] waiting_index;
    logic       return_valid;
    logic [5:0] return_index;
    logic [2:0] bank;
    logic       granted;

    // request stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[s] <= 1'b0;
      end else begin
        request_valid[s] <= fetch_valid[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_resident[s] <= '0;
        request_index[s]    <= '0;
      end else if (fetch_valid[s]) begin
        request_resident[s] <= fetch_resident[s];
        request_index[s]    <= fetch_index[s];
      end
    end

    // memory stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_valid <= 1'b0;
      end else begin
        waiting_valid <= request_valid[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_index <= '0;
      end else if (request_valid[s]) begin
        waiting_index <= request_index[s];
      end
    end

    // return stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= waiting_valid;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_index <= '0;
      end else if (waiting_valid) begin
        return_index <= waiting_index;
      end
    end

    // bank select
    assign bank    = return_index[2:0];
    assign granted = bank_grant_valid[bank] & (bank_grant_slot[bank] == 4'(s));

    assign fetch_return_valid[s] = return_valid & granted;
    assign fetch_return_nack[s]  = return_valid & ~granted;
    assign fetch_return_index[s] = return_index;
    assign fetch_return_data[s]  = bank_data[bank];
  end

endmodule
