// SRAM accesses of gilia_ras against the accesses that its function needs
package sram_access_checks;

  import gilia_ras_model::*;

  localparam int BANKS = 8;
  localparam int PLACES = 32;
  localparam int FRAMES = 4;
  localparam int LEVELS = 4;
  localparam int HEADER_FIRST = 16;
  localparam int HEADER_WORDS = 14;
  localparam int MAX_PREEMPTIONS = 3;
  localparam int MAX_SAVED = 3;
  localparam int MARCH_READS = 5;
  localparam int MARCH_WRITES = 5;
  localparam int MEMORIES = 32;
  localparam int REPORTED = 3;

  // Context-table timing in clock edges, counted at the SRAM pins. A close
  // is written five edges after its record was accepted at the port (input
  // register, processing register, close_valid, the table's write flop,
  // the SRAM), or one edge after the die's first stored record when the
  // closing record waited behind that first record. A save is written four
  // edges after its context read, one more if a close takes the port in
  // SAVE_WRITE and writes first.
  localparam int CLOSE_AFTER_RECORD = 5;
  localparam int CLOSE_AFTER_OPEN = 1;
  localparam int SAVE_AFTER_READ = 4;

  // Words that a result-buffer read may run ahead of the port: the three
  // places of the prefetch queue, the skid register and the output
  // register.
  localparam int READ_AHEAD = 5;

  typedef enum {BANK, CONTEXT, STACK, BUFFER} kind_t;
  typedef enum {FREE, CLOSED, RUNNING, SAVING, SAVED} entry_t;
  typedef enum {NONE, PUSH, POP_READ, SAVE, RESTORE} sequence_t;

  // one die from its first stored record to its last result word
  class die_run;
    bit [7:0] die;
    int place;
    bit closed;
    bit [2:0] status;
    int count;
    int reads[STORE_RECORDS];
    longint opened;
    longint closed_at;

    function new(bit [7:0] die_number);
      die = die_number;
      place = -1;
      closed = 1'b0;
      status = '0;
      count = 0;
      opened = -1;
      closed_at = -1;
      foreach (reads[i])
        reads[i] = 0;
    endfunction
  endclass

  typedef struct {
    record_t record;
    int      index;
    die_run  run;
  } store_t;

  typedef struct {
    bit [7:0]  address;
    bit [31:0] word;
  } fifo_word_t;

  // The stack of one slot. A level is waiting from its push until a
  // later push or pop reaches below it. Its mask may be read only when it
  // is not the copy that the slot still holds in flops: after a push above
  // it or a restore, and once per such event.
  class slot_stack;
    int held[$];
    int resumed_frame;
    bit waiting[FRAMES][LEVELS];
    bit readable[FRAMES][LEVELS];
    sequence_t step;
    int step_frame;
    int step_level;
    int step_word;
    longint step_cycle;

    function new();
      clear();
    endfunction

    function void clear();
      held.delete();
      resumed_frame = -1;
      foreach (waiting[f, l]) begin
        waiting[f][l] = 1'b0;
        readable[f][l] = 1'b0;
      end
      step = NONE;
    endfunction

    function bit holds(int frame);
      foreach (held[i])
        if (held[i] == frame)
          return 1'b1;
      return 1'b0;
    endfunction

    function int lowest_free();
      for (int frame = 0; frame < FRAMES; frame++)
        if (!holds(frame))
          return frame;
      return -1;
    endfunction
  endclass

  class sram_checker;

    // Each check reports its first few errors, so that one check's flood
    // does not hide another's.
    string errors[$];
    int error_count;
    string check;
    int found[string];
    longint cycle;
    int slots;
    bit bound;
    kind_t kinds[$];
    int units[$];

    // An access while quiet is set is an error.
    bit quiet;
    string quiet_reason;

    // fail store
    store_t writes_due[$];
    die_run runs[int];
    die_run places[PLACES];
    die_run resident[256][$];

    // die-context table
    entry_t entry[256];
    int entry_saves[256];
    die_run closes_due[256][$];
    longint save_read[256];
    longint last_close;
    int saves;

    // stacks
    slot_stack stacks[$];
    int header_saves;

    // result buffer
    fifo_word_t unread[$];
    bit [31:0] read_ahead[$];

    // MBIST
    bit mbist_armed;
    bit mbist_running;
    int march_reads[MEMORIES][256];
    int march_writes[MEMORIES][256];
    int mbist_tests;

    // counts for the run's summary
    longint bank_reads;
    longint bank_writes;
    longint context_accesses;
    longint stack_accesses;
    longint buffer_accesses;

    function new();
      error_count = 0;
      cycle = 0;
      slots = 0;
      bound = 1'b0;
      quiet = 1'b0;
      quiet_reason = "";
      mbist_armed = 1'b0;
      mbist_running = 1'b0;
      mbist_tests = 0;
      bank_reads = 0;
      bank_writes = 0;
      context_accesses = 0;
      stack_accesses = 0;
      buffer_accesses = 0;
      core_reset();
    endfunction

    function void error(string message);
      if (!found.exists(check))
        found[check] = 0;
      if (found[check] < REPORTED)
        errors.push_back({check, ": ", message});
      found[check]++;
      error_count++;
    endfunction

    function string error_summary();
      string text;
      text = "";
      foreach (found[name])
        text = {text, $sformatf(" %s %0d,", name, found[name])};
      return text;
    endfunction

    function string label(int memory);
      case (kinds[memory])
        BANK: return $sformatf("bank %0d", units[memory]);
        CONTEXT: return "context table";
        STACK: return $sformatf("stack of slot %0d", units[memory]);
        default: return "result buffer";
      endcase
    endfunction

    function string describe(sram_activity::access_t access);
      string what;
      if (access.write && access.read)
        what = "read and write";
      else if (access.write)
        what = "write";
      else if (access.read)
        what = "read";
      else
        what = "enable without read or write";
      return $sformatf("%s %s of word %0d", label(access.memory), what, access.address);
    endfunction

    // Each model instance is known by its place in the design: a bank
    // channel, the context table, a slot or the result buffer.
    function void bind_memories();
      string name;
      int banks;
      int contexts;
      int buffers;
      int stack_count;
      int unit;

      check = "SRAM models";
      kinds.delete();
      units.delete();
      banks = 0;
      contexts = 0;
      buffers = 0;
      stack_count = 0;

      foreach (sram_activity::names[memory]) begin
        name = sram_activity::names[memory];
        unit = unit_number(name, "g_bank[");
        if (unit >= 0 && unit < BANKS && sram_activity::widths[memory] == 64) begin
          kinds.push_back(BANK);
          banks++;
        end else if (has(name, "u_context_table") && sram_activity::widths[memory] == 48) begin
          kinds.push_back(CONTEXT);
          contexts++;
        end else if (has(name, "u_result_buffer") && sram_activity::widths[memory] == 32) begin
          kinds.push_back(BUFFER);
          buffers++;
        end else begin
          unit = unit_number(name, "g_slot[");
          if (unit >= 0 && sram_activity::widths[memory] == 32) begin
            kinds.push_back(STACK);
            stack_count++;
          end else begin
            error($sformatf("SRAM model %s of width %0d has no place in the design", name,
                            sram_activity::widths[memory]));
            kinds.push_back(BUFFER);
          end
        end
        units.push_back(unit);
      end
      if (kinds.size() > MEMORIES)
        error($sformatf("%0d SRAM models, the checks have room for %0d", kinds.size(), MEMORIES));

      // a stack for every slot number up to the highest
      slots = 0;
      foreach (kinds[memory])
        if (kinds[memory] == STACK && units[memory] >= slots)
          slots = units[memory] + 1;
      stacks.delete();
      for (int slot = 0; slot < slots; slot++) begin
        slot_stack state = new();
        stacks.push_back(state);
      end

      if (banks != BANKS || contexts != 1 || buffers != 1 || stack_count != slots)
        error($sformatf("SRAM models found: %0d banks, %0d context tables, %0d result buffers, %0d stacks for slots 0 to %0d",
                        banks, contexts, buffers, stack_count, slots - 1));
      bound = 1'b1;
    endfunction

    // the slot count that ID gives
    function void expect_slots(int slot_count);
      check = "SRAM models";
      if (slot_count != slots)
        error($sformatf("%0d stacks for the %0d slots of ID", slots, slot_count));
    endfunction

    static function bit has(string text, string part);
      for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part)
          return 1'b1;
      return 1'b0;
    endfunction

    // the number after part in text, -1 if part is not there
    static function int unit_number(string text, string part);
      int value;
      for (int i = 0; i + part.len() <= text.len(); i++) begin
        if (text.substr(i, i + part.len() - 1) == part) begin
          value = 0;
          for (int j = i + part.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++)
            value = 10 * value + (text[j] - "0");
          return value;
        end
      end
      return -1;
    endfunction

    // Core reset: the design forgets every die, saved search and queued
    // word, and what the memories still hold means nothing.
    function void core_reset();
      writes_due.delete();
      runs.delete();
      foreach (places[place])
        places[place] = null;
      for (int die = 0; die < 256; die++) begin
        resident[die].delete();
        entry[die] = FREE;
        entry_saves[die] = 0;
        closes_due[die].delete();
        save_read[die] = -1;
      end
      last_close = -1;
      saves = 0;
      header_saves = 0;
      foreach (stacks[slot])
        stacks[slot].clear();
      unread.delete();
      read_ahead.delete();
      mbist_armed = 1'b0;
      mbist_running = 1'b0;
      clear_march();
    endfunction

    // record link: the records that ingest must store, and the dies it
    // closes, from the reference model
    function void accepted(record_t record, stream_model model);
      die_run run;
      bit [7:0] die;

      check = "bench";
      // The die goes through a variable, since the simulator drops a
      // function call in the argument of new.
      die = record_die(record);
      if (model.last_stored_index == 0) begin
        run = new(die);
        runs[model.open_run] = run;
      end
      if (model.last_stored_index >= 0) begin
        if (runs.exists(model.open_run))
          writes_due.push_back('{record, model.last_stored_index, runs[model.open_run]});
        else
          error($sformatf("record %0d of die %0d has no run", model.last_stored_index,
                          record_die(record)));
      end

      foreach (model.closes[i]) begin
        if (!runs.exists(model.closes[i].run)) begin
          error($sformatf("die %0d closed with no run", model.closes[i].die));
          continue;
        end
        run = runs[model.closes[i].run];
        run.closed = 1'b1;
        run.status = model.closes[i].status;
        run.count = model.closes[i].count;
        run.closed_at = cycle;
        resident[run.die].push_back(run);
        closes_due[run.die].push_back(run);
        runs.delete(model.closes[i].run);
      end
      model.closes.delete();
    endfunction

    // Every record of a retired die was read once in each of its runs,
    // one more than its saves, and a die closed by overflow or a stream
    // error loads nothing.
    function void retired(bit [7:0] die);
      die_run run;
      int runs_expected;

      check = "store reads";
      if (resident[die].size() == 0) begin
        error($sformatf("die %0d retired with no stored records seen", die));
        return;
      end
      run = resident[die].pop_front();

      check = "context table";
      if (entry[die] != RUNNING)
        error($sformatf("die %0d retired with its context entry %s", die, entry[die].name()));
      runs_expected = run.status == PROTOCOL_ERROR || run.status == OVERFLOW ? 0 : 1 + entry_saves[die];
      entry[die] = FREE;
      entry_saves[die] = 0;

      check = "store reads";
      for (int i = 0; i < run.count; i++) begin
        if (run.reads[i] != runs_expected) begin
          error($sformatf("die %0d record %0d read %0d times from the store over %0d runs", die, i,
                          run.reads[i], runs_expected));
          break;
        end
      end
      if (run.place >= 0) begin
        if (places[run.place] == run)
          places[run.place] = null;
      end
    endfunction

    // result link: words read ahead from the FIFO leave in order
    function void taken(bit [31:0] word);
      if (read_ahead.size() != 0) begin
        if (read_ahead[0] == word)
          void'(read_ahead.pop_front());
      end
    endfunction

    function void expect_mbist();
      mbist_armed = 1'b1;
    endfunction

    // One cycle of accesses, taken between clock edges
    function void step(bit bist_done, bit in_reset);
      sram_activity::access_t access;

      cycle++;
      // Bank writes go first, so that a die's first stored record is seen
      // before a close written on the same edge.
      sram_activity::accesses.sort() with (kinds.size() > item.memory && kinds[item.memory] == BANK ? 0 : 1);
      foreach (sram_activity::accesses[i]) begin
        access = sram_activity::accesses[i];
        check = "SRAM pins";
        if (!bound || access.memory >= kinds.size() || access.memory >= MEMORIES) begin
          error($sformatf("access of an SRAM model that is not bound: %0d", access.memory));
          continue;
        end
        if (!access.read && !access.write) begin
          error($sformatf("%s: A_MEN high in a cycle without a read or a write", label(access.memory)));
          continue;
        end
        if (access.read && access.write) begin
          error($sformatf("%s at once", describe(access)));
          continue;
        end
        if (in_reset) begin
          error($sformatf("%s during core reset", describe(access)));
          continue;
        end
        if (mbist_armed && !mbist_running)
          mbist_running = 1'b1;
        if (mbist_running) begin
          march(access);
          continue;
        end
        if (quiet) begin
          check = "SRAM quiet";
          error($sformatf("%s %s", describe(access), quiet_reason));
          continue;
        end
        case (kinds[access.memory])
          BANK: bank(access);
          CONTEXT: context_entry(access);
          STACK: stack_entry(units[access.memory], access);
          default: buffer(access);
        endcase
      end
      sram_activity::accesses.delete();

      foreach (stacks[slot])
        if (stacks[slot].step != NONE && stacks[slot].step_cycle + 1 < cycle)
          stack_sequence_broken(slot);

      if (mbist_running && bist_done)
        march_end();
    endfunction

    // fail store
    function void bank(sram_activity::access_t access);
      int bank_number;
      int place;
      int index;
      store_t due;
      die_run run;

      check = access.write ? "store writes" : "store reads";
      bank_number = units[access.memory];
      place = access.address[7:3];
      index = 8 * access.address[2:0] + bank_number;

      if (access.write) begin
        bank_writes++;
        if (writes_due.size() == 0) begin
          error($sformatf("%s with no accepted record to store", describe(access)));
          return;
        end
        due = writes_due.pop_front();
        if (index != due.index || access.data[63:20] != due.record[63:20]) begin
          error($sformatf("%s: %016h as record %0d, where record %0d of die %0d, %016h, was due", describe(access),
                          access.data, index, due.index, record_die(due.record), due.record));
          return;
        end
        if (due.index == 0) begin
          if (places[place] != null)
            error($sformatf("%s opens die %0d in place %0d, which still holds die %0d", describe(access),
                            due.run.die, place, places[place].die));
          places[place] = due.run;
          due.run.place = place;
          due.run.opened = cycle;
        end else if (place != due.run.place) begin
          error($sformatf("%s: record %0d of die %0d in place %0d, its die is in place %0d", describe(access),
                          due.index, due.run.die, place, due.run.place));
        end
        return;
      end

      bank_reads++;
      // The tests are kept apart, because the simulator checks the handle
      // on both sides of || and an empty place would stop the run.
      run = places[place];
      if (run == null) begin
        error($sformatf("%s: no die in place %0d", describe(access), place));
        return;
      end
      if (!run.closed) begin
        error($sformatf("%s: die %0d in place %0d is still open", describe(access), run.die, place));
        return;
      end
      if (run.status == PROTOCOL_ERROR || run.status == OVERFLOW) begin
        error($sformatf("%s: die %0d in place %0d was closed with status %0d and loads nothing",
                        describe(access), run.die, place, run.status));
        return;
      end
      if (entry[run.die] != RUNNING) begin
        check = "load start";
        error($sformatf("%s: die %0d has its context entry %s, no slot was started on it", describe(access),
                        run.die, entry[run.die].name()));
        return;
      end
      if (index >= run.count) begin
        error($sformatf("%s: record %0d of die %0d, which stored %0d", describe(access), index, run.die,
                        run.count));
        return;
      end
      run.reads[index]++;
      if (run.reads[index] > 1 + MAX_PREEMPTIONS)
        error($sformatf("%s: record %0d of die %0d read a %0dth time", describe(access), index, run.die,
                        run.reads[index]));
    endfunction

    // Die-context table: written when a die closes and when a search is
    // saved, read for a start and for a save.
    function void context_entry(sram_activity::access_t access);
      bit [7:0] die;
      die_run run;
      longint due;

      check = "context table";
      context_accesses++;
      die = access.address;
      if (access.write) begin
        case (entry[die])
          FREE: begin
            if (closes_due[die].size() == 0) begin
              error($sformatf("%s: die %0d written with no close and no save read", describe(access), die));
              return;
            end
            run = closes_due[die].pop_front();
            entry[die] = CLOSED;
            last_close = cycle;
            due = run.closed_at + CLOSE_AFTER_RECORD;
            if (run.opened + CLOSE_AFTER_OPEN > due)
              due = run.opened + CLOSE_AFTER_OPEN;
            if (run.opened < 0)
              error($sformatf("%s: close of die %0d before its first record was stored", describe(access), die));
            else if (cycle > due)
              error($sformatf("%s: close of die %0d written %0d cycles late", describe(access), die,
                              cycle - due));
          end
          SAVING: begin
            if (cycle - save_read[die] > SAVE_AFTER_READ
                && !(cycle - save_read[die] == SAVE_AFTER_READ + 1 && last_close == cycle - 1))
              error($sformatf("%s: save of die %0d written %0d cycles after its read, expected %0d or one more behind a close",
                              describe(access), die, cycle - save_read[die], SAVE_AFTER_READ));
            entry[die] = SAVED;
            entry_saves[die]++;
            saves++;
            if (entry_saves[die] > MAX_PREEMPTIONS)
              error($sformatf("%s: die %0d saved a %0dth time", describe(access), die, entry_saves[die]));
          end
          default: error($sformatf("%s: die %0d written while %s", describe(access), die, entry[die].name()));
        endcase
      end else begin
        case (entry[die])
          CLOSED, SAVED: entry[die] = RUNNING;
          RUNNING: begin
            entry[die] = SAVING;
            save_read[die] = cycle;
          end
          default: error($sformatf("%s: die %0d read while %s", describe(access), die, entry[die].name()));
        endcase
      end
    endfunction

    // Stack of a slot: frames 0 to 3, each with the masks of four waiting
    // levels in words 0 to 7 and a saved search's header in words 16 to 29.
    function void stack_entry(int slot, sram_activity::access_t access);
      slot_stack state;
      int frame;
      int word;
      int level;

      check = "stacks";
      stack_accesses++;
      state = stacks[slot];
      frame = access.address[7:5];
      word = access.address[4:0];
      level = word / 2;

      if (frame >= FRAMES) begin
        error($sformatf("%s: frame %0d, beyond the frames 0 to 3", describe(access), frame));
        return;
      end

      // second word of a pair, or the next word of a header
      if (state.step != NONE) begin
        if (state.step_cycle + 1 != cycle || frame != state.step_frame
            || word != state.step_word + 1 || access.write != (state.step inside {PUSH, SAVE})) begin
          stack_sequence_broken(slot);
        end else begin
          state.step_cycle = cycle;
          state.step_word = word;
          case (state.step)
            PUSH: begin
              state.step = NONE;
              for (int above = level + 1; above < LEVELS; above++)
                state.waiting[frame][above] = 1'b0;
              for (int below = 0; below < level; below++)
                state.readable[frame][below] = state.waiting[frame][below];
              state.waiting[frame][level] = 1'b1;
              state.readable[frame][level] = 1'b0;
            end
            POP_READ: begin
              state.step = NONE;
              for (int above = level + 1; above < LEVELS; above++)
                state.waiting[frame][above] = 1'b0;
              state.readable[frame][level] = 1'b0;
            end
            SAVE: begin
              if (word == HEADER_FIRST + HEADER_WORDS - 1) begin
                state.step = NONE;
                state.held.push_back(frame);
                state.resumed_frame = -1;
                header_saves++;
              end
            end
            default: begin
              if (word == HEADER_FIRST + HEADER_WORDS - 1) begin
                state.step = NONE;
                void'(state.held.pop_front());
                state.resumed_frame = frame;
                for (int l = 0; l < LEVELS; l++)
                  state.readable[frame][l] = state.waiting[frame][l];
              end
            end
          endcase
          return;
        end
      end

      if (state.holds(frame) && !(word == HEADER_FIRST && !access.write)) begin
        error($sformatf("%s in frame %0d, which holds a saved search", describe(access), frame));
        return;
      end

      if (word == HEADER_FIRST) begin
        if (access.write) begin
          if (state.held.size() >= MAX_SAVED)
            error($sformatf("%s: a fourth saved search, frames %p hold three", describe(access), state.held));
          else if (frame != state.lowest_free() && frame != state.resumed_frame)
            error($sformatf("%s: search saved in frame %0d, the lowest free frame is %0d", describe(access), frame,
                            state.lowest_free()));
          state.step = SAVE;
        end else begin
          if (state.held.size() == 0) begin
            error($sformatf("%s: restore of frame %0d with no saved search", describe(access), frame));
            return;
          end
          if (frame != state.held[0]) begin
            error($sformatf("%s: restore of frame %0d, the oldest saved search is in frame %0d", describe(access),
                            frame, state.held[0]));
            return;
          end
          state.step = RESTORE;
        end
      end else if (word < 2 * LEVELS && word % 2 == 0) begin
        if (frame != state.lowest_free() && frame != state.resumed_frame) begin
          error($sformatf("%s: mask in frame %0d, the search runs in frame %0d", describe(access), frame,
                          state.lowest_free()));
          return;
        end
        if (access.write) begin
          if (level > 0 && !state.waiting[frame][level - 1]) begin
            error($sformatf("%s: push of level %0d with no level %0d waiting", describe(access), level, level - 1));
            return;
          end
          state.step = PUSH;
        end else begin
          if (!state.waiting[frame][level]) begin
            error($sformatf("%s: mask of level %0d, which is not waiting", describe(access), level));
            return;
          end
          if (!state.readable[frame][level]) begin
            error($sformatf("%s: mask of level %0d read again with no push above it since", describe(access),
                            level));
            return;
          end
          state.step = POP_READ;
        end
      end else begin
        error($sformatf("%s: %s", describe(access), word < 2 * LEVELS ? "high word with no low word before it"
                        : "a word that holds neither a mask nor a header"));
        return;
      end
      state.step_frame = frame;
      state.step_word = word;
      state.step_level = level;
      state.step_cycle = cycle;
    endfunction

    function void stack_sequence_broken(int slot);
      slot_stack state;
      check = "stacks";
      state = stacks[slot];
      case (state.step)
        PUSH: error($sformatf("stack of slot %0d: push of level %0d in frame %0d without its high word next",
                              slot, state.step_level, state.step_frame));
        POP_READ: error($sformatf("stack of slot %0d: read of level %0d in frame %0d without its high word next",
                                  slot, state.step_level, state.step_frame));
        SAVE: error($sformatf("stack of slot %0d: save in frame %0d stopped after word %0d", slot,
                              state.step_frame, state.step_word));
        default: error($sformatf("stack of slot %0d: restore of frame %0d stopped after word %0d", slot,
                                 state.step_frame, state.step_word));
      endcase
      state.step = NONE;
    endfunction

    // Result buffer: a FIFO whose reads run ahead of the port by at most
    // the words that the queue behind it holds.
    function void buffer(sram_activity::access_t access);
      check = "result buffer";
      buffer_accesses++;
      if (access.write) begin
        foreach (unread[i])
          if (unread[i].address == access.address) begin
            error($sformatf("%s over an unread word", describe(access)));
            return;
          end
        unread.push_back('{access.address, access.data[31:0]});
        return;
      end
      if (unread.size() == 0) begin
        error($sformatf("%s with no unread word", describe(access)));
        return;
      end
      if (unread[0].address != access.address) begin
        error($sformatf("%s, where the oldest unread word is %0d", describe(access), unread[0].address));
        return;
      end
      read_ahead.push_back(unread.pop_front().word);
      if (read_ahead.size() > READ_AHEAD)
        error($sformatf("%s with %0d words read and not yet taken at res_, room for %0d", describe(access),
                        read_ahead.size(), READ_AHEAD));
    endfunction

    // MBIST: March C- gives every word five reads and five writes of all
    // zeros or all ones.
    function void march(sram_activity::access_t access);
      bit [63:0] ones;
      check = "MBIST";
      ones = {64{1'b1}} >> (64 - sram_activity::widths[access.memory]);
      if (access.write) begin
        march_writes[access.memory][access.address]++;
        if (access.data != 0 && access.data != ones)
          error($sformatf("%s during MBIST: %0h", describe(access), access.data));
      end else begin
        march_reads[access.memory][access.address]++;
      end
    endfunction

    function void clear_march();
      foreach (march_reads[memory, address]) begin
        march_reads[memory][address] = 0;
        march_writes[memory][address] = 0;
      end
    endfunction

    function void march_end();
      check = "MBIST";
      mbist_armed = 1'b0;
      mbist_running = 1'b0;
      mbist_tests++;
      for (int memory = 0; memory < kinds.size() && memory < MEMORIES; memory++) begin
        for (int address = 0; address < 256; address++) begin
          if (march_reads[memory][address] != MARCH_READS || march_writes[memory][address] != MARCH_WRITES) begin
            error($sformatf("%s word %0d read %0d and written %0d times in one test, expected %0d and %0d",
                            label(memory), address, march_reads[memory][address], march_writes[memory][address],
                            MARCH_READS, MARCH_WRITES));
            break;
          end
        end
      end
      clear_march();
      foreach (stacks[slot])
        stacks[slot].clear();
      unread.delete();
      read_ahead.delete();
    endfunction

    // What must hold once every result has left
    function void drained();
      check = "store writes";
      if (writes_due.size() != 0)
        error($sformatf("%0d accepted records never written to the store, first record %0d of die %0d",
                        writes_due.size(), writes_due[0].index, record_die(writes_due[0].record)));
      check = "result buffer";
      if (unread.size() != 0)
        error($sformatf("%0d result words written to the result buffer and never read", unread.size()));
      if (read_ahead.size() != 0)
        error($sformatf("%0d result words read from the result buffer and never sent", read_ahead.size()));
      check = "stacks";
      foreach (stacks[slot])
        if (stacks[slot].held.size() != 0)
          error($sformatf("stack of slot %0d still holds saved searches in frames %p", slot, stacks[slot].held));
      if (header_saves != saves)
        error($sformatf("%0d searches saved to the stacks, %0d to the context table", header_saves, saves));
    endfunction

  endclass

endpackage
