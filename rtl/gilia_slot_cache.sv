// Record cache of one die, with the row, column, region and type of up to
// 64 records and one comparator per entry. The comparators always take
// their key from the selected-record register. While loading, an arriving
// record is written to its entry and to that register, and in the next
// cycle it is checked against every entry so that the lowest index of equal
// records is kept and the others become type 3. While searching, the record
// at select_index is registered, and the comparators then match every entry
// against it and against the region that the search gave a cycle before.
// The matches clear the search's open mask in the same cycle, and the
// registers keep what a row and what a column spare would leave open.
module gilia_slot_cache (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              clear,
  input  logic              load_valid,
  input  logic [5:0]        load_index,
  input  logic [15:0]       load_row,
  input  logic [11:0]       load_column,
  input  logic [3:0]        load_region,
  input  logic [1:0]        load_type,
  output logic [15:0]       region_occupied,

  input  logic [5:0]        select_index,
  input  logic [3:0]        search_region,
  input  logic [63:0]       open_mask,
  output logic [15:0]       selected_row,
  output logic [11:0]       selected_column,
  output logic [1:0]        selected_type,
  output logic [63:0]       row_mask,
  output logic [63:0]       column_mask,
  output logic [63:0]       region_fail,
  output logic [63:0]       single_cell,
  output logic              settling
);

  localparam logic [1:0] TYPE_CELL    = 2'd0;
  localparam logic [1:0] TYPE_ROW     = 2'd1;
  localparam logic [1:0] TYPE_COLUMN  = 2'd2;
  localparam logic [1:0] TYPE_NO_FAIL = 2'd3;

  logic [15:0]       entry_row    [64];
  logic [11:0]       entry_column [64];
  logic [3:0]        entry_region [64];
  logic [63:0][1:0]  entry_type;
  logic [63:0]       entry_write;
  logic [63:0]       entry_fail;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_write[entry] = load_valid & (load_index == 6'(entry));
      entry_fail[entry]  = entry_type[entry] != TYPE_NO_FAIL;
      single_cell[entry] = entry_type[entry] == TYPE_CELL;
    end
  end

  // entry addresses, one clock gate per entry
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_row;
    logic [11:0] stored_column;
    logic [3:0]  stored_region;

    gilia_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_row    <= '0;
        stored_column <= '0;
        stored_region <= '0;
      end else begin
        stored_row    <= load_row;
        stored_column <= load_column;
        stored_region <= load_region;
      end
    end

    assign entry_row[entry]    = stored_row;
    assign entry_column[entry] = stored_column;
    assign entry_region[entry] = stored_region;
  end

  // selected record, which is also the comparators' key
  logic [63:0] select_one_hot;
  logic [15:0] select_row;
  logic [11:0] select_column;
  logic [1:0]  select_type;

  always_comb begin
    select_row    = '0;
    select_column = '0;
    select_type   = '0;
    for (int entry = 0; entry < 64; entry++) begin
      select_one_hot[entry] = select_index == 6'(entry);
      select_row            = select_row | ({16{select_one_hot[entry]}} & entry_row[entry]);
      select_column         = select_column | ({12{select_one_hot[entry]}} & entry_column[entry]);
      select_type           = select_type | ({2{select_one_hot[entry]}} & entry_type[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_row    <= '0;
      selected_column <= '0;
      selected_type   <= '0;
    end else if (load_valid) begin
      selected_row    <= load_row;
      selected_column <= load_column;
      selected_type   <= load_type;
    end else begin
      selected_row    <= select_row;
      selected_column <= select_column;
      selected_type   <= select_type;
    end
  end

  // record under check, a cycle after it arrived, and the region key
  logic       compare_valid;
  logic [5:0] compare_index;
  logic [3:0] key_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_index <= '0;
      key_region    <= '0;
    end else begin
      compare_valid <= load_valid;
      if (load_valid) begin
        compare_index <= load_index;
        key_region    <= load_region;
      end else begin
        key_region <= search_region;
      end
    end
  end

  // comparators
  logic [63:0] row_equal;
  logic [63:0] column_equal;
  logic [63:0] region_equal;
  logic [63:0] record_equal;
  logic        compare_fail;

  assign compare_fail = selected_type != TYPE_NO_FAIL;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      row_equal[entry]    = entry_row[entry] == selected_row;
      column_equal[entry] = entry_column[entry] == selected_column;
      region_equal[entry] = entry_region[entry] == key_region;
      record_equal[entry] = row_equal[entry] & column_equal[entry] & region_equal[entry]
                          & (entry_type[entry] == selected_type) & compare_fail;
    end
  end

  assign region_fail = region_equal & entry_fail;

  // duplicates
  logic [63:0] lower_copy;
  logic [63:0] later_copy;
  logic        duplicate_valid;
  logic        duplicate_pending;
  logic [5:0]  duplicate_index;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      lower_copy[entry] = record_equal[entry] & (6'(entry) < compare_index);
      later_copy[entry] = record_equal[entry] & (6'(entry) > compare_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_valid <= 1'b0;
      duplicate_index <= '0;
    end else begin
      duplicate_valid <= compare_valid;
      duplicate_index <= compare_index;
    end
  end

  // The record under check is already in its entry, so it matches itself
  // and only strictly lower or higher entries count. While loading, the mask
  // registers hold its higher copies (row_mask) and its lower copies
  // (column_mask), and a cycle later the higher copies are set to type 3, or
  // the record itself if it has a lower copy. A record that arrives in
  // between and equals it also equals the lower one, so its own outcome is
  // the same.
  assign duplicate_pending = duplicate_valid & (|column_mask);
  assign settling          = compare_valid | duplicate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_type <= {64{TYPE_NO_FAIL}};
    end else if (clear) begin
      entry_type <= {64{TYPE_NO_FAIL}};
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (entry_write[entry]) begin
          entry_type[entry] <= load_type;
        end else if (duplicate_valid & row_mask[entry]
                     | duplicate_pending & (duplicate_index == 6'(entry))) begin
          entry_type[entry] <= TYPE_NO_FAIL;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_occupied <= '0;
    end else if (clear) begin
      region_occupied <= '0;
    end else if (load_valid & (load_type != TYPE_NO_FAIL)) begin
      region_occupied[load_region] <= 1'b1;
    end
  end

  // match and mask
  logic [63:0] row_hit;
  logic [63:0] column_hit;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      row_hit[entry]    = row_equal[entry] & ((entry_type[entry] == TYPE_CELL) | (entry_type[entry] == TYPE_ROW));
      column_hit[entry] = column_equal[entry] & ((entry_type[entry] == TYPE_CELL) | (entry_type[entry] == TYPE_COLUMN));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_mask    <= '0;
      column_mask <= '0;
    end else if (compare_valid) begin
      row_mask    <= later_copy;
      column_mask <= lower_copy;
    end else begin
      row_mask    <= open_mask & ~row_hit;
      column_mask <= open_mask & ~column_hit;
    end
  end

endmodule
