`timescale 1ns/1ps

module ahb_master
  import uvite_ctc_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  bit busy;
  // set by a completed write of CTRL.ENABLE, cleared by the bench at rst_mem_n
  bit enable_written;
  bit start_now;
  int last_wait_states;

  // one request at a time, carried out by the bus process below
  bit request;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] response_data;
  bit response_error;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error_response);
    wait (!busy);
    busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request = 1;
    wait (!request);
    read_data = response_data;
    error_response = response_error;
    busy = 0;
  endtask

  initial begin
    forever begin
      int wait_states;
      bit error_response;
      wait (request);

      // address phase, held until hready; start_now drives it in the current cycle
      if (start_now)
        start_now = 0;
      else
        @(posedge hclk) #1;
      hsel = 1;
      haddr = request_address;
      htrans = 2'b10;
      hwrite = request_write;
      hsize = request_size;
      do @(posedge hclk); while (!hready);
      #1;
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      if (request_write)
        hwdata = request_data;

      // data phase
      wait_states = 0;
      error_response = 0;
      forever begin
        @(posedge hclk);
        if (hready) begin
          if (hresp && !error_response)
            fail($sformatf("ahb: HRESP high without the first ERROR cycle at 0x%03h", request_address));
          break;
        end
        if (hresp) begin
          if (error_response)
            fail($sformatf("ahb: ERROR response longer than two cycles at 0x%03h", request_address));
          error_response = 1;
        end else begin
          if (error_response)
            fail($sformatf("ahb: HRESP fell during an ERROR response at 0x%03h", request_address));
          wait_states++;
        end
        if (wait_states > 1000) begin
          fail($sformatf("ahb: transfer at 0x%03h never completed (hreadyout %b, hresp %b)", request_address, hready,
                         hresp));
          break;
        end
      end
      if (request_write && request_address == REG_CTRL && request_data[0] && !error_response)
        enable_written = 1;
      response_data = hrdata;
      response_error = error_response;
      last_wait_states = wait_states;
      // a GEOMETRY write waits one cycle for its range check, OKAY or ERROR alike
      if (request_address == REG_GEOMETRY && request_write && request_size == 3'd2) begin
        if (wait_states != 1)
          fail($sformatf("ahb: GEOMETRY write took %0d wait states before %s, exactly 1 expected", wait_states,
                         error_response ? "ERROR" : "OKAY"));
      end else if (request_address == REG_EDAC && !request_write) begin
        if (wait_states > 8)
          fail($sformatf("ahb: EDAC read took %0d wait states, at most 8", wait_states));
      end else if (wait_states > 0) begin
        fail($sformatf("ahb: %0d wait states before %s at 0x%03h, none allowed", wait_states,
                       error_response ? "ERROR" : "OKAY", request_address));
      end
      request = 0;
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error_response;
    transfer(1, address, data, 3'd2, unused, error_response);
    if (error_response)
      fail($sformatf("ahb: write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error_response;
    transfer(0, address, '0, 3'd2, data, error_response);
    if (error_response)
      fail($sformatf("ahb: read of 0x%03h got ERROR", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("ahb: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size);
    logic [31:0] unused;
    bit error_response;
    transfer(write, address, data, size, unused, error_response);
    if (!error_response)
      fail($sformatf("ahb: %s of 0x%03h (size %0d) did not get ERROR", write ? "write" : "read", address, size));
  endtask

endmodule
