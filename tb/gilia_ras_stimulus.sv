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

  endclass

endpackage
