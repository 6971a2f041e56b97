module uvite_ctc #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic [31:0] in_tdata,
  input  logic        in_tuser,
  output logic        in_clk_en,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [31:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,
  input  logic        out_block_start,
  output logic        out_block_ready,
  output logic        out_clk_en,

  output logic        phy_cs_n,
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic        phy_cke,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_addr,
  output logic [71:0] phy_wdata,
  output logic        phy_wdata_oe,
  input  logic [71:0] phy_rdata,
  output logic        phy_clk_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq
);

  // clocks and resets
  logic core_src_clk;
  logic mem_src_clk;
  logic core_clk;
  logic mem_clk;
  logic ahb_clk;
  logic core_slow;
  logic mem_slow;
  logic core_src_rst_n;
  logic mem_src_rst_n;
  logic core_rst_n;
  logic core_clear;
  logic mem_rst_n;
  logic mem_clear;
  logic ahb_rst_n;
  logic core_rate_lo;
  logic mem_rate_lo;
  logic clock_rate_lo;

  // configuration from the register file
  logic        ctrl_enable;
  logic [9:0]  cfg_range_blocks;
  logic [12:0] cfg_pulse_groups;
  logic        cfg_rate_lo;
  logic [3:0]  cfg_t_rcd;
  logic [3:0]  cfg_t_rp;
  logic [3:0]  cfg_t_rrd;
  logic [3:0]  cfg_t_wr;
  logic [4:0]  cfg_t_ras;
  logic [4:0]  cfg_t_rc;
  logic [5:0]  cfg_t_rfc;
  logic [3:0]  cfg_t_mrd;
  logic [11:0] cfg_t_refi;
  logic [4:0]  cfg_t_rtw;
  logic [4:0]  cfg_t_wtr;
  logic [3:0]  cfg_rd_latency;
  logic [12:0] cfg_mode;
  logic [15:0] cfg_init_wait;

  // active memory-domain configuration
  logic        act_valid;
  logic [3:0]  act_t_rcd;
  logic [3:0]  act_t_rp;
  logic [3:0]  act_t_rrd;
  logic [3:0]  act_t_wr;
  logic [4:0]  act_t_ras;
  logic [4:0]  act_t_rc;
  logic [5:0]  act_t_rfc;
  logic [3:0]  act_t_mrd;
  logic [11:0] act_t_refi;
  logic [4:0]  act_t_rtw;
  logic [4:0]  act_t_wtr;
  logic [3:0]  act_rd_latency;
  logic [12:0] act_mode;
  logic [15:0] act_init_wait;

  // write buffer
  logic        wb_wr_en;
  logic        wb_wr_half;
  logic        wb_wr_odd;
  logic [8:0]  wb_wr_addr;
  logic [31:0] wb_wr_data;
  logic        wb_rd_en;
  logic        wb_rd_half;
  logic [8:0]  wb_rd_addr;
  logic [63:0] wb_rd_data;
  logic [1:0]  wb_full_tgl;
  logic [1:0]  wb_free_tgl;

  // read buffer
  logic        rb_wr_en;
  logic        rb_wr_slot;
  logic [8:0]  rb_wr_addr;
  logic [63:0] rb_wr_data;
  logic        rb_rd_en;
  logic        rb_rd_slot;
  logic        rb_rd_odd;
  logic [8:0]  rb_rd_addr;
  logic [31:0] rb_rd_data;
  logic [1:0]  rb_full_tgl;
  logic [1:0]  rb_free_tgl;

  // burst requests and commands
  logic        wr_req_valid;
  logic        wr_req_ready;
  logic [1:0]  wr_req_bank;
  logic [12:0] wr_req_row;
  logic [4:0]  wr_req_col;
  logic [5:0]  wr_req_tag;
  logic        rd_req_valid;
  logic        rd_req_ready;
  logic [1:0]  rd_req_bank;
  logic [12:0] rd_req_row;
  logic [4:0]  rd_req_col;
  logic [5:0]  rd_req_tag;
  logic        wr_done;
  logic        wr_done_half;
  logic        rd_done;
  logic        rd_done_slot;
  logic        init_done;
  logic        sched_empty;
  logic        cmd_cke;
  logic [2:0]  cmd_code;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_addr;
  logic [5:0]  cmd_tag;
  logic        cmd_last;

  // status
  logic        core_run;
  logic        core_enable_ack;
  logic        core_idle;
  logic        egress_idle;
  logic        mem_run;
  logic        mem_enable_ack;
  logic        mem_idle;
  logic        edac_req_tgl;
  logic        edac_ack_tgl;
  logic [31:0] edac_data;
  logic [3:0]  uncorr_gray;
  logic [3:0]  underrun_gray;
  logic [3:0]  line_err_gray;

  // chains are stitched after placement
  assign scan_out = '0;

  ctc_clock u_clock (
    .clk_core       (clk_core),
    .clk_mem        (clk_mem),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .core_src_rst_n (core_src_rst_n),
    .mem_src_rst_n  (mem_src_rst_n),
    .core_rate_lo   (core_rate_lo),
    .mem_rate_lo    (clock_rate_lo),
    .core_src_clk   (core_src_clk),
    .mem_src_clk    (mem_src_clk),
    .core_clk       (core_clk),
    .mem_clk        (mem_clk),
    .ahb_clk        (ahb_clk),
    .core_slow      (core_slow),
    .mem_slow       (mem_slow),
    .in_clk_en      (in_clk_en),
    .out_clk_en     (out_clk_en),
    .phy_clk_en     (phy_clk_en)
  );

  ctc_reset u_reset (
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .core_src_clk   (core_src_clk),
    .mem_src_clk    (mem_src_clk),
    .core_clk       (core_clk),
    .mem_clk        (mem_clk),
    .ahb_clk        (ahb_clk),
    .core_src_rst_n (core_src_rst_n),
    .mem_src_rst_n  (mem_src_rst_n),
    .core_rst_n     (core_rst_n),
    .core_clear     (core_clear),
    .mem_rst_n      (mem_rst_n),
    .mem_clear      (mem_clear),
    .ahb_rst_n      (ahb_rst_n)
  );

  ctc_ingress u_ingress (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_clear       (core_clear),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .cfg_range_blocks (cfg_range_blocks),
    .cfg_pulse_groups (cfg_pulse_groups),
    .cfg_rate_lo      (cfg_rate_lo),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tdata         (in_tdata),
    .in_tuser         (in_tuser),
    .wb_wr_en         (wb_wr_en),
    .wb_wr_half       (wb_wr_half),
    .wb_wr_odd        (wb_wr_odd),
    .wb_wr_addr       (wb_wr_addr),
    .wb_wr_data       (wb_wr_data),
    .wb_full_tgl      (wb_full_tgl),
    .wb_free_tgl      (wb_free_tgl),
    .egress_idle      (egress_idle),
    .core_rate_lo     (core_rate_lo),
    .core_run         (core_run),
    .core_enable_ack  (core_enable_ack),
    .core_idle        (core_idle),
    .line_err_gray    (line_err_gray)
  );

  ctc_wbuf u_wbuf (
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .wr_en      (wb_wr_en),
    .wr_half    (wb_wr_half),
    .wr_odd     (wb_wr_odd),
    .wr_addr    (wb_wr_addr),
    .wr_data    (wb_wr_data),
    .mem_clk    (mem_clk),
    .mem_rst_n  (mem_rst_n),
    .rd_en      (wb_rd_en),
    .rd_half    (wb_rd_half),
    .rd_addr    (wb_rd_addr),
    .rd_data    (wb_rd_data)
  );

  ctc_addrgen u_addrgen (
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_rst_n),
    .mem_clear        (mem_clear),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .cfg_range_blocks (cfg_range_blocks),
    .cfg_pulse_groups (cfg_pulse_groups),
    .cfg_rate_lo      (cfg_rate_lo),
    .cfg_t_rcd        (cfg_t_rcd),
    .cfg_t_rp         (cfg_t_rp),
    .cfg_t_rrd        (cfg_t_rrd),
    .cfg_t_wr         (cfg_t_wr),
    .cfg_t_ras        (cfg_t_ras),
    .cfg_t_rc         (cfg_t_rc),
    .cfg_t_rfc        (cfg_t_rfc),
    .cfg_t_mrd        (cfg_t_mrd),
    .cfg_t_refi       (cfg_t_refi),
    .cfg_t_rtw        (cfg_t_rtw),
    .cfg_t_wtr        (cfg_t_wtr),
    .cfg_rd_latency   (cfg_rd_latency),
    .cfg_mode         (cfg_mode),
    .cfg_init_wait    (cfg_init_wait),
    .mem_rate_lo      (mem_rate_lo),
    .act_valid        (act_valid),
    .act_t_rcd        (act_t_rcd),
    .act_t_rp         (act_t_rp),
    .act_t_rrd        (act_t_rrd),
    .act_t_wr         (act_t_wr),
    .act_t_ras        (act_t_ras),
    .act_t_rc         (act_t_rc),
    .act_t_rfc        (act_t_rfc),
    .act_t_mrd        (act_t_mrd),
    .act_t_refi       (act_t_refi),
    .act_t_rtw        (act_t_rtw),
    .act_t_wtr        (act_t_wtr),
    .act_rd_latency   (act_rd_latency),
    .act_mode         (act_mode),
    .act_init_wait    (act_init_wait),
    .wb_full_tgl      (wb_full_tgl),
    .wb_free_tgl      (wb_free_tgl),
    .rb_free_tgl      (rb_free_tgl),
    .rb_full_tgl      (rb_full_tgl),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_bank      (wr_req_bank),
    .wr_req_row       (wr_req_row),
    .wr_req_col       (wr_req_col),
    .wr_req_tag       (wr_req_tag),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_bank      (rd_req_bank),
    .rd_req_row       (rd_req_row),
    .rd_req_col       (rd_req_col),
    .rd_req_tag       (rd_req_tag),
    .wr_done          (wr_done),
    .wr_done_half     (wr_done_half),
    .rd_done          (rd_done),
    .rd_done_slot     (rd_done_slot),
    .init_done        (init_done),
    .sched_empty      (sched_empty),
    .mem_run          (mem_run),
    .mem_enable_ack   (mem_enable_ack),
    .mem_idle         (mem_idle)
  );

  ctc_sched #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched (
    .mem_clk       (mem_clk),
    .mem_rst_n     (mem_rst_n),
    .mem_clear     (mem_clear),
    .scan_en       (scan_en),
    .mem_slow      (mem_slow),
    .mem_rate_lo   (mem_rate_lo),
    .clock_rate_lo (clock_rate_lo),
    .act_valid     (act_valid),
    .act_t_rcd     (act_t_rcd),
    .act_t_rp      (act_t_rp),
    .act_t_rrd     (act_t_rrd),
    .act_t_wr      (act_t_wr),
    .act_t_ras     (act_t_ras),
    .act_t_rc      (act_t_rc),
    .act_t_rfc     (act_t_rfc),
    .act_t_mrd     (act_t_mrd),
    .act_t_refi    (act_t_refi),
    .act_t_rtw     (act_t_rtw),
    .act_t_wtr     (act_t_wtr),
    .act_mode      (act_mode),
    .act_init_wait (act_init_wait),
    .wr_req_valid  (wr_req_valid),
    .wr_req_ready  (wr_req_ready),
    .wr_req_bank   (wr_req_bank),
    .wr_req_row    (wr_req_row),
    .wr_req_col    (wr_req_col),
    .wr_req_tag    (wr_req_tag),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_bank   (rd_req_bank),
    .rd_req_row    (rd_req_row),
    .rd_req_col    (rd_req_col),
    .rd_req_tag    (rd_req_tag),
    .init_done     (init_done),
    .sched_empty   (sched_empty),
    .cmd_cke       (cmd_cke),
    .cmd_code      (cmd_code),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .cmd_tag       (cmd_tag),
    .cmd_last      (cmd_last)
  );

  ctc_phy_if u_phy_if (
    .mem_clk        (mem_clk),
    .mem_rst_n      (mem_rst_n),
    .mem_clear      (mem_clear),
    .scan_en        (scan_en),
    .act_rd_latency (act_rd_latency),
    .cmd_cke        (cmd_cke),
    .cmd_code       (cmd_code),
    .cmd_bank       (cmd_bank),
    .cmd_addr       (cmd_addr),
    .cmd_tag        (cmd_tag),
    .cmd_last       (cmd_last),
    .phy_cs_n       (phy_cs_n),
    .phy_ras_n      (phy_ras_n),
    .phy_cas_n      (phy_cas_n),
    .phy_we_n       (phy_we_n),
    .phy_cke        (phy_cke),
    .phy_ba         (phy_ba),
    .phy_addr       (phy_addr),
    .phy_wdata      (phy_wdata),
    .phy_wdata_oe   (phy_wdata_oe),
    .phy_rdata      (phy_rdata),
    .wb_rd_en       (wb_rd_en),
    .wb_rd_half     (wb_rd_half),
    .wb_rd_addr     (wb_rd_addr),
    .wb_rd_data     (wb_rd_data),
    .rb_wr_en       (rb_wr_en),
    .rb_wr_slot     (rb_wr_slot),
    .rb_wr_addr     (rb_wr_addr),
    .rb_wr_data     (rb_wr_data),
    .wr_done        (wr_done),
    .wr_done_half   (wr_done_half),
    .rd_done        (rd_done),
    .rd_done_slot   (rd_done_slot),
    .edac_req_tgl   (edac_req_tgl),
    .edac_ack_tgl   (edac_ack_tgl),
    .edac_data      (edac_data),
    .uncorr_gray    (uncorr_gray)
  );

  ctc_rbuf u_rbuf (
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mem_clk    (mem_clk),
    .mem_rst_n  (mem_rst_n),
    .wr_en      (rb_wr_en),
    .wr_slot    (rb_wr_slot),
    .wr_addr    (rb_wr_addr),
    .wr_data    (rb_wr_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rd_en      (rb_rd_en),
    .rd_slot    (rb_rd_slot),
    .rd_odd     (rb_rd_odd),
    .rd_addr    (rb_rd_addr),
    .rd_data    (rb_rd_data)
  );

  ctc_egress u_egress (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_clear      (core_clear),
    .scan_en         (scan_en),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tdata       (out_tdata),
    .out_tuser       (out_tuser),
    .out_tlast       (out_tlast),
    .out_block_start (out_block_start),
    .out_block_ready (out_block_ready),
    .rb_full_tgl     (rb_full_tgl),
    .rb_free_tgl     (rb_free_tgl),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_slot      (rb_rd_slot),
    .rb_rd_odd       (rb_rd_odd),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .egress_idle     (egress_idle),
    .underrun_gray   (underrun_gray)
  );

  ctc_ahb u_ahb (
    .ahb_clk          (ahb_clk),
    .ahb_rst_n        (ahb_rst_n),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .ctrl_enable      (ctrl_enable),
    .cfg_range_blocks (cfg_range_blocks),
    .cfg_pulse_groups (cfg_pulse_groups),
    .cfg_rate_lo      (cfg_rate_lo),
    .cfg_t_rcd        (cfg_t_rcd),
    .cfg_t_rp         (cfg_t_rp),
    .cfg_t_rrd        (cfg_t_rrd),
    .cfg_t_wr         (cfg_t_wr),
    .cfg_t_ras        (cfg_t_ras),
    .cfg_t_rc         (cfg_t_rc),
    .cfg_t_rfc        (cfg_t_rfc),
    .cfg_t_mrd        (cfg_t_mrd),
    .cfg_t_refi       (cfg_t_refi),
    .cfg_t_rtw        (cfg_t_rtw),
    .cfg_t_wtr        (cfg_t_wtr),
    .cfg_rd_latency   (cfg_rd_latency),
    .cfg_mode         (cfg_mode),
    .cfg_init_wait    (cfg_init_wait),
    .core_run         (core_run),
    .core_enable_ack  (core_enable_ack),
    .core_idle        (core_idle),
    .mem_run          (mem_run),
    .mem_enable_ack   (mem_enable_ack),
    .mem_idle         (mem_idle),
    .init_done        (init_done),
    .core_slow        (core_slow),
    .edac_req_tgl     (edac_req_tgl),
    .edac_ack_tgl     (edac_ack_tgl),
    .edac_data        (edac_data),
    .uncorr_gray      (uncorr_gray),
    .underrun_gray    (underrun_gray),
    .line_err_gray    (line_err_gray)
  );

endmodule
