// Die-context table: one 48-bit entry per die number
module gilia_context_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic        write,
  input  logic [7:0]  die,
  input  logic [4:0]  write_resident,
  input  logic [6:0]  write_count,
  input  logic [2:0]  write_status,
  input  logic [15:0] write_estimate,
  input  logic [1:0]  write_preemptions,
  input  logic [3:0]  write_slot,
  input  logic [2:0]  write_frame,

  output logic        read_valid,
  output logic [7:0]  read_die,
  output logic [4:0]  read_resident,
  output logic [6:0]  read_count,
  output logic [2:0]  read_status,
  output logic [15:0] read_estimate,
  output logic [1:0]  read_preemptions,
  output logic [3:0]  read_slot,
  output logic [2:0]  read_frame,

  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  // an access is registered for the memory pins
  output logic        port_busy
);

  logic [47:0] write_data;
  logic [47:0] read_data;
  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [47:0] memory_write_data;

  // entry layout
  // The die number is kept in the entry as well, so that a read of the wrong
  // entry can be caught in simulation.
  assign write_data = {die,
                       write_frame,
                       write_slot,
                       write_preemptions,
                       write_estimate,
                       write_status,
                       write_count,
                       write_resident};

  assign {read_die,
          read_frame,
          read_slot,
          read_preemptions,
          read_estimate,
          read_status,
          read_count,
          read_resident} = read_data;

  // memory inputs
  // The pins are driven from flops, so an entry reaches read_data three
  // edges after its read, one more than through the wrapper alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read  <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read  <= read;
      memory_write <= write;
    end
  end

  assign port_busy = memory_read | memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= '0;
    end else if (read | write) begin
      memory_address <= die;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_data <= '0;
    end else if (write) begin
      memory_write_data <= write_data;
    end
  end

  gilia_sram #(
    .WIDTH (48)
  ) u_sram (
    .clk             (clk),
    .rst_n           (rst_n),
    .read            (memory_read),
    .write           (memory_write),
    .address         (memory_address),
    .write_data      (memory_write_data),
    .read_data       (read_data),
    .read_data_valid (read_valid),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

endmodule
