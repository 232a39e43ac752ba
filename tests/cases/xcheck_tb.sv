// Four-state check of gilia_ras: no control output is unknown after reset
module xcheck_tb;

  import gilia_ras_model::*;
  import gilia_ras_stimulus::*;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] IRQ_ENABLE = 12'h014;
  localparam bit [11:0] STATUS = 12'h100;
  localparam bit [11:0] UNMAPPED = 12'h0fc;
  localparam int STATUS_IDLE = 4;
  localparam int DIES = 3;

  `include "gilia_ras_dut.svh"

  gilia_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  die_builder builder = new();
  record_t send_queue[$];
  bit checking;
  int unknown_cycles;
  int words_out;
  int records_in;

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // Both resets are asserted from time 0, so the assertions of the design
  // and the memory models never see the unknown state before reset.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    res_ready = 1'b1;
    checking = 1'b0;
    unknown_cycles = 0;
  end

  // control outputs, in every cycle of their own clock
  function automatic void check_outputs(string domain);
    logic [7:0] outputs;
    outputs = {rec_ready, res_valid, res_last, pready, pslverr, irq, bist_done, bist_fail};
    if ($isunknown(outputs)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("%t %s: unknown control output: rec_ready %b res_valid %b res_last %b pready %b pslverr %b irq %b bist_done %b bist_fail %b",
                 $realtime, domain, rec_ready, res_valid, res_last, pready, pslverr, irq, bist_done, bist_fail);
    end
  endfunction

  always @(posedge clk)
    if (checking)
      check_outputs("clk");

  always @(posedge pclk)
    if (checking)
      check_outputs("pclk");

  // record link and result count
  initial begin : record_driver
    rec_valid = 1'b0;
    rec_data = '0;
    records_in = 0;
    words_out = 0;
    forever begin
      @(posedge clk);
      if (rec_valid && rec_ready)
        records_in++;
      if (res_valid && res_ready)
        words_out++;
      @(negedge clk);
      if (!rec_valid || rec_ready) begin
        rec_valid = send_queue.size() != 0;
        rec_data = rec_valid ? send_queue.pop_front() : '0;
      end
    end
  end

  initial begin : run
    bit [31:0] value;
    bit error;
    int waited;

    // reset of both domains, released one after the other
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    #7;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // registers, an unmapped address among them
    u_apb.read(ID, value, error);
    u_apb.write(IRQ_ENABLE, 32'hf, error);
    u_apb.read(UNMAPPED, value, error);
    if (!error)
      $display("note: no pslverr on the unmapped address %03h", UNMAPPED);

    // a few typical dies through ingest, the slots and the result link
    for (int die = 0; die < DIES; die++) begin
      builder.typical(die);
      foreach (builder.records[i])
        send_queue.push_back(builder.records[i]);
    end
    waited = 0;
    do begin
      repeat (200) @(posedge clk);
      waited += 200;
      u_apb.read(STATUS, value, error);
    end while ((send_queue.size() != 0 || !value[STATUS_IDLE]) && waited < 40000);
    $display("%0d records in, %0d result words out in %0d cycles", records_in, words_out, waited);

    // MBIST from its pin, to its done flag
    @(negedge clk);
    bist_start = 1'b1;
    repeat (4) @(posedge clk);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    $display("MBIST done after %0d cycles, bist_fail %b", waited, bist_fail);
    repeat (50) @(posedge clk);

    if (unknown_cycles != 0)
      $error("XCHECK FAIL: unknown control outputs in %0d clock cycles", unknown_cycles);
    else if (records_in == 0 || words_out == 0 || bist_done !== 1'b1)
      $error("XCHECK FAIL: the run did not reach its steps (%0d records, %0d words, bist_done %b)",
             records_in, words_out, bist_done);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
