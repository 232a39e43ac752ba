// Single-port SRAM wrapper with read capture and MBIST collar.
// A_MEN is exactly the OR of A_REN and A_WEN, so the macro is never
// enabled in a cycle without an access. Read data is captured in
// flip-flops the edge after the read, because the macro's clock-to-output
// leaves no room for logic in that cycle.
module gilia_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data,
  output logic             read_data_valid,

  input  logic             bist_active,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             macro_read;
  logic             macro_write;
  logic             macro_enable;
  logic [7:0]       macro_address;
  logic [WIDTH-1:0] macro_write_data;
  logic [WIDTH-1:0] macro_read_data;

  // port select
  assign macro_read       = bist_active ? bist_read : read;
  assign macro_write      = bist_active ? bist_write : write;
  assign macro_address    = bist_active ? bist_address : address;
  assign macro_write_data = bist_active ? {WIDTH{bist_data}} : write_data;
  assign macro_enable     = macro_read | macro_write;

  // macro
  generate
    if (WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (macro_address),
        .A_DIN       (macro_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else if (WIDTH == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (macro_address),
        .A_DIN       (macro_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (macro_address),
        .A_DIN       (macro_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
  endgenerate

  // read capture
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= macro_read;
    end
  end

  // The capture flops load through their own gate, so A_DOUT reaches D
  // with no hold mux in the way. Its test enable is tied low like that of
  // every gate that synthesis infers, and the scan step ties it to
  // test_mode.
  gilia_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_issued & ~bist_active;
    end
  end

  // MBIST collar
  logic compare_armed;
  logic compare_expect;
  logic expect_issued;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_issued  <= 1'b0;
      compare_armed  <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      expect_issued  <= bist_expect;
      compare_armed  <= bist_active & read_issued;
      compare_expect <= expect_issued;
    end
  end

  assign mismatch = read_data != {WIDTH{compare_expect}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_armed & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
