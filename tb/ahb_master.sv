`timescale 1ns/1ps

module ahb_master
  import uvite_ctc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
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

  localparam int EDAC_WAIT_LIMIT = 8;

  // The register file takes transfers from the fourth hclk edge after hresetn rises. A transfer taken at an
  // earlier edge waits in its data phase until then, and completes at the same edge as one taken there.
  localparam int FIRST_READY_EDGE = 4;

  bit busy;
  // set by a completed write of CTRL.ENABLE, cleared by the bench at rst_mem_n
  bit enable_written;
  bit start_now;
  int last_wait_states;
  // hclk edge, counted from the release of hresetn, that took the last address phase
  int last_address_edge;

  // hclk edges since hresetn rose, as seen before the current edge
  int edges_after_release;

  always @(posedge hclk)
    edges_after_release <= (hresetn !== 1'b1) ? 0 : (edges_after_release < 1000) ? edges_after_release + 1 : 1000;

  // The master shares the bus reset, as in AHB-Lite: when hresetn falls it drops its transfer and drives
  // IDLE at once. The dropped transfer has no defined data or effect.
  bit in_transfer;
  bit transfer_cut;

  always @(negedge hresetn)
    if (in_transfer) begin
      transfer_cut = 1;
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
    end

  // one request at a time, carried out by the bus process below
  bit request;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] response_data;
  bit response_error;
  bit response_cut;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error_response,
                          output bit cut);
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
    cut = response_cut;
    busy = 0;
  endtask

  function automatic string taken_after_release(input int address_edge);
    return (address_edge < FIRST_READY_EDGE)
           ? $sformatf(", taken at hclk edge %0d after hresetn rose", address_edge) : "";
  endfunction

  // wait states of the transfer itself, and those of a transfer taken while the register file leaves reset
  function automatic void check_wait_states(input bit request_write, input logic [11:0] request_address,
                                            input logic [2:0] request_size, input int address_edge,
                                            input int wait_states, input bit error_response);
    int reset_waits;
    reset_waits = (address_edge < FIRST_READY_EDGE) ? FIRST_READY_EDGE - address_edge : 0;
    if (request_address == REG_GEOMETRY && request_write && request_size == 3'd2) begin
      // a GEOMETRY write waits one cycle for its range check, OKAY or ERROR alike
      if (wait_states != 1 + reset_waits)
        fail($sformatf("ahb: GEOMETRY write took %0d wait states before %s, exactly %0d expected%s", wait_states,
                       error_response ? "ERROR" : "OKAY", 1 + reset_waits, taken_after_release(address_edge)));
    end else if (request_address == REG_EDAC && !request_write) begin
      if (wait_states < reset_waits || wait_states > EDAC_WAIT_LIMIT + reset_waits)
        fail($sformatf("ahb: EDAC read took %0d wait states, %0d to %0d expected%s", wait_states, reset_waits,
                       EDAC_WAIT_LIMIT + reset_waits, taken_after_release(address_edge)));
    end else if (wait_states != reset_waits) begin
      fail($sformatf("ahb: %0d wait states before %s at 0x%03h, exactly %0d expected%s", wait_states,
                     error_response ? "ERROR" : "OKAY", request_address, reset_waits,
                     taken_after_release(address_edge)));
    end
  endfunction

  // The first address phase of a request is driven in the current cycle with start_now, else after the next
  // edge. No transfer starts during the bus reset; a waiting one starts in the first cycle after it.
  task automatic enter_address_phase();
    if (start_now)
      start_now = 0;
    else
      @(posedge hclk) #1;
    wait (hresetn === 1'b1);
    transfer_cut = 0;
    in_transfer = 1;
  endtask

  initial begin
    forever begin
      int wait_states;
      bit error_response;
      wait (request);

      // address phase, held until hready
      enter_address_phase();
      hsel = 1;
      haddr = request_address;
      htrans = 2'b10;
      hwrite = request_write;
      hsize = request_size;
      do @(posedge hclk); while (!hready && !transfer_cut);
      last_address_edge = edges_after_release + 1;
      if (!transfer_cut) begin
        #1;
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
        if (request_write)
          hwdata = request_data;
      end

      // data phase
      wait_states = 0;
      error_response = 0;
      while (!transfer_cut) begin
        @(posedge hclk);
        if (transfer_cut)
          break;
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
      in_transfer = 0;
      if (request_write && request_address == REG_CTRL && request_data[0] && !error_response && !transfer_cut)
        enable_written = 1;
      response_data = hrdata;
      response_error = error_response;
      response_cut = transfer_cut;
      last_wait_states = wait_states;

      if (!transfer_cut)
        check_wait_states(request_write, request_address, request_size, last_address_edge, wait_states,
                          error_response);
      request = 0;
    end
  end

  // Pipelined mode: each address phase of the list is driven in the data phase of the transfer before it and
  // held until hready, with no idle cycle in between. The master keeps the next address phase through an
  // ERROR response, which AHB-Lite allows.
  ahb_transfer_t pipeline [$];

  // completed transfers, and those whose address phase waited through a wait state of the one before
  int pipelined_done;
  int pipelined_held;

  function automatic string transfer_name(int index);
    return $sformatf("ahb: pipelined %s of 0x%03h (transfer %0d of %0d)", pipeline[index].write ? "write" : "read",
                     pipeline[index].address, index + 1, pipeline.size());
  endfunction

  function automatic void finish_pipelined(int index);
    ahb_transfer_t t;
    t = pipeline[index];
    check_wait_states(t.write, t.address, t.size, t.address_edge, t.wait_states, t.error_response);
    if (t.error_response != t.error_expected)
      fail($sformatf("%s: %s, %s expected", transfer_name(index), t.error_response ? "ERROR" : "OKAY",
                     t.error_expected ? "ERROR" : "OKAY"));
    else if (!t.write && !t.error_expected && (t.read_data & t.mask) !== (t.expected & t.mask))
      fail($sformatf("%s: 0x%08h, expected 0x%08h under mask 0x%08h", transfer_name(index), t.read_data, t.expected,
                     t.mask));
    if (t.planned_edge != 0 && t.address_edge != t.planned_edge)
      fail($sformatf("%s: address phase taken at hclk edge %0d after hresetn, planned %0d", transfer_name(index),
                     t.address_edge, t.planned_edge));
    if (t.write && t.address == REG_CTRL && t.data[0] && !t.error_response)
      enable_written = 1;
  endfunction

  // the first address phase starts as in transfer(); hresetn cuts every transfer not completed
  task automatic run_pipeline();
    int address_index;
    int data_index;
    int next;
    bit entered;
    bit address_held;
    wait (!busy);
    busy = 1;
    foreach (pipeline[i]) begin
      pipeline[i].read_data = 'x;
      pipeline[i].error_response = 0;
      pipeline[i].cut = 1;
      pipeline[i].wait_states = 0;
      pipeline[i].address_edge = -1;
    end
    enter_address_phase();
    address_index = -1;
    data_index = -1;
    next = 0;
    address_held = 0;

    while (next < pipeline.size() || address_index >= 0 || data_index >= 0) begin
      // a free address phase takes the next transfer, or IDLE once all have started
      if (address_index < 0) begin
        if (next < pipeline.size()) begin
          address_index = next;
          next++;
          hsel = 1;
          haddr = pipeline[address_index].address;
          htrans = 2'b10;
          hwrite = pipeline[address_index].write;
          hsize = pipeline[address_index].size;
        end else begin
          hsel = 0;
          htrans = 2'b00;
          hwrite = 0;
        end
      end

      @(posedge hclk);
      if (transfer_cut)
        break;

      // data phase
      entered = 0;
      if (data_index >= 0) begin
        if (hready) begin
          if (hresp && !pipeline[data_index].error_response)
            fail($sformatf("%s: HRESP high without the first ERROR cycle", transfer_name(data_index)));
          pipeline[data_index].read_data = hrdata;
          pipeline[data_index].cut = 0;
          last_wait_states = pipeline[data_index].wait_states;
          finish_pipelined(data_index);
          pipelined_done++;
          data_index = -1;
        end else if (hresp) begin
          if (pipeline[data_index].error_response)
            fail($sformatf("%s: ERROR response longer than two cycles", transfer_name(data_index)));
          pipeline[data_index].error_response = 1;
        end else begin
          if (pipeline[data_index].error_response)
            fail($sformatf("%s: HRESP fell during an ERROR response", transfer_name(data_index)));
          pipeline[data_index].wait_states++;
          if (pipeline[data_index].wait_states > 1000) begin
            fail($sformatf("%s: never completed (hreadyout %b, hresp %b)", transfer_name(data_index), hready, hresp));
            break;
          end
        end
      end

      // the address phase is taken with the edge that completes the data phase before it
      if (!hready && address_index >= 0)
        address_held = 1;
      if (hready && address_index >= 0) begin
        pipelined_held += int'(address_held);
        address_held = 0;
        last_address_edge = edges_after_release + 1;
        pipeline[address_index].address_edge = last_address_edge;
        data_index = address_index;
        address_index = -1;
        entered = 1;
      end

      #1;
      if (transfer_cut)
        break;
      if (entered && pipeline[data_index].write)
        hwdata = pipeline[data_index].data;
    end

    if (!transfer_cut) begin
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
    end
    in_transfer = 0;
    busy = 0;
  endtask

  // one IDLE transfer to this slave in the current cycle, with write data that must go nowhere
  task automatic idle_transfer(input logic [11:0] address, input logic [31:0] data);
    wait (!busy);
    busy = 1;
    hsel = 1;
    haddr = address;
    htrans = 2'b00;
    hwrite = 1;
    hsize = 3'd2;
    do @(posedge hclk); while (!hready);
    last_address_edge = edges_after_release + 1;
    #1;
    hsel = 0;
    hwrite = 0;
    hwdata = data;
    @(posedge hclk);
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error_response;
    bit cut;
    transfer(1, address, data, 3'd2, unused, error_response, cut);
    if (cut)
      fail($sformatf("ahb: write of 0x%08h to 0x%03h dropped by hresetn", data, address));
    else if (error_response)
      fail($sformatf("ahb: write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error_response;
    bit cut;
    transfer(0, address, '0, 3'd2, data, error_response, cut);
    if (cut)
      fail($sformatf("ahb: read of 0x%03h dropped by hresetn", address));
    else if (error_response)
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
    bit cut;
    transfer(write, address, data, size, unused, error_response, cut);
    if (cut)
      fail($sformatf("ahb: %s of 0x%03h dropped by hresetn", write ? "write" : "read", address));
    else if (!error_response)
      fail($sformatf("ahb: %s of 0x%03h (size %0d) did not get ERROR", write ? "write" : "read", address, size));
  endtask

endmodule
