// Record streams for the testbench: typical, heavy and directed dies
package gilia_ras_stimulus;

  import gilia_ras_model::*;

  class die_builder;

    record_t records[$];
    int die;

    function void start(int die_number);
      die = die_number & 255;
      records.delete();
    endfunction

    function void add(int region, int row, int column, int kind);
      records.push_back(make_record(die, region, row, column, kind, 1'b0, 1'b0));
    endfunction

    // Marks the first and the last record of the die
    function void frame();
      if (records.size() == 0)
        return;
      records[0][20] = 1'b1;
      records[records.size() - 1][21] = 1'b1;
    endfunction

    function void shuffle_records();
      records.shuffle();
    endfunction

    // cost estimate E of the die in the builder, in cycles
    function int estimate();
      bit [15:0] regions;
      int lines;
      regions = '0;
      lines = 0;
      foreach (records[i]) begin
        if (record_type(records[i]) != NO_FAIL)
          regions[record_region(records[i])] = 1'b1;
        if (record_type(records[i]) == ROW_LINE || record_type(records[i]) == COLUMN_LINE)
          lines++;
      end
      return 4 * records.size() + 16 * $countones(regions) + 32 * lines;
    endfunction

    function bit has_fail();
      foreach (records[i])
        if (record_type(records[i]) != NO_FAIL)
          return 1'b1;
      return 1'b0;
    endfunction

    // Region of single-cell fails on a small grid of rows and columns
    function void cluster(int region, int fails, int grid_rows, int grid_columns);
      int rows[4];
      int columns[4];
      int row_base;
      int column_base;

      row_base = $urandom_range(65535 - 64);
      column_base = $urandom_range(4095 - 64);
      for (int i = 0; i < 4; i++) begin
        rows[i] = row_base + 16 * i + $urandom_range(15);
        columns[i] = column_base + 16 * i + $urandom_range(15);
      end
      for (int i = 0; i < fails; i++)
        add(region, rows[$urandom_range(grid_rows - 1)], columns[$urandom_range(grid_columns - 1)], CELL);
    endfunction

    // Five row lines cannot be repaired with four spare rows
    function void unrepairable(int region, int fails);
      int row_base;
      row_base = $urandom_range(60000);
      for (int i = 0; i < 5; i++)
        add(region, row_base + 7 * i, $urandom_range(4095), ROW_LINE);
      for (int i = 5; i < fails; i++)
        add(region, $urandom_range(65535), $urandom_range(4095), CELL);
    endfunction

    function void line_region(int region, int fails);
      if ($urandom_range(1))
        add(region, $urandom_range(65535), $urandom_range(4095), ROW_LINE);
      else
        add(region, $urandom_range(65535), $urandom_range(4095), COLUMN_LINE);
      cluster(region, fails - 1, $urandom_range(2, 4), $urandom_range(2, 4));
    endfunction

    // 48 records over 6 regions: mostly clustered cells, one region in ten
    // with a line fail, one in twenty unrepairable
    function void typical(int die_number);
      int regions[$];
      int pick;

      start(die_number);
      for (int region = 0; region < 16; region++)
        regions.push_back(region);
      regions.shuffle();

      for (int i = 0; i < 6; i++) begin
        pick = $urandom_range(19);
        if (pick == 0)
          unrepairable(regions[i], 8);
        else if (pick <= 2)
          line_region(regions[i], 8);
        else
          cluster(regions[i], 8, $urandom_range(2, 4), $urandom_range(2, 4));
      end

      shuffle_records();
      frame();
    endfunction

    // Cells on a diagonal need one spare each, and the search visits many
    // nodes before it proves that none fewer will do.
    function void diagonal(int region, int fails);
      int row_base;
      int column_base;
      row_base = $urandom_range(60000);
      column_base = $urandom_range(4000);
      for (int i = 0; i < fails; i++)
        add(region, row_base + 3 * i, column_base + 5 * i, CELL);
    endfunction

    // Dies whose searches run long, to pass a small budget
    function void heavy(int die_number);
      start(die_number);
      diagonal(1, 8);
      diagonal(4, 7);
      cluster(9, 12, 4, 4);
      diagonal(12, 6);
      unrepairable(14, 6);
      shuffle_records();
      frame();
    endfunction

    // Random mix of region shapes and sizes
    function void mixed(int die_number, int max_records);
      int budget;
      int region;
      int fails;
      int shape;

      start(die_number);
      budget = $urandom_range(1, max_records);
      while (records.size() < budget) begin
        region = $urandom_range(15);
        fails = $urandom_range(1, 10);
        shape = $urandom_range(9);
        case (shape)
          0: diagonal(region, fails > 9 ? 9 : fails);
          1: line_region(region, fails);
          2: unrepairable(region, fails < 5 ? 5 : fails);
          3: add(region, $urandom_range(65535), $urandom_range(4095), NO_FAIL);
          default: cluster(region, fails, $urandom_range(1, 4), $urandom_range(1, 4));
        endcase
      end
      while (records.size() > budget)
        void'(records.pop_back());
      if ($urandom_range(1))
        shuffle_records();
      frame();
    endfunction

    function void clean(int die_number, int records_count);
      start(die_number);
      for (int i = 0; i < records_count; i++)
        add($urandom_range(15), $urandom_range(65535), $urandom_range(4095), NO_FAIL);
      frame();
    endfunction

    function void no_fail_records(int count);
      for (int i = 0; i < count; i++)
        add($urandom_range(15), $urandom_range(65535), $urandom_range(4095), NO_FAIL);
    endfunction

    // Each region starts with a row line whose ignored column field names a
    // column of five cells, and a column line follows it. Read right, the
    // column spares come out as the line's and then the cells'. Were the
    // first record read as a cell, the five cells would force their column
    // first. The regions start at offset, offset + 7 and so on.
    function void row_line_lead(int die_number, int offset);
      int row;
      int column;

      start(die_number);
      no_fail_records(offset);
      for (int region = 0; region < 16 && records.size() + 7 <= STORE_RECORDS; region++) begin
        row = $urandom_range(1000, 60000);
        column = $urandom_range(100, 1999);
        add(region, row, column, ROW_LINE);
        add(region, $urandom_range(65535), $urandom_range(2000, 4095), COLUMN_LINE);
        for (int i = 0; i < 5; i++)
          add(region, row + 1 + 13 * i, column, CELL);
      end
      frame();
    endfunction

    // Each region starts with a column line whose ignored row field names
    // the row of its last cell, and the cell between them is on a row of
    // its own. Were the line read as a cell, a row branch on that row would
    // come first and the two row spares would come out swapped. The regions
    // start at offset, offset + 3 and so on.
    function void column_line_lead(int die_number, int offset);
      int row;
      int column;

      start(die_number);
      no_fail_records(offset);
      for (int region = 0; region < 16 && records.size() + 3 <= STORE_RECORDS; region++) begin
        row = $urandom_range(1000, 30000);
        column = $urandom_range(100, 1999);
        add(region, row, column, COLUMN_LINE);
        add(region, row + 5000, $urandom_range(2000, 2999), CELL);
        add(region, row, $urandom_range(3000, 4095), CELL);
      end
      frame();
    endfunction

    // Regions searched along one forced path. Four row lines and three
    // column lines take seven spares, and of the two cells left on rows and
    // columns of their own the first forces a column that would not repair
    // at once, with room for only one more spare. Each region is then
    // unrepairable after eight nodes, three of them entered as column
    // branches.
    function void forced_path(int die_number, int regions);
      start(die_number);
      for (int region = 0; region < regions; region++) begin
        for (int row = 1; row <= 4; row++)
          add(region, 1000 * row, $urandom_range(4095), ROW_LINE);
        for (int column = 1; column <= 3; column++)
          add(region, $urandom_range(65535), 100 * column, COLUMN_LINE);
        add(region, 5000, 500, CELL);
        add(region, 6000, 600, CELL);
      end
      frame();
    endfunction

    // Diagonal regions with long searches, then row lines on one row of a
    // region of their own, none of them the first record
    function void diagonals_then_lines(int die_number, int diagonals, int lines);
      int row;
      start(die_number);
      for (int region = 0; region < diagonals; region++)
        diagonal(region, 9);
      row = $urandom_range(65535);
      for (int i = 0; i < lines; i++)
        add(15, row, 10 * i, ROW_LINE);
      frame();
    endfunction

    // 64 cells, four on a diagonal in each region, so that every record
    // needs a spare of its own. No row or column is 0.
    function void full_diagonals(int die_number);
      int row;
      int column;

      start(die_number);
      for (int region = 0; region < 16; region++) begin
        row = $urandom_range(1, 60000);
        column = $urandom_range(1, 4000);
        for (int i = 0; i < 4; i++)
          add(region, row + 11 * i, column + 7 * i, CELL);
      end
      shuffle_records();
      frame();
    endfunction

    // Two regions of long row and column runs and a few stray cells, in
    // random record order, so that the forcing counts meet runs of every
    // length spread over the whole cache
    function void forcing(int die_number);
      int regions[$];
      int lines[4];
      int base_row;
      int base_column;

      start(die_number);
      for (int region = 0; region < 16; region++)
        regions.push_back(region);
      regions.shuffle();

      for (int part = 0; part < 2; part++) begin
        base_row = $urandom_range(60000);
        base_column = $urandom_range(4000);
        foreach (lines[i])
          lines[i] = $urandom_range(2, 8);
        for (int line = 0; line < 2; line++)
          for (int i = 0; i < lines[line]; i++)
            add(regions[part], base_row + line, base_column + 10 + 3 * i + line, CELL);
        for (int line = 0; line < 2; line++)
          for (int i = 0; i < lines[2 + line]; i++)
            add(regions[part], base_row + 10 + 5 * i + line, base_column + line, CELL);
        for (int i = $urandom_range(3); i > 0; i--)
          add(regions[part], base_row + $urandom_range(2, 9), base_column + $urandom_range(2, 9), CELL);
      end

      while (records.size() > STORE_RECORDS)
        void'(records.pop_back());
      shuffle_records();
      frame();
    endfunction

    // Column regions of the forcing kind below, with only four cells in
    // the column, the first of them X, and a copy of X at index phase,
    // phase + 8 and so on. The copy is left out, so the column is not forced
    // at X and D's column comes first. Counted twice, the copy would force
    // X's column ahead of D's.
    function void duplicate_counts(int die_number, int phase);
      record_t placed[STORE_RECORDS];
      bit used[STORE_RECORDS];
      int below[$];
      int above[$];
      int lead[$];
      int row;
      int column;
      int region;
      int first;
      int top;

      start(die_number);
      foreach (used[i])
        used[i] = 1'b0;
      region = 0;
      for (int copy = phase; copy < STORE_RECORDS; copy += 8) begin
        below.delete();
        for (int i = 0; i < copy; i++)
          if (!used[i])
            below.push_back(i);
        if (copy == 0 || below.size() == 0)
          continue;
        first = below[$urandom_range(below.size() - 1)];
        above.delete();
        for (int i = first + 1; i < STORE_RECORDS; i++)
          if (!used[i] && i != copy)
            above.push_back(i);
        if (above.size() < 5)
          continue;
        above.shuffle();
        lead = above[0:3];
        lead.sort();
        foreach (lead[i])
          above[i] = lead[i];

        row = $urandom_range(1000, 60000);
        column = $urandom_range(100, 3000);
        placed[first] = make_record(die, region, row, column, CELL, 1'b0, 1'b0);
        placed[copy] = placed[first];
        placed[above[0]] = make_record(die, region, 0, column + 1000, COLUMN_LINE, 1'b0, 1'b0);
        for (int i = 1; i < 4; i++)
          placed[above[i]] = make_record(die, region, row + 7 * i, column, CELL, 1'b0, 1'b0);
        placed[above[4]] = make_record(die, region, row, 0, ROW_LINE, 1'b0, 1'b0);
        used[first] = 1'b1;
        used[copy] = 1'b1;
        for (int i = 0; i < 5; i++)
          used[above[i]] = 1'b1;
        region++;
      end

      top = 0;
      for (int i = 0; i < STORE_RECORDS; i++)
        if (used[i])
          top = i + 1;
      for (int i = 0; i < top; i++) begin
        if (used[i])
          records.push_back(placed[i]);
        else
          add($urandom_range(15), $urandom_range(65535), $urandom_range(4095), NO_FAIL);
      end
      frame();
    endfunction

    // Splits of a forcing count over the slot's count tree that a die has
    // shown, by kind of region, merge level (2 to 6, node sizes 4 to 64),
    // node, count and the part in the node's lower half
    bit split_seen[2][7][32][6][6];

    typedef struct {
      int level;
      int node;
      int count;
      int lower;
    } split_t;

    function void open_splits(int kind, ref split_t splits[$]);
      int half;
      splits.delete();
      for (int level = 2; level <= 6; level++) begin
        half = 1 << (level - 1);
        for (int node = 0; node < STORE_RECORDS >> level; node++)
          for (int count = level == 6 ? 2 : 1; count <= 5; count++)
            for (int lower = 0; lower <= count; lower++)
              if (lower <= half && count - lower <= half && !split_seen[kind][level][node][count][lower])
                splits.push_back('{level, node, count, lower});
      end
    endfunction

    function void forget_splits();
      foreach (split_seen[kind, level, node, count, lower])
        split_seen[kind][level][node][count][lower] = 1'b0;
    endfunction

    // splits that a set of counted places would show for the first time
    function int split_gain(int kind, int places[$], bit mark);
      int size;
      int lower;
      int upper;
      int gain;

      gain = 0;
      for (int level = 2; level <= 6; level++) begin
        size = 1 << level;
        for (int node = 0; node < STORE_RECORDS / size; node++) begin
          lower = 0;
          upper = 0;
          foreach (places[i]) begin
            if (places[i] >= node * size && places[i] < node * size + size / 2)
              lower++;
            else if (places[i] >= node * size + size / 2 && places[i] < node * size + size)
              upper++;
          end
          if (lower + upper != 0 && !split_seen[kind][level][node][lower + upper][lower]) begin
            gain++;
            if (mark)
              split_seen[kind][level][node][lower + upper][lower] = 1'b1;
          end
        end
      end
      return gain;
    endfunction

    // Regions in which one forcing count decides the order of the spares.
    // The region's first cell X is counted with t - 1 later cells of its
    // column (column kind) or of its row (row kind), and 5 - t lines of the
    // other kind come before X, so that the count just meets the forcing
    // threshold.
    //
    // In a column region a column line D follows X, and a row line on X's
    // row comes later. Counted right, X's column is forced and comes ahead
    // of D's. One short, the row branch at X comes first and D's column is
    // taken first, for a repair of the same size.
    //
    // In a row region X's column holds five cells too, and a row line R2
    // follows X. Counted right, X's row is forced and comes before R2. One
    // short, X's column is forced instead and R2 comes first.
    //
    // A count that one merge of the tree gets wrong shows only when that
    // merge sees exactly its own split of the cells, so each region takes
    // the best of 30 placements aimed at splits not shown yet.
    function void forcing_counts(int die_number);
      record_t placed[STORE_RECORDS];
      bit used[STORE_RECORDS];
      int counted[$];
      split_t targets[$];
      split_t target;
      int best[$];
      int best_gain;
      int best_t;
      int choices[$];
      int free_below[$];
      int free_between[$];
      int free_above[$];
      int top;
      int kind;
      int t;
      int size;
      int node;
      int position;
      int row;
      int column;

      start(die_number);
      foreach (used[i])
        used[i] = 1'b0;

      for (int region = 0; region < 16; region++) begin
        kind = region % 2;
        best.delete();
        best_gain = -1;
        best_t = 0;
        open_splits(kind, targets);
        for (int draw = 0; draw < 30 && targets.size() != 0; draw++) begin
          // the split's cells in its node, the count's others outside it
          target = targets[$urandom_range(targets.size() - 1)];
          size = 1 << target.level;
          node = target.node * size;
          t = target.level == 6 ? target.count : $urandom_range(target.count < 2 ? 2 : target.count, 5);
          counted.delete();
          for (int part = 0; part < 3; part++) begin
            choices.delete();
            for (int i = 0; i < STORE_RECORDS; i++)
              if (!used[i] && (part == 0 ? i >= node && i < node + size / 2
                               : part == 1 ? i >= node + size / 2 && i < node + size
                               : i < node || i >= node + size))
                choices.push_back(i);
            choices.shuffle();
            for (int i = 0; i < (part == 0 ? target.lower : part == 1 ? target.count - target.lower
                                 : t - target.count) && i < choices.size(); i++)
              counted.push_back(choices[i]);
          end
          if (counted.size() != t)
            continue;
          counted.sort();

          // room for the lines below X, for D or R2 before the next counted
          // cell, and for the rest above X
          free_below.delete();
          free_between.delete();
          free_above.delete();
          for (int i = 0; i < STORE_RECORDS; i++) begin
            if (used[i] || i inside {counted})
              continue;
            if (i < counted[0])
              free_below.push_back(i);
            else if (i < counted[1])
              free_between.push_back(i);
            if (i > counted[0])
              free_above.push_back(i);
          end
          if (free_below.size() < 5 - t || free_between.size() == 0
              || free_above.size() < (kind == 0 ? 2 : 5))
            continue;

          if (split_gain(kind, counted, 1'b0) > best_gain) begin
            best = counted;
            best_gain = split_gain(kind, counted, 1'b0);
            best_t = t;
          end
        end
        if (best_gain < 0)
          continue;

        // lines, counted cells, D or R2, then the rest
        counted = best;
        t = best_t;
        void'(split_gain(kind, counted, 1'b1));
        free_below.delete();
        free_between.delete();
        for (int i = 0; i < STORE_RECORDS; i++) begin
          if (used[i] || i inside {counted})
            continue;
          if (i < counted[0])
            free_below.push_back(i);
          else if (i < counted[1])
            free_between.push_back(i);
        end
        free_below.shuffle();
        free_between.shuffle();

        row = $urandom_range(1000, 60000);
        column = $urandom_range(100, 3000);
        for (int i = 0; i < 5 - t; i++) begin
          position = free_below[i];
          used[position] = 1'b1;
          if (kind == 0)
            placed[position] = make_record(die, region, row + 1 + i, 0, ROW_LINE, 1'b0, 1'b0);
          else
            placed[position] = make_record(die, region, 0, column + 1001 + i, COLUMN_LINE, 1'b0, 1'b0);
        end
        foreach (counted[i]) begin
          used[counted[i]] = 1'b1;
          if (kind == 0)
            placed[counted[i]] = make_record(die, region, row + 7 * i, column, CELL, 1'b0, 1'b0);
          else
            placed[counted[i]] = make_record(die, region, row, column + 11 * i, CELL, 1'b0, 1'b0);
        end
        position = free_between[0];
        used[position] = 1'b1;
        if (kind == 0)
          placed[position] = make_record(die, region, 0, column + 1000, COLUMN_LINE, 1'b0, 1'b0);
        else
          placed[position] = make_record(die, region, row + 3, 0, ROW_LINE, 1'b0, 1'b0);

        free_above.delete();
        for (int i = counted[0] + 1; i < STORE_RECORDS; i++)
          if (!used[i])
            free_above.push_back(i);
        free_above.shuffle();
        if (kind == 0) begin
          used[free_above[0]] = 1'b1;
          placed[free_above[0]] = make_record(die, region, row, 0, ROW_LINE, 1'b0, 1'b0);
        end else begin
          for (int i = 0; i < 4; i++) begin
            used[free_above[i]] = 1'b1;
            placed[free_above[i]] = make_record(die, region, row + 100 * (i + 1), column, CELL, 1'b0, 1'b0);
          end
        end
      end

      top = 0;
      for (int i = 0; i < STORE_RECORDS; i++)
        if (used[i])
          top = i + 1;
      for (int i = 0; i < top; i++) begin
        if (used[i])
          records.push_back(placed[i]);
        else
          add($urandom_range(15), $urandom_range(65535), $urandom_range(4095), NO_FAIL);
      end
      frame();
    endfunction

  endclass

endpackage
