// Result buffer between the slots and the res_ link.
// A round-robin arbiter grants one slot at a time, and only while the SRAM
// FIFO has room for a whole packet. Each word is registered and then written
// to the FIFO or, while the FIFO is empty, passed straight to a three-word
// prefetch queue, which FIFO reads otherwise fill ahead of the output stage.
// Since the SRAM word has no room for res_last, the last word of each packet
// is found from the spare counts in its header.
module gilia_result_buffer #(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // packets from the slots
  input  logic [SLOTS-1:0]       result_request,
  output logic [SLOTS-1:0]       result_grant,
  input  logic [SLOTS-1:0]       result_valid,
  input  logic [SLOTS-1:0][31:0] result_word,
  input  logic [SLOTS-1:0]       result_last,

  // result link
  output logic                   res_valid,
  output logic [31:0]            res_data,
  output logic                   res_last,
  input  logic                   res_ready,

  // last word of a die sent
  output logic                   report_valid,
  output logic [7:0]             report_die,
  output logic                   buffer_empty,

  // MBIST bus
  input  logic                   bist_active,
  input  logic                   bist_read,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  // A grant needs room for the word in the input register, a last word that
  // may arrive in the grant cycle and a whole packet of nine words.
  localparam logic [8:0] GRANT_LIMIT = 9'd245;

  logic             enable;
  logic             gated_clk;

  // arbiter
  logic [SLOTS-1:0] owner;
  logic             receiving;
  logic [SLOTS-1:0] masked_requests;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] choice;
  logic             incoming_valid;
  logic             incoming_last;
  logic [31:0]      incoming_word;
  logic             finishing;
  logic             grant_now;

  // input register and FIFO
  logic             input_valid;
  logic [31:0]      input_word;
  logic [8:0]       write_pointer;
  logic [8:0]       read_pointer;
  logic [8:0]       stored_count;
  logic             stored_empty;
  logic             write_now;
  logic             read_now;
  logic             bypass;
  logic             read_issued;
  logic [31:0]      memory_word;
  logic             memory_valid;
  logic [1:0]       inflight;

  // prefetch queue
  logic [32:0]      prefetch [3];
  logic [1:0]       prefetch_head;
  logic [1:0]       prefetch_tail;
  logic [1:0]       prefetch_count;
  logic             push;
  logic [31:0]      push_word;
  logic             push_last;
  logic [3:0]       spare_count;
  logic [3:0]       remaining;
  logic             pop;
  logic [32:0]      head_entry;

  // output stage
  logic             skid_valid;
  logic [32:0]      skid_entry;
  logic             output_free;
  logic             room;
  logic             empty_flag;
  logic             taken;
  logic             header_out;
  logic [7:0]       packet_die;
  logic             packet_die_last;

  assign buffer_empty = !(receiving || input_valid || !stored_empty || read_issued
                          || memory_valid || (prefetch_count != 2'd0) || skid_valid || res_valid);

  // clock gate
  assign enable = !buffer_empty | (|result_request) | report_valid | bist_active;

  gilia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode | bist_active),
    .gated_clk   (gated_clk)
  );

  // arbiter
  // Only the owner's word is nonzero, so the words are merged without the
  // owner select, whose fan-out to 32 bits set the longest path of the block.
  always_comb begin
    incoming_word = 32'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      incoming_word = incoming_word | result_word[slot];
    end
  end

  assign incoming_valid  = receiving && ((result_valid & owner) != '0);
  assign incoming_last   = (result_last & owner) != '0;
  assign finishing       = incoming_valid && incoming_last;

  // Round robin: the lowest requester above the last grant, else the lowest.
  assign masked_requests = result_request & ~((owner << 1) - SLOTS'(1));
  assign candidates      = (masked_requests != '0) ? masked_requests : result_request;
  assign choice          = candidates & (~candidates + SLOTS'(1));
  assign grant_now       = (!receiving || finishing) && room && (result_request != '0);

  // The room flag is a cycle old, so it asks for one word more than the
  // limit: at most one word is stored in a cycle.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= stored_count < GRANT_LIMIT;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner        <= '0;
      receiving    <= 1'b0;
      result_grant <= '0;
    end else begin
      result_grant <= grant_now ? choice : '0;
      if (grant_now) begin
        owner     <= choice;
        receiving <= 1'b1;
      end else if (finishing) begin
        receiving <= 1'b0;
      end
    end
  end

  // input register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_word  <= 32'd0;
    end else begin
      input_valid <= incoming_valid;
      if (incoming_valid) begin
        input_word <= incoming_word;
      end
    end
  end

  // FIFO
  // The port serves the input register first, so a read waits for an empty
  // input register and never depends on the bypass decision.
  // The pointers carry a wrap bit, and both only count up, which keeps the
  // late read and write decisions off any adder.
  assign stored_empty = empty_flag;
  assign stored_count = write_pointer - read_pointer;

  // The empty flag is kept in a flop, because the bypass choice that reads
  // it steers all 33 bits of the prefetch input.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_flag <= 1'b1;
    end else if (write_now != read_now) begin
      empty_flag <= read_now && (stored_count == 9'd1);
    end
  end
  assign inflight     = {1'b0, read_issued} + {1'b0, memory_valid};
  assign pop          = (prefetch_count != 2'd0) && !skid_valid;
  assign bypass       = input_valid && stored_empty && (inflight == 2'd0)
                     && ((prefetch_count != 2'd3) || pop);
  assign write_now    = input_valid && !bypass;
  assign read_now     = !stored_empty && !input_valid
                     && ({1'b0, prefetch_count} + {1'b0, inflight} - {2'b00, pop} <= 3'd2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      read_issued   <= 1'b0;
    end else begin
      read_issued <= read_now;
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  gilia_sram #(
    .WIDTH (32)
  ) u_buffer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .read            (read_now),
    .write           (write_now),
    .address         (write_now ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data      (input_word),
    .read_data       (memory_word),
    .read_data_valid (memory_valid),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // packet boundaries
  assign push        = bypass || memory_valid;
  assign push_word   = bypass ? input_word : memory_word;
  assign spare_count = {1'b0, push_word[14:12]} + {1'b0, push_word[11:9]};
  assign push_last   = (remaining == 4'd0) ? (spare_count == 4'd0) : (remaining == 4'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 4'd0;
    end else if (push) begin
      remaining <= (remaining == 4'd0) ? spare_count : remaining - 4'd1;
    end
  end

  // prefetch queue
  always_comb begin
    case (prefetch_head)
      2'd0:    head_entry = prefetch[0];
      2'd1:    head_entry = prefetch[1];
      default: head_entry = prefetch[2];
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch[0]    <= 33'd0;
      prefetch[1]    <= 33'd0;
      prefetch[2]    <= 33'd0;
      prefetch_head  <= 2'd0;
      prefetch_tail  <= 2'd0;
      prefetch_count <= 2'd0;
    end else begin
      if (push) begin
        prefetch[prefetch_tail] <= {push_last, push_word};
        prefetch_tail           <= (prefetch_tail == 2'd2) ? 2'd0 : prefetch_tail + 2'd1;
      end
      if (pop) begin
        prefetch_head <= (prefetch_head == 2'd2) ? 2'd0 : prefetch_head + 2'd1;
      end
      if (push && !pop) begin
        prefetch_count <= prefetch_count + 2'd1;
      end else if (pop && !push) begin
        prefetch_count <= prefetch_count - 2'd1;
      end
    end
  end

  // output and skid registers
  // res_ready reaches only the skid flag and the enable of the output
  // register's own gate, so its 2.5 ns input budget leaves the data path
  // alone. The output register may reload while res_valid is low.
  logic output_clk;

  assign output_free = !res_valid || res_ready;

  gilia_clock_gate u_output_gate (
    .clk         (gated_clk),
    .enable      (output_free),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_data  <= 32'd0;
    end else begin
      res_valid            <= skid_valid || pop;
      {res_last, res_data} <= skid_valid ? skid_entry : head_entry;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry <= 33'd0;
    end else if (pop) begin
      skid_entry <= head_entry;
    end
  end

  // die reports
  assign taken      = res_valid && res_ready;
  assign header_out = res_data[31:30] == 2'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_die      <= 8'd0;
      packet_die_last <= 1'b0;
      report_valid    <= 1'b0;
      report_die      <= 8'd0;
    end else begin
      if (taken && header_out) begin
        packet_die      <= res_data[29:22];
        packet_die_last <= res_data[8];
      end
      report_valid <= taken && res_last && (header_out ? res_data[8] : packet_die_last);
      if (taken && res_last) begin
        report_die <= header_out ? res_data[29:22] : packet_die;
      end
    end
  end

  // checks
  logic [3:0] expected_remaining;
  logic [3:0] incoming_spares;

  assign incoming_spares = {1'b0, incoming_word[14:12]} + {1'b0, incoming_word[11:9]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_remaining <= 4'd0;
    end else if (incoming_valid) begin
      expected_remaining <= (expected_remaining == 4'd0) ? incoming_spares : expected_remaining - 4'd1;
    end
  end

  slot_last_matches_header: assert property (
    @(posedge gated_clk)
    incoming_valid |-> (incoming_last == ((expected_remaining == 4'd0) ? (incoming_spares == 4'd0)
                                                                       : (expected_remaining == 4'd1))));

  header_fields_in_range: assert property (
    @(posedge gated_clk)
    (incoming_valid && (expected_remaining == 4'd0))
      |-> (incoming_word[31:30] == 2'd0) && (incoming_word[14:12] <= 3'd4) && (incoming_word[11:9] <= 3'd4));

  only_owner_sends: assert property (
    @(posedge gated_clk)
    (result_valid & ~(receiving ? owner : '0)) == '0);

  logic [SLOTS-1:0] word_present;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_present[slot] = result_word[slot] != 32'd0;
    end
  end

  only_owner_word: assert property (
    @(posedge gated_clk)
    (word_present & ~owner) == '0);

  prefetch_never_overflows: assert property (
    @(posedge gated_clk)
    push |-> ({1'b0, prefetch_count} - {2'b00, pop} <= 3'd2));

endmodule
