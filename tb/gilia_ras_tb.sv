// Self-checking top-level testbench of gilia_ras
module gilia_ras_tb;

  import gilia_ras_model::*;
  import gilia_ras_stimulus::*;
  import sram_access_checks::*;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] SLOT_ENABLE = 12'h008;
  localparam bit [11:0] BUDGET = 12'h00C;
  localparam bit [11:0] IRQ_STATUS = 12'h010;
  localparam bit [11:0] IRQ_ENABLE = 12'h014;
  localparam bit [11:0] STATUS = 12'h100;
  localparam bit [11:0] DIES_IN = 12'h104;
  localparam bit [11:0] DIES_OUT = 12'h108;
  localparam bit [11:0] PROTOCOL_ERRORS = 12'h10C;
  localparam bit [11:0] DROPPED = 12'h110;
  localparam bit [11:0] OVERFLOWS = 12'h114;
  localparam bit [11:0] PREEMPTIONS = 12'h118;
  localparam bit [11:0] unmapped[6] = '{12'h018, 12'h020, 12'h00a, 12'h0fc, 12'h11c, 12'hffc};

  // STATUS bits
  localparam int BIST_ACTIVE = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_FAIL = 2;
  localparam int BIST_REFUSED = 3;
  localparam int IDLE = 4;
  localparam int DIE_OPEN = 5;

  // IRQ_STATUS bits
  localparam int IRQ_BIST_DONE = 0;
  localparam int IRQ_PROTOCOL_ERROR = 1;
  localparam int IRQ_DROPPED = 2;
  localparam int IRQ_BIST_REFUSED = 3;

  localparam int MBIST_CYCLES = 10 * 256 + 20;
  localparam int FETCH_LATENCY = 4;
  // forced-path regions: region start and end, eight nodes, three column
  // branches
  localparam int FORCED_REGIONS = 7;
  localparam int FORCED_REGION_CYCLES = 5 + 3 * 8 + 3;
  localparam int STORE_DIES = 32;
  localparam int FAILURE_PRINTS = 20;

  // ports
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

  gilia_ras dut (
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

  // bench state
  stream_model model = new();
  die_builder builder = new();
  sram_checker sram = new();

  string test_name;
  longint cycle;
  int watchdog_cycles;
  bit armed;
  int failures;
  string first_failure;
  int slots;
  bit [31:0] all_slots;
  int sram_fault;
  realtime mbist_start;

  // record link
  record_t send_queue[$];
  int offer_percent;
  bit link_paused;
  int accepted;
  int dies_sent;
  longint last_record_cycle;

  // result link
  int ready_percent;
  bit ready_hold;
  int ready_credit;
  bit packet_open;
  bit [32:0] packet_expected[$];
  word_t packet_header;
  int packet_index;
  int packets_checked;
  int words_checked;
  int dies_out;
  int retired;
  longint retire_cycle[$];
  realtime retire_time[$];
  bit [7:0] retire_die[$];
  int retire_resident[$];
  int retire_queued[$];
  bit capture_enable;
  int capture_pass;
  word_t capture[2][256][$];
  longint header_cycle[256][16];

  // hold rule
  bit held_valid;
  word_t held_data;
  bit held_last;

  // register reads
  bit [31:0] value;

  // clocks, pclk with its own phase
  // The shift run stops both and drives them itself, in step.
  real clk_period_ns;
  bit tester_clocks;

  initial begin
    clk_period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    while (!tester_clocks)
      #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    while (!tester_clocks)
      #10.0 pclk = ~pclk;
  end

  // The design runs from an unknown state until the first reset, so its
  // assertions and those of the memory models stay off until then.
  initial $assertoff;

  // static inputs and initial values
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    watchdog_cycles = 400000;
    armed = 1'b0;
    failures = 0;
    first_failure = "";
    slots = 0;
    all_slots = '0;
    sram_fault = 0;
    offer_percent = 100;
    link_paused = 1'b0;
    accepted = 0;
    dies_sent = 0;
    ready_percent = 100;
    ready_hold = 1'b0;
    ready_credit = -1;
    packet_open = 1'b0;
    packet_header = '0;
    packet_index = 0;
    packets_checked = 0;
    words_checked = 0;
    dies_out = 0;
    retired = 0;
    capture_enable = 1'b0;
    capture_pass = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
  end

  // failures
  // The SRAM checks limit their own messages, each to its first few, and
  // are printed past the bench's limit.
  function automatic void fail(string message, bit always_print = 1'b0);
    if (failures == 0)
      first_failure = message;
    if (failures < FAILURE_PRINTS || always_print)
      $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    failures++;
  endfunction

  function automatic string pending_dies();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int die = 0; die < 256; die++) begin
      if (model.expected[die].size() != 0 && shown < 8) begin
        text = {text, $sformatf(" %0d (%0d words)", die, model.expected[die].size())};
        shown++;
      end
    end
    return text;
  endfunction

  // record driver and accepted-record monitor
  initial begin : record_driver
    bit taken;
    rec_valid = 1'b0;
    rec_data = '0;
    forever begin
      @(posedge clk);
      taken = rec_valid && rec_ready;
      if (taken) begin
        model.accept(rec_data);
        sram.accepted(rec_data, model);
        accepted++;
        if (record_last(rec_data))
          last_record_cycle = cycle;
      end

      @(negedge clk);
      if (taken || !rec_valid) begin
        if (send_queue.size() != 0 && !link_paused && (offer_percent >= 100 || $urandom_range(99) < offer_percent)) begin
          rec_data = send_queue.pop_front();
          rec_valid = 1'b1;
        end else begin
          rec_valid = 1'b0;
        end
      end
    end
  end

  // result ready
  initial begin : result_ready_driver
    res_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (ready_hold || ready_credit == 0)
        res_ready = 1'b0;
      else
        res_ready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    end
  end

  function automatic string last_note(bit last);
    if (last)
      return " with res_last";
    return "";
  endfunction

  // scoreboard: each packet against the next expected packet of its die
  function automatic void take_word(word_t word, bit last);
    bit [7:0] die;
    bit [32:0] entry;

    if (!packet_open) begin
      packet_index = 0;
      packet_header = word;
      packet_expected.delete();
      if (word[31:30] != 2'd0) begin
        fail($sformatf("word %s arrived where a header was due", describe_word(word)));
      end else begin
        die = word[29:22];
        if (model.expected[die].size() == 0) begin
          fail($sformatf("unexpected packet %s", describe_word(word)));
        end else begin
          do begin
            entry = model.expected[die].pop_front();
            model.pending_words--;
            packet_expected.push_back(entry);
          end while (!entry[32] && model.expected[die].size() != 0);
        end
      end
      packet_open = 1'b1;
      if (word[31:30] == 2'd0)
        header_cycle[word[29:22]][word[21:18]] = cycle;
    end

    if (capture_enable)
      capture[capture_pass][packet_header[29:22]].push_back(word);
    sram.taken(word);

    if (packet_expected.size() == 0) begin
      if (packet_header[31:30] == 2'd0)
        fail($sformatf("die %0d region %0d word %0d: extra word %s%s", packet_header[29:22],
                       packet_header[21:18], packet_index, describe_word(word), last_note(last)));
    end else begin
      entry = packet_expected.pop_front();
      if (entry != {last, word})
        fail($sformatf("die %0d region %0d word %0d: expected %s%s, seen %s%s", packet_header[29:22],
                       packet_header[21:18], packet_index, describe_word(entry[31:0]),
                       last_note(entry[32]), describe_word(word), last_note(last)));
    end
    packet_index++;
    words_checked++;

    if (last) begin
      if (packet_expected.size() != 0)
        fail($sformatf("die %0d region %0d: packet ended after %0d words, %0d more expected, next %s",
                       packet_header[29:22], packet_header[21:18], packet_index, packet_expected.size(),
                       describe_word(packet_expected[0][31:0])));
      packet_open = 1'b0;
      packets_checked++;
      if (packet_header[31:30] == 2'd0 && packet_header[8]) begin
        dies_out++;
        retired++;
        model.pending_dies--;
        sram.retired(packet_header[29:22]);
        retire_cycle.push_back(cycle);
        retire_time.push_back($realtime);
        retire_die.push_back(packet_header[29:22]);
        retire_resident.push_back(model.pending_dies);
        retire_queued.push_back(send_queue.size());
      end
    end
  endfunction

  // result monitor and output checks
  initial begin : result_monitor
    forever begin
      @(posedge clk);
      cycle++;

      if (armed && rst_n) begin
        if (held_valid && (!res_valid || res_data != held_data || res_last != held_last))
          fail($sformatf("res_ word %s changed before it was taken", describe_word(held_data)));
        if (res_valid && res_data[31:30] == 2'd3)
          fail($sformatf("result word of kind 3: %08h", res_data));
        if (res_valid && res_ready) begin
          take_word(res_data, res_last);
          if (ready_credit > 0)
            ready_credit--;
        end
        held_valid = res_valid && !res_ready;
        held_data = res_data;
        held_last = res_last;
      end else begin
        held_valid = 1'b0;
      end

      if (armed && !rst_n && (rec_ready || res_valid || bist_done || bist_fail))
        fail($sformatf("during core reset rec_ready %0d res_valid %0d bist_done %0d bist_fail %0d",
                       rec_ready, res_valid, bist_done, bist_fail));

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles, %0d records queued, dies pending:%s", cycle,
                       send_queue.size(), pending_dies()));
        finish_bench(1'b0);
      end
    end
  end

  // Core reset drops every die and partly sent packet
  always @(negedge rst_n) begin
    model.core_reset();
    sram.core_reset();
    packet_open = 1'b0;
    packet_expected.delete();
    held_valid = 1'b0;
    dies_out = 0;
  end

  // SRAM accesses of each cycle, judged between clock edges, once the
  // first reset has acted
  initial begin : sram_monitor
    forever begin
      @(negedge clk);
      if (armed) begin
        sram.step(bist_done, !rst_n);
        while (sram.errors.size() != 0)
          fail(sram.errors.pop_front(), 1'b1);
      end else begin
        sram_activity::accesses.delete();
      end
    end
  end

  // register access
  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit read_error;
    u_apb.read(address, data, read_error);
    if (read_error)
      fail($sformatf("APB read of %03h completed with pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit write_error;
    u_apb.write(address, data, write_error);
    if (write_error)
      fail($sformatf("APB write of %08h to %03h completed with pslverr", data, address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected,
                                 input bit [31:0] mask, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                     expected, mask));
  endtask

  task automatic expect_counters(input string what);
    expect_register(DIES_IN, model.dies_in, 32'hffff, {what, ", DIES_IN"});
    expect_register(DIES_OUT, dies_out, 32'hffff, {what, ", DIES_OUT"});
    expect_register(PROTOCOL_ERRORS, model.protocol_errors, 32'hffff, {what, ", PROTOCOL_ERRORS"});
    expect_register(DROPPED, model.dropped, 32'hffff, {what, ", DROPPED"});
    expect_register(OVERFLOWS, model.overflows, 32'hffff, {what, ", OVERFLOWS"});
    expect_register(PREEMPTIONS, sram.saves, 32'hffff, {what, ", PREEMPTIONS against the context saves"});
  endtask

  // stimulus
  task automatic send_die();
    foreach (builder.records[i])
      send_queue.push_back(builder.records[i]);
    dies_sent++;
  endtask

  task automatic send_records(int from, int count);
    for (int i = from; i < from + count && i < builder.records.size(); i++)
      send_queue.push_back(builder.records[i]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    while (accepted < count)
      @(posedge clk);
  endtask

  // Waits until every record is sent and every expected result has left
  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || rec_valid || model.pending_words != 0 || packet_open) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: results missing after %0d cycles, %0d records queued, dies pending:%s", what,
                       limit, send_queue.size(), pending_dies()));
        return;
      end
    end

    // the last records reach the store, and then no SRAM is enabled
    waited = 0;
    while (sram.writes_due.size() != 0 && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    sram.drained();
    sram.quiet = 1'b1;
    sram.quiet_reason = $sformatf("after %s drained", what);
    wait_cycles(20);
    sram.quiet = 1'b0;
  endtask

  task automatic finish_bench(input bit complete);
    if (model.solver.mismatches != 0)
      fail($sformatf("reference search disagreed with the exhaustive search %0d times",
                     model.solver.mismatches));
    if (u_apb.errors != 0)
      fail($sformatf("%0d APB transfers timed out", u_apb.errors));
    if (complete && (model.pending_words != 0 || packet_open))
      fail($sformatf("expected results never seen, dies pending:%s", pending_dies()));

    $display("checked %0d packets, %0d words, %0d dies retired; model: %0d regions repaired, %0d unrepairable, %0d search nodes",
             packets_checked, words_checked, retired, model.regions_repaired, model.regions_unrepairable,
             model.search_nodes);
    $display("SRAM accesses checked: %0d bank reads, %0d bank writes, %0d context, %0d stack, %0d result buffer; %0d MBIST tests",
             sram.bank_reads, sram.bank_writes, sram.context_accesses, sram.stack_accesses, sram.buffer_accesses,
             sram.mbist_tests);
    if (sram.error_count != 0)
      $display("SRAM check errors by check:%s", sram.error_summary());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", failures, first_failure);
    $finish;
  endtask

  // Mean cycles between retired dies over a window of retirements
  function automatic real interval(int from, int to);
    if (to <= from || to >= retire_cycle.size())
      return 0.0;
    return real'(retire_cycle[to] - retire_cycle[from]) / real'(to - from);
  endfunction

  // reset and identity
  // Both resets start high and fall after a few clocks. The synchronized
  // resets then fall too, so every flop sees a reset edge even behind a
  // clock gate that has not opened yet. Nothing is judged before that edge.
  task automatic setup(input bit check_registers);
    repeat (4) @(posedge pclk);
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(posedge clk);
    armed = 1'b1;
    sram.bind_memories();
    sram_activity::recording = 1'b1;
    sram.quiet = 1'b1;
    sram.quiet_reason = test_name == "idle" ? "in the idle run" : "before any stimulus";

    repeat (2) @(posedge pclk);
    $asserton;
    repeat (2) @(posedge pclk);
    #7;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    wait_cycles(8);

    apb_read(ID, value);
    if (value[31:16] != 16'h4752 || value[15:8] != 8'h01)
      fail($sformatf("ID reads %08h", value));
    slots = value[7:0];
    if (slots < 5 || slots > 10) begin
      fail($sformatf("ID gives %0d slots", slots));
      slots = 8;
    end
    all_slots = (32'd1 << slots) - 1;
    sram.expect_slots(slots);

    if (check_registers) begin
      expect_register(CONTROL, 0, '1, "after reset");
      expect_register(SLOT_ENABLE, all_slots, '1, "after reset");
      expect_register(BUDGET, 8, '1, "after reset");
      expect_register(IRQ_STATUS, 0, '1, "after reset");
      expect_register(IRQ_ENABLE, 0, '1, "after reset");
      expect_register(STATUS, 32'h10, '1, "after reset");
      expect_counters("after reset");
      expect_register(PREEMPTIONS, 0, '1, "after reset");
    end
    sram.quiet = 1'b0;
  endtask

  // Core reset asserted and released between clock edges
  task automatic core_reset_assert();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
  endtask

  // Full load of typical dies
  // The slots retire dies faster than ingest closes them, so we fill the
  // store behind slot 0 and then enable every slot. Every slot searches until
  // that backlog is used up, and after it ingest sets the rate.
  task automatic test_workload();
    int dies;
    int waited;
    int enabled_at;
    int from;
    int to;
    int ingest_from;
    int ingest_to;
    real mean;

    dies = 240;
    void'($value$plusargs("dies=%d", dies));
    watchdog_cycles = 120 * dies + 20000;
    $display("FIGURE slots %0d", slots);

    // backlog behind slot 0
    apb_write(SLOT_ENABLE, 1);
    expect_register(SLOT_ENABLE, 1, '1, "backlog");
    for (int i = 0; i < dies; i++) begin
      builder.typical(i);
      send_die();
    end
    waited = 0;
    while (model.pending_dies < STORE_DIES && waited < 100 * STORE_DIES) begin
      @(posedge clk);
      waited++;
    end
    if (model.pending_dies < STORE_DIES)
      fail($sformatf("%0d dies resident after %0d cycles behind one slot, expected %0d", model.pending_dies,
                     waited, STORE_DIES));

    // every slot, records still offered in every cycle
    apb_write(SLOT_ENABLE, all_slots);
    enabled_at = retired;
    wait_drained(60 * dies + 20000, "workload");

    // Every slot holds a die once as many dies as there are slots have
    // retired since the enable. Resident dies include those whose packets are
    // still leaving, so the window ends at the last retirement that leaves at
    // least two dies more than slots resident, and records still queued.
    from = enabled_at + slots;
    to = from;
    while (to + 1 < retire_resident.size() && retire_resident[to + 1] > slots + 1
           && retire_queued[to + 1] != 0)
      to++;

    mean = interval(from, to);
    if (to - from < 4 * slots) begin
      fail($sformatf("full-load window holds %0d retirements", to - from));
    end else begin
      $display("full load from retirement %0d to %0d, %0d to %0d dies resident", from, to,
               retire_resident[from], retire_resident[to]);
      $display("FIGURE die_interval_cycles %0.2f", mean);
      $display("FIGURE load_start_ns %0.0f", retire_time[from]);
      $display("FIGURE load_end_ns %0.0f", retire_time[to]);
      if (mean > 640.0 / slots)
        fail($sformatf("a die every %0.2f cycles with every slot searching, limit %0.2f", mean,
                       640.0 / slots));
    end

    // Once fewer dies than slots are resident, some slot has none and ingest
    // is the limit. The dies still searching then came from the backlog, and
    // the last ones retire after the stream has ended, so both are left out.
    ingest_from = to;
    while (ingest_from < retire_resident.size() && retire_resident[ingest_from] >= slots)
      ingest_from++;
    ingest_from += slots;
    ingest_to = dies - slots - 1;
    if (ingest_to >= retire_cycle.size() || ingest_to - ingest_from < 4 * slots)
      fail($sformatf("ingest-bound stretch from retirement %0d to %0d of %0d", ingest_from, ingest_to,
                     retire_cycle.size()));
    else
      $display("FIGURE ingest_die_interval_cycles %0.2f", interval(ingest_from, ingest_to));

    expect_counters("workload");
    apb_read(PREEMPTIONS, value);
    $display("FIGURE preemptions %0d", value[15:0]);
  endtask

  // A quarter of the slots searching, fed as fast as they retire
  task automatic test_quarter();
    int enabled;
    int dies;
    real mean;

    enabled = (slots + 2) / 4;
    dies = 48;
    watchdog_cycles = 1000 * dies + 20000;

    apb_write(SLOT_ENABLE, (32'd1 << enabled) - 1);
    expect_register(SLOT_ENABLE, (32'd1 << enabled) - 1, '1, "quarter load");

    for (int i = 0; i < dies; i++) begin
      while (dies_sent - retired >= enabled + 2)
        @(posedge clk);
      builder.typical(i);
      send_die();
    end
    wait_drained(2000 * enabled + 20000, "quarter load");

    mean = interval(enabled + 2, dies - enabled - 3);
    $display("FIGURE quarter_slots %0d", enabled);
    $display("FIGURE quarter_die_interval_cycles %0.2f", mean);
    $display("FIGURE load_start_ns %0.0f", retire_time[enabled + 2]);
    $display("FIGURE load_end_ns %0.0f", retire_time[dies - enabled - 3]);

    expect_counters("quarter load");
    apb_read(PREEMPTIONS, value);
    $display("FIGURE preemptions %0d", value[15:0]);
  endtask

  // Clocks running and nothing else
  task automatic test_idle();
    watchdog_cycles = 8000;
    sram.quiet = 1'b1;
    sram.quiet_reason = "in the idle run";
    wait_cycles(50);
    $display("FIGURE load_start_ns %0.0f", $realtime);
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk);
      if (res_valid)
        fail("res_valid at idle");
      if (!rec_ready)
        fail("rec_ready low at idle with nothing offered");
      if (irq || bist_done || bist_fail)
        fail($sformatf("irq %0d bist_done %0d bist_fail %0d at idle", irq, bist_done, bist_fail));
      if (failures != 0)
        break;
    end
    $display("FIGURE load_end_ns %0.0f", $realtime);
  endtask

  // One slot and the smallest budget factor, so every search is preempted
  // three times
  task automatic test_budget();
    bit [31:0] count_before;
    bit [31:0] count_after;
    int searched;

    watchdog_cycles = 300000;
    apb_write(SLOT_ENABLE, 1);
    apb_write(BUDGET, 0);
    expect_register(SLOT_ENABLE, 1, '1, "one slot");
    expect_register(BUDGET, 0, '1, "budget factor 0");

    // a lone die with nothing waiting is still preempted
    apb_read(PREEMPTIONS, count_before);
    builder.heavy(200);
    send_die();
    wait_drained(40000, "lone heavy die");
    apb_read(PREEMPTIONS, count_after);
    if (16'(count_after[15:0] - count_before[15:0]) != 3)
      fail($sformatf("lone die with budget 0 preempted %0d times, expected 3",
                     16'(count_after[15:0] - count_before[15:0])));

    // a queue of dies behind one slot
    searched = 0;
    for (int i = 0; i < 18; i++) begin
      case (i % 3)
        0: builder.heavy(i);
        1: builder.typical(i);
        default: builder.mixed(i, 40);
      endcase
      if (builder.has_fail())
        searched++;
      send_die();
    end
    wait_drained(200000, "one slot, budget 0");
    apb_read(PREEMPTIONS, value);
    $display("FIGURE preemptions %0d", value[15:0]);
    if (16'(value[15:0] - count_after[15:0]) != 3 * searched)
      fail($sformatf("%0d preemptions for %0d dies with fail records under budget 0, expected %0d",
                     16'(value[15:0] - count_after[15:0]), searched, 3 * searched));

    budget_threshold();
    expect_counters("one slot, budget 0");
  endtask

  // The headers of a die's regions leave one region's cycles apart when the
  // die runs alone on its slot and its packets are one word each
  task automatic check_region_spacing(input int die, input int regions, input int cycles,
                                      input string what);
    for (int region = 1; region < regions; region++)
      if (header_cycle[die][region] - header_cycle[die][region - 1] != cycles)
        fail($sformatf("%s: die %0d region %0d header %0d cycles after region %0d, expected %0d", what, die,
                       region, header_cycle[die][region] - header_cycle[die][region - 1], region - 1,
                       cycles));
  endtask

  // A run's budget is (E x BUDGET) / 4 cycles. A die of forced-path
  // regions, whose cycles follow from the slot's cycle table, sets the
  // latency of the ports, and a die of long searches timed from the same
  // ports must then be preempted under a factor whose budget ends well
  // before its run, and not under one whose budget ends well after. Its
  // row lines are not its first record, so each one's share of E counts.
  task automatic budget_threshold();
    localparam int MARGIN = 16;
    int lines[3] = '{4, 7, 10};
    int die;
    longint forced_latency;
    longint run_forced;
    longint run;
    int estimate;
    int factor;
    bit [31:0] count_before;
    bit [31:0] count_after;

    apb_write(BUDGET, 255);
    die = 240;
    builder.forced_path(die, FORCED_REGIONS);
    send_die();
    wait_drained(20000, "forced-path die");
    forced_latency = header_cycle[die][FORCED_REGIONS - 1] - last_record_cycle;
    run_forced = builder.records.size() + FETCH_LATENCY + 4 + (FORCED_REGIONS - 1) * FORCED_REGION_CYCLES;

    foreach (lines[variant]) begin
      builder.diagonals_then_lines(++die, 3, lines[variant]);
      estimate = builder.estimate();
      apb_write(BUDGET, 255);
      apb_read(PREEMPTIONS, count_before);
      send_die();
      wait_drained(40000, "long searches timed");
      apb_read(PREEMPTIONS, count_after);
      if (count_after[15:0] != count_before[15:0])
        fail($sformatf("die %0d preempted under budget 255", die));
      run = header_cycle[die][15] - last_record_cycle - forced_latency + run_forced;

      for (int side = 0; side < 2; side++) begin
        if (side == 0)
          factor = 4 * (run - MARGIN) / estimate;
        else
          factor = (4 * (run + MARGIN) + estimate - 1) / estimate;
        if (factor < 1 || factor > 255)
          continue;
        apb_write(BUDGET, factor);
        apb_read(PREEMPTIONS, count_before);
        foreach (builder.records[i])
          builder.records[i][63:56] = 8'(die + 1);
        die++;
        send_die();
        wait_drained(40000, "long searches against their budget");
        apb_read(PREEMPTIONS, count_after);
        $display("E %0d, run of about %0d cycles, factor %0d: %0d preemptions", estimate, run, factor,
                 16'(count_after[15:0] - count_before[15:0]));
        if (side == 0 && count_after[15:0] == count_before[15:0])
          fail($sformatf("die %0d with E %0d not preempted under factor %0d, budget %0d cycles for a run of about %0d",
                         die, estimate, factor, estimate * factor / 4, run));
        if (side == 1 && count_after[15:0] != count_before[15:0])
          fail($sformatf("die %0d with E %0d preempted under factor %0d, budget %0d cycles for a run of about %0d",
                         die, estimate, factor, estimate * factor / 4, run));
      end
    end
  endtask

  // Slot enable bits cleared under saved searches, and the all-zero write
  task automatic test_enable();
    bit [31:0] data;
    bit write_error;
    int dies;

    watchdog_cycles = 300000;
    dies = 4 * slots;
    apb_write(BUDGET, 0);

    for (int i = 0; i < dies; i++) begin
      if (i % 2 == 0)
        builder.heavy(i);
      else
        builder.typical(i);
      send_die();
    end

    // leave only slot 0 while the others hold saved searches
    while (retired < slots / 2)
      @(posedge clk);
    apb_write(SLOT_ENABLE, 1);
    expect_register(SLOT_ENABLE, 1, '1, "slot 0 alone");

    u_apb.write(SLOT_ENABLE, 0, write_error);
    if (!write_error)
      fail("all-zero SLOT_ENABLE write completed without pslverr");
    expect_register(SLOT_ENABLE, 1, '1, "after the all-zero write");

    // then every slot but 0
    while (retired < dies / 2)
      @(posedge clk);
    apb_write(SLOT_ENABLE, all_slots & ~32'd1);
    expect_register(SLOT_ENABLE, all_slots & ~32'd1, '1, "slot 0 cleared");
    wait_drained(200000, "slot enable changes");

    // a second batch with all slots, and an all-zero write under traffic
    apb_write(SLOT_ENABLE, all_slots);
    for (int i = 0; i < dies; i++) begin
      builder.typical(100 + i);
      send_die();
    end
    while (retired < dies + 2)
      @(posedge clk);
    u_apb.write(SLOT_ENABLE, 0, write_error);
    if (!write_error)
      fail("all-zero SLOT_ENABLE write under traffic completed without pslverr");
    expect_register(SLOT_ENABLE, all_slots, '1, "after the all-zero write under traffic");
    wait_drained(100000, "all slots again");

    expect_counters("slot enable");
    apb_read(PREEMPTIONS, data);
    $display("FIGURE preemptions %0d", data[15:0]);
  endtask

  // Resets of each domain alone, in mid-die, mid-packet and mid-traffic
  task automatic test_reset();
    bit [31:0] data;
    bit access_error;
    bit abandoned;
    int first_accept;
    int taken_before_reset;
    int waited;

    watchdog_cycles = 200000;
    apb_write(SLOT_ENABLE, all_slots & ~32'd2);
    apb_write(BUDGET, 5);

    // core reset in mid-die
    builder.typical(1);
    send_die();
    wait_drained(20000, "die before the reset");

    builder.start(2);
    for (int i = 0; i < 5; i++)
      builder.cluster(3 * i, 8, 3, 3);
    builder.frame();
    first_accept = accepted;
    send_die();
    wait_accepted(first_accept + 20);
    core_reset_assert();
    taken_before_reset = accepted - first_accept;

    u_apb.read(STATUS, data, access_error);
    if (!access_error || data != 0)
      fail($sformatf("STATUS read during core reset: pslverr %0d, data %08h", access_error, data));
    expect_register(SLOT_ENABLE, all_slots & ~32'd2, '1, "during core reset");
    expect_register(BUDGET, 5, '1, "during core reset");
    wait_cycles(4);

    // release with the rest of the die offered and an APB access at once
    first_accept = accepted;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    u_apb.transfer(1'b0, DIES_IN, '0, data, access_error, abandoned);
    if (data != 0 || abandoned)
      fail($sformatf("DIES_IN read right after core reset: data %08h, abandoned %0d", data, abandoned));
    $display("DIES_IN read in the first cycle after core reset: pslverr %0d", access_error);
    waited = 0;
    while (accepted == first_accept && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (accepted == first_accept)
      fail("no record accepted within 40 cycles of the core reset");

    builder.typical(3);
    send_die();
    wait_drained(20000, "die after the reset");
    if (model.dropped != 40 - taken_before_reset)
      fail($sformatf("model dropped %0d records after the reset, expected %0d", model.dropped,
                     40 - taken_before_reset));
    expect_counters("after the mid-die reset");
    expect_register(IRQ_STATUS, 32'd1 << IRQ_DROPPED, 32'd1 << IRQ_DROPPED, "dropped records");

    // core reset in mid-packet
    ready_hold = 1'b1;
    builder.start(4);
    builder.add(0, 100, 5, COLUMN_LINE);
    builder.add(0, 200, 6, COLUMN_LINE);
    builder.add(0, 300, 7, COLUMN_LINE);
    builder.add(0, 9, 9, CELL);
    builder.add(0, 9, 9, CELL);
    for (int row = 1; row <= 4; row++)
      builder.add(0, row, 0, ROW_LINE);
    builder.cluster(6, 8, 3, 3);
    builder.frame();
    send_die();
    while (!res_valid)
      @(posedge clk);
    ready_credit = 3;
    ready_hold = 1'b0;
    while (ready_credit != 0)
      @(posedge clk);
    wait_cycles(2);
    if (!packet_open)
      fail("result packet not open before the mid-packet reset");
    core_reset_assert();
    ready_credit = -1;

    // a new die offered through the reset and taken in the first cycle
    builder.typical(5);
    send_die();
    wait_cycles(6);
    first_accept = accepted;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    u_apb.transfer(1'b0, DIES_OUT, '0, data, access_error, abandoned);
    if (data != 0 || abandoned)
      fail($sformatf("DIES_OUT read right after core reset: data %08h, abandoned %0d", data, abandoned));
    wait_drained(20000, "die after the mid-packet reset");
    expect_counters("after the mid-packet reset");

    // APB reset in mid-traffic, during a core register read
    apb_write(SLOT_ENABLE, 1);
    apb_write(BUDGET, 3);
    apb_write(IRQ_ENABLE, 32'hf);
    expect_register(IRQ_STATUS, 32'd1 << IRQ_DROPPED, '1, "before the APB reset");
    if (!irq)
      fail("irq low with the dropped flag set and enabled");

    for (int i = 0; i < 20; i++) begin
      builder.typical(10 + i);
      send_die();
    end
    while (retired < 3)
      @(posedge clk);

    fork
      begin
        u_apb.read(DIES_IN, data, access_error);
      end
      begin
        repeat (3) @(posedge pclk);
        #4;
        presetn = 1'b0;
      end
    join
    repeat (2) @(posedge pclk);
    if (irq)
      fail("irq high during APB reset");
    repeat (3) @(posedge pclk);
    #7;
    presetn = 1'b1;
    u_apb.transfer(1'b0, SLOT_ENABLE, '0, data, access_error, abandoned);
    if (access_error || abandoned || data != all_slots)
      fail($sformatf("SLOT_ENABLE read right after APB reset: data %08h, pslverr %0d, abandoned %0d", data,
                     access_error, abandoned));
    expect_register(BUDGET, 8, '1, "after APB reset");
    expect_register(IRQ_ENABLE, 0, '1, "after APB reset");
    expect_register(IRQ_STATUS, 0, '1, "after APB reset");
    expect_register(CONTROL, 0, '1, "after APB reset");
    if (irq)
      fail("irq high after APB reset");

    wait_drained(100000, "traffic through the APB reset");
    expect_counters("after the APB reset");
  endtask

  // Stream errors: the same stream under two budget factors
  task automatic error_stream();
    // typical die
    builder.typical(8'h40);
    send_die();

    // one die sent twice in full
    builder.mixed(8'h41, 20);
    send_die();
    builder.mixed(8'h41, 30);
    send_die();

    // a new first record in mid-die for the same die
    builder.typical(8'h42);
    send_records(0, 10);
    builder.mixed(8'h42, 30);
    send_die();

    // missing last, closed by the next die
    builder.typical(8'h43);
    send_records(0, 10);
    builder.mixed(8'h44, 20);
    send_die();

    // missing first while no die is open
    builder.mixed(8'h45, 20);
    for (int i = 0; i < 8; i++)
      builder.records[i][20] = 1'b0;
    send_records(0, 8);

    // another die without first in mid-die
    builder.typical(8'h46);
    send_records(0, 5);
    builder.typical(8'h47);
    builder.records[0][20] = 1'b0;
    send_records(0, 6);
    builder.mixed(8'h48, 30);
    send_die();

    // 64 records, all stored
    builder.start(8'h49);
    builder.cluster(2, 40, 4, 4);
    builder.cluster(7, 12, 3, 2);
    builder.cluster(11, 12, 2, 4);
    builder.frame();
    send_die();

    // 65 and 100 records
    builder.start(8'h4a);
    for (int i = 0; i < 13; i++)
      builder.cluster(i, 5, 2, 2);
    builder.frame();
    send_die();
    builder.start(8'h4b);
    for (int i = 0; i < 10; i++)
      builder.cluster(i, 10, 3, 3);
    builder.frame();
    send_die();

    // overflowed and then closed by a stream error
    builder.start(8'h4c);
    for (int i = 0; i < 7; i++)
      builder.cluster(i, 10, 2, 3);
    builder.frame();
    builder.records[69][21] = 1'b0;
    send_die();

    // single records: first and last together
    builder.start(8'h4d);
    builder.add(3, 77, 88, CELL);
    builder.frame();
    send_die();
    builder.start(8'h4e);
    builder.add(0, 1, 2, NO_FAIL);
    builder.frame();
    send_die();
    builder.start(8'h4f);
    builder.add(15, 65535, 4095, ROW_LINE);
    builder.frame();
    send_die();

    // no-fail records among fails, and only no-fail records
    builder.mixed(8'h50, 40);
    for (int i = 0; i < builder.records.size(); i += 3)
      builder.records[i][23:22] = NO_FAIL;
    send_die();
    builder.clean(8'h51, 5);
    send_die();

    // the die sent twice, a third time
    builder.typical(8'h41);
    send_die();
  endtask

  task automatic test_errors();
    bit [31:0] data;
    bit access_error;
    record_t stream[$];
    int held;

    watchdog_cycles = 500000;

    // unmapped addresses and unused bits
    foreach (unmapped[i]) begin
      u_apb.read(unmapped[i], data, access_error);
      if (!access_error || data != 0)
        fail($sformatf("read of unmapped %03h: pslverr %0d, data %08h", unmapped[i], access_error, data));
    end
    u_apb.write(12'h020, 32'hffffffff, access_error);
    if (!access_error)
      fail("unmapped write completed without pslverr");
    apb_write(BUDGET, 32'hffffff10);
    expect_register(BUDGET, 32'h10, '1, "unused BUDGET bits");
    apb_write(IRQ_ENABLE, 32'hfffffff0);
    expect_register(IRQ_ENABLE, 0, '1, "unused IRQ_ENABLE bits");
    apb_write(SLOT_ENABLE, 32'hffffffff);
    expect_register(SLOT_ENABLE, all_slots, '1, "unused SLOT_ENABLE bits");

    // a repeated die waits while the first is still resident
    ready_hold = 1'b1;
    held = accepted;
    builder.start(8'h30);
    for (int i = 0; i < 3; i++)
      builder.add(2, 10 + i, 20, CELL);
    builder.frame();
    send_die();
    builder.start(8'h30);
    for (int i = 0; i < 10; i++)
      builder.add(5, 30, 40 + i, CELL);
    builder.frame();
    send_die();
    wait_cycles(300);
    if (accepted - held < 4 || accepted - held > 5)
      fail($sformatf("%0d records accepted while a repeated die waits, expected 4 or 5", accepted - held));
    if (rec_ready)
      fail("rec_ready high while a repeated die waits");
    expect_register(STATUS, 0, 32'd1 << IDLE, "idle with dies resident");
    ready_hold = 1'b0;
    wait_drained(20000, "repeated die");

    // all 32 places of the store taken
    ready_hold = 1'b1;
    held = accepted;
    for (int i = 0; i < 34; i++) begin
      builder.start(8'h80 + i);
      builder.add(i % 16, 1000 + i, 2000 + i, CELL);
      builder.frame();
      send_die();
    end
    wait_cycles(600);
    if (accepted - held < 33 || accepted - held > 34)
      fail($sformatf("%0d single-record dies accepted with the store full, expected 33 or 34",
                     accepted - held));
    if (rec_ready)
      fail("rec_ready high with the store full");
    ready_hold = 1'b0;
    wait_drained(20000, "store full");

    reused_places();

    // the stream built once and sent twice, captured for comparison
    link_paused = 1'b1;
    error_stream();
    stream = send_queue;
    send_queue.delete();
    link_paused = 1'b0;

    capture_enable = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      capture_pass = pass;
      apb_write(BUDGET, pass == 0 ? 8 : 1);
      apb_write(SLOT_ENABLE, pass == 0 ? all_slots : 32'h5);
      send_queue = stream;
      wait_drained(100000, $sformatf("error stream, pass %0d", pass));
      expect_counters($sformatf("error stream, pass %0d", pass));
    end
    capture_enable = 1'b0;

    for (int die = 0; die < 256; die++) begin
      if (capture[0][die].size() != capture[1][die].size())
        fail($sformatf("die %0d: %0d words under BUDGET 8, %0d under BUDGET 1", die,
                       capture[0][die].size(), capture[1][die].size()));
      else
        foreach (capture[0][die][i])
          if (capture[0][die][i] != capture[1][die][i])
            fail($sformatf("die %0d word %0d: %08h under BUDGET 8, %08h under BUDGET 1", die, i,
                           capture[0][die][i], capture[1][die][i]));
    end

    // interrupt flags from stream events
    expect_register(IRQ_STATUS, (32'd1 << IRQ_PROTOCOL_ERROR) | (32'd1 << IRQ_DROPPED), '1,
                    "stream error flags");
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    apb_write(IRQ_ENABLE, 32'd1 << IRQ_PROTOCOL_ERROR);
    wait_cycles(2);
    if (!irq)
      fail("irq low with the protocol error flag set and enabled");
    apb_write(IRQ_STATUS, 32'd1 << IRQ_PROTOCOL_ERROR);
    wait_cycles(2);
    if (irq)
      fail("irq high after the protocol error flag was cleared");
    expect_register(IRQ_STATUS, 32'd1 << IRQ_DROPPED, '1, "after clearing the protocol error flag");
    apb_write(IRQ_STATUS, 32'hf);
    expect_register(IRQ_STATUS, 0, '1, "after clearing every flag");

    counter_wrap();
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || rec_valid)
      @(posedge clk);
  endtask

  // A place of the store keeps the number of its last die until its next
  // close. Here that die is resident in another place and reports its last
  // word while a new die is still open in the first place, which must stay
  // taken: the next die goes to the place above, and a copy of the open die
  // then waits for it. Places are taken lowest first, so the die that goes
  // above is the one to report in the next place.
  task automatic reused_places();
    record_t open_die[$];
    int last_die;
    int held;

    // die 240 closes in place 1
    ready_hold = 1'b1;
    builder.clean(0, 1);
    send_die();
    builder.clean(240, 1);
    send_die();
    wait_sent();
    wait_cycles(20);
    ready_hold = 1'b0;
    wait_drained(20000, "place 1, first fill");
    last_die = 240;

    for (int place = 1; place < 31; place++) begin
      // the place's last die again in place 0, die 241 left open in the place
      ready_hold = 1'b1;
      builder.clean(last_die, 1);
      send_die();
      for (int i = 1; i < place; i++) begin
        builder.clean(40 + i, 1);
        send_die();
      end
      builder.start(241);
      builder.add(0, 5, 6, CELL);
      builder.add(0, 7, 8, CELL);
      builder.frame();
      open_die = builder.records;
      send_queue.push_back(open_die[0]);
      wait_sent();
      wait_cycles(20);
      ready_hold = 1'b0;
      wait_drained(20000, $sformatf("place %0d, die 241 open", place));

      // die 241 closed and kept resident, the places below it filled again
      ready_hold = 1'b1;
      send_queue.push_back(open_die[1]);
      dies_sent++;
      for (int i = 0; i <= place; i++) begin
        builder.clean(80 + i, 1);
        send_die();
      end
      last_die = 80 + place;
      wait_sent();
      wait_cycles(20);
      held = accepted;
      builder.start(241);
      for (int i = 0; i < 6; i++)
        builder.add(1, 100 + i, 200 + i, CELL);
      builder.frame();
      send_die();
      wait_cycles(60);
      if (accepted - held > 2)
        fail($sformatf("place %0d: %0d records of die 241 accepted while it is resident, expected at most 2",
                       place, accepted - held));
      ready_hold = 1'b0;
      wait_drained(20000, $sformatf("place %0d, die 241 again", place));
    end
  endtask

  // DIES_IN and DIES_OUT past 2^13, and DROPPED past its wrap. Each pair of
  // one-record dies has its first die closed by the second's first record,
  // and 16 records without first follow the pair.
  task automatic counter_wrap();
    for (int pair = 0; pair < 4100; pair++) begin
      send_queue.push_back(make_record(2 * pair, pair % 16, pair, 0, NO_FAIL, 1'b1, 1'b0));
      send_queue.push_back(make_record(2 * pair + 1, pair % 16, pair, 1, NO_FAIL, 1'b1, 1'b1));
      for (int i = 0; i < 16; i++)
        send_queue.push_back(make_record(2 * pair + 1, i, pair, 2 + i, CELL, 1'b0, 1'b0));
      dies_sent += 2;
      while (send_queue.size() > 64)
        @(posedge clk);
    end
    wait_drained(20000, "8200 dies for the counters");
    expect_counters("after 8200 dies");
  endtask

  // MBIST: pass at idle, fault found, refused under traffic and with a die open
  task automatic pulse_bist_start();
    #3.3;
    bist_start = 1'b1;
    wait_cycles(4);
    #1.9;
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done(input string what, output int cycles);
    cycles = 0;
    while (!bist_done && cycles < 2 * MBIST_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (!bist_done)
      fail($sformatf("%s: bist_done not seen within %0d cycles", what, 2 * MBIST_CYCLES));
  endtask

  task automatic test_mbist();
    bit [31:0] data;
    int cycles;
    int count;
    bit falls;
    longint started;
    longint first_accept;
    int held;

    watchdog_cycles = 12 * MBIST_CYCLES + 40000;
    void'($value$plusargs("sram_fault=%d", sram_fault));
    apb_write(IRQ_ENABLE, (32'd1 << IRQ_BIST_DONE) | (32'd1 << IRQ_BIST_REFUSED));

    // at idle from the pin, with a record held off until it ends
    // MBIST holds rec_ready low from its start, which opens the power window.
    started = cycle;
    sram.expect_mbist();
    fork
      pulse_bist_start();
      begin
        @(posedge clk);
        while (rec_ready)
          @(posedge clk);
        mbist_start = $realtime;
      end
    join_none
    count = 0;
    do begin
      apb_read(STATUS, data);
      count++;
    end while (!data[BIST_ACTIVE] && !bist_done && count < 20);
    if (!data[BIST_ACTIVE])
      fail($sformatf("STATUS %08h: MBIST not active after bist_start", data));
    held = accepted;
    if (sram_fault == 0) begin
      builder.typical(9);
      send_die();
    end
    first_accept = 0;
    while (!bist_done && cycle - started < 2 * MBIST_CYCLES) begin
      @(posedge clk);
      if (accepted != held && first_accept == 0)
        first_accept = cycle;
    end
    wait_bist_done("MBIST at idle", cycles);
    $display("FIGURE mbist_cycles %0d", cycle - started);
    $display("FIGURE mbist_start_ns %0.0f", mbist_start);
    $display("FIGURE mbist_end_ns %0.0f", $realtime);
    if (first_accept != 0 && first_accept + 2 < cycle)
      fail($sformatf("record accepted %0d cycles before bist_done rose", cycle - first_accept));
    if (bist_fail != (sram_fault != 0))
      fail($sformatf("bist_fail %0d with sram_fault %0d", bist_fail, sram_fault));
    wait_cycles(4);
    expect_register(STATUS, (32'd1 << BIST_DONE) | (32'(sram_fault != 0) << BIST_FAIL), 32'hf, "after MBIST");
    expect_register(IRQ_STATUS, 32'd1 << IRQ_BIST_DONE, '1, "after MBIST");
    if (!irq)
      fail("irq low after MBIST with bist_done enabled");
    apb_write(IRQ_STATUS, 32'd1 << IRQ_BIST_DONE);
    if (sram_fault == 0)
      wait_drained(20000, "die held during MBIST");

    // at idle from CONTROL: done and fail clear at the start
    sram.expect_mbist();
    apb_write(CONTROL, 1);
    falls = 1'b0;
    count = 0;
    while (count < 100 && !falls) begin
      @(posedge clk);
      falls = !bist_done && !bist_fail;
      count++;
    end
    if (!falls)
      fail("bist_done or bist_fail not cleared by a CONTROL start");
    wait_bist_done("MBIST from CONTROL", cycles);
    if (bist_fail != (sram_fault != 0))
      fail($sformatf("bist_fail %0d with sram_fault %0d after a CONTROL start", bist_fail, sram_fault));
    expect_register(CONTROL, 0, '1, "CONTROL bit 0 reads 0");
    apb_write(IRQ_STATUS, 32'hf);
    if (sram.mbist_tests != 2)
      fail($sformatf("%0d MBIST tests seen at the memories, expected 2", sram.mbist_tests));
    if (sram_fault != 0)
      return;

    // refused under traffic, which goes on untouched
    ready_percent = 20;
    for (int i = 0; i < 12; i++) begin
      builder.typical(20 + i);
      send_die();
    end
    while (retired < 2)
      @(posedge clk);
    fork
      pulse_bist_start();
    join_none
    wait_cycles(60);
    if (!bist_done)
      fail("bist_done cleared by a refused start");
    expect_register(STATUS, (32'd1 << BIST_DONE) | (32'd1 << BIST_REFUSED), 32'hf, "start under traffic");
    expect_register(IRQ_STATUS, 32'd1 << IRQ_BIST_REFUSED, 32'hf, "start under traffic");
    if (!irq)
      fail("irq low after a refused start with bist_refused enabled");
    ready_percent = 100;
    wait_drained(40000, "traffic after a refused MBIST");
    apb_write(IRQ_STATUS, 32'hf);

    // refused with a die open and the link paused
    builder.typical(40);
    send_records(0, 5);
    wait_drained(2000, "first records of an open die");
    apb_write(CONTROL, 1);
    wait_cycles(60);
    expect_register(STATUS, (32'd1 << BIST_DONE) | (32'd1 << BIST_REFUSED) | (32'd1 << DIE_OPEN), 32'h2f,
                    "start with a die open");
    expect_register(IRQ_STATUS, 32'd1 << IRQ_BIST_REFUSED, 32'hf, "start with a die open");
    send_records(5, builder.records.size() - 5);
    dies_sent++;
    wait_drained(20000, "die open during the refused start");

    // pin and CONTROL together start one test
    apb_write(IRQ_STATUS, 32'hf);
    sram.expect_mbist();
    fork
      pulse_bist_start();
    join_none
    apb_write(CONTROL, 1);
    count = 0;
    while (bist_done && count < 200) begin
      @(posedge clk);
      count++;
    end
    if (bist_done)
      fail("bist_done not cleared by the pin and CONTROL start");
    wait_bist_done("MBIST from pin and CONTROL", cycles);
    count = 0;
    while (count < MBIST_CYCLES + 200) begin
      @(posedge clk);
      if (!bist_done)
        break;
      count++;
    end
    if (!bist_done)
      fail("a second MBIST ran after the pin and CONTROL started one together");
    if (sram.mbist_tests != 3)
      fail($sformatf("%0d MBIST tests seen at the memories, expected 3", sram.mbist_tests));

    // then traffic again over the memories that MBIST left
    for (int i = 0; i < 10; i++) begin
      builder.mixed(60 + i, 64);
      send_die();
    end
    wait_drained(40000, "traffic after MBIST");
    expect_counters("MBIST");

    // a start pin that rises just before a core reset and falls inside it
    // starts nothing once the reset ends
    @(negedge clk);
    bist_start = 1'b1;
    #1;
    rst_n = 1'b0;
    wait_cycles(6);
    bist_start = 1'b0;
    #1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    wait_cycles(8);
    for (int i = 0; i < 300 && failures == 0; i++) begin
      @(posedge clk);
      if (!rec_ready || bist_done)
        fail($sformatf("rec_ready %0d bist_done %0d after a core reset that bist_start fell in", rec_ready,
                       bist_done));
    end
    expect_register(STATUS, 32'h10, '1, "after a core reset that bist_start fell in");

    start_across_reset();
  endtask

  // The start pin rises at each half-cycle phase from two cycles before the
  // core reset pin rises to seven after it, and stays high past the release.
  // A pin already high at the release must start nothing, a rise well after
  // it must start exactly one test, and the phases in between may start one
  // only if every later phase does too.
  task automatic start_across_reset();
    localparam int EARLIEST = -4;
    localparam int LATEST = 14;
    localparam int CERTAIN = 12;
    int first_start;
    bit started;
    int cycles;

    watchdog_cycles += (LATEST - EARLIEST + 1) * (MBIST_CYCLES + 100);
    first_start = LATEST + 1;
    for (int offset = EARLIEST; offset <= LATEST; offset++) begin
      @(negedge clk);
      #1;
      rst_n = 1'b0;
      wait_cycles(2);
      // the SRAM checks take the accesses of a test that this phase may start
      sram.expect_mbist();
      @(negedge clk);
      #1;
      fork
        begin
          #((8 + offset) * clk_period_ns / 2.0);
          bist_start = 1'b1;
        end
        begin
          #(4 * clk_period_ns);
          rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      bist_start = 1'b0;

      // MBIST holds rec_ready low from its start to its end
      started = !rec_ready;
      if (started) begin
        wait_bist_done($sformatf("bist_start rising %0d half cycles after the core reset", offset), cycles);
        if (bist_fail)
          fail($sformatf("bist_fail after a start %0d half cycles after the core reset", offset));
        wait_cycles(8);
        if (!rec_ready)
          fail($sformatf("rec_ready low after the test that bist_start started %0d half cycles after the core reset",
                         offset));
      end else if (bist_done) begin
        fail($sformatf("bist_done without a test, bist_start %0d half cycles after the core reset", offset));
      end

      if (started && offset < 0)
        fail($sformatf("bist_start high %0d half cycles before the core reset ended started MBIST", -offset));
      if (!started && offset >= CERTAIN)
        fail($sformatf("bist_start rising %0d half cycles after the core reset started no MBIST", offset));
      if (!started && offset > first_start)
        fail($sformatf("bist_start rising %0d half cycles after the core reset started no MBIST, %0d did",
                       offset, first_start));
      if (started && first_start > offset)
        first_start = offset;
    end
    $display("bist_start across the core reset: tests from a rise %0d half cycles after it", first_start);
  endtask

  // Random res_ready and record gaps with settings changed under traffic
  task automatic test_backpressure();
    int dies;
    bit sending;

    dies = 90;
    watchdog_cycles = 400000;
    offer_percent = 70;
    ready_percent = 40;
    sending = 1'b1;

    fork
      begin
        for (int i = 0; i < dies; i++) begin
          case ($urandom_range(9))
            0: builder.heavy(i);
            1: builder.clean(i, $urandom_range(1, 4));
            2, 3, 4: builder.mixed(i, 80);
            default: builder.typical(i);
          endcase
          send_die();
          while (send_queue.size() > 200)
            @(posedge clk);
          if (i % 20 == 10)
            ready_percent = $urandom_range(5, 100);
        end
        wait_drained(200000, "back-pressure");
        sending = 1'b0;
      end
      begin
        while (sending) begin
          wait_cycles($urandom_range(200, 800));
          if (!sending)
            break;
          apb_write(SLOT_ENABLE, $urandom_range(1, int'(all_slots)));
          apb_write(BUDGET, $urandom_range(0, 12));
        end
      end
    join

    expect_counters("back-pressure");
  endtask

  // Whether the reference search of the die in the builder visits more
  // nodes than its first run has cycles under the budget factor. A node
  // takes at least a cycle, so such a die is preempted at least once.
  function automatic bit outrun_budget(int factor);
    stream_model probe = new();
    foreach (builder.records[i])
      probe.accept(builder.records[i]);
    return probe.search_nodes > builder.estimate() * factor / 4;
  endfunction

  // The die in the builder once for each slot, back to back. The slots
  // need the same time for each copy and so take the copies in turn.
  task automatic send_copies(inout int die);
    for (int copy = 0; copy < slots; copy++) begin
      foreach (builder.records[i])
        builder.records[i][63:56] = die[7:0];
      die++;
      send_die();
    end
    while (send_queue.size() > 256)
      @(posedge clk);
  endtask

  // Dies whose spares depend on single records and single counts, sent to
  // every slot: falling die sizes, copies of records at every index, one
  // record at each index that decides the spares, forcing counts split every
  // way over the count tree, no preemption far inside a budget, three
  // preemptions of every die under budget 0, and searches preempted in
  // mid-flight. Then each slot alone, with saved searches that resume once
  // four dies have finished on it, and last several slots loading through
  // the same banks.
  task automatic test_slots();
    localparam int COUNT_DIES = 24;
    int column_offsets[6] = '{0, 1, 2, 48, 49, 50};
    bit [31:0] count_before;
    bit [31:0] count_after;
    int searched;
    int die;
    int saved_die[2];
    int first;
    int behind;

    watchdog_cycles = 200000;
    die = 0;

    // Dies of 64 records down to 1, all cells on one row of region 0 that
    // no other die uses. Every slot sees the sizes in falling order, so a
    // cache entry left over from another die adds a second spare.
    for (int count = STORE_RECORDS; count >= 1; count--) begin
      for (int copy = 0; copy < slots; copy++) begin
        builder.start(die);
        for (int i = 0; i < count; i++)
          builder.add(0, 1000 + die, 10 + i, CELL);
        builder.frame();
        send_die();
        die++;
      end
      while (send_queue.size() > 256)
        @(posedge clk);
    end
    wait_drained(40000, "falling die sizes");

    // copies of records, forcing counts, then every record index deciding
    // once
    for (int phase = 0; phase < 8; phase++) begin
      builder.duplicate_counts(0, phase);
      send_copies(die);
    end
    builder.forget_splits();
    for (int i = 0; i < COUNT_DIES; i++) begin
      builder.forcing_counts(0);
      send_copies(die);
    end
    for (int offset = 0; offset < 7; offset++) begin
      builder.row_line_lead(0, offset);
      send_copies(die);
    end
    foreach (column_offsets[i]) begin
      builder.column_line_lead(0, column_offsets[i]);
      send_copies(die);
    end

    // random shapes
    for (int i = 0; i < 4; i++) begin
      builder.mixed(0, 64);
      send_copies(die);
    end
    wait_drained(100000, "dies on every slot, budget 8");

    // Small dies under the largest factor have budgets of thousands of
    // cycles, and none is preempted.
    apb_write(BUDGET, 255);
    apb_read(PREEMPTIONS, count_before);
    for (int i = 0; i < 2; i++) begin
      builder.start(0);
      builder.cluster(i, 10, 3, 3);
      builder.cluster(i + 4, 10, 3, 3);
      builder.frame();
      send_copies(die);
    end
    wait_drained(20000, "small dies on every slot, budget 255");
    apb_read(PREEMPTIONS, count_after);
    if (count_after[15:0] != count_before[15:0])
      fail($sformatf("%0d preemptions of small dies under budget 255, expected none",
                     16'(count_after[15:0] - count_before[15:0])));

    // every record reloaded after each preemption
    apb_write(BUDGET, 0);
    apb_read(PREEMPTIONS, count_before);
    searched = 0;
    builder.full_diagonals(0);
    send_copies(die);
    searched += slots;
    for (int i = 0; i < 2; i++) begin
      builder.forcing(0);
      send_copies(die);
      searched += slots;
    end
    wait_drained(40000, "dies on every slot, budget 0");
    apb_read(PREEMPTIONS, count_after);
    if (16'(count_after[15:0] - count_before[15:0]) != 3 * searched)
      fail($sformatf("%0d preemptions for %0d dies with fail records under budget 0, expected %0d",
                     16'(count_after[15:0] - count_before[15:0]), searched, 3 * searched));

    // preempted in mid-search
    for (int budget = 1; budget <= 2; budget++) begin
      apb_write(BUDGET, budget);
      apb_read(PREEMPTIONS, count_before);
      builder.heavy(0);
      searched = outrun_budget(budget) ? slots : 0;
      send_copies(die);
      wait_drained(40000, $sformatf("heavy dies on every slot, budget %0d", budget));
      apb_read(PREEMPTIONS, count_after);
      if (16'(count_after[15:0] - count_before[15:0]) < searched)
        fail($sformatf("%0d preemptions of %0d heavy dies that outrun their budget %0d",
                       16'(count_after[15:0] - count_before[15:0]), searched, budget));
    end

    for (int slot = 0; slot < slots; slot++) begin
      apb_write(SLOT_ENABLE, 32'd1 << slot);

      // Nodes that the bound leaves no room for are never entered, so
      // forced-path regions cost exactly their cycles in the slot's table.
      apb_write(BUDGET, 8);
      builder.forced_path(die, FORCED_REGIONS);
      send_die();
      wait_drained(20000, $sformatf("slot %0d alone, forced paths", slot));
      check_region_spacing(die & 255, FORCED_REGIONS, FORCED_REGION_CYCLES,
                           $sformatf("slot %0d alone, forced paths", slot));
      die++;

      // Two searches preempted in mid-flight take turns on the slot, so
      // that each resumes over the other's state.
      apb_write(BUDGET, 1);
      apb_read(PREEMPTIONS, count_before);
      searched = 0;
      for (int i = 0; i < 2; i++) begin
        builder.heavy(die++);
        searched += outrun_budget(1);
        send_die();
      end
      wait_drained(20000, $sformatf("slot %0d alone, budget 1", slot));
      apb_read(PREEMPTIONS, count_after);
      if (16'(count_after[15:0] - count_before[15:0]) < searched)
        fail($sformatf("slot %0d alone: %0d preemptions of %0d heavy dies that outrun budget 1", slot,
                       16'(count_after[15:0] - count_before[15:0]), searched));

      // Two saved searches and 20 clean dies behind them. Under budget 0
      // each search is preempted three times and resumes after every
      // fourth clean die, so both finish after 12 of them.
      apb_write(BUDGET, 0);
      first = retire_die.size();
      for (int i = 0; i < 2; i++) begin
        saved_die[i] = die & 255;
        builder.start(die++);
        builder.cluster(i, 8, 3, 3);
        builder.frame();
        send_die();
      end
      for (int i = 0; i < 20; i++) begin
        builder.clean(die++, 1);
        send_die();
      end
      wait_drained(40000, $sformatf("slot %0d alone, resume order", slot));
      foreach (saved_die[s]) begin
        behind = 0;
        for (int i = first; i < retire_die.size() && retire_die[i] != saved_die[s]; i++)
          if (retire_die[i] != saved_die[0] && retire_die[i] != saved_die[1])
            behind++;
        if (behind > 16)
          fail($sformatf("slot %0d alone: preempted die %0d finished after %0d of the 20 clean dies sent behind it",
                         slot, saved_die[s], behind));
      end
    end

    // Several slots contend for every bank. Records arrive with gaps while
    // the slots load, and the store writes that they cause shift the
    // slots' fetch sequences against each other.
    apb_write(SLOT_ENABLE, (32'd1 << $urandom_range(3, slots)) - 1);
    offer_percent = 60;
    for (int i = 0; i < 24; i++) begin
      builder.full_diagonals(die++);
      send_die();
    end
    wait_drained(100000, "slots together");
    offer_percent = 100;
    expect_counters("slots");
  endtask

  // Directed repair searches and random region shapes
  task automatic test_search();
    watchdog_cycles = 300000;
    ready_percent = 80;

    // three column lines, a doubled cell and four row lines
    builder.start(8'h10);
    builder.add(3, 100, 5, COLUMN_LINE);
    builder.add(3, 200, 6, COLUMN_LINE);
    builder.add(3, 300, 7, COLUMN_LINE);
    builder.add(3, 9, 9, CELL);
    builder.add(3, 9, 9, CELL);
    for (int row = 1; row <= 4; row++)
      builder.add(3, row, 0, ROW_LINE);
    builder.frame();
    send_die();
    wait_drained(20000, "example die");
    if (capture_check_example() == 0)
      fail("the example region did not come out as 4 rows and 4 columns");

    // row of six single-cell fails: a must-repair row
    builder.start(8'h11);
    for (int column = 1; column <= 6; column++)
      builder.add(5, 1000, 40 * column, CELL);
    builder.add(5, 2000, 40, CELL);
    builder.add(5, 3000, 4000, CELL);
    builder.frame();
    send_die();

    // column forcing changes the order of the rows
    builder.start(8'h12);
    for (int row = 1; row <= 5; row++)
      builder.add(2, 100 * row, 50, CELL);
    for (int column = 1; column <= 5; column++)
      builder.add(2, 700, 60 + column, CELL);
    for (int column = 1; column <= 3; column++)
      builder.add(2, 100, 80 + column, CELL);
    builder.add(9, 5, 6, CELL);
    builder.frame();
    send_die();

    // eight and nine cells on a diagonal, lines with stray fields, extremes
    builder.start(8'h13);
    builder.diagonal(0, 8);
    builder.diagonal(1, 9);
    builder.add(4, 65535, 4095, CELL);
    builder.add(4, 0, 0, CELL);
    builder.add(4, 65535, 0, ROW_LINE);
    builder.add(4, 12, 4095, COLUMN_LINE);
    builder.add(4, 65535, 17, ROW_LINE);
    builder.add(4, 99, 4095, COLUMN_LINE);
    builder.add(4, 65535, 4095, CELL);
    builder.add(15, 1, 1, ROW_LINE);
    builder.add(15, 1, 1, COLUMN_LINE);
    builder.add(15, 1, 1, CELL);
    builder.shuffle_records();
    builder.frame();
    send_die();

    // one region with all 64 records
    builder.start(8'h14);
    builder.cluster(6, 64, 4, 4);
    builder.frame();
    send_die();
    builder.start(8'h15);
    builder.cluster(7, 40, 4, 4);
    builder.diagonal(7, 4);
    builder.cluster(7, 20, 2, 2);
    builder.frame();
    send_die();

    // random shapes
    for (int i = 0; i < 70; i++) begin
      builder.mixed(8'h20 + i, 64);
      send_die();
    end
    wait_drained(200000, "search");
    expect_counters("search");
  endtask

  // The example region must give rows 1 to 4 and columns 5, 6, 7, 9
  function automatic int capture_check_example();
    word_t expected_words[9];
    expected_words[0] = header_word(8'h10, 3, REPAIRED, 4, 4, 1'b1);
    for (int row = 1; row <= 4; row++)
      expected_words[row] = spare_word(1'b0, row - 1, row);
    expected_words[5] = spare_word(1'b1, 0, 5);
    expected_words[6] = spare_word(1'b1, 1, 6);
    expected_words[7] = spare_word(1'b1, 2, 7);
    expected_words[8] = spare_word(1'b1, 3, 9);
    if (capture[0][8'h10].size() != 9)
      return 0;
    foreach (expected_words[i])
      if (capture[0][8'h10][i] != expected_words[i])
        return 0;
    return 1;
  endfunction

  // Scan shift as the tester runs it, for its power. test_mode and scan_en
  // are high, both clocks run in step at 25 MHz, and every chain takes
  // random data. The window opens once the longest chain of the layout
  // holds only shifted data. The bench judges no output, since scan_out
  // follows the stitching of the netlist, and the RTL has no chains.
  task automatic test_shift();
    localparam real SHIFT_PERIOD_NS = 40.0;
    localparam int LONGEST_CHAIN = 1523;
    int fill;
    int window;

    fill = LONGEST_CHAIN + 16;
    window = 1024;
    void'($value$plusargs("shift_cycles=%d", window));
    watchdog_cycles = cycle + fill + window + 100;

    // Shifting loads every flop and memory enable with random data, so the
    // output and SRAM checks stand down.
    armed = 1'b0;
    sram_activity::recording = 1'b0;

    // stop the functional clocks after their last edge
    tester_clocks = 1'b1;
    #25;
    clk = 1'b0;
    pclk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    fork
      forever begin
        clk = 1'b1;
        pclk = 1'b1;
        #(SHIFT_PERIOD_NS / 2.0);
        clk = 1'b0;
        pclk = 1'b0;
        #(SHIFT_PERIOD_NS / 2.0);
      end
    join_none

    // new data a quarter period after each rising edge
    for (int shift = 0; shift < fill + window; shift++) begin
      if (shift == fill)
        $display("FIGURE shift_start_ns %0.0f", $realtime);
      @(posedge clk);
      #(SHIFT_PERIOD_NS / 4.0);
      scan_in = 16'($urandom);
    end
    $display("FIGURE shift_end_ns %0.0f", $realtime);
    $display("FIGURE shift_cycles %0d", window);
  endtask

  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    setup(test_name != "workload");
    if (test_name == "search")
      capture_enable = 1'b1;

    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "budget": test_budget();
      "enable": test_enable();
      "reset": test_reset();
      "errors": test_errors();
      "mbist": test_mbist();
      "backpressure": test_backpressure();
      "search": test_search();
      "slots": test_slots();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench(1'b1);
  end

endmodule
