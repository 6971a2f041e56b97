module ctc_ahb (
  input  logic        ahb_clk,
  // also the disable of the protocol assertions
  // verilator lint_off SYNCASYNCNET
  input  logic        ahb_rst_n,
  // verilator lint_on SYNCASYNCNET
  // the bus reset itself, released synchronously to ahb_clk as AHB-Lite
  // gives it, for the registers that hold a transfer while the register file
  // leaves reset
  input  logic        hresetn,
  input  logic        scan_en,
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
  output logic        ahb_irq,
  input  logic        rst_core_n,
  // also the reset of the EDAC request
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_mem_n,
  // verilator lint_on SYNCASYNCNET
  output logic        ctrl_enable,
  output logic [9:0]  cfg_range_blocks,
  output logic [12:0] cfg_pulse_groups,
  output logic        cfg_rate_lo,
  output logic [3:0]  cfg_t_rcd,
  output logic [3:0]  cfg_t_rp,
  output logic [3:0]  cfg_t_rrd,
  output logic [3:0]  cfg_t_wr,
  output logic [4:0]  cfg_t_ras,
  output logic [4:0]  cfg_t_rc,
  output logic [5:0]  cfg_t_rfc,
  output logic [3:0]  cfg_t_mrd,
  output logic [11:0] cfg_t_refi,
  output logic [4:0]  cfg_t_rtw,
  output logic [4:0]  cfg_t_wtr,
  output logic [3:0]  cfg_rd_latency,
  output logic [12:0] cfg_mode,
  output logic [15:0] cfg_init_wait,
  input  logic        core_run,
  input  logic        core_enable_ack,
  input  logic        core_idle,
  input  logic        mem_run,
  input  logic        mem_enable_ack,
  input  logic        mem_idle,
  input  logic        init_done,
  input  logic        core_slow,
  output logic        edac_req_tgl,
  input  logic        edac_ack_tgl,
  input  logic [31:0] edac_data,
  input  logic [3:0]  uncorr_gray,
  input  logic [3:0]  underrun_gray,
  input  logic [3:0]  line_err_gray
);

  localparam logic [31:0] BlockId = 32'h4354_4301;

  localparam logic [3:0] RegId         = 4'd0;
  localparam logic [3:0] RegCtrl       = 4'd1;
  localparam logic [3:0] RegStatus     = 4'd2;
  localparam logic [3:0] RegIrqStatus  = 4'd3;
  localparam logic [3:0] RegIrqEnable  = 4'd4;
  localparam logic [3:0] RegUnderruns  = 4'd5;
  localparam logic [3:0] RegLineErrors = 4'd6;
  localparam logic [3:0] RegEdac       = 4'd7;
  localparam logic [3:0] RegRate       = 4'd8;
  localparam logic [3:0] RegGeometry   = 4'd9;
  localparam logic [3:0] RegTiming0    = 4'd10;
  localparam logic [3:0] RegTiming1    = 4'd11;
  localparam logic [3:0] RegTiming2    = 4'd12;
  localparam logic [3:0] RegMode       = 4'd13;
  localparam logic [3:0] RegInitWait   = 4'd14;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // sequential transfers need no distinction, and the upper write bits are unused
  logic unused_inputs;

  assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:29]};

  // status synchronizers
  logic core_run_sync;
  logic core_idle_sync;
  logic mem_run_sync;
  logic mem_idle_sync;
  logic init_done_sync;
  logic core_slow_sync;
  logic edac_ack_sync;
  logic core_reset_sync;
  logic mem_reset_sync;
  logic datapath_reset;

  ctc_cell_sync u_core_run_sync   (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(core_run),     .q(core_run_sync));
  ctc_cell_sync u_core_idle_sync  (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(core_idle),    .q(core_idle_sync));
  ctc_cell_sync u_mem_run_sync    (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(mem_run),      .q(mem_run_sync));
  ctc_cell_sync u_mem_idle_sync   (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(mem_idle),     .q(mem_idle_sync));
  ctc_cell_sync u_init_done_sync  (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(init_done),    .q(init_done_sync));
  ctc_cell_sync u_core_slow_sync  (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(core_slow),    .q(core_slow_sync));

  // The start acknowledges are not cleared by hresetn, so a start in flight
  // when hresetn falls is still seen through.
  logic core_ack_sync;
  logic mem_ack_sync;

  ctc_cell_sync u_core_ack_sync (.clk(ahb_clk), .rst_n(1'b1), .d(core_enable_ack), .q(core_ack_sync));
  ctc_cell_sync u_mem_ack_sync  (.clk(ahb_clk), .rst_n(1'b1), .d(mem_enable_ack),  .q(mem_ack_sync));

  // The datapath resets cross inverted, so that the synchronizers' reset
  // value reads as "not in reset" and an hresetn alone raises no event. The
  // memory reset's synchronizer is not cleared by hresetn, because it also
  // clears the EDAC request: with hresetn released last at power-on, the
  // request would otherwise never be cleared.
  ctc_cell_sync u_core_reset_sync (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(!rst_core_n),  .q(core_reset_sync));
  ctc_cell_sync u_mem_reset_sync  (.clk(ahb_clk), .rst_n(1'b1),      .d(!rst_mem_n),   .q(mem_reset_sync));

  assign datapath_reset = core_reset_sync || mem_reset_sync;

  // The acknowledge is trusted only once its synchronizer and the last seen
  // value have filled after hresetn, so a read right behind the reset waits
  // for the real answer.
  logic edac_ack_ready;
  logic edac_ack_trusted;

  ctc_cell_sync u_edac_ack_sync  (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(edac_ack_tgl), .q(edac_ack_sync));
  ctc_cell_sync u_edac_ack_ready (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(1'b1),         .q(edac_ack_ready));

  logic [3:0] uncorr_sync;
  logic [3:0] underrun_sync;
  logic [3:0] line_err_sync;

  for (genvar i = 0; i < 4; i++) begin : g_gray_sync
    ctc_cell_sync u_uncorr_sync   (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(uncorr_gray[i]),   .q(uncorr_sync[i]));
    ctc_cell_sync u_underrun_sync (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(underrun_gray[i]), .q(underrun_sync[i]));
    ctc_cell_sync u_line_err_sync (.clk(ahb_clk), .rst_n(ahb_rst_n), .d(line_err_gray[i]), .q(line_err_sync[i]));
  end

  // The event counters go through one more register, so that a datapath
  // reset, which clears them at their source, is always seen no later than
  // their change and is never counted.
  logic [3:0] uncorr_late;
  logic [3:0] underrun_late;
  logic [3:0] line_err_late;
  logic [3:0] uncorr_seen;
  logic [3:0] underrun_seen;
  logic [3:0] line_err_seen;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      uncorr_late   <= '0;
      underrun_late <= '0;
      line_err_late <= '0;
      uncorr_seen   <= '0;
      underrun_seen <= '0;
      line_err_seen <= '0;
    end else begin
      uncorr_late   <= uncorr_sync;
      underrun_late <= underrun_sync;
      line_err_late <= line_err_sync;
      uncorr_seen   <= uncorr_late;
      underrun_seen <= underrun_late;
      line_err_seen <= line_err_late;
    end
  end

  // event steps
  logic       uncorr_event;
  logic       underrun_event;
  logic       line_err_event;
  logic [3:0] underrun_step;
  logic [3:0] line_err_step;

  // After hresetn the synchronizers and the last seen values fill with the
  // counts that their sources kept, so changes count only once the chain has
  // filled; otherwise an hresetn alone would add the whole count again.
  logic events_trusted;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      events_trusted <= 1'b0;
    end else begin
      events_trusted <= edac_ack_trusted;
    end
  end

  assign uncorr_event   = (uncorr_late != uncorr_seen) && !datapath_reset && events_trusted;
  assign underrun_event = (underrun_late != underrun_seen) && !datapath_reset && events_trusted;
  assign line_err_event = (line_err_late != line_err_seen) && !datapath_reset && events_trusted;
  assign underrun_step  = underrun_event ? gray_to_binary(underrun_late) - gray_to_binary(underrun_seen) : 4'd0;
  assign line_err_step  = line_err_event ? gray_to_binary(line_err_late) - gray_to_binary(line_err_seen) : 4'd0;

  // address phase
  logic accept;
  logic address_mapped;
  logic address_read_only;
  logic address_fault;

  assign accept            = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_mapped    = (ahb_haddr[1:0] == 2'b00) && (ahb_haddr[11:2] <= 10'(RegInitWait));
  assign address_read_only = (ahb_haddr[5:2] == RegId) || (ahb_haddr[5:2] == RegStatus) || (ahb_haddr[5:2] == RegEdac);
  assign address_fault     = !address_mapped || (ahb_hsize != 3'b010) || (ahb_hwrite && address_read_only);

  // data phase state
  logic       data_phase;
  logic       data_write;
  logic [3:0] data_index;
  logic       data_fault;
  logic       error_tail;
  logic       edac_pending;

  // registers
  logic        ctrl_enable_reg;
  logic        enable_acked;
  logic        cfg_reset_due;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [15:0] underruns;
  logic [15:0] line_errors;
  logic        edac_stale;

  // data phase decode
  logic        status_idle;
  logic        index_cfg;
  logic        geometry_legal;
  logic [9:0]  geometry_blocks;
  logic [12:0] geometry_groups;
  logic [12:0] geometry_limit;
  logic        write_refused;
  logic        data_error;
  logic        edac_read;
  logic        edac_answer;
  logic        edac_arrived;
  logic        edac_captured;
  logic [31:0] edac_capture;
  logic        edac_wait;
  logic        edac_ack_seen;
  logic        write_allowed;
  logic        geometry_wait;
  logic        geometry_checked;
  logic        geometry_legal_q;

  assign status_idle = !ctrl_enable_reg && !ctrl_enable && !core_ack_sync && !mem_ack_sync
                    && core_idle_sync && mem_idle_sync && !datapath_reset && !cfg_reset_due;

  assign index_cfg       = data_index >= RegRate;
  assign geometry_blocks = ahb_hwdata[9:0];
  assign geometry_groups = ahb_hwdata[28:16];
  assign geometry_legal  = (geometry_groups != 13'd0) && (geometry_groups <= geometry_limit);

  // The largest PULSE_GROUPS for each RANGE_BLOCKS is a constant table, so
  // that the write data reaches the response through no multiplier. Values
  // of RANGE_BLOCKS outside 1 to 512 leave a limit of 0.
  always_comb begin
    geometry_limit = 13'd0;
    for (int blocks = 1; blocks <= 512; blocks++) begin
      if (geometry_blocks == 10'(blocks)) begin
        geometry_limit = 13'(4096 / ((blocks + 3) / 4));
      end
    end
  end

  // The GEOMETRY range check reads the write data, which arrives late in the
  // data phase, so a GEOMETRY write takes one wait state and answers from the
  // registered result. No port-to-port path is left through the register file.
  assign geometry_wait = data_phase && data_write && !data_fault && (data_index == RegGeometry)
                      && !geometry_checked;

  // A configuration write is checked against the state of its data phase,
  // so it is refused even right behind the write that sets ENABLE.
  assign write_refused = data_write
                      && ((index_cfg && !status_idle) || ((data_index == RegGeometry) && !geometry_legal_q));
  assign data_error    = data_phase && !geometry_wait && (data_fault || write_refused);
  assign edac_read     = data_phase && !data_fault && !data_write && (data_index == RegEdac);
  // The counters cross on the synchronized acknowledge into a register of
  // this clock, and the read is answered from there one cycle later, so no
  // path runs from the memory domain to ahb_hrdata.
  assign edac_arrived  = edac_pending && edac_ack_trusted && !mem_reset_sync && (edac_ack_sync != edac_ack_seen);
  assign edac_answer   = edac_pending && edac_captured && !mem_reset_sync;
  assign edac_wait     = edac_read && edac_pending && !mem_reset_sync && !edac_answer;

  // Register writes other than GEOMETRY do not wait for its range check, which
  // only the response and GEOMETRY itself depend on.
  assign write_allowed = data_phase && data_write && !data_fault && !geometry_wait && (!index_cfg || status_idle);

  // The register file leaves reset two cycles after hresetn through its
  // synchronizer, and takes transfers one cycle after that.
  logic bus_ready;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
    end
  end

  // HREADYOUT is high and HRESP OKAY while hresetn is low, as AHB-Lite asks
  // of every slave. A transfer that the master starts before the register
  // file takes transfers is held here, with wait states in its data phase,
  // and passed on in the first cycle in which the register file takes
  // transfers, as if it had started then. These registers are cleared by
  // hresetn itself, whose release is synchronous to ahb_clk in AHB-Lite and
  // is timed against it.
  logic       held_valid;
  logic       held_write;
  logic [3:0] held_index;
  logic       held_fault;

  always_ff @(posedge ahb_clk or negedge hresetn) begin
    if (!hresetn) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_index <= 4'd0;
      held_fault <= 1'b0;
    end else if (bus_ready) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
      held_write <= ahb_hwrite;
      held_index <= ahb_haddr[5:2];
      held_fault <= address_fault;
    end
  end

  // the address phase that the register file takes
  logic       take;
  logic       take_write;
  logic [3:0] take_index;
  logic       take_fault;

  assign take       = bus_ready && (held_valid || accept);
  assign take_write = held_valid ? held_write : ahb_hwrite;
  assign take_index = held_valid ? held_index : ahb_haddr[5:2];
  assign take_fault = held_valid ? held_fault : address_fault;

  assign ahb_hreadyout = !held_valid && !(data_error || edac_wait || geometry_wait);
  assign ahb_hresp     = data_error || error_tail;

  // transfer pipeline
  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= 4'd0;
      data_fault <= 1'b0;
      error_tail <= 1'b0;
    end else begin
      error_tail <= data_error;
      if (take) begin
        data_phase <= 1'b1;
        data_write <= take_write;
        data_index <= take_index;
        data_fault <= take_fault;
      end else if (!edac_wait && !geometry_wait) begin
        data_phase <= 1'b0;
      end
    end
  end

  // geometry range check
  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      geometry_checked <= 1'b0;
      geometry_legal_q <= 1'b0;
    end else begin
      geometry_checked <= geometry_wait;
      if (geometry_wait) begin
        geometry_legal_q <= geometry_legal;
      end
    end
  end

  // EDAC read handshake
  logic edac_request;

  assign edac_request = take && !take_fault && !take_write && (take_index == RegEdac) && !mem_reset_sync;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      edac_pending     <= 1'b0;
      edac_ack_trusted <= 1'b0;
      edac_ack_seen    <= 1'b0;
      edac_stale       <= 1'b0;
      edac_captured    <= 1'b0;
    end else begin
      edac_ack_trusted <= edac_ack_ready;
      if (!edac_pending || !edac_ack_trusted || edac_arrived || mem_reset_sync) begin
        edac_ack_seen <= edac_ack_sync;
      end
      if (edac_arrived) begin
        edac_captured <= 1'b1;
      end
      if (edac_read && !edac_wait) begin
        edac_pending  <= 1'b0;
        edac_captured <= 1'b0;
        edac_stale    <= !edac_answer;
      end
      if (edac_request) begin
        edac_pending <= 1'b1;
      end
    end
  end

  // The request has no reset of its own and is cleared while the memory reset
  // is seen, as the memory side's copy is. An hresetn alone then never shows
  // the memory domain a request that nobody reads.
  always_ff @(posedge ahb_clk) begin
    if (mem_reset_sync) begin
      edac_req_tgl <= 1'b0;
    end else if (edac_request) begin
      edac_req_tgl <= !edac_req_tgl;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (edac_arrived) begin
      edac_capture <= edac_data;
    end
  end

  // control and interrupts
  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ctrl_enable_reg <= 1'b0;
      irq_status      <= '0;
      irq_enable      <= '0;
      ahb_irq         <= 1'b0;
    end else begin
      if (datapath_reset) begin
        ctrl_enable_reg <= 1'b0;
      end else if (write_allowed && (data_index == RegCtrl)) begin
        ctrl_enable_reg <= ahb_hwdata[0];
      end

      if (write_allowed && (data_index == RegIrqStatus)) begin
        irq_status <= (irq_status & ~ahb_hwdata[3:0]) | {datapath_reset, line_err_event, underrun_event, uncorr_event};
      end else begin
        irq_status <= irq_status | {datapath_reset, line_err_event, underrun_event, uncorr_event};
      end

      if (write_allowed && (data_index == RegIrqEnable)) begin
        irq_enable <= ahb_hwdata[3:0];
      end

      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // The run enable follows CTRL.ENABLE only once both domains acknowledge
  // its present level, so each domain sees every start and every stop, and
  // hresetn, which does not clear it, cannot cut a start short. A datapath
  // reset, which the synchronizer of rst_mem_n shows from power-on, drops it
  // at once.
  assign enable_acked = ctrl_enable ? (core_ack_sync && mem_ack_sync) : (!core_ack_sync && !mem_ack_sync);

  always_ff @(posedge ahb_clk) begin
    if (datapath_reset) begin
      ctrl_enable <= 1'b0;
    end else if (enable_acked) begin
      ctrl_enable <= ctrl_enable_reg;
    end
  end

  // event counters
  logic [16:0] underrun_sum;
  logic [16:0] line_err_sum;
  logic        count_window;
  logic        count_clk;

  assign underrun_sum = ((write_allowed && (data_index == RegUnderruns)) ? 17'd0 : 17'(underruns)) + 17'(underrun_step);
  assign line_err_sum = ((write_allowed && (data_index == RegLineErrors)) ? 17'd0 : 17'(line_errors)) + 17'(line_err_step);

  // the counters hold unless an event is seen or one of them is written; the
  // gate also runs in reset, as the configuration gate does
  assign count_window = (underrun_late != underrun_seen) || (line_err_late != line_err_seen)
                     || (data_phase && data_write && ((data_index == RegUnderruns) || (data_index == RegLineErrors)))
                     || !bus_ready;

  ctc_cell_icg u_count_gate (
    .clk         (ahb_clk),
    .enable      (count_window),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      underruns   <= '0;
      line_errors <= '0;
    end else begin
      underruns   <= underrun_sum[16] ? 16'hFFFF : underrun_sum[15:0];
      line_errors <= line_err_sum[16] ? 16'hFFFF : line_err_sum[15:0];
    end
  end

  // configuration registers
  logic cfg_reset_now;
  logic cfg_window;
  logic cfg_clk;

  // A domain may copy the bank from a rise of the run enable until its
  // acknowledge falls again, so hresetn resets it only once the run enable
  // and both acknowledges are low, and not while a datapath reset is seen,
  // which may have cut a rise short.
  assign cfg_reset_now = cfg_reset_due && !ctrl_enable && !core_ack_sync && !mem_ack_sync && !datapath_reset;

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      cfg_reset_due <= 1'b1;
    end else if (cfg_reset_now) begin
      cfg_reset_due <= 1'b0;
    end
  end

  assign cfg_window = (data_phase && data_write && index_cfg) || cfg_reset_now;

  ctc_cell_icg u_cfg_gate (
    .clk         (ahb_clk),
    .enable      (cfg_window),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_now) begin
      cfg_rate_lo      <= 1'b0;
      cfg_range_blocks <= 10'd32;
      cfg_pulse_groups <= 13'd4;
      cfg_t_rcd        <= 4'd2;
      cfg_t_rp         <= 4'd2;
      cfg_t_rrd        <= 4'd2;
      cfg_t_wr         <= 4'd2;
      cfg_t_ras        <= 5'd5;
      cfg_t_rc         <= 5'd7;
      cfg_t_rfc        <= 6'd7;
      cfg_t_mrd        <= 4'd2;
      cfg_t_refi       <= 12'd780;
      cfg_t_rtw        <= 5'd12;
      cfg_t_wtr        <= 5'd8;
      cfg_rd_latency   <= 4'd5;
      cfg_mode         <= 13'h0033;
      cfg_init_wait    <= 16'd20000;
    end else if (write_allowed) begin
      case (data_index)
        RegRate: begin
          cfg_rate_lo <= ahb_hwdata[0];
        end
        RegGeometry: begin
          if (geometry_legal_q) begin
            cfg_range_blocks <= ahb_hwdata[9:0];
            cfg_pulse_groups <= ahb_hwdata[28:16];
          end
        end
        RegTiming0: begin
          cfg_t_rcd <= ahb_hwdata[3:0];
          cfg_t_rp  <= ahb_hwdata[7:4];
          cfg_t_rrd <= ahb_hwdata[11:8];
          cfg_t_wr  <= ahb_hwdata[15:12];
          cfg_t_ras <= ahb_hwdata[20:16];
          cfg_t_rc  <= ahb_hwdata[28:24];
        end
        RegTiming1: begin
          cfg_t_rfc  <= ahb_hwdata[5:0];
          cfg_t_mrd  <= ahb_hwdata[11:8];
          cfg_t_refi <= ahb_hwdata[27:16];
        end
        RegTiming2: begin
          cfg_t_rtw      <= ahb_hwdata[4:0];
          cfg_t_wtr      <= ahb_hwdata[12:8];
          cfg_rd_latency <= ahb_hwdata[19:16];
        end
        RegMode: begin
          cfg_mode <= ahb_hwdata[12:0];
        end
        RegInitWait: begin
          cfg_init_wait <= ahb_hwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // read data
  logic [31:0] status_word;

  assign status_word = {24'd0, edac_stale, mem_reset_sync, core_reset_sync, core_slow_sync,
                        init_done_sync, mem_run_sync, core_run_sync, status_idle};

  always_comb begin
    case (data_index)
      RegId:         ahb_hrdata = BlockId;
      RegCtrl:       ahb_hrdata = {31'd0, ctrl_enable_reg};
      RegStatus:     ahb_hrdata = status_word;
      RegIrqStatus:  ahb_hrdata = {28'd0, irq_status};
      RegIrqEnable:  ahb_hrdata = {28'd0, irq_enable};
      RegUnderruns:  ahb_hrdata = {16'd0, underruns};
      RegLineErrors: ahb_hrdata = {16'd0, line_errors};
      RegEdac:       ahb_hrdata = edac_answer ? edac_capture : 32'd0;
      RegRate:       ahb_hrdata = {31'd0, cfg_rate_lo};
      RegGeometry:   ahb_hrdata = {3'd0, cfg_pulse_groups, 6'd0, cfg_range_blocks};
      RegTiming0:    ahb_hrdata = {3'd0, cfg_t_rc, 3'd0, cfg_t_ras, cfg_t_wr, cfg_t_rrd, cfg_t_rp, cfg_t_rcd};
      RegTiming1:    ahb_hrdata = {4'd0, cfg_t_refi, 4'd0, cfg_t_mrd, 2'd0, cfg_t_rfc};
      RegTiming2:    ahb_hrdata = {12'd0, cfg_rd_latency, 3'd0, cfg_t_wtr, 3'd0, cfg_t_rtw};
      RegMode:       ahb_hrdata = {19'd0, cfg_mode};
      RegInitWait:   ahb_hrdata = {16'd0, cfg_init_wait};
      default:       ahb_hrdata = 32'd0;
    endcase
  end

`ifndef SYNTHESIS
  // protocol checks
  default clocking ahb_cb @(posedge ahb_clk);
  endclocking

  default disable iff (!ahb_rst_n);

  assert property (ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else $error("ERROR response without its second cycle");
  assert property (ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else $error("ERROR second cycle without its first");
  assert property (!ahb_hreadyout && !ahb_hresp |-> edac_read || geometry_wait || held_valid)
    else $error("wait state outside an EDAC read, a GEOMETRY write or a held transfer");
  assert property (take && !take_fault && !(take_index == (take_write ? RegGeometry : RegEdac)) |=> ahb_hreadyout || ahb_hresp)
    else $error("wait state on a transfer that has none");
  assert property (!data_phase |-> ahb_hreadyout || held_valid)
    else $error("hreadyout low outside a data phase");
  assert property (accept && !bus_ready |=> held_valid)
    else $error("transfer before the register file takes transfers not held");

  // The domains copy the bank between a rise of the run enable and the fall
  // of their acknowledges, hresetn or not.
  assert property (@(posedge ahb_clk) disable iff (datapath_reset !== 1'b0)
    ctrl_enable || core_ack_sync || mem_ack_sync
    |=> $stable({cfg_rate_lo, cfg_range_blocks, cfg_pulse_groups, cfg_t_rcd, cfg_t_rp, cfg_t_rrd,
                 cfg_t_wr, cfg_t_ras, cfg_t_rc, cfg_t_rfc, cfg_t_mrd, cfg_t_refi, cfg_t_rtw,
                 cfg_t_wtr, cfg_rd_latency, cfg_mode, cfg_init_wait}))
    else $error("configuration changed while a domain may be copying it");

  // AHB-Lite: every slave drives HREADYOUT high and HRESP OKAY during reset
  assert property (@(posedge ahb_clk) disable iff (1'b0) !hresetn |-> ahb_hreadyout && !ahb_hresp)
    else $error("HREADYOUT low or HRESP ERROR while hresetn is low");
`endif

endmodule
