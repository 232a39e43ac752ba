// Branch-and-bound repair search of one die, region by region. A node takes
// three cycles: MATCH compares the selected record's row and column with
// every cache entry and clears the covered records from the open mask,
// COUNT registers the forcing counts, the open branches and the first
// record of each branch, and DECIDE takes the branch from those registers
// while the cache selects the row branch's first record. A column branch
// takes a fourth cycle, SELECT, for its own. A node with both
// branches open pushes the column branch's mask to the stack SRAM and keeps
// the rest of that level in flops, together with the top level's mask, so
// most pops need no read. Every stack access is issued from registers in
// the cycle after it is decided.
module gilia_slot_search (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             resume,
  input  logic [2:0]       frame,
  input  logic             preempt_pending,
  output logic             finished,
  output logic             saved,

  input  logic [15:0]      region_occupied,
  output logic [5:0]       select_index,
  output logic [3:0]       region,
  output logic [3:0]       search_region,
  output logic [63:0]      open_mask,
  input  logic [15:0]      selected_row,
  input  logic [11:0]      selected_column,
  input  logic [1:0]       selected_type,
  input  logic [63:0]      row_mask,
  input  logic [63:0]      column_mask,
  input  logic [63:0]      region_fail,
  input  logic [63:0]      single_cell,

  output logic             packet_start,
  output logic [2:0]       packet_status,
  output logic [2:0]       packet_rows,
  output logic [2:0]       packet_columns,
  output logic             packet_die_last,
  output logic [3:0][15:0] best_rows,
  output logic [3:0][11:0] best_columns,
  input  logic             packet_busy,
  input  logic             packet_done,

  output logic             stack_read,
  output logic             stack_write,
  output logic [7:0]       stack_address,
  output logic [31:0]      stack_write_data,
  input  logic [31:0]      stack_read_data,
  input  logic             stack_read_valid
);

  localparam logic [1:0] TYPE_CELL   = 2'd0;
  localparam logic [1:0] TYPE_ROW    = 2'd1;
  localparam logic [1:0] TYPE_COLUMN = 2'd2;

  localparam logic [2:0] STATUS_REPAIRED     = 3'd0;
  localparam logic [2:0] STATUS_UNREPAIRABLE = 3'd1;

  localparam logic [3:0] NO_REPAIR = 4'd9;

  // frame header: context words 16 to 27, status word 28, open levels 29
  localparam logic [3:0] HEADER_WORDS = 4'd14;

  // stack level: the column branch that waits
  typedef struct packed {
    logic [11:0] column;
    logic [2:0]  rows;
    logic [2:0]  columns;
    logic [5:0]  first;
  } level_t;

  typedef struct packed {
    level_t [3:0]     levels;
    logic [3:0][15:0] best_rows;
    logic [3:0][11:0] best_columns;
    logic [3:0][15:0] path_rows;
    logic [3:0][11:0] path_columns;
    logic [63:0]      top_mask;
  } context_t;

  typedef struct packed {
    logic [5:0] first_index;
    logic [2:0] rows_used;
    logic [2:0] columns_used;
    logic [2:0] depth;
    logic [3:0] region;
    logic [3:0] best_cost;
    logic [2:0] best_rows_count;
    logic [2:0] best_columns_count;
    logic       repair_pending;
    logic       resume_at_pop;
  } status_t;

  // The state has a bit for each step but IDLE, which is all zero, because
  // its decodes select the wide registers. The vector is numbered from 0,
  // so a step's bit sits one below its number (RESTORE is bit 0).
  typedef enum logic [3:0] {
    IDLE,
    RESTORE,
    REGION,
    REGION_FIRST,
    SELECT,
    MATCH,
    COUNT,
    DECIDE,
    POP,
    TOP_WAIT,
    PACKET,
    LAST_PACKET,
    SAVE
  } step_t;

  localparam int STEPS = 13;

  typedef logic [STEPS-2:0] state_t;

  function automatic state_t to_state(input step_t step);
    to_state = '0;
    if (step != IDLE) begin
      to_state[step - 1] = 1'b1;
    end
  endfunction

  state_t     state;
  state_t     state_next;
  logic       active;
  logic       idle;
  context_t   context_q;
  context_t   context_d;
  status_t    status_q;
  status_t    status_d;
  logic [3:0] word_count;
  logic [3:0] word_count_next;

  assign idle         = ~active;
  assign region       = status_q.region;
  assign best_rows    = context_q.best_rows;
  assign best_columns = context_q.best_columns;

  // Copies of the DECIDE and POP bits for the decision and the pop, and a
  // flag for any state but IDLE, which would otherwise wait for the wide
  // fan-out of the state register or for a decode of all of it.
  logic deciding;
  logic popping;

  // regions still to search
  function automatic logic [3:0] lowest_region(input logic [15:0] occupied);
    lowest_region = '0;
    for (int number = 15; number >= 0; number--) begin
      if (occupied[number]) begin
        lowest_region = 4'(number);
      end
    end
  endfunction

  logic [15:0] regions_above;
  logic [3:0]  next_region;

  always_comb begin
    for (int number = 0; number < 16; number++) begin
      regions_above[number] = region_occupied[number] & (4'(number) > status_q.region);
    end
  end

  assign next_region     = lowest_region(regions_above);
  assign packet_die_last = ~|regions_above;
  assign packet_status   = (status_q.best_cost == NO_REPAIR) ? STATUS_UNREPAIRABLE : STATUS_REPAIRED;
  assign packet_rows     = status_q.best_rows_count;
  assign packet_columns  = status_q.best_columns_count;

  // The packet unit's busy flag reaches the pop, the save and the next
  // packet start through a register. It rises in the cycle after a packet
  // starts, while the next region is still being set up, and a late fall
  // only holds them for a cycle.
  logic packet_was_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_was_busy <= 1'b0;
    end else begin
      packet_was_busy <= packet_busy;
    end
  end

  // stack reads in flight, tagged with where their data goes
  typedef enum logic [2:0] {
    READ_NONE,
    READ_TOP,
    READ_LEVEL,
    READ_CONTEXT,
    READ_STATUS,
    READ_OPEN
  } read_kind_t;

  typedef struct packed {
    read_kind_t kind;
    logic       last;
  } read_tag_t;

  read_tag_t read_tag;
  read_tag_t read_tag_next;
  read_tag_t read_stage;
  read_tag_t read_arrival;
  logic      arrival_top;
  logic      arrival_level;
  logic      arrival_status;
  logic      arrival_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage   <= '{READ_NONE, 1'b0};
      read_arrival <= '{READ_NONE, 1'b0};
    end else begin
      read_stage   <= read_tag;
      read_arrival <= read_stage;
    end
  end

  assign arrival_top    = stack_read_valid & (read_arrival.kind == READ_TOP);
  assign arrival_level  = stack_read_valid & (read_arrival.kind == READ_LEVEL);
  assign arrival_status = stack_read_valid & (read_arrival.kind == READ_STATUS);
  assign arrival_open   = stack_read_valid & (read_arrival.kind == READ_OPEN);

  // Branch masks of the node, cleared by the cache in MATCH. The cache is
  // given the top mask of the next cycle, because a taken branch or a fast
  // pop writes it during MATCH and a slow pop during its last TOP_WAIT. The
  // masks load every cycle, but the record and the top mask stay put until
  // DECIDE ends, so they keep the node's values into the cycle after it.
  logic        row_open;
  logic        column_open;
  logic [5:0]  row_first;
  logic [5:0]  column_first;
  logic [5:0]  region_first;

  assign open_mask   = context_d.top_mask;
  assign row_open    = |row_mask;
  assign column_open = |column_mask;

  gilia_slot_priority u_row_first (
    .bits  (row_mask),
    .index (row_first)
  );

  gilia_slot_priority u_column_first (
    .bits  (column_mask),
    .index (column_first)
  );

  gilia_slot_priority u_region_first (
    .bits  (context_q.top_mask),
    .index (region_first)
  );

  // forcing counts
  logic [5:1] row_cells;
  logic [5:1] column_cells;

  gilia_slot_count u_row_count (
    .bits     (context_q.top_mask & ~row_mask & single_cell),
    .at_least (row_cells)
  );

  gilia_slot_count u_column_count (
    .bits     (context_q.top_mask & ~column_mask & single_cell),
    .at_least (column_cells)
  );

  // More cells in the line than spares of the other kind left. The count
  // that decides is picked by a one-hot register, loaded every cycle, since
  // the status never changes in the cycle before COUNT.
  function automatic logic [5:1] spares_over(input logic [2:0] other_used);
    case (other_used)
      3'd0:    spares_over = 5'b10000;
      3'd1:    spares_over = 5'b01000;
      3'd2:    spares_over = 5'b00100;
      3'd3:    spares_over = 5'b00010;
      default: spares_over = 5'b00001;
    endcase
  endfunction

  logic [5:1] row_over_at;
  logic [5:1] column_over_at;
  logic       row_over;
  logic       column_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_over_at    <= '0;
      column_over_at <= '0;
    end else begin
      row_over_at    <= spares_over(status_q.columns_used);
      column_over_at <= spares_over(status_q.rows_used);
    end
  end

  assign row_over    = |(row_cells & row_over_at);
  assign column_over = |(column_cells & column_over_at);

  // Room for one and for two more spares, registered every cycle. The
  // counts and the bound never change in COUNT or in the cycle before it,
  // so DECIDE sees their current values.
  logic [3:0] used;
  logic       rows_room;
  logic       columns_room;
  logic       two_room;

  assign used = 4'(status_q.rows_used) + 4'(status_q.columns_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_room    <= 1'b0;
      columns_room <= 1'b0;
      two_room     <= 1'b0;
    end else begin
      rows_room    <= (status_q.rows_used != 3'd4) & (used + 4'd1 < status_q.best_cost);
      columns_room <= (status_q.columns_used != 3'd4) & (used + 4'd1 < status_q.best_cost);
      two_room     <= used + 4'd2 < status_q.best_cost;
    end
  end

  // Levels that the bound leaves open, those that a repair at this node
  // would leave open, and the first record of each level.
  logic [3:0]      level_open;
  logic [3:0]      level_open_repair;
  logic [3:0][5:0] level_firsts;

  function automatic logic [5:0] deepest_first(input logic [3:0] open, input logic [3:0][5:0] firsts);
    logic [3:0] deepest;

    deepest       = open & ~{1'b0, open[3:1]};
    deepest_first = '0;
    for (int level = 0; level < 4; level++) begin
      deepest_first = deepest_first | {6{deepest[level]}} & firsts[level];
    end
  endfunction

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      level_firsts[level]      = context_q.levels[level].first;
      level_open_repair[level] = level_open[level]
                               & (4'(context_q.levels[level].rows) + 4'(context_q.levels[level].columns) + 4'd1
                                  < used);
    end
  end

  // Forcing counts, open branches, record type and first records,
  // registered in COUNT.
  logic       counted_row_over;
  logic       counted_column_over;
  logic       counted_row_open;
  logic       counted_column_open;
  logic       counted_cell;
  logic       counted_row_line;
  logic       counted_column_line;
  logic [5:0] counted_column_first;
  logic [3:0] counted_repair_open;
  logic       counted_repair_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_row_over     <= 1'b0;
      counted_column_over  <= 1'b0;
      counted_row_open     <= 1'b0;
      counted_column_open  <= 1'b0;
      counted_cell         <= 1'b0;
      counted_row_line     <= 1'b0;
      counted_column_line  <= 1'b0;
      counted_column_first <= '0;
      counted_repair_open  <= '0;
      counted_repair_top   <= 1'b0;
    end else if (state[COUNT - 1]) begin
      counted_row_over     <= row_over;
      counted_column_over  <= column_over;
      counted_row_open     <= row_open;
      counted_column_open  <= column_open;
      counted_cell         <= selected_type == TYPE_CELL;
      counted_row_line     <= selected_type == TYPE_ROW;
      counted_column_line  <= selected_type == TYPE_COLUMN;
      counted_column_first <= column_first;
      counted_repair_open  <= level_open_repair;
      counted_repair_top   <= (status_q.depth != 3'd0) & level_open_repair[status_q.depth[1:0] - 2'd1];
    end
  end

  // Decision, formed in DECIDE from registers. A row line allows only the
  // row and a column line only the column. For a cell, more cells in its
  // row than columns left allows only the row, else more in its column than
  // rows left only the column, else both. A branch is taken only while a
  // spare of its kind is left and the bound leaves room for it: one spare
  // if it repairs at once (its branch is not open), two if not. When both
  // are allowed, a column branch that repairs at once beats anything under
  // the row branch, which needs at least one spare more, so it is taken
  // first. Written out in the five registered flags, each result is only a
  // few gates deep.
  logic row_only;
  logic column_only;
  logic both_allowed;
  logic row_fits;
  logic column_fits;
  logic column_repairs;
  logic both_row;
  logic choose_row;
  logic choose_column;
  logic repair;
  logic push;

  assign row_only     = counted_row_line | counted_cell & counted_row_over;
  assign column_only  = counted_column_line | counted_cell & ~counted_row_over & counted_column_over;
  assign both_allowed = counted_cell & ~counted_row_over & ~counted_column_over;

  assign row_fits       = rows_room & (~counted_row_open | two_room);
  assign column_fits    = columns_room & (~counted_column_open | two_room);
  assign column_repairs = columns_room & ~counted_column_open;
  assign both_row       = rows_room & (~counted_row_open | two_room & ~column_repairs);

  assign choose_row    = row_only & row_fits | both_allowed & both_row;
  assign choose_column = column_only & column_fits | both_allowed & column_fits & ~both_row;
  assign repair        = (row_only | both_allowed) & rows_room & ~counted_row_open
                       | column_only & column_repairs
                       | both_allowed & column_repairs & (~rows_room | counted_row_open);
  assign push          = deciding & both_allowed & rows_room & columns_room & two_room
                       & counted_row_open & counted_column_open;

  // The second word of a push goes out in the next cycle, and the top
  // level's register takes the pushed mask then. The top mask and the
  // branch masks still hold the pushing node's values in that cycle.
  logic push_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_second <= 1'b0;
    end else begin
      push_second <= push;
    end
  end

  // Levels that the bound leaves open. The used count grows with depth, so
  // they are always the lowest ones, and only four changes are possible: a
  // push opens the new level, a repair closes those whose used count plus
  // two reaches the new bound, a pop drops the deepest, and a resume reads
  // them anew. The deepest open level's first record is registered along.
  logic [3:0] level_open_next;
  logic       top_open;
  logic       top_open_next;
  logic [3:0] pop_select;
  logic [5:0] pop_first;
  logic [5:0] pop_first_next;
  logic       pop_any;
  logic [1:0] pop_level;
  status_t    header_status;
  logic       pop;

  assign header_status = stack_read_data[30:0];
  assign pop_select    = level_open & ~{1'b0, level_open[3:1]};
  assign pop_any       = level_open[0];
  assign pop_level     = {pop_select[3] | pop_select[2], pop_select[3] | pop_select[1]};

  logic [3:0] level_open_popped;
  logic       hold;

  always_comb begin
    level_open_popped = level_open & ~pop_select;

    // The cases exclude each other, so the next value is an OR of them,
    // with the decision and the pop, which come last, at the end. A push
    // opens its level in the next cycle, which is a MATCH, when the depth
    // already counts it. The top level is open after a push, and after a
    // pop whenever any level is.
    hold = ~(deciding | push_second | popping | arrival_open | idle | state[REGION - 1]);

    level_open_next = {4{hold | deciding & ~repair | popping & ~pop}} & level_open
                    | {4{deciding & repair}} & counted_repair_open
                    | {4{push_second}} & (level_open | 4'(1) << (status_q.depth[1:0] - 2'd1))
                    | {4{pop}} & level_open_popped
                    | {4{arrival_open}} & stack_read_data[3:0];
    top_open_next   = (hold | deciding & ~repair | popping & ~pop) & top_open
                    | deciding & repair & counted_repair_top
                    | push_second
                    | pop & level_open_popped[0]
                    | arrival_open & stack_read_data[4];
    pop_first_next  = {6{hold | idle | state[REGION - 1] | deciding & ~repair | popping & ~pop}} & pop_first
                    | {6{deciding & repair}} & deepest_first(counted_repair_open, level_firsts)
                    | {6{push_second}} & counted_column_first
                    | {6{pop}} & deepest_first(level_open_popped, level_firsts)
                    | {6{arrival_open}} & stack_read_data[10:5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_open <= '0;
      top_open   <= 1'b0;
      pop_first  <= '0;
    end else begin
      level_open <= level_open_next;
      top_open   <= top_open_next;
      pop_first  <= pop_first_next;
    end
  end

  level_t     pop_entry;

  always_comb begin
    pop_entry = '0;
    for (int level = 0; level < 4; level++) begin
      if (pop_select[level]) begin
        pop_entry = pop_entry | context_q.levels[level];
      end
    end
  end

  // Record for the next MATCH, given to the cache from a register. COUNT
  // sets the row branch's first record, and DECIDE replaces it with the
  // column branch's or, when it goes to POP, with the popped level's.
  assign select_index = status_q.first_index;

  // The cache registers the region to compare, so it is given the region
  // of the next cycle.
  always_comb begin
    if (idle & start & ~resume) begin
      search_region = lowest_region(region_occupied);
    end else if (state[PACKET - 1] & ~packet_was_busy & ~packet_die_last) begin
      search_region = next_region;
    end else if (arrival_status) begin
      search_region = header_status.region;
    end else begin
      search_region = status_q.region;
    end
  end

  // A mask is read as a pair of words, low then high. A slow pop reads the
  // popped level's pair into the top mask and then the new top level's
  // pair for the refill.
  logic       pop_fast;
  logic       top_level_clear;
  logic       pair_start;
  logic       pair_to_level;
  logic [1:0] pair_level;
  logic       pair_pending;
  logic       pair_pending_to_level;
  logic [1:0] pair_pending_level;
  logic       refill_queued;
  logic [1:0] refill_level;
  logic       refill_start;

  assign refill_start = refill_queued & ~pair_pending;

  // The kind and level of a pair depend on the pop only through its start.
  always_comb begin
    if (popping) begin
      pair_start    = pop & (~pop_fast | (pop_level != 2'd0));
      pair_to_level = pop_fast;
      pair_level    = pop_fast ? pop_level - 2'd1 : pop_level;
    end else begin
      pair_start    = refill_start;
      pair_to_level = 1'b1;
      pair_level    = refill_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending          <= 1'b0;
      pair_pending_to_level <= 1'b0;
      pair_pending_level    <= '0;
      refill_queued         <= 1'b0;
      refill_level          <= '0;
    end else begin
      pair_pending <= pair_start;
      if (popping | refill_start) begin
        pair_pending_to_level <= pair_to_level;
        pair_pending_level    <= pair_level;
      end
      if (pop & ~pop_fast) begin
        refill_queued <= pop_level != 2'd0;
        refill_level  <= pop_level - 2'd1;
      end else if (pair_start) begin
        refill_queued <= 1'b0;
      end
    end
  end

  // Top level's mask, so that a pop of that level needs no SRAM read. A
  // refill's last word arrives four cycles after its pop, no later than the
  // second cycle of a push, whose mask takes priority, and before any other
  // pop, save or new region. A pop may go ahead while the high word
  // arrives, because the top mask takes it a cycle later.
  logic [63:0] top_level_mask;
  logic        top_level_valid;
  logic        refill_done;

  assign refill_done = arrival_level & read_arrival.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_level_valid <= 1'b0;
    end else if (push_second) begin
      top_level_valid <= 1'b1;
    end else if (top_level_clear) begin
      top_level_valid <= 1'b0;
    end else if (refill_done) begin
      top_level_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_level_mask <= '0;
    end else if (push_second) begin
      top_level_mask <= column_mask;
    end else if (arrival_level) begin
      if (read_arrival.last) begin
        top_level_mask[63:32] <= stack_read_data;
      end else begin
        top_level_mask[31:0] <= stack_read_data;
      end
    end
  end

  // A preempt is taken from a register, so that a save starts at most one
  // node later than it could.
  logic save_now;
  logic pop_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_now <= 1'b0;
    end else begin
      save_now <= preempt_pending & ~packet_busy;
    end
  end

  assign pop_allowed = ~(status_q.repair_pending & packet_was_busy);

  assign pop_fast = (top_level_valid | refill_done) & top_open;

  // The top mask of a taken branch or a fast pop, and the column of a pop,
  // are written in the next cycle, away from the decision. The branch
  // masks still hold the decided node's values then.
  logic       advance_row;
  logic       advance_column;
  logic       take_top_level;
  logic       popped;
  logic [1:0] popped_level;
  logic [1:0] pop_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_row    <= 1'b0;
      advance_column <= 1'b0;
      take_top_level <= 1'b0;
      popped         <= 1'b0;
      popped_level   <= '0;
    end else begin
      advance_row    <= deciding & choose_row & ~repair;
      advance_column <= deciding & choose_column & ~repair;
      take_top_level <= pop & pop_fast;
      popped         <= pop;
      if (pop) begin
        popped_level <= pop_level;
      end
    end
  end

  assign pop_slot = context_q.levels[popped_level].columns[1:0];

  // The wide context writes each have their own enable, from registers or
  // a short decode, and sit outside the state case. The context is saved
  // and restored a word at a time through a shift by one word, and four
  // copies of the shift enable keep its fan-out off the other writes.
  logic       keep_repair;
  logic [3:0] context_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_shift <= '0;
    end else begin
      context_shift <= {4{state_next[SAVE - 1] | (read_stage.kind == READ_CONTEXT)}};
    end
  end

  assign pop         = popping & ~save_now & pop_allowed & pop_any;
  assign keep_repair = popping & ~save_now & pop_allowed & status_q.repair_pending;

  // next state
  always_comb begin
    state_next      = state;
    context_d       = context_q;
    status_d        = status_q;
    word_count_next = word_count;
    packet_start    = 1'b0;
    top_level_clear = 1'b0;
    finished        = 1'b0;
    saved           = 1'b0;

    if (advance_row) begin
      context_d.top_mask = row_mask;
    end
    if (advance_column) begin
      context_d.top_mask = column_mask;
    end
    if (take_top_level) begin
      context_d.top_mask = top_level_mask;
    end
    if (popped) begin
      context_d.path_columns[pop_slot] = context_q.levels[popped_level].column;
    end
    if (keep_repair) begin
      context_d.best_rows         = context_q.path_rows;
      context_d.best_columns      = context_q.path_columns;
      status_d.best_rows_count    = status_q.rows_used;
      status_d.best_columns_count = status_q.columns_used;
      status_d.repair_pending     = 1'b0;
    end
    if (pop) begin
      top_level_clear       = 1'b1;
      status_d.depth        = {1'b0, pop_level};
      status_d.rows_used    = pop_entry.rows;
      status_d.columns_used = pop_entry.columns + 3'd1;
      status_d.first_index  = pop_first;
    end

    for (int part = 0; part < 3; part++) begin
      if (context_shift[part]) begin
        context_d[96*part +: 96] = context_q[96*part + 32 +: 96];
      end
    end
    if (context_shift[3]) begin
      context_d[383:288] = {stack_read_data, context_q[383:320]};
    end

    unique case (1'b1)
      idle: begin
        top_level_clear = 1'b1;
        if (start & resume) begin
          word_count_next = '0;
          state_next      = to_state(RESTORE);
        end else if (start) begin
          status_d.region = lowest_region(region_occupied);
          state_next      = to_state(REGION);
        end
      end

      state[RESTORE - 1]: begin
        if (word_count != HEADER_WORDS) begin
          word_count_next = word_count + 4'd1;
        end
        if (arrival_status) begin
          status_d = header_status;
        end
        if (arrival_open) begin
          state_next = status_q.resume_at_pop ? to_state(POP) : to_state(SELECT);
        end
      end

      state[REGION - 1]: begin
        top_level_clear             = 1'b1;
        context_d.top_mask          = region_fail;
        status_d.rows_used          = '0;
        status_d.columns_used       = '0;
        status_d.depth              = '0;
        status_d.best_cost          = NO_REPAIR;
        status_d.best_rows_count    = '0;
        status_d.best_columns_count = '0;
        status_d.repair_pending     = 1'b0;
        state_next                  = to_state(REGION_FIRST);
      end

      state[REGION_FIRST - 1]: begin
        status_d.first_index = region_first;
        state_next           = to_state(SELECT);
      end

      state[SELECT - 1]: begin
        state_next = to_state(MATCH);
      end

      state[MATCH - 1]: begin
        if (save_now) begin
          status_d.resume_at_pop = 1'b0;
          word_count_next        = '0;
          state_next             = to_state(SAVE);
        end else begin
          state_next = to_state(COUNT);
        end
      end

      // Array slots at and above the counts are free, so they are written
      // here whatever the decision.
      state[COUNT - 1]: begin
        if (status_q.rows_used != 3'd4) begin
          context_d.path_rows[status_q.rows_used[1:0]] = selected_row;
        end
        if (status_q.columns_used != 3'd4) begin
          context_d.path_columns[status_q.columns_used[1:0]] = selected_column;
        end
        if (status_q.depth != 3'd4) begin
          context_d.levels[status_q.depth[1:0]].column  = selected_column;
          context_d.levels[status_q.depth[1:0]].rows    = status_q.rows_used;
          context_d.levels[status_q.depth[1:0]].columns = status_q.columns_used;
        end
        status_d.first_index = row_first;
        state_next           = to_state(DECIDE);
      end

      state[DECIDE - 1]: begin
        if (status_q.depth != 3'd4) begin
          context_d.levels[status_q.depth[1:0]].first = counted_column_first;
        end
        if (choose_row) begin
          status_d.rows_used = status_q.rows_used + 3'd1;
        end else if (choose_column) begin
          status_d.columns_used = status_q.columns_used + 3'd1;
          status_d.first_index  = counted_column_first;
        end
        // A node that ends its branch selects the record of the level
        // that the following POP takes.
        if (repair) begin
          status_d.first_index = deepest_first(counted_repair_open, level_firsts);
        end else if (~choose_row & ~choose_column) begin
          status_d.first_index = pop_first;
        end

        if (repair) begin
          status_d.best_cost      = used + 4'd1;
          status_d.repair_pending = 1'b1;
          state_next              = to_state(POP);
        end else if (choose_row) begin
          state_next = to_state(MATCH);
        end else if (choose_column) begin
          state_next = to_state(SELECT);
        end else begin
          state_next = to_state(POP);
        end

        if (push) begin
          status_d.depth = status_q.depth + 3'd1;
        end
      end

      state[POP - 1]: begin
        if (save_now) begin
          status_d.resume_at_pop = 1'b1;
          word_count_next        = '0;
          state_next             = to_state(SAVE);
        end else if (pop_allowed) begin
          if (~pop_any) begin
            state_next = to_state(PACKET);
          end else if (pop_fast) begin
            state_next = to_state(MATCH);
          end else begin
            state_next = to_state(TOP_WAIT);
          end
        end
      end

      // The popped record is selected at the pop and matched while the
      // mask words arrive.
      state[TOP_WAIT - 1]: begin
        if (arrival_top) begin
          if (read_arrival.last) begin
            context_d.top_mask[63:32] = stack_read_data;
            state_next                = to_state(COUNT);
          end else begin
            context_d.top_mask[31:0] = stack_read_data;
          end
        end
      end

      state[PACKET - 1]: begin
        if (~packet_was_busy) begin
          packet_start = 1'b1;
          if (packet_die_last) begin
            state_next = to_state(LAST_PACKET);
          end else begin
            status_d.region = next_region;
            state_next      = to_state(REGION);
          end
        end
      end

      state[LAST_PACKET - 1]: begin
        if (packet_done) begin
          finished   = 1'b1;
          state_next = to_state(IDLE);
        end
      end

      state[SAVE - 1]: begin
        word_count_next = word_count + 4'd1;
        if (word_count == HEADER_WORDS - 4'd1) begin
          saved      = 1'b1;
          state_next = to_state(IDLE);
        end
      end

      default: begin
        state_next = to_state(IDLE);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= to_state(IDLE);
      active     <= 1'b0;
      deciding   <= 1'b0;
      popping    <= 1'b0;
      context_q  <= '0;
      status_q   <= '0;
      word_count <= '0;
    end else begin
      state      <= state_next;
      active     <= state_next != '0;
      deciding   <= state_next[DECIDE - 1];
      popping    <= state_next[POP - 1];
      context_q  <= context_d;
      status_q   <= status_d;
      word_count <= word_count_next;
    end
  end

  // stack port
  logic        restore_read;
  logic        request_read;
  logic        request_write;
  logic        request_address_load;
  logic        request_data_load;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] saved_word;

  always_comb begin
    if (word_count == HEADER_WORDS - 4'd1) begin
      saved_word = {21'd0, pop_first, top_open, level_open};
    end else if (word_count == HEADER_WORDS - 4'd2) begin
      saved_word = {1'b0, status_q};
    end else begin
      saved_word = context_q[31:0];
    end
  end

  // At most one source is active in a cycle, so the request is an OR of
  // the sources. Every DECIDE loads the address and data of a push's low
  // word, and every POP the address of its pair's first word, so that only
  // the strobes wait for the decision or the pop.
  assign restore_read         = state[RESTORE - 1] & (word_count != HEADER_WORDS);
  assign request_read         = pair_pending | pair_start | restore_read;
  assign request_write        = push | push_second | state[SAVE - 1];
  assign request_address_load = state[DECIDE - 1] | push_second | pair_pending | popping | refill_start
                              | state[SAVE - 1] | restore_read;
  assign request_data_load    = state[DECIDE - 1] | push_second | state[SAVE - 1];

  always_comb begin
    request_address = {8{state[DECIDE - 1]}} & {frame, 2'b00, status_q.depth[1:0], 1'b0}
                    | {8{push_second}} & {frame, 2'b00, status_q.depth[1:0] - 2'd1, 1'b1}
                    | {8{pair_pending}} & {frame, 2'b00, pair_pending_level, 1'b1}
                    | {8{popping | refill_start}} & {frame, 2'b00, pair_level, 1'b0}
                    | {8{state[SAVE - 1] | restore_read}} & {frame, 1'b1, word_count};
    request_data    = {32{state[DECIDE - 1]}} & column_mask[31:0]
                    | {32{push_second}} & column_mask[63:32]
                    | {32{state[SAVE - 1]}} & saved_word;
    read_tag_next   = '{READ_NONE, 1'b0};
    if (pair_pending) begin
      read_tag_next = '{pair_pending_to_level ? READ_LEVEL : READ_TOP, 1'b1};
    end else if (pair_start) begin
      read_tag_next = '{pair_to_level ? READ_LEVEL : READ_TOP, 1'b0};
    end else if (restore_read) begin
      read_tag_next = '{word_count == HEADER_WORDS - 4'd1 ? READ_OPEN
                        : word_count == HEADER_WORDS - 4'd2 ? READ_STATUS : READ_CONTEXT, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_read  <= 1'b0;
      stack_write <= 1'b0;
      read_tag    <= '{READ_NONE, 1'b0};
    end else begin
      stack_read  <= request_read;
      stack_write <= request_write;
      read_tag    <= read_tag_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_address <= '0;
    end else if (request_address_load) begin
      stack_address <= request_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_write_data <= '0;
    end else if (request_data_load) begin
      stack_write_data <= request_data;
    end
  end

  // checks
  // levels that the bound leaves open, counted from scratch
  function automatic logic [3:0] open_levels(input logic [2:0] depth, input logic [3:0] best_cost,
                                             input level_t [3:0] levels);
    for (int level = 0; level < 4; level++) begin
      open_levels[level] = (3'(level) < depth)
                         & (4'(levels[level].rows) + 4'(levels[level].columns) + 4'd2 < best_cost);
    end
  endfunction

  // The header moves through the context while it is saved or restored, a
  // new region starts from stale values, and a push opens its level a
  // cycle late.
  logic context_live;

  assign context_live = ~idle & ~state[SAVE - 1] & ~state[RESTORE - 1] & ~state[REGION - 1] & ~push_second;

  /* verilator lint_off SYNCASYNCNET */
  state_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(state));

  state_copies : assert property (@(posedge clk) disable iff (!rst_n)
    {active, deciding, popping} == {state != '0, state[DECIDE - 1], state[POP - 1]});

  room_current : assert property (@(posedge clk) disable iff (!rst_n)
    state[DECIDE - 1] |-> rows_room == ((status_q.rows_used != 3'd4) && (used + 4'd1 < status_q.best_cost))
                      && columns_room == ((status_q.columns_used != 3'd4)
                                          && (used + 4'd1 < status_q.best_cost))
                      && two_room == (used + 4'd2 < status_q.best_cost));

  deferred_after_decision : assert property (@(posedge clk) disable iff (!rst_n)
    (advance_row || advance_column || take_top_level || popped)
    |-> state[MATCH - 1] || state[SELECT - 1] || state[TOP_WAIT - 1]);

  depth_within_rows : assert property (@(posedge clk) disable iff (!rst_n)
    status_q.depth <= status_q.rows_used);

  depth_at_most_four : assert property (@(posedge clk) disable iff (!rst_n)
    status_q.depth <= 3'd4);

  stack_one_access : assert property (@(posedge clk) disable iff (!rst_n)
    !(stack_read & stack_write));

  one_requester : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({state[DECIDE - 1], push_second, pair_pending, popping, refill_start, state[SAVE - 1], restore_read}));

  pair_address_loaded : assert property (@(posedge clk) disable iff (!rst_n)
    pair_start |-> request_address == {frame, 2'b00, pair_level, 1'b0});

  context_shift_on_data : assert property (@(posedge clk) disable iff (!rst_n)
    (context_shift == '0)
    || (context_shift == '1) && (state[SAVE - 1] || stack_read_valid && (read_arrival.kind == READ_CONTEXT)));

  push_then_match : assert property (@(posedge clk) disable iff (!rst_n)
    push_second |-> state[MATCH - 1]);

  level_words_done : assert property (@(posedge clk) disable iff (!rst_n)
    (push_second || idle || state[REGION - 1] || state[POP - 1])
    |-> (read_tag.kind != READ_LEVEL) && (read_stage.kind != READ_LEVEL));

  read_data_tagged : assert property (@(posedge clk) disable iff (!rst_n)
    stack_read_valid == (read_arrival.kind != READ_NONE));

  pop_without_refill : assert property (@(posedge clk) disable iff (!rst_n)
    state[POP - 1] |-> !pair_pending && !refill_queued);

  packet_busy_seen : assert property (@(posedge clk) disable iff (!rst_n)
    (state[MATCH - 1] || state[POP - 1] || state[PACKET - 1]) && packet_busy |-> packet_was_busy);

  top_open_current : assert property (@(posedge clk) disable iff (!rst_n)
    context_live |-> top_open == ((status_q.depth != 3'd0) && level_open[status_q.depth[1:0] - 2'd1]));

  search_region_next : assert property (@(posedge clk) disable iff (!rst_n)
    search_region == status_d.region);

  level_open_current : assert property (@(posedge clk) disable iff (!rst_n)
    context_live |-> level_open == open_levels(status_q.depth, status_q.best_cost, context_q.levels));

  pop_first_current : assert property (@(posedge clk) disable iff (!rst_n)
    context_live && (level_open != '0) |-> pop_first == deepest_first(level_open, level_firsts));

  pop_first_selected : assert property (@(posedge clk) disable iff (!rst_n)
    state[POP - 1] && pop_any |-> status_q.first_index == pop_first);

  top_level_kept : assert property (@(posedge clk) disable iff (!rst_n)
    top_level_valid |-> (status_q.depth != 3'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
