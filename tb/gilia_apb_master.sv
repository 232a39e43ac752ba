// APB master on pclk for the testbench
module gilia_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;

  int accesses;
  int errors;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    accesses = 0;
    errors = 0;
  end

  // One transfer, with its setup phase driven at once. Call it between
  // rising edges of pclk. A transfer cut by presetn returns abandoned.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error, output bit abandoned);
    int waits;

    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    waits = 0;
    accesses++;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    @(posedge pclk);
    #1;
    penable = 1'b1;

    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        if (write)
          $display("BENCH ERROR: APB write at %03h waits more than %0d cycles for pready", address, WAIT_LIMIT);
        else
          $display("BENCH ERROR: APB read at %03h waits more than %0d cycles for pready", address, WAIT_LIMIT);
        errors++;
        abandoned = 1'b1;
        break;
      end
    end

    if (presetn)
      #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Aligned transfers, started just after a rising edge
  task automatic read(input bit [11:0] address, output bit [31:0] read_data, output bit error);
    bit abandoned;
    @(posedge pclk);
    #1;
    transfer(1'b0, address, '0, read_data, error, abandoned);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] read_data;
    bit abandoned;
    @(posedge pclk);
    #1;
    transfer(1'b1, address, data, read_data, error, abandoned);
  endtask

endmodule
