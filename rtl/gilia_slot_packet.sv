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

  // next word
  logic        sending;
  logic [3:0]  word_index;
  logic [3:0]  word_total;
  logic [3:0]  column_start;
  logic [3:0]  word_next;
  logic        last_next;
  logic [1:0]  spare_index;
  logic [1:0]  column_index;
  logic [31:0] header;
  logic [31:0] spare;

  assign word_total   = 4'd1 + 4'(packet_rows) + 4'(packet_columns);
  assign column_start = 4'd1 + 4'(packet_rows);
  assign header       = {KIND_HEADER, die, packet_region, packet_status, packet_rows, packet_columns,
                         packet_die_last, 8'd0};
  assign word_next    = word_index + 4'd1;
  assign last_next    = word_next + 4'd1 == word_total;
  assign spare_index  = 2'(word_next - 4'd1);
  assign column_index = 2'(word_next - column_start);

  always_comb begin
    if (word_next < column_start) begin
      spare = {KIND_ROW, spare_index, 12'd0, spare_rows[spare_index]};
    end else begin
      spare = {KIND_COLUMN, column_index, 12'd0, 4'd0, spare_columns[column_index]};
    end
  end

  // request and words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_request <= 1'b0;
      result_valid   <= 1'b0;
      result_word    <= '0;
      result_last    <= 1'b0;
      sending        <= 1'b0;
      word_index     <= '0;
    end else if (start) begin
      result_request <= 1'b1;
    end else if (result_request) begin
      if (result_grant) begin
        result_request <= 1'b0;
        result_valid   <= 1'b1;
        result_word    <= header;
        result_last    <= word_total == 4'd1;
        sending        <= 1'b1;
        word_index     <= '0;
      end
    end else if (sending) begin
      if (result_last) begin
        result_valid <= 1'b0;
        result_last  <= 1'b0;
        sending      <= 1'b0;
      end else begin
        result_word <= spare;
        result_last <= last_next;
        word_index  <= word_next;
      end
    end
  end

  assign busy = result_request | sending;
  assign done = sending & result_last;

  // checks
  /* verilator lint_off SYNCASYNCNET */
  start_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy);
  /* verilator lint_on SYNCASYNCNET */

endmodule
