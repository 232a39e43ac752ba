// One bank channel of the fail store.
// In the cycle that a request reaches the channel, the arbiter picks the
// ingest write or one slot read, and the access is registered in flops beside
// the memory, which drive its pins in the next cycle. The read data leaves the
// wrapper's capture flops two edges after that, together with the number of
// the slot that won, for the crossbar.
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
  logic             write_clk;
  logic [SLOTS-1:0] grant;
  logic             read;
  logic [7:0]       granted_entry;
  logic             memory_read;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic [63:0]      memory_write_data;
  logic [SLOTS-1:0] issued_grant;
  logic [3:0]       issued_slot;
  logic             pending_valid;
  logic [3:0]       pending_slot;

  // channel clock gate
  assign clock_enable = write_valid
                      | (|request)
                      | memory_read
                      | memory_write
                      | pending_valid
                      | grant_valid
                      | bist_active;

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
  assign read = (|request) & ~write_valid;

  // memory inputs
  // The pins are driven from these flops, because the request wires from
  // the crossbar strip and the early SRAM clock leave too little of the
  // cycle for the arbiter in front of A_MEN setup.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read  <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read  <= read;
      memory_write <= write_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= '0;
    end else if (read | write_valid) begin
      memory_address <= write_valid ? write_entry : granted_entry;
    end
  end

  // The write data flops load through their own gate, which keeps the
  // decoded write off 64 enable multiplexers.
  gilia_clock_gate u_write_gate (
    .clk         (gated_clk),
    .enable      (write_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_data <= '0;
    end else begin
      memory_write_data <= write_data;
    end
  end

  // memory
  gilia_sram #(
    .WIDTH (64)
  ) u_sram (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .read            (memory_read),
    .write           (memory_write),
    .address         (memory_address),
    .write_data      (memory_write_data),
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
  // The grant is kept one-hot while the memory is accessed, numbered in the
  // next cycle and handed to the crossbar with the read data.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_grant <= '0;
    end else if (read) begin
      issued_grant <= grant;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= memory_read & ~bist_active;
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
      pending_slot <= '0;
    end else if (memory_read) begin
      pending_slot <= issued_slot;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_slot <= '0;
    end else if (pending_valid) begin
      grant_slot <= pending_slot;
    end
  end

  // the write and a read never share a cycle at the memory pins
  one_access : assert property (@(posedge gated_clk)
    !(memory_read && memory_write));

endmodule
