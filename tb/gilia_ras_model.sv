// Reference model: record stream, result packets and repair search
package gilia_ras_model;

  typedef bit [63:0] record_t;
  typedef bit [31:0] word_t;

  localparam int STORE_RECORDS = 64;
  localparam int SPARE_ROWS = 4;
  localparam int SPARE_COLUMNS = 4;
  localparam int NO_REPAIR = 9;

  localparam bit [1:0] CELL = 2'd0;
  localparam bit [1:0] ROW_LINE = 2'd1;
  localparam bit [1:0] COLUMN_LINE = 2'd2;
  localparam bit [1:0] NO_FAIL = 2'd3;

  localparam bit [2:0] REPAIRED = 3'd0;
  localparam bit [2:0] UNREPAIRABLE = 3'd1;
  localparam bit [2:0] OVERFLOW = 3'd2;
  localparam bit [2:0] PROTOCOL_ERROR = 3'd3;
  localparam bit [2:0] CLEAN = 3'd4;

  // record fields
  function automatic bit [7:0] record_die(record_t record);
    return record[63:56];
  endfunction

  function automatic bit [3:0] record_region(record_t record);
    return record[55:52];
  endfunction

  function automatic bit [15:0] record_row(record_t record);
    return record[51:36];
  endfunction

  function automatic bit [11:0] record_column(record_t record);
    return record[35:24];
  endfunction

  function automatic bit [1:0] record_type(record_t record);
    return record[23:22];
  endfunction

  function automatic bit record_last(record_t record);
    return record[21];
  endfunction

  function automatic bit record_first(record_t record);
    return record[20];
  endfunction

  function automatic record_t make_record(int die, int region, int row, int column, int kind,
                                          bit first, bit last);
    record_t record;
    record = '0;
    record[63:56] = die[7:0];
    record[55:52] = region[3:0];
    record[51:36] = row[15:0];
    record[35:24] = column[11:0];
    record[23:22] = kind[1:0];
    record[21] = last;
    record[20] = first;
    return record;
  endfunction

  // result words
  function automatic word_t header_word(int die, int region, bit [2:0] status, int rows,
                                        int columns, bit die_last);
    word_t word;
    word = '0;
    word[29:22] = die[7:0];
    word[21:18] = region[3:0];
    word[17:15] = status;
    word[14:12] = rows[2:0];
    word[11:9] = columns[2:0];
    word[8] = die_last;
    return word;
  endfunction

  function automatic word_t spare_word(bit column, int index, int address);
    word_t word;
    word = '0;
    word[31:30] = column ? 2'd2 : 2'd1;
    word[29:28] = index[1:0];
    word[15:0] = column ? {4'd0, address[11:0]} : address[15:0];
    return word;
  endfunction

  function automatic string describe_word(word_t word);
    case (word[31:30])
      2'd0: return $sformatf("%08h (header die %0d region %0d status %0d rows %0d columns %0d die_last %0d)",
                             word, word[29:22], word[21:18], word[17:15], word[14:12], word[11:9], word[8]);
      2'd1: return $sformatf("%08h (row %0d at %0d)", word, word[29:28], word[15:0]);
      2'd2: return $sformatf("%08h (column %0d at %0d)", word, word[29:28], word[15:0]);
      default: return $sformatf("%08h (kind 3)", word);
    endcase
  endfunction

  // One search node: uncovered records and the spares chosen so far
  typedef struct packed {
    bit [63:0] uncovered;
    bit [2:0] rows_used;
    bit [2:0] columns_used;
    bit [3:0][15:0] rows;
    bit [3:0][11:0] columns;
  } node_t;

  class repair_search;

    int count;
    bit [15:0] fail_row[STORE_RECORDS];
    bit [11:0] fail_column[STORE_RECORDS];
    bit [1:0] fail_kind[STORE_RECORDS];

    bit [63:0] row_cover[STORE_RECORDS];
    bit [63:0] column_cover[STORE_RECORDS];
    bit [63:0] cells;

    // outcome of the last solve
    bit repaired;
    int rows_used;
    int columns_used;
    bit [15:0] spare_row[SPARE_ROWS];
    bit [11:0] spare_column[SPARE_COLUMNS];
    int nodes;
    int fewest_exhaustive;
    int mismatches;

    function new();
      count = 0;
      mismatches = 0;
    endfunction

    function void clear();
      count = 0;
    endfunction

    function void add(bit [15:0] row, bit [11:0] column, bit [1:0] kind);
      fail_row[count] = row;
      fail_column[count] = column;
      fail_kind[count] = kind;
      count++;
    endfunction

    // Covers are computed for every record, so a line record's ignored
    // field never takes part.
    function void prepare();
      cells = '0;
      for (int i = 0; i < count; i++) begin
        row_cover[i] = '0;
        column_cover[i] = '0;
        if (fail_kind[i] == CELL)
          cells[i] = 1'b1;
        for (int j = 0; j < count; j++) begin
          if (fail_kind[i] != COLUMN_LINE && fail_kind[j] != COLUMN_LINE && fail_row[j] == fail_row[i])
            row_cover[i][j] = 1'b1;
          if (fail_kind[i] != ROW_LINE && fail_kind[j] != ROW_LINE && fail_column[j] == fail_column[i])
            column_cover[i][j] = 1'b1;
        end
      end
    endfunction

    function int first_uncovered(bit [63:0] uncovered);
      for (int i = 0; i < STORE_RECORDS; i++)
        if (uncovered[i])
          return i;
      return -1;
    endfunction

    function node_t take_row(node_t node, int index);
      node_t child;
      child = node;
      child.uncovered = node.uncovered & ~row_cover[index];
      child.rows[node.rows_used] = fail_row[index];
      child.rows_used = node.rows_used + 3'd1;
      return child;
    endfunction

    function node_t take_column(node_t node, int index);
      node_t child;
      child = node;
      child.uncovered = node.uncovered & ~column_cover[index];
      child.columns[node.columns_used] = fail_column[index];
      child.columns_used = node.columns_used + 3'd1;
      return child;
    endfunction

    function node_t root();
      node_t node;
      node = '0;
      for (int i = 0; i < count; i++)
        node.uncovered[i] = 1'b1;
      return node;
    endfunction

    // Depth-first branch and bound with forcing, as the hardware runs it.
    // The stack is explicit: the column child is pushed first so that the
    // row branch is explored first.
    function void search();
      node_t open_nodes[$];
      node_t node;
      node_t best;
      int best_cost;
      int used;
      int index;
      int row_fails;
      int column_fails;
      bit allow_row;
      bit allow_column;

      best = '0;
      best_cost = NO_REPAIR;
      nodes = 0;
      open_nodes.push_back(root());

      while (open_nodes.size() > 0) begin
        node = open_nodes.pop_back();
        nodes++;
        used = int'(node.rows_used) + int'(node.columns_used);

        if (node.uncovered == '0) begin
          if (used < best_cost) begin
            best_cost = used;
            best = node;
          end
          continue;
        end

        if (used + 1 >= best_cost)
          continue;

        index = first_uncovered(node.uncovered);
        allow_row = fail_kind[index] != COLUMN_LINE;
        allow_column = fail_kind[index] != ROW_LINE;

        if (fail_kind[index] == CELL) begin
          row_fails = $countones(node.uncovered & row_cover[index] & cells);
          column_fails = $countones(node.uncovered & column_cover[index] & cells);
          if (row_fails > SPARE_COLUMNS - int'(node.columns_used))
            allow_column = 1'b0;
          else if (column_fails > SPARE_ROWS - int'(node.rows_used))
            allow_row = 1'b0;
        end

        if (int'(node.rows_used) >= SPARE_ROWS)
          allow_row = 1'b0;
        if (int'(node.columns_used) >= SPARE_COLUMNS)
          allow_column = 1'b0;

        if (allow_column)
          open_nodes.push_back(take_column(node, index));
        if (allow_row)
          open_nodes.push_back(take_row(node, index));
      end

      repaired = best_cost < NO_REPAIR;
      rows_used = repaired ? int'(best.rows_used) : 0;
      columns_used = repaired ? int'(best.columns_used) : 0;
      for (int i = 0; i < SPARE_ROWS; i++)
        spare_row[i] = best.rows[i];
      for (int i = 0; i < SPARE_COLUMNS; i++)
        spare_column[i] = best.columns[i];
    endfunction

    // Every cover must take the first uncovered record by its row or its
    // column, so branching on both, with no forcing and no bound, visits
    // every minimal assignment of up to four rows and four columns.
    function int exhaustive();
      node_t open_nodes[$];
      node_t node;
      int fewest;
      int used;
      int index;

      fewest = NO_REPAIR;
      open_nodes.push_back(root());

      while (open_nodes.size() > 0) begin
        node = open_nodes.pop_back();
        used = int'(node.rows_used) + int'(node.columns_used);
        if (node.uncovered == '0) begin
          if (used < fewest)
            fewest = used;
          continue;
        end
        index = first_uncovered(node.uncovered);
        if (fail_kind[index] != ROW_LINE && int'(node.columns_used) < SPARE_COLUMNS)
          open_nodes.push_back(take_column(node, index));
        if (fail_kind[index] != COLUMN_LINE && int'(node.rows_used) < SPARE_ROWS)
          open_nodes.push_back(take_row(node, index));
      end

      return fewest;
    endfunction

    // Solve and check the spare count against the exhaustive search
    function void solve_region();
      int spares;

      prepare();
      search();
      fewest_exhaustive = exhaustive();
      spares = repaired ? rows_used + columns_used : NO_REPAIR;

      assert (spares == fewest_exhaustive && repaired == (fewest_exhaustive < NO_REPAIR))
      else begin
        mismatches++;
        $display("MODEL ERROR: search gives %0d spares (repaired %0d), exhaustive search %0d, %0d records",
                 spares, repaired, fewest_exhaustive, count);
      end
    endfunction

  endclass

  // a die as ingest closes it
  typedef struct {
    int       run;
    bit [7:0] die;
    bit [2:0] status;
    int       count;
  } close_t;

  // Ingest rules, packet building and the counters that follow from them
  class stream_model;

    repair_search solver;

    bit open;
    bit [7:0] open_die;
    bit overflowed;
    record_t stored[$];

    // Each opened die is a run with its own number. The last accepted
    // record's place among its run's stored records is -1 if it was not
    // stored, and the closes since the last look are kept in order.
    int open_run;
    int last_stored_index;
    close_t closes[$];

    // expected words of every die, in order: {res_last, word}
    bit [32:0] expected[256][$];
    int pending_words;
    int pending_dies;

    int dies_in;
    int protocol_errors;
    int dropped;
    int overflows;
    int regions_repaired;
    int regions_unrepairable;
    int spares_total;
    int search_nodes;

    function new();
      solver = new();
      regions_repaired = 0;
      regions_unrepairable = 0;
      spares_total = 0;
      search_nodes = 0;
      core_reset();
    endfunction

    // Core reset drops the open die and every result not yet sent
    function void core_reset();
      open = 1'b0;
      open_die = '0;
      overflowed = 1'b0;
      stored.delete();
      open_run = 0;
      last_stored_index = -1;
      closes.delete();
      for (int die = 0; die < 256; die++)
        expected[die].delete();
      pending_words = 0;
      pending_dies = 0;
      dies_in = 0;
      protocol_errors = 0;
      dropped = 0;
      overflows = 0;
    endfunction

    function void accept(record_t record);
      last_stored_index = -1;
      if (open && (record_first(record) || record_die(record) != open_die))
        close(PROTOCOL_ERROR);

      if (!open) begin
        if (!record_first(record)) begin
          dropped++;
          return;
        end
        open = 1'b1;
        open_run++;
        open_die = record_die(record);
        overflowed = 1'b0;
        stored.delete();
      end

      if (stored.size() < STORE_RECORDS) begin
        stored.push_back(record);
        last_stored_index = stored.size() - 1;
      end else
        overflowed = 1'b1;

      if (record_last(record))
        close(overflowed ? OVERFLOW : REPAIRED);
    endfunction

    function void push_word(word_t word, bit last);
      expected[open_die].push_back({last, word});
      pending_words++;
    endfunction

    function bit is_duplicate(int index);
      record_t record;
      record = stored[index];
      for (int i = 0; i < index; i++)
        if (stored[i][55:22] == record[55:22])
          return 1'b1;
      return 1'b0;
    endfunction

    function void close(bit [2:0] status);
      bit [15:0] regions;
      int last_region;

      dies_in++;
      pending_dies++;
      open = 1'b0;
      closes.push_back('{open_run, open_die, status, int'(stored.size())});

      if (status == PROTOCOL_ERROR || status == OVERFLOW) begin
        if (status == PROTOCOL_ERROR)
          protocol_errors++;
        else
          overflows++;
        push_word(header_word(open_die, 0, status, 0, 0, 1'b1), 1'b1);
        return;
      end

      regions = '0;
      foreach (stored[i])
        if (record_type(stored[i]) != NO_FAIL)
          regions[record_region(stored[i])] = 1'b1;

      if (regions == '0) begin
        push_word(header_word(open_die, 0, CLEAN, 0, 0, 1'b1), 1'b1);
        return;
      end

      last_region = 0;
      for (int region = 0; region < 16; region++)
        if (regions[region])
          last_region = region;

      for (int region = 0; region < 16; region++) begin
        if (!regions[region])
          continue;
        solver.clear();
        foreach (stored[i])
          if (record_type(stored[i]) != NO_FAIL && record_region(stored[i]) == region && !is_duplicate(i))
            solver.add(record_row(stored[i]), record_column(stored[i]), record_type(stored[i]));
        solver.solve_region();
        search_nodes += solver.nodes;
        packet(region, region == last_region);
      end
    endfunction

    function void packet(int region, bit die_last);
      int spares;

      if (!solver.repaired) begin
        regions_unrepairable++;
        push_word(header_word(open_die, region, UNREPAIRABLE, 0, 0, die_last), 1'b1);
        return;
      end

      regions_repaired++;
      spares = solver.rows_used + solver.columns_used;
      spares_total += spares;
      push_word(header_word(open_die, region, REPAIRED, solver.rows_used, solver.columns_used, die_last),
                1'b0);
      for (int i = 0; i < solver.rows_used; i++)
        push_word(spare_word(1'b0, i, int'(solver.spare_row[i])), i == spares - 1);
      for (int i = 0; i < solver.columns_used; i++)
        push_word(spare_word(1'b1, i, int'(solver.spare_column[i])),
                  solver.rows_used + i == spares - 1);
    endfunction

  endclass

endpackage
