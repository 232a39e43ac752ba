// Result packet of one region. It requests the result buffer and on grant
// sends the header and the spare words on consecutive cycles, rows first.
// The header fields are taken at start, so the search can go on with the
// next region, while the spare addresses are read from the best repair,
// which the search holds until done.
module gilia_slot_packet (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [7:0]       die,
  input  logic [3:0]       region,
  input  logic [2:0]       status,
  input  logic [2:0]       rows,
  input  logic [2:0]       columns,
  input  logic             die_last,
  input  logic [3:0][15:0] spare_rows,
  input  logic [3:0][11:0] spare_columns,
  output logic             busy,
  output logic             done,

  output logic             result_request,
  input  logic             result_grant,
  output logic             result_valid,
  output logic [31:0]      result_word,
  output logic             result_last
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_ROW    = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  // header fields
  logic [3:0] packet_region;
  logic [2:0] packet_status;
  logic [2:0] packet_rows;
  logic [2:0] packet_columns;
  logic       packet_die_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_region   <= '0;
      packet_status   <= '0;
      packet_rows     <= '0;
      packet_columns  <= '0;
      packet_die_last <= 1'b0;
    end else if (start) begin
      packet_region   <= region;
      packet_status   <= status;
      packet_rows     <= rows;
      packet_columns  <= columns;
      packet_die_last <= die_last;
    end
  end

  // Next spare word. The kind and index of the word to come are kept in
  // counters, so that a word is only a selection from registers.
  logic        sending;
  logic [2:0]  rows_left;
  logic [2:0]  columns_left;
  logic [1:0]  spare_index;
  logic        last_spare;
  logic [31:0] header;
  logic [31:0] spare;

  assign header     = {KIND_HEADER, die, packet_region, packet_status, packet_rows, packet_columns,
                       packet_die_last, 8'd0};
  assign last_spare = (rows_left == 3'd1) & (columns_left == 3'd0)
                    | (rows_left == 3'd0) & (columns_left == 3'd1);

  always_comb begin
    if (rows_left != 3'd0) begin
      spare = {KIND_ROW, spare_index, 12'd0, spare_rows[spare_index]};
    end else begin
      spare = {KIND_COLUMN, spare_index, 12'd0, 4'd0, spare_columns[spare_index]};
    end
  end

  // A start comes only while the unit is free, so it sets the request and
  // leaves the word registers, which it would otherwise reach through its
  // fan-out, to the grant and the words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_request <= 1'b0;
    end else if (start) begin
      result_request <= 1'b1;
    end else if (result_grant) begin
      result_request <= 1'b0;
    end
  end

  // words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word  <= '0;
      result_last  <= 1'b0;
      sending      <= 1'b0;
      rows_left    <= '0;
      columns_left <= '0;
      spare_index  <= '0;
    end else if (result_request & result_grant) begin
      result_valid <= 1'b1;
      result_word  <= header;
      result_last  <= (packet_rows == 3'd0) & (packet_columns == 3'd0);
      sending      <= 1'b1;
      rows_left    <= packet_rows;
      columns_left <= packet_columns;
      spare_index  <= '0;
    end else if (sending) begin
      // The word is cleared after the packet, because the result buffer
      // merges the slots' words without a select.
      if (result_last) begin
        result_valid <= 1'b0;
        result_word  <= '0;
        result_last  <= 1'b0;
        sending      <= 1'b0;
      end else begin
        result_word <= spare;
        result_last <= last_spare;
        if (rows_left != 3'd0) begin
          rows_left   <= rows_left - 3'd1;
          spare_index <= (rows_left == 3'd1) ? 2'd0 : spare_index + 2'd1;
        end else begin
          columns_left <= columns_left - 3'd1;
          spare_index  <= spare_index + 2'd1;
        end
      end
    end
  end

  assign busy = result_request | sending;
  assign done = sending & result_last;

  // checks
  /* verilator lint_off SYNCASYNCNET */
  start_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy);

  grant_when_requested : assert property (@(posedge clk) disable iff (!rst_n)
    result_grant |-> result_request);
  /* verilator lint_on SYNCASYNCNET */

endmodule
