// Fail store: eight bank channels, interleaved by record index.
// Record i of the die at resident index p lives in bank i % 8 at entry
// 8 * p + i / 8. Slot requests arrive decoded to their bank from the
// crossbar, the ingest write is decoded here, and every bank returns its read
// data with the slot it granted.
module gilia_fail_store #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  store_write_valid,
  input  logic [2:0]            store_write_bank,
  input  logic [7:0]            store_write_entry,
  input  logic [63:0]           store_write_data,

  input  logic [7:0][SLOTS-1:0] bank_request,
  input  logic [SLOTS-1:0][7:0] request_entry,

  output logic [7:0][63:0]      bank_data,
  output logic [7:0]            bank_grant_valid,
  output logic [7:0][3:0]       bank_grant_slot,

  input  logic                  bist_active,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [7:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  logic [7:0] bank_fail;

  // bank channels
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_write;

    assign bank_write = store_write_valid & (store_write_bank == 3'(b));

    gilia_bank #(
      .SLOTS (SLOTS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .write_valid   (bank_write),
      .write_entry   (store_write_entry),
      .write_data    (store_write_data),
      .request       (bank_request[b]),
      .request_entry (request_entry),
      .read_data     (bank_data[b]),
      .grant_valid   (bank_grant_valid[b]),
      .grant_slot    (bank_grant_slot[b]),
      .bist_active   (bist_active),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bank_fail[b])
    );
  end

  assign bist_fail = |bank_fail;

endmodule
