// Behavioural model of the kit's 256-word single-port SRAM macros, of any word width

// Accesses of every model instance, for the testbench to judge
package sram_activity;

  typedef struct {
    int        memory;
    bit        write;
    bit        read;
    bit [7:0]  address;
    bit [63:0] data;
  } access_t;

  string   names[$];
  int      widths[$];
  bit      recording = 1'b0;
  access_t accesses[$];

  function automatic int register(string name, int width);
    names.push_back(name);
    widths.push_back(width);
    return names.size() - 1;
  endfunction

  // data is the word written, or the word read
  function automatic void record(int memory, bit write, bit read, bit [7:0] address, bit [63:0] data);
    access_t access;
    if (!recording)
      return;
    access.memory = memory;
    access.write = write;
    access.read = read;
    access.address = address;
    access.data = data;
    accesses.push_back(access);
  endfunction

endpackage

module sram_single_port_model #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  // With +sram_fault=1 one bit of one word reads back inverted, so that
  // MBIST has a fault to find.
  localparam bit [7:0] FAULT_ADDRESS = 8'h5a;
  localparam int FAULT_BIT = 3;

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] fault_mask;
  int fault;
  int memory_id;

  initial begin
    fault = 0;
    void'($value$plusargs("sram_fault=%d", fault));
    fault_mask = '0;
    if (fault != 0)
      fault_mask[FAULT_BIT] = 1'b1;
    memory_id = sram_activity::register($sformatf("%m"), WIDTH);
  end

  // BIST port check
  always @(posedge A_CLK) begin
    assert (!A_BIST_EN)
    else $error("%m: A_BIST_EN high");
  end

  // Write with bit mask, then read; both together is a write-through.
  // Every enabled cycle goes to the activity record, where the testbench
  // judges whether the function needed it.
  always @(posedge A_CLK) begin
    if (A_MEN && !A_BIST_EN) begin
      stored = memory[A_ADDR];
      if (A_WEN) begin
        stored = (stored & ~A_BM) | (A_DIN & A_BM);
        memory[A_ADDR] <= stored;
      end
      if (A_REN)
        A_DOUT <= A_ADDR == FAULT_ADDRESS ? stored ^ fault_mask : stored;
      sram_activity::record(memory_id, A_WEN, A_REN, A_ADDR,
                            64'(A_REN && A_ADDR == FAULT_ADDRESS ? stored ^ fault_mask : stored));
    end
  end

endmodule
