// Round-robin arbiter: the requester after the last winner goes first
module gilia_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The last winner is kept one-hot, and the requesters above it are
  // derived from that register in parallel with the requests. Each grant
  // is formed from masks rather than by a carry chain, because the grants
  // lie on paths to memory pins.
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_request;
  logic             upper_any;

  for (genvar i = 0; i < WIDTH; i++) begin : g_upper
    localparam logic [WIDTH-1:0] BELOW = (WIDTH'(1) << i) - WIDTH'(1);

    assign upper[i] = |(last & BELOW);
  end

  assign upper_request = request & upper;
  assign upper_any     = |upper_request;

  for (genvar i = 0; i < WIDTH; i++) begin : g_grant
    localparam logic [WIDTH-1:0] BELOW = (WIDTH'(1) << i) - WIDTH'(1);

    assign grant[i] = ~block
                    & request[i]
                    & (upper[i] ? ~|(upper_request & BELOW) : (~upper_any & ~|(request & BELOW)));
  end

  // last winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if ((|request) & ~block) begin
      last <= grant;
    end
  end

endmodule
