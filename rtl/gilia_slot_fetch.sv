// Record load of one die from the fail store. The resident index and the
// count are taken with the start pulse, and loading begins in the next
// cycle. Requests go out one a cycle in index order, and a nacked request
// is issued again in the cycle after its nack is registered, ahead of the
// next new index. Returns may come back in any order, and the load ends
// once every index has returned data.
module gilia_slot_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  input  logic        start,
  input  logic [4:0]  start_resident,
  input  logic [6:0]  start_count,
  output logic        done,

  output logic        fetch_valid,
  output logic [4:0]  fetch_resident,
  output logic [5:0]  fetch_index,
  input  logic        fetch_return_valid,
  input  logic        fetch_return_nack,
  input  logic [5:0]  fetch_return_index,
  // The die, last, first and reserved fields are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fetch_return_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        record_valid,
  output logic [5:0]  record_index,
  output logic [15:0] record_row,
  output logic [11:0] record_column,
  output logic [3:0]  record_region,
  output logic [1:0]  record_type
);

  logic       loading;
  logic [6:0] count;
  logic [6:0] issued;
  logic [6:0] received;
  logic       record_nack;

  // return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_nack  <= 1'b0;
    end else begin
      record_valid <= loading & fetch_return_valid;
      record_nack  <= loading & fetch_return_nack;
    end
  end

  // The return fields are taken in every cycle of a load and used only
  // with their valid or nack, so the long return path ends at the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index  <= '0;
      record_region <= '0;
      record_row    <= '0;
      record_column <= '0;
      record_type   <= '0;
    end else if (loading) begin
      record_index  <= fetch_return_index;
      record_region <= fetch_return_data[55:52];
      record_row    <= fetch_return_data[51:36];
      record_column <= fetch_return_data[35:24];
      record_type   <= fetch_return_data[23:22];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count          <= '0;
      fetch_resident <= '0;
    end else if (take) begin
      count          <= start_count;
      fetch_resident <= start_resident;
    end
  end

  // load progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading  <= 1'b0;
      received <= '0;
    end else if (start) begin
      loading  <= 1'b1;
      received <= '0;
    end else if (loading) begin
      if (received == count) begin
        loading <= 1'b0;
      end
      if (record_valid) begin
        received <= received + 7'd1;
      end
    end
  end

  assign done = loading & (received == count);

  // requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_index <= '0;
      issued      <= '0;
    end else if (start) begin
      fetch_valid <= count != 7'd0;
      fetch_index <= '0;
      issued      <= {6'd0, count != 7'd0};
    end else if (loading & record_nack) begin
      fetch_valid <= 1'b1;
      fetch_index <= record_index;
    end else if (loading & (issued != count)) begin
      fetch_valid <= 1'b1;
      fetch_index <= issued[5:0];
      issued      <= issued + 7'd1;
    end else begin
      fetch_valid <= 1'b0;
    end
  end

  // checks
  /* verilator lint_off SYNCASYNCNET */
  received_within_count : assert property (@(posedge clk) disable iff (!rst_n)
    loading |-> (received <= count));
  /* verilator lint_on SYNCASYNCNET */

endmodule
