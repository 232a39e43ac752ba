// Request/acknowledge crossing of one data word between two clock domains.
// The source loads the word into a holding register and toggles the request,
// and the word stays there until the acknowledge toggle has come back through
// a synchronizer. The destination sees the request through a synchronizer,
// copies the held word and toggles the acknowledge once its consumer reports
// done. After a reset, each side waits for its synchronizer to settle, and the
// destination takes the request phase it then finds as already served, so no
// word is delivered twice.
module gilia_cdc_handshake #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data,
  input  logic             destination_done
);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [1:0]       source_settle;

  logic             request_sync;
  logic             request_seen;
  logic [1:0]       destination_settle;
  logic             settled;
  logic             new_request;

  // source side
  gilia_sync u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_settle <= 2'd0;
    end else if (source_settle != 2'd3) begin
      source_settle <= source_settle + 2'd1;
    end
  end

  assign source_ready = (source_settle == 2'd3) && (request == acknowledge_sync);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request   <= 1'b0;
      held_data <= RESET_VALUE;
    end else if (source_valid && source_ready) begin
      request   <= ~request;
      held_data <= source_data;
    end
  end

  // destination side
  gilia_sync u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_settle <= 2'd0;
    end else if (destination_settle != 2'd3) begin
      destination_settle <= destination_settle + 2'd1;
    end
  end

  assign settled     = destination_settle == 2'd3;
  assign new_request = settled && (request_sync != request_seen);

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_valid <= 1'b0;
    end else begin
      destination_valid <= new_request;
    end
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= RESET_VALUE;
    end else if (new_request) begin
      destination_data <= held_data;
    end
  end

  // Until settled, the acknowledge follows the request, so a request left
  // over from before this side's reset is answered without being delivered.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!settled) begin
      acknowledge <= request_sync;
    end else if (destination_done) begin
      acknowledge <= request_seen;
    end
  end

endmodule
