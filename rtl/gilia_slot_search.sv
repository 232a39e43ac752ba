// Branch-and-bound repair search of one die, region by region. A node takes
// two cycles, MATCH to compare the first uncovered record's row and column
// with every cache entry and DECIDE to pick the branch from the counts, the
// bound and the forcing rules. A node with both branches open pushes the
// column branch's mask to the stack SRAM and keeps the rest of that level
// in flops, together with the top level's mask, so most pops need no read.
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
  input  logic [15:0]      selected_row,
  input  logic [11:0]      selected_column,
  input  logic [1:0]       selected_type,
  input  logic [63:0]      row_hit,
  input  logic [63:0]      column_hit,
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

  // stack level: the column branch that waits
  typedef struct packed {
    logic [11:0] column;
    logic [2:0]  rows;
    logic [2:0]  columns;
    logic [5:0]  first;
  } level_t;

  // Saved in frame words 16 to 27, a word at a time through the shift.
  typedef struct packed {
    level_t [3:0]     levels;
    logic [3:0][15:0] best_rows;
    logic [3:0][11:0] best_columns;
    logic [3:0][15:0] path_rows;
    logic [3:0][11:0] path_columns;
    logic [63:0]      top_mask;
  } context_t;

  // Saved in frame word 28.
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

  typedef enum logic [3:0] {
    IDLE,
    RESTORE,
    REGION,
    REGION_FIRST,
    MATCH,
    DECIDE,
    POP,
    POP_HIGH,
    POP_WAIT,
    POP_LAST,
    PACKET,
    LAST_PACKET,
    SAVE
  } state_t;

  state_t   state;
  state_t   state_next;
  context_t context_q;
  context_t context_d;
  status_t  status_q;
  status_t  status_d;
  logic [3:0] word_count;
  logic [3:0] word_count_next;

  assign select_index = status_q.first_index;
  assign region       = status_q.region;
  assign best_rows    = context_q.best_rows;
  assign best_columns = context_q.best_columns;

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

  // branch masks of the node
  logic [63:0] row_mask;
  logic [63:0] column_mask;
  logic [63:0] first_source;
  logic        row_open;
  logic        column_open;
  logic [5:0]  row_first;
  logic [5:0]  column_first;

  assign row_mask     = context_q.top_mask & ~row_hit;
  assign column_mask  = context_q.top_mask & ~column_hit;
  assign row_open     = |row_mask;
  assign column_open  = |column_mask;

  // The row encoder also gives the first record of a new region, a cycle
  // after its mask is taken, so the region compare stays off this path.
  assign first_source = (state == REGION_FIRST) ? context_q.top_mask : row_mask;

  gilia_slot_priority u_row_first (
    .bits  (first_source),
    .index (row_first)
  );

  gilia_slot_priority u_column_first (
    .bits  (column_mask),
    .index (column_first)
  );

  // forcing counts
  logic [5:1] row_cells;
  logic [5:1] column_cells;

  gilia_slot_count u_row_count (
    .bits     (context_q.top_mask & row_hit & single_cell),
    .at_least (row_cells)
  );

  gilia_slot_count u_column_count (
    .bits     (context_q.top_mask & column_hit & single_cell),
    .at_least (column_cells)
  );

  // decision
  logic [3:0] used;
  logic       fits_one;
  logic       fits_two;
  logic       is_cell;
  logic       row_over;
  logic       column_over;
  logic       allow_row;
  logic       allow_column;
  logic       take_row;
  logic       take_column;
  logic       choose_row;
  logic       choose_column;
  logic       repair;
  logic       push;
  logic       push_possible;
  logic       pop;
  logic       pop_fast;
  logic       pop_clear;
  logic       refill_start;

  assign used         = 4'(status_q.rows_used) + 4'(status_q.columns_used);
  assign fits_one     = used + 4'd1 < status_q.best_cost;
  assign fits_two     = used + 4'd2 < status_q.best_cost;
  assign is_cell      = selected_type == TYPE_CELL;

  // more cells in the line than spares of the other kind left
  always_comb begin
    case (status_q.columns_used)
      3'd0:    row_over = row_cells[5];
      3'd1:    row_over = row_cells[4];
      3'd2:    row_over = row_cells[3];
      3'd3:    row_over = row_cells[2];
      default: row_over = row_cells[1];
    endcase
    case (status_q.rows_used)
      3'd0:    column_over = column_cells[5];
      3'd1:    column_over = column_cells[4];
      3'd2:    column_over = column_cells[3];
      3'd3:    column_over = column_cells[2];
      default: column_over = column_cells[1];
    endcase
  end

  assign allow_row    = (selected_type == TYPE_ROW) | (is_cell & (row_over | ~column_over));
  assign allow_column = (selected_type == TYPE_COLUMN) | (is_cell & ~row_over);
  assign take_row     = allow_row & (status_q.rows_used != 3'd4) & fits_one & (~row_open | fits_two);
  assign take_column  = allow_column & (status_q.columns_used != 3'd4) & fits_one & (~column_open | fits_two);

  // A column branch that repairs at once beats anything under the row
  // branch, which needs at least one spare more, so it is taken first.
  assign choose_row    = take_row & (~row_open | ~(take_column & ~column_open));
  assign choose_column = take_column & ~choose_row;
  assign repair        = choose_row & ~row_open | choose_column & ~column_open;
  assign push          = (state == DECIDE) & choose_row & row_open & take_column;

  // A push needs a cell record, both spares left and room for two more
  // spares, all known from registers, so the first mask word is written
  // during DECIDE on that early condition alone. When no push follows, the
  // word lands above the top of the stack and is never read.
  assign push_possible = is_cell & (status_q.rows_used != 3'd4) & (status_q.columns_used != 3'd4) & fits_two;

  // levels the bound leaves open
  logic [3:0] level_open;
  logic [3:0] pop_select;
  logic [1:0] pop_level;
  level_t     pop_entry;
  logic [3:0] pop_column_slot;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      level_open[level] = (3'(level) < status_q.depth)
                        & (4'(context_q.levels[level].rows) + 4'(context_q.levels[level].columns) + 4'd2
                           < status_q.best_cost);
    end
  end

  // The used count grows with depth, so the open levels are always the
  // lowest ones and the deepest of them is found without a priority chain.
  assign pop_select = level_open & ~{1'b0, level_open[3:1]};
  assign pop_level  = {pop_select[3] | pop_select[2], pop_select[3] | pop_select[1]};

  always_comb begin
    pop_entry       = '0;
    pop_column_slot = '0;
    for (int level = 0; level < 4; level++) begin
      if (pop_select[level]) begin
        pop_entry                                             = pop_entry | context_q.levels[level];
        pop_column_slot[context_q.levels[level].columns[1:0]] = 1'b1;
      end
    end
  end

  // Branch taken in DECIDE, applied to the top mask in the following MATCH.
  // The hit registers still hold the old node's matches then, so the mask
  // is formed again there and the wide update stays off the decision path.
  // A pop from the top level's flops is applied there in the same way.
  logic advance;
  logic advance_row;
  logic pushed;
  logic resume_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance     <= 1'b0;
      advance_row <= 1'b0;
      pushed      <= 1'b0;
      resume_top  <= 1'b0;
    end else begin
      advance     <= (state == DECIDE) & (state_next == MATCH);
      advance_row <= choose_row;
      pushed      <= push;
      resume_top  <= pop & pop_fast;
    end
  end

  // Top level's mask, so that a pop of that level needs no SRAM read. After
  // a pop, the new top is read back in two cycles; its words arrive two and
  // three cycles after the first read. A push in between replaces it. A pop
  // may use it while its last word arrives, since the top mask takes it a
  // cycle later.
  logic [63:0] top_level_mask;
  logic        top_level_valid;
  logic [2:0]  refill;
  logic        refill_busy;

  assign refill_busy = refill[0] | refill[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill <= '0;
    end else if (push) begin
      refill <= '0;
    end else begin
      refill <= {refill[1:0], refill_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_level_valid <= 1'b0;
    end else if (pushed) begin
      top_level_valid <= 1'b1;
    end else if (pop_clear) begin
      top_level_valid <= 1'b0;
    end else if (refill[2]) begin
      top_level_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_level_mask <= '0;
    end else if (pushed) begin
      top_level_mask <= column_mask;
    end else begin
      if (refill[1]) begin
        top_level_mask[31:0] <= stack_read_data;
      end
      if (refill[2]) begin
        top_level_mask[63:32] <= stack_read_data;
      end
    end
  end

  // next state
  logic pop_allowed;

  assign pop_allowed = ~refill_busy & ~(status_q.repair_pending & packet_busy);
  assign pop_fast    = (top_level_valid | refill[2]) & ({1'b0, pop_level} == status_q.depth - 3'd1);

  always_comb begin
    state_next      = state;
    context_d       = context_q;
    status_d        = status_q;
    word_count_next = word_count;
    packet_start    = 1'b0;
    pop             = 1'b0;
    pop_clear       = 1'b0;
    refill_start    = 1'b0;
    finished        = 1'b0;
    saved           = 1'b0;

    case (state)
      IDLE: begin
        pop_clear = 1'b1;
        if (start & resume) begin
          word_count_next = '0;
          state_next      = RESTORE;
        end else if (start) begin
          status_d.region = lowest_region(region_occupied);
          state_next      = REGION;
        end
      end

      RESTORE: begin
        word_count_next = word_count + 4'd1;
        if (stack_read_valid) begin
          if (word_count == 4'd14) begin
            status_d = stack_read_data[30:0];
          end else begin
            context_d = {stack_read_data, context_q[383:32]};
          end
        end
        if (word_count == 4'd14) begin
          state_next = status_d.resume_at_pop ? POP : MATCH;
        end
      end

      REGION: begin
        pop_clear                   = 1'b1;
        context_d.top_mask          = region_fail;
        status_d.rows_used          = '0;
        status_d.columns_used       = '0;
        status_d.depth              = '0;
        status_d.best_cost          = NO_REPAIR;
        status_d.best_rows_count    = '0;
        status_d.best_columns_count = '0;
        status_d.repair_pending     = 1'b0;
        state_next                  = REGION_FIRST;
      end

      REGION_FIRST: begin
        status_d.first_index = row_first;
        state_next           = MATCH;
      end

      MATCH: begin
        if (advance) begin
          context_d.top_mask = advance_row ? row_mask : column_mask;
        end else if (resume_top) begin
          context_d.top_mask = top_level_mask;
        end
        if (preempt_pending & ~packet_busy) begin
          status_d.resume_at_pop = 1'b0;
          word_count_next        = '0;
          state_next             = SAVE;
        end else begin
          state_next = DECIDE;
        end
      end

      DECIDE: begin
        // Array slots at and above the counts are free, so they are written
        // whatever the decision, to keep it off these paths.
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
          context_d.levels[status_q.depth[1:0]].first   = column_first;
        end
        status_d.first_index = choose_row ? row_first : column_first;

        if (choose_row) begin
          status_d.rows_used = status_q.rows_used + 3'd1;
        end else if (choose_column) begin
          status_d.columns_used = status_q.columns_used + 3'd1;
        end

        if (repair) begin
          status_d.best_cost      = used + 4'd1;
          status_d.repair_pending = 1'b1;
          state_next              = POP;
        end else if (choose_row | choose_column) begin
          state_next = MATCH;
        end else begin
          state_next = POP;
        end

        if (push) begin
          status_d.depth = status_q.depth + 3'd1;
        end
      end

      POP: begin
        if (preempt_pending & ~packet_busy) begin
          status_d.resume_at_pop = 1'b1;
          word_count_next        = '0;
          state_next             = SAVE;
        end else if (pop_allowed) begin
          if (status_q.repair_pending) begin
            context_d.best_rows         = context_q.path_rows;
            context_d.best_columns      = context_q.path_columns;
            status_d.best_rows_count    = status_q.rows_used;
            status_d.best_columns_count = status_q.columns_used;
            status_d.repair_pending     = 1'b0;
          end
          if (level_open[0]) begin
            pop                   = 1'b1;
            pop_clear             = 1'b1;
            status_d.depth        = {1'b0, pop_level};
            status_d.rows_used    = pop_entry.rows;
            status_d.columns_used = pop_entry.columns + 3'd1;
            status_d.first_index  = pop_entry.first;
            for (int slot = 0; slot < 4; slot++) begin
              if (pop_column_slot[slot]) begin
                context_d.path_columns[slot] = pop_entry.column;
              end
            end
            if (pop_fast) begin
              refill_start = pop_level != 2'd0;
              state_next   = MATCH;
            end else begin
              state_next = POP_HIGH;
            end
          end else begin
            state_next = PACKET;
          end
        end
      end

      POP_HIGH: begin
        state_next = POP_WAIT;
      end

      POP_WAIT: begin
        context_d.top_mask[31:0] = stack_read_data;
        refill_start             = status_q.depth != 3'd0;
        state_next               = POP_LAST;
      end

      POP_LAST: begin
        context_d.top_mask[63:32] = stack_read_data;
        state_next                = DECIDE;
      end

      PACKET: begin
        if (~packet_busy) begin
          packet_start = 1'b1;
          if (packet_die_last) begin
            state_next = LAST_PACKET;
          end else begin
            status_d.region = next_region;
            state_next      = REGION;
          end
        end
      end

      LAST_PACKET: begin
        if (packet_done) begin
          finished   = 1'b1;
          state_next = IDLE;
        end
      end

      SAVE: begin
        word_count_next = word_count + 4'd1;
        if (word_count != 4'd12) begin
          context_d = {stack_read_data, context_q[383:32]};
        end else begin
          saved      = 1'b1;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      context_q  <= '0;
      status_q   <= '0;
      word_count <= '0;
    end else begin
      state      <= state_next;
      context_q  <= context_d;
      status_q   <= status_d;
      word_count <= word_count_next;
    end
  end

  // stack port
  always_comb begin
    stack_read       = 1'b0;
    stack_write      = 1'b0;
    stack_address    = {frame, 5'd0};
    stack_write_data = context_q.top_mask[31:0] & ~column_hit[31:0];

    if (pushed) begin
      stack_write      = 1'b1;
      stack_address    = {frame, 2'b00, status_q.depth[1:0] - 2'd1, 1'b1};
      stack_write_data = column_mask[63:32];
    end else if (refill[0]) begin
      stack_read    = 1'b1;
      stack_address = {frame, 2'b00, status_q.depth[1:0] - 2'd1, 1'b1};
    end else begin
      case (state)
        DECIDE: begin
          stack_write   = push_possible;
          stack_address = {frame, 2'b00, status_q.depth[1:0], 1'b0};
        end
        POP: begin
          stack_read    = pop & (~pop_fast | refill_start);
          stack_address = {frame, 2'b00, pop_fast ? pop_level - 2'd1 : pop_level, 1'b0};
        end
        POP_HIGH: begin
          stack_read    = 1'b1;
          stack_address = {frame, 2'b00, status_q.depth[1:0], 1'b1};
        end
        POP_WAIT: begin
          stack_read    = refill_start;
          stack_address = {frame, 2'b00, status_q.depth[1:0] - 2'd1, 1'b0};
        end
        SAVE: begin
          stack_write      = 1'b1;
          stack_address    = {frame, 1'b1, word_count};
          stack_write_data = (word_count == 4'd12) ? {1'b0, status_q} : context_q[31:0];
        end
        RESTORE: begin
          stack_read    = word_count <= 4'd12;
          stack_address = {frame, 1'b1, word_count};
        end
        default: begin
        end
      endcase
    end
  end

  // checks
  /* verilator lint_off SYNCASYNCNET */
  depth_within_rows : assert property (@(posedge clk) disable iff (!rst_n)
    status_q.depth <= status_q.rows_used);

  depth_at_most_four : assert property (@(posedge clk) disable iff (!rst_n)
    status_q.depth <= 3'd4);

  stack_one_access : assert property (@(posedge clk) disable iff (!rst_n)
    !(stack_read & stack_write));

  push_completes_in_match : assert property (@(posedge clk) disable iff (!rst_n)
    pushed |-> (state == MATCH) && advance && advance_row && !refill[0]);

  refill_read_alone : assert property (@(posedge clk) disable iff (!rst_n)
    refill[0] |-> (state == MATCH) || (state == POP_LAST));

  top_level_kept : assert property (@(posedge clk) disable iff (!rst_n)
    top_level_valid |-> (status_q.depth != 3'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
