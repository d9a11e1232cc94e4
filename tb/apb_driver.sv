// ---------------------------------------------------------------------------
// apb_driver.sv
// APB requester for the configuration registers
// ---------------------------------------------------------------------------
module apb_driver (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  int errors;
  int accesses;
  int wait_limit;
  int last_wait;

  initial begin
    psel       = 0;
    penable    = 0;
    pwrite     = 0;
    paddr      = 0;
    pwdata     = 0;
    errors     = 0;
    accesses   = 0;
    wait_limit = 64;
    last_wait  = 0;
  end

  // =========================================================================
  // One transfer
  // =========================================================================
  // Inputs change 1 ns after the rising edge and are sampled at the falling
  // edge, so the completer's outputs may be combinational.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] value,
                          output bit [31:0] read_value, output bit error, output bit timeout);
    int waited;

    // setup phase
    @(posedge pclk);
    #1;
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? value : 32'h0;

    // access phase
    @(posedge pclk);
    #1;
    penable = 1;
    waited  = 0;
    timeout = 0;
    forever begin
      @(negedge pclk);
      if (pready)
        break;
      waited++;
      if (waited >= wait_limit) begin
        timeout = 1;
        break;
      end
    end
    read_value = prdata;
    error      = pslverr;
    last_wait  = waited;
    @(posedge pclk);
    #1;
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    accesses++;
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] value, output bit error, output bit timeout);
    bit [31:0] unused;
    transfer(1, address, value, unused, error, timeout);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] value, output bit error, output bit timeout);
    transfer(0, address, 32'h0, value, error, timeout);
  endtask

  // Drive a write that must be ignored while presetn is low: no wait for
  // pready, which the completer need not give in reset.
  task automatic write_in_reset(input bit [11:0] address, input bit [31:0] value);
    @(posedge pclk);
    #1;
    psel    = 1;
    penable = 0;
    pwrite  = 1;
    paddr   = address;
    pwdata  = value;
    @(posedge pclk);
    #1;
    penable = 1;
    @(posedge pclk);
    #1;
    psel    = 0;
    penable = 0;
    pwrite  = 0;
  endtask

endmodule
