`timescale 1ns/1ps

package uvite_ctc_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_UNDERRUNS   = 12'h014;
  localparam logic [11:0] REG_LINE_ERRORS = 12'h018;
  localparam logic [11:0] REG_EDAC        = 12'h01C;
  localparam logic [11:0] REG_RATE        = 12'h020;
  localparam logic [11:0] REG_GEOMETRY    = 12'h024;
  localparam logic [11:0] REG_TIMING0     = 12'h028;
  localparam logic [11:0] REG_TIMING1     = 12'h02C;
  localparam logic [11:0] REG_TIMING2     = 12'h030;
  localparam logic [11:0] REG_MODE        = 12'h034;
  localparam logic [11:0] REG_INIT_WAIT   = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4354_4301;

  // status and interrupt bits
  localparam int ST_IDLE       = 0;
  localparam int ST_CORE_RUN   = 1;
  localparam int ST_MEM_RUN    = 2;
  localparam int ST_INIT_DONE  = 3;
  localparam int ST_RATE_LO    = 4;
  localparam int ST_CORE_RESET = 5;
  localparam int ST_MEM_RESET  = 6;
  localparam int ST_EDAC_STALE = 7;

  localparam int IRQ_UNCORRECTABLE  = 0;
  localparam int IRQ_UNDERRUN       = 1;
  localparam int IRQ_LINE_ERROR     = 2;
  localparam int IRQ_DATAPATH_RESET = 3;

  typedef struct {
    int range_blocks;
    int pulse_groups;
    bit rate_lo;
    int t_rcd;
    int t_rp;
    int t_rrd;
    int t_wr;
    int t_ras;
    int t_rc;
    int t_rfc;
    int t_mrd;
    int t_refi;
    int t_rtw;
    int t_wtr;
    int rd_latency;
    int mode;
    int init_wait;
  } config_t;

  // reset values of the timing registers, with a short initialization wait
  function automatic config_t default_config();
    config_t c;
    c.range_blocks = 4;
    c.pulse_groups = 1;
    c.rate_lo      = 0;
    c.t_rcd        = 2;
    c.t_rp         = 2;
    c.t_rrd        = 2;
    c.t_wr         = 2;
    c.t_ras        = 5;
    c.t_rc         = 7;
    c.t_rfc        = 7;
    c.t_mrd        = 2;
    c.t_refi       = 780;
    c.t_rtw        = 12;
    c.t_wtr        = 8;
    c.rd_latency   = 5;
    c.mode         = 'h33;
    c.init_wait    = 40;
    return c;
  endfunction

  function automatic logic [31:0] geometry_word(int range_blocks, int pulse_groups);
    return {3'b0, 13'(pulse_groups), 6'b0, 10'(range_blocks)};
  endfunction

  function automatic logic [31:0] timing0_word(config_t c);
    return {3'b0, 5'(c.t_rc), 3'b0, 5'(c.t_ras), 4'(c.t_wr), 4'(c.t_rrd), 4'(c.t_rp), 4'(c.t_rcd)};
  endfunction

  function automatic logic [31:0] timing1_word(config_t c);
    return {4'b0, 12'(c.t_refi), 4'b0, 4'(c.t_mrd), 2'b0, 6'(c.t_rfc)};
  endfunction

  function automatic logic [31:0] timing2_word(config_t c);
    return {12'b0, 4'(c.rd_latency), 3'b0, 5'(c.t_wtr), 3'b0, 5'(c.t_rtw)};
  endfunction

  typedef struct packed {
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
    logic [71:0] data;
  } write_word_t;

  // a write-buffer half filled at the west port
  typedef struct {
    int region;
    int range_blocks;
    int pulse_groups;
    int half;
  } half_t;

  // one transfer of a pipelined sequence on the AHB port: the request, what the bench plans for it (an
  // address edge of 0 is not judged), and what the master saw
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit error_expected;
    logic [31:0] expected;
    logic [31:0] mask;
    int planned_edge;
    logic [31:0] read_data;
    bit error_response;
    bit cut;
    int wait_states;
    int address_edge;
  } ahb_transfer_t;

  // error reporting shared by every bench component
  int unsigned error_count;
  int unsigned error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("CHECK FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // (72,64) Hsiao code
  function automatic logic [7:0] hsiao_column(int bit_index);
    int weight;
    int seen;
    weight = (bit_index < 56) ? 3 : 5;
    seen = (bit_index < 56) ? bit_index : bit_index - 56;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == weight) begin
        if (seen == 0)
          return 8'(value);
        seen--;
      end
    end
    return 8'h00;
  endfunction

  logic [7:0] hsiao_table [64];
  bit hsiao_ready;

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    if (!hsiao_ready) begin
      for (int i = 0; i < 64; i++)
        hsiao_table[i] = hsiao_column(i);
      hsiao_ready = 1;
    end
    check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i])
        check ^= hsiao_table[i];
    return check;
  endfunction

  function automatic logic [71:0] encode_word(logic [63:0] data);
    return {check_bits(data), data};
  endfunction

  // SDRAM address of one sample, as the address map places it
  function automatic void sample_address(input int range_blocks, input int region, input int pulse,
                                         input int bin, output int bank, output int row, output int column);
    int group;
    int block;
    group = pulse / 32;
    block = bin / 32;
    bank = (group + block) % 4;
    row = 4096 * region + group * ((range_blocks + 3) / 4) + block / 4;
    column = 16 * (pulse % 32) + (bin % 32) / 2;
  endfunction

endpackage
