// Record cache of one die, with the row, column, region and type of up to
// 64 records and one comparator per entry. While loading, the comparators
// check each arriving record against the cached ones and keep the lowest
// index of equal records, turning the others into type 3. While searching,
// they compare every entry with the selected record and the current region.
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
  input  logic [3:0]        region,
  output logic [15:0]       selected_row,
  output logic [11:0]       selected_column,
  output logic [1:0]        selected_type,
  output logic [63:0]       row_hit,
  output logic [63:0]       column_hit,
  output logic [63:0]       region_fail,
  output logic [63:0]       single_cell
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

  // selected record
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

  // comparators, shared by load and search
  logic [15:0] key_row;
  logic [11:0] key_column;
  logic [3:0]  key_region;
  logic [63:0] row_equal;
  logic [63:0] column_equal;
  logic [63:0] region_equal;
  logic [63:0] record_equal;
  logic        load_fail;

  assign load_fail  = load_type != TYPE_NO_FAIL;
  assign key_row    = load_valid ? load_row : select_row;
  assign key_column = load_valid ? load_column : select_column;
  assign key_region = load_valid ? load_region : region;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      row_equal[entry]    = entry_row[entry] == key_row;
      column_equal[entry] = entry_column[entry] == key_column;
      region_equal[entry] = entry_region[entry] == key_region;
      record_equal[entry] = row_equal[entry] & column_equal[entry] & region_equal[entry]
                          & (entry_type[entry] == load_type) & load_fail;
    end
  end

  assign region_fail = region_equal & entry_fail;

  // duplicates
  logic [63:0] below_load;
  logic [63:0] lower_copy;
  logic [63:0] later_copy;
  logic [7:0]  duplicate_groups;
  logic        duplicate_valid;
  logic        duplicate_pending;
  logic [5:0]  duplicate_index;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      below_load[entry] = 6'(entry) < load_index;
    end
  end

  assign lower_copy = record_equal & below_load;
  assign later_copy = record_equal & ~below_load & ~entry_write;

  // A record that turns out to be a copy of a lower one is written as it
  // came and set to type 3 in the next cycle, with the last stage of the
  // reduction there, which keeps the compare off the type inputs. A record
  // that arrives in between and equals it also equals the lower one, so its
  // own outcome is the same.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_groups <= '0;
      duplicate_valid  <= 1'b0;
      duplicate_index  <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        duplicate_groups[group] <= |lower_copy[8*group +: 8];
      end
      duplicate_valid <= load_valid;
      duplicate_index <= load_index;
    end
  end

  assign duplicate_pending = duplicate_valid & (|duplicate_groups);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_type <= {64{TYPE_NO_FAIL}};
    end else if (clear) begin
      entry_type <= {64{TYPE_NO_FAIL}};
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (entry_write[entry]) begin
          entry_type[entry] <= load_type;
        end else if (later_copy[entry] & load_valid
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
    end else if (load_valid & load_fail) begin
      region_occupied[load_region] <= 1'b1;
    end
  end

  // match registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_row    <= '0;
      selected_column <= '0;
      selected_type   <= '0;
      row_hit         <= '0;
      column_hit      <= '0;
    end else begin
      selected_row    <= select_row;
      selected_column <= select_column;
      selected_type   <= select_type;
      for (int entry = 0; entry < 64; entry++) begin
        row_hit[entry]    <= row_equal[entry] & ((entry_type[entry] == TYPE_CELL) | (entry_type[entry] == TYPE_ROW));
        column_hit[entry] <= column_equal[entry] & ((entry_type[entry] == TYPE_CELL) | (entry_type[entry] == TYPE_COLUMN));
      end
    end
  end

endmodule
