// One bank channel of the fail store.
// In the cycle that a request reaches the channel, the arbiter picks the
// ingest write or one slot read, and the chosen address goes straight to the
// memory pins. The read data leaves the wrapper's capture flops two edges
// later, together with the number of the slot that won, for the crossbar.
module gilia_bank #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  write_valid,
  input  logic [7:0]            write_entry,
  input  logic [63:0]           write_data,

  input  logic [SLOTS-1:0]      request,
  input  logic [SLOTS-1:0][7:0] request_entry,

  output logic [63:0]           read_data,
  output logic                  grant_valid,
  output logic [3:0]            grant_slot,

  input  logic                  bist_active,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  logic             gated_clk;
  logic             clock_enable;
  logic [SLOTS-1:0] grant;
  logic             read;
  logic [7:0]       granted_entry;
  logic [7:0]       address;
  logic             issued_valid;
  logic [SLOTS-1:0] issued_grant;
  logic [3:0]       issued_slot;

  // channel clock gate
  assign clock_enable = write_valid | (|request) | issued_valid | grant_valid | bist_active;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode | bist_active),
    .gated_clk   (gated_clk)
  );

  // arbitration
  gilia_round_robin #(
    .WIDTH (SLOTS)
  ) u_arbiter (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .block   (write_valid),
    .request (request),
    .grant   (grant)
  );

  // the grant is one-hot, so the entry is a plain OR of terms
  always_comb begin
    granted_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      granted_entry = granted_entry | (request_entry[s] & {8{grant[s]}});
    end
  end

  // some slot wins whenever one asks and ingest does not write
  assign read    = (|request) & ~write_valid;
  assign address = write_valid ? write_entry : granted_entry;

  // memory
  gilia_sram #(
    .WIDTH (64)
  ) u_sram (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .read            (read),
    .write           (write_valid),
    .address         (address),
    .write_data      (write_data),
    .read_data       (read_data),
    .read_data_valid (grant_valid),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // delayed grant
  // The grant is kept one-hot for a cycle and numbered in the next, which
  // keeps the encoder out of the cycle that ends at the memory pins.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= read & ~bist_active;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_grant <= '0;
    end else if (read) begin
      issued_grant <= grant;
    end
  end

  always_comb begin
    issued_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      issued_slot = issued_slot | (4'(s) & {4{issued_grant[s]}});
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_slot <= '0;
    end else if (issued_valid) begin
      grant_slot <= issued_slot;
    end
  end

endmodule
