// Signals on every port of gilia_ras, and the design as dut

logic        clk;
logic        rst_n;
logic        rec_valid;
logic [63:0] rec_data;
logic        rec_ready;
logic        res_valid;
logic [31:0] res_data;
logic        res_last;
logic        res_ready;
logic        pclk;
logic        presetn;
logic        psel;
logic        penable;
logic        pwrite;
logic [11:0] paddr;
logic [31:0] pwdata;
logic [31:0] prdata;
logic        pready;
logic        pslverr;
logic        irq;
logic        bist_start;
logic        bist_done;
logic        bist_fail;
logic        test_mode;
logic        scan_en;
logic [15:0] scan_in;
logic [15:0] scan_out;

// The derivative's top is gilia_ras8, which its checks pass in as GILIA_TOP.
`ifndef GILIA_TOP
`define GILIA_TOP gilia_ras
`endif

`GILIA_TOP dut (
  .clk        (clk),
  .rst_n      (rst_n),
  .rec_valid  (rec_valid),
  .rec_data   (rec_data),
  .rec_ready  (rec_ready),
  .res_valid  (res_valid),
  .res_data   (res_data),
  .res_last   (res_last),
  .res_ready  (res_ready),
  .pclk       (pclk),
  .presetn    (presetn),
  .psel       (psel),
  .penable    (penable),
  .pwrite     (pwrite),
  .paddr      (paddr),
  .pwdata     (pwdata),
  .prdata     (prdata),
  .pready     (pready),
  .pslverr    (pslverr),
  .irq        (irq),
  .bist_start (bist_start),
  .bist_done  (bist_done),
  .bist_fail  (bist_fail),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);
