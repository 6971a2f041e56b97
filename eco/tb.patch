diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,8 +40,8 @@
      - SDR SDRAM of 4 banks, 8192 rows and 512 columns of 72 bits with sparse
        storage, protocol and timing checks, read latency and error injection
    * - ``ahb_master.sv``
-     - AHB-Lite master: read, write and expected ERROR, with wait-state
-       checks
+     - AHB-Lite master on the bus reset: read, write, IDLE and expected
+       ERROR, with wait-state checks
    * - ``west_source.sv``
      - range-line source with gaps, line starts and line-start errors
    * - ``east_sink.sv``
@@ -57,7 +57,12 @@
 toggle in every run with ``test_mode`` and ``scan_en`` low, where they must
 have no effect. Every transfer on the west, east and south ports is taken at a
 pad-clock edge that ends a cycle with the port's ``*_clk_en`` high, and the
-bench drives its inputs 1 ns after such an edge.
+bench drives its inputs 1 ns after such an edge. ``hresetn`` falls at any time
+and rises 1 ns after an ``hclk`` edge, as AHB-Lite releases it, so a pulse
+asked for at the 50 ns minimum lasts up to one ``hclk`` period longer. The AHB
+master shares that reset: when ``hresetn`` falls it drops its transfer and
+drives IDLE, and a transfer waiting for the release starts in the first cycle
+after it.
 
 SDRAM model
 -----------
@@ -162,15 +167,22 @@
 falls (the edges are the ``clk_core`` edges that end a cycle with
 ``in_clk_en`` high), because the core side sees that reset through a
 synchronizer, and from the release of a datapath reset until software sets
-ENABLE again. ``ahb_hreadyout`` must be low while ``hresetn`` is low and at the
-first two ``hclk`` edges after it rises, and high at the fourth. The east sink also checks that a sample once offered is held
+ENABLE again. ``ahb_hreadyout`` must be high and ``ahb_hresp`` OKAY while
+``hresetn`` is low, checked 1 ps after it falls, at every ``hclk`` edge and at
+every change of either output until it rises. With ``hresetn`` high, every
+``hclk`` edge outside the data phase of a NONSEQ transfer must see the same, so
+that an IDLE transfer, or none, gets a zero-wait OKAY. The east sink also checks that a sample once offered is held
 until it is taken, that no sample leaves without an accepted strobe, that
 ``out_block_ready`` falls in the cycle after an accepted strobe and stays low
 until the last sample of the tile is taken, and that the first sample follows
 the strobe within six core-domain cycles. A word write to GEOMETRY must take
 exactly one wait state before its OKAY or its ERROR, an EDAC read at most
 eight (two during ``rst_mem_n``), and every other transfer none, also before
-an ERROR. Strobes on ``out_block_start`` while a datapath reset is low, and one
+an ERROR. A transfer whose address phase is taken at the ``k``-th ``hclk`` edge
+after ``hresetn`` rises, ``k`` below 4, must take exactly ``4 - k`` wait states
+more, so that it completes at the same edge as one taken at the fourth, the
+first at which the register file takes transfers (Uvite-CTC interface
+document, section Resets). An EDAC read takes at least those. Strobes on ``out_block_start`` while a datapath reset is low, and one
 in the first cycle after it, must leave UNDERRUNS unchanged. The clock
 enables are registers in the pad-clock resets, which are asserted
 asynchronously, so ``phy_clk_en`` must be low 1 ns after ``rst_mem_n`` falls,
@@ -257,6 +269,24 @@
      - all resets together at their minimum length from the state the
        simulator starts in, with the clocks running before it; reset values
        at the ports, an EDAC read, then one bit-exact frame
+   * - ``+test=bus_reset``
+     - ``hresetn`` falling in an address phase, a data phase, the wait state
+       of a GEOMETRY write, a wait state of an EDAC read, each cycle of an
+       ERROR response and a wait state of a write started in the first cycle
+       after an earlier pulse, each transfer dropped and the register file at
+       its reset values after the pulse; a write whose address phase is taken
+       while ``hresetn`` is low, as from a master outside that reset, with no
+       effect; in each of the first four cycles after ``hresetn``, reads of
+       IRQ_ENABLE, GEOMETRY and RATE (written before the pulse, read at their
+       reset values), of STATUS (RATE_LO
+       still set from a half-rate start, as the core domain's copy of RATE is
+       not reset) and of EDAC, writes of IRQ_ENABLE, GEOMETRY and RATE read
+       back, a read of an unmapped address answered with ERROR and an IDLE
+       transfer that writes nothing, each address phase taken at the edge
+       planned; ``hresetn`` alone for exactly 50 ns in mid-frame, cutting one
+       of back-to-back reads on the north port, the next read taken at the
+       first edge after it, the frame in progress completed and the next
+       frames bit-exact
    * - ``+test=edac``
      - six single and three double errors in data and check bits: output
        bit-exact for single errors and passed unchanged for double errors,
@@ -389,6 +419,14 @@
 exercised. The throughput figures are printed and judged by the sign-off
 goals, not by the bench. The hand-off sweep runs at full rate only.
 
+A transfer dropped by ``hresetn`` is not judged beyond the reset values that
+follow, as its read data and write effect are undefined; the EDAC counts that
+a dropped EDAC read loses are not checked, as the error counts are 0 there.
+The master leaves an idle cycle between transfers, so no address phase is
+driven in the data phase of a transfer that waits after ``hresetn``. The
+accesses in the first cycles after ``hresetn`` run with the datapath stopped,
+where every configuration write is allowed.
+
 The rate muxes are seen only through the clock enables, so the pulse widths
 of the internal clocks are not measured here. The design's assertions are
 switched off until the resets first fall, because before that the design
diff -ruN a/tb/ahb_master.sv b/tb/ahb_master.sv
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -4,6 +4,7 @@
   import uvite_ctc_tb_pkg::*;
 (
   input  logic        hclk,
+  input  logic        hresetn,
   output logic        hsel,
   output logic [11:0] haddr,
   output logic [1:0]  htrans,
@@ -15,11 +16,38 @@
   input  logic        hresp
 );
 
+  localparam int EDAC_WAIT_LIMIT = 8;
+
+  // The register file takes transfers from the fourth hclk edge after hresetn rises. A transfer taken at an
+  // earlier edge waits in its data phase until then, and completes at the same edge as one taken there.
+  localparam int FIRST_READY_EDGE = 4;
+
   bit busy;
   // set by a completed write of CTRL.ENABLE, cleared by the bench at rst_mem_n
   bit enable_written;
   bit start_now;
   int last_wait_states;
+  // hclk edge, counted from the release of hresetn, that took the last address phase
+  int last_address_edge;
+
+  // hclk edges since hresetn rose, as seen before the current edge
+  int edges_after_release;
+
+  always @(posedge hclk)
+    edges_after_release <= (hresetn !== 1'b1) ? 0 : (edges_after_release < 1000) ? edges_after_release + 1 : 1000;
+
+  // The master shares the bus reset, as in AHB-Lite: when hresetn falls it drops its transfer and drives
+  // IDLE at once. The dropped transfer has no defined data or effect.
+  bit in_transfer;
+  bit transfer_cut;
+
+  always @(negedge hresetn)
+    if (in_transfer) begin
+      transfer_cut = 1;
+      hsel = 0;
+      htrans = 2'b00;
+      hwrite = 0;
+    end
 
   // one request at a time, carried out by the bus process below
   bit request;
@@ -29,6 +57,7 @@
   logic [2:0] request_size;
   logic [31:0] response_data;
   bit response_error;
+  bit response_cut;
 
   initial begin
     hsel = 0;
@@ -40,7 +69,8 @@
   end
 
   task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
-                          input logic [2:0] size, output logic [31:0] read_data, output bit error_response);
+                          input logic [2:0] size, output logic [31:0] read_data, output bit error_response,
+                          output bit cut);
     wait (!busy);
     busy = 1;
     request_write = write;
@@ -51,9 +81,34 @@
     wait (!request);
     read_data = response_data;
     error_response = response_error;
+    cut = response_cut;
     busy = 0;
   endtask
 
+  function automatic string taken_after_release();
+    return (last_address_edge < FIRST_READY_EDGE)
+           ? $sformatf(", taken at hclk edge %0d after hresetn rose", last_address_edge) : "";
+  endfunction
+
+  // wait states of the transfer itself, and those of a transfer taken while the register file leaves reset
+  function automatic void check_wait_states(input int wait_states, input bit error_response);
+    int reset_waits;
+    reset_waits = (last_address_edge < FIRST_READY_EDGE) ? FIRST_READY_EDGE - last_address_edge : 0;
+    if (request_address == REG_GEOMETRY && request_write && request_size == 3'd2) begin
+      // a GEOMETRY write waits one cycle for its range check, OKAY or ERROR alike
+      if (wait_states != 1 + reset_waits)
+        fail($sformatf("ahb: GEOMETRY write took %0d wait states before %s, exactly %0d expected%s", wait_states,
+                       error_response ? "ERROR" : "OKAY", 1 + reset_waits, taken_after_release()));
+    end else if (request_address == REG_EDAC && !request_write) begin
+      if (wait_states < reset_waits || wait_states > EDAC_WAIT_LIMIT + reset_waits)
+        fail($sformatf("ahb: EDAC read took %0d wait states, %0d to %0d expected%s", wait_states, reset_waits,
+                       EDAC_WAIT_LIMIT + reset_waits, taken_after_release()));
+    end else if (wait_states != reset_waits) begin
+      fail($sformatf("ahb: %0d wait states before %s at 0x%03h, exactly %0d expected%s", wait_states,
+                     error_response ? "ERROR" : "OKAY", request_address, reset_waits, taken_after_release()));
+    end
+  endfunction
+
   initial begin
     forever begin
       int wait_states;
@@ -65,24 +120,33 @@
         start_now = 0;
       else
         @(posedge hclk) #1;
+      // no transfer starts during the bus reset; a waiting one starts in the first cycle after it
+      wait (hresetn === 1'b1);
+      transfer_cut = 0;
+      in_transfer = 1;
       hsel = 1;
       haddr = request_address;
       htrans = 2'b10;
       hwrite = request_write;
       hsize = request_size;
-      do @(posedge hclk); while (!hready);
-      #1;
-      hsel = 0;
-      htrans = 2'b00;
-      hwrite = 0;
-      if (request_write)
-        hwdata = request_data;
+      do @(posedge hclk); while (!hready && !transfer_cut);
+      last_address_edge = edges_after_release + 1;
+      if (!transfer_cut) begin
+        #1;
+        hsel = 0;
+        htrans = 2'b00;
+        hwrite = 0;
+        if (request_write)
+          hwdata = request_data;
+      end
 
       // data phase
       wait_states = 0;
       error_response = 0;
-      forever begin
+      while (!transfer_cut) begin
         @(posedge hclk);
+        if (transfer_cut)
+          break;
         if (hready) begin
           if (hresp && !error_response)
             fail($sformatf("ahb: HRESP high without the first ERROR cycle at 0x%03h", request_address));
@@ -103,39 +167,57 @@
           break;
         end
       end
-      if (request_write && request_address == REG_CTRL && request_data[0] && !error_response)
+      in_transfer = 0;
+      if (request_write && request_address == REG_CTRL && request_data[0] && !error_response && !transfer_cut)
         enable_written = 1;
       response_data = hrdata;
       response_error = error_response;
+      response_cut = transfer_cut;
       last_wait_states = wait_states;
-      // a GEOMETRY write waits one cycle for its range check, OKAY or ERROR alike
-      if (request_address == REG_GEOMETRY && request_write && request_size == 3'd2) begin
-        if (wait_states != 1)
-          fail($sformatf("ahb: GEOMETRY write took %0d wait states before %s, exactly 1 expected", wait_states,
-                         error_response ? "ERROR" : "OKAY"));
-      end else if (request_address == REG_EDAC && !request_write) begin
-        if (wait_states > 8)
-          fail($sformatf("ahb: EDAC read took %0d wait states, at most 8", wait_states));
-      end else if (wait_states > 0) begin
-        fail($sformatf("ahb: %0d wait states before %s at 0x%03h, none allowed", wait_states,
-                       error_response ? "ERROR" : "OKAY", request_address));
-      end
+
+      if (!transfer_cut)
+        check_wait_states(wait_states, error_response);
       request = 0;
     end
   end
 
+  // one IDLE transfer to this slave in the current cycle, with write data that must go nowhere
+  task automatic idle_transfer(input logic [11:0] address, input logic [31:0] data);
+    wait (!busy);
+    busy = 1;
+    hsel = 1;
+    haddr = address;
+    htrans = 2'b00;
+    hwrite = 1;
+    hsize = 3'd2;
+    do @(posedge hclk); while (!hready);
+    last_address_edge = edges_after_release + 1;
+    #1;
+    hsel = 0;
+    hwrite = 0;
+    hwdata = data;
+    @(posedge hclk);
+    busy = 0;
+  endtask
+
   task automatic write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused;
     bit error_response;
-    transfer(1, address, data, 3'd2, unused, error_response);
-    if (error_response)
+    bit cut;
+    transfer(1, address, data, 3'd2, unused, error_response, cut);
+    if (cut)
+      fail($sformatf("ahb: write of 0x%08h to 0x%03h dropped by hresetn", data, address));
+    else if (error_response)
       fail($sformatf("ahb: write of 0x%08h to 0x%03h got ERROR", data, address));
   endtask
 
   task automatic read(input logic [11:0] address, output logic [31:0] data);
     bit error_response;
-    transfer(0, address, '0, 3'd2, data, error_response);
-    if (error_response)
+    bit cut;
+    transfer(0, address, '0, 3'd2, data, error_response, cut);
+    if (cut)
+      fail($sformatf("ahb: read of 0x%03h dropped by hresetn", address));
+    else if (error_response)
       fail($sformatf("ahb: read of 0x%03h got ERROR", address));
   endtask
 
@@ -150,8 +232,11 @@
                               input logic [2:0] size);
     logic [31:0] unused;
     bit error_response;
-    transfer(write, address, data, size, unused, error_response);
-    if (!error_response)
+    bit cut;
+    transfer(write, address, data, size, unused, error_response, cut);
+    if (cut)
+      fail($sformatf("ahb: %s of 0x%03h dropped by hresetn", write ? "write" : "read", address));
+    else if (!error_response)
       fail($sformatf("ahb: %s of 0x%03h (size %0d) did not get ERROR", write ? "write" : "read", address, size));
   endtask
 
diff -ruN a/tb/exit/README.rst b/tb/exit/README.rst
--- a/tb/exit/README.rst
+++ b/tb/exit/README.rst
@@ -111,14 +111,17 @@
 Runs with delays
 ----------------
 
-The check of the bench that the clock enables are low 1 ns after a reset pin
-falls assumes no delay. With delays the asynchronous clear takes longer to
+The bench checks ``ahb_hreadyout`` and ``ahb_hresp`` 5 ns after ``hresetn``
+falls in these runs, against 1 ps without delays, since the clears take that
+long to reach the pins. The check of the bench that the clock enables are low
+1 ns after a reset pin falls assumes no delay. With delays the asynchronous clear takes longer to
 reach the pins, so that check is waived in these runs and the harness prints
 the time it took instead. Every other failed bench check fails the run.
 
 The port constraints time each interface from the clock arrival at a
 reference register (``u_wbuf/u_ram0/u_macro`` for ``clk_core``, a scheduler
-queue register for ``clk_mem``, ``u_ahb/edac_capture[0]`` for ``hclk``), with
+queue register for ``clk_mem``, ``u_ahb/ahb_irq`` for ``hclk``, as
+``references.txt`` lists them; ``u_ahb/edac_capture[0]`` in release 1.0), with
 minimum input delays of 0. A run with delays stops when the written
 constraints ``func_hi.sdc`` of the views name other registers. The harness
 measures that arrival from the last pad edge over the whole run. An input must
diff -ruN a/tb/exit/exit_harness.sv b/tb/exit/exit_harness.sv
--- a/tb/exit/exit_harness.sv
+++ b/tb/exit/exit_harness.sv
@@ -160,7 +160,7 @@
   int arrival_edges [3] = '{0, 0, 0};
 
 `ifdef EXIT_NETLIST
-  wire [2:0] references = {uvite_ctc_tb.dut.\u_ahb/edac_capture[0]$_DFFE_PP_ .CLK,
+  wire [2:0] references = {uvite_ctc_tb.dut.\u_ahb/ahb_irq$_DFF_PP0_ .CLK,
                            uvite_ctc_tb.dut.\u_sched/g_queue[0].g_entry[9].bank_stored[0]$_DFF_P_ .CLK,
                            uvite_ctc_tb.dut.\u_wbuf/u_ram0/u_macro .A_CLK};
 
diff -ruN a/tb/exit/references.txt b/tb/exit/references.txt
--- a/tb/exit/references.txt
+++ b/tb/exit/references.txt
@@ -0,0 +1,3 @@
+clk_core u_wbuf\/u_ram0\/u_macro/A_CLK
+clk_mem u_sched\/g_queue[0].g_entry[9].bank_stored[0]$_DFF_P_/CLK
+hclk u_ahb\/ahb_irq$_DFF_PP0_/CLK
diff -ruN a/tb/uvite_ctc_tb.sv b/tb/uvite_ctc_tb.sv
--- a/tb/uvite_ctc_tb.sv
+++ b/tb/uvite_ctc_tb.sv
@@ -143,16 +143,17 @@
 
   // bench components
   ahb_master ahb (
-    .hclk   (hclk),
-    .hsel   (ahb_hsel),
-    .haddr  (ahb_haddr),
-    .htrans (ahb_htrans),
-    .hwrite (ahb_hwrite),
-    .hsize  (ahb_hsize),
-    .hwdata (ahb_hwdata),
-    .hready (ahb_hreadyout),
-    .hrdata (ahb_hrdata),
-    .hresp  (ahb_hresp)
+    .hclk    (hclk),
+    .hresetn (hresetn),
+    .hsel    (ahb_hsel),
+    .haddr   (ahb_haddr),
+    .htrans  (ahb_htrans),
+    .hwrite  (ahb_hwrite),
+    .hsize   (ahb_hsize),
+    .hwdata  (ahb_hwdata),
+    .hready  (ahb_hreadyout),
+    .hrdata  (ahb_hrdata),
+    .hresp   (ahb_hresp)
   );
 
   sdram_model memory (
diff -ruN a/tb/uvite_ctc_tb_checks.svh b/tb/uvite_ctc_tb_checks.svh
--- a/tb/uvite_ctc_tb_checks.svh
+++ b/tb/uvite_ctc_tb_checks.svh
@@ -41,20 +41,49 @@
       core_edges_since_mem_reset++;
   end
 
-  // ahb_hreadyout is low during hresetn and at the first two hclk edges after its release, and high from the
-  // fourth, when no data phase can be in progress yet
-  int hclk_edges_since_release;
+  // AHB-Lite: every slave drives HREADYOUT high and HRESP OKAY during reset. Checked 1 ps after hresetn
+  // falls, at every hclk edge and at every change of the two outputs until it rises, from the first fall on.
+  // With the routed delays the clears take some time to reach the pins, so the first check waits 5 ns.
+`ifdef EXIT_DELAYS
+  localparam real ResetSettleNs = 5.0;
+`else
+  localparam real ResetSettleNs = 0.001;
+`endif
+
+  always @(negedge hresetn) begin
+    real fall;
+    bit reported;
+    fall = $realtime;
+    reported = 0;
+    #(ResetSettleNs);
+    while (hresetn === 1'b0) begin
+      if (!test_mode && !reported && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
+        fail($sformatf("ahb_hreadyout %b ahb_hresp %b %0.3f ns after hresetn fell, expected high and OKAY",
+                       ahb_hreadyout, ahb_hresp, $realtime - fall));
+        reported = 1;
+      end
+      @(posedge hclk, ahb_hreadyout, ahb_hresp, hresetn);
+      #0.001;
+    end
+  end
+
+  // Outside the data phase of a NONSEQ or SEQ transfer every hclk edge with hresetn high sees
+  // ahb_hreadyout high and ahb_hresp OKAY: an IDLE transfer, or none, gets a zero-wait OKAY.
+  bit bus_data_phase;
+  bit bus_idle_error_seen;
 
   always @(posedge hclk) begin
-    if (!hresetn)
-      hclk_edges_since_release = 0;
-    else if (hclk_edges_since_release < 1000)
-      hclk_edges_since_release++;
-    if (checks_armed && (!hresetn || hclk_edges_since_release <= 2) && ahb_hreadyout !== 1'b0)
-      fail($sformatf("ahb_hreadyout %b at hclk edge %0d after hresetn, expected low", ahb_hreadyout,
-                     hclk_edges_since_release));
-    if (checks_armed && hclk_edges_since_release == 4 && ahb_hreadyout !== 1'b1)
-      fail($sformatf("ahb_hreadyout %b at the fourth hclk edge after hresetn, expected high", ahb_hreadyout));
+    bit wrong;
+    wrong = checks_armed && !test_mode && hresetn === 1'b1 && !bus_data_phase
+            && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0);
+    if (wrong && !bus_idle_error_seen)
+      fail($sformatf("ahb_hreadyout %b ahb_hresp %b outside a data phase, expected a zero-wait OKAY", ahb_hreadyout,
+                     ahb_hresp));
+    bus_idle_error_seen = wrong;
+    if (hresetn !== 1'b1)
+      bus_data_phase = 0;
+    else if (ahb_hreadyout === 1'b1)
+      bus_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
   end
 
   // From rst_mem_n to the first PRECHARGE ALL the command pins carry NOP. phy_cke stays low until software
diff -ruN a/tb/uvite_ctc_tb_steps.svh b/tb/uvite_ctc_tb_steps.svh
--- a/tb/uvite_ctc_tb_steps.svh
+++ b/tb/uvite_ctc_tb_steps.svh
@@ -112,6 +112,14 @@
     ports_closed = 1;
   endtask
 
+  // AHB-Lite releases hresetn synchronously, so the bench raises it 1 ns after an hclk edge, as it drives its
+  // other inputs. A pulse is then up to one hclk period longer than the time it was asked to stay low.
+  task automatic release_bus_reset();
+    @(posedge hclk);
+    #1;
+    hresetn = 1;
+  endtask
+
   // power-on reset of every domain, then the reset values that the bench relies on
   // The clocks run for a few cycles before the resets fall, so that every reset net sees a falling edge
   // from whatever state the simulator starts in. The register file leaves reset last, so it starts with no
@@ -135,7 +143,7 @@
     memory.armed = 1;
     ports_closed = 1;
     #100;
-    hresetn = 1;
+    release_bus_reset();
     #100;
     wait_status(ST_IDLE, 1, 2000, "idle after power-on reset");
   endtask
@@ -193,7 +201,7 @@
       if (bus) begin
         hresetn = 0;
         #(bus_ns);
-        hresetn = 1;
+        release_bus_reset();
       end
     join
     if (core || mem) begin
diff -ruN a/tb/uvite_ctc_tb_tests.svh b/tb/uvite_ctc_tb_tests.svh
--- a/tb/uvite_ctc_tb_tests.svh
+++ b/tb/uvite_ctc_tb_tests.svh
@@ -463,7 +463,7 @@
       begin
         hresetn = 0;
         #(AHB_RESET_NS);
-        hresetn = 1;
+        release_bus_reset();
       end
     join
     ports_closed = 1;
@@ -488,6 +488,352 @@
     figure("out_start_latency_cycles", sink.latency_max);
   endtask
 
+  // hresetn as AHB-Lite gives it: ready and OKAY throughout the pulse, also where it cuts a transfer short,
+  // and transfers in each of the first four hclk cycles after the release
+  localparam logic [31:0] GEOMETRY_RESET = 32'h0004_0020;
+  localparam logic [31:0] GEOMETRY_BEFORE = 32'h0002_0003;
+  localparam logic [31:0] GEOMETRY_AFTER = 32'h0003_0005;
+  localparam logic [31:0] IRQ_ENABLE_BEFORE = 32'ha;
+  localparam logic [31:0] IRQ_ENABLE_AFTER = 32'h5;
+
+  typedef enum {
+    READ_IRQ_ENABLE,
+    READ_GEOMETRY,
+    READ_RATE,
+    READ_STATUS,
+    READ_EDAC,
+    WRITE_IRQ_ENABLE,
+    WRITE_GEOMETRY,
+    WRITE_RATE,
+    READ_UNMAPPED,
+    IDLE_WRITE
+  } first_access_t;
+
+  // STATUS once the datapath has stopped after a half-rate start: IDLE, INIT_DONE and RATE_LO. RATE_LO
+  // shows the core domain's copy of RATE, which hresetn does not reset.
+  localparam logic [31:0] STATUS_STOPPED_LO = (32'h1 << ST_IDLE) | (32'h1 << ST_INIT_DONE) | (32'h1 << ST_RATE_LO);
+
+  int bus_resets;
+
+  always @(negedge hresetn)
+    bus_resets++;
+
+  // values that differ from the reset values, so that each pulse is seen to reset them
+  task automatic set_before_bus_reset();
+    ahb.write(REG_IRQ_ENABLE, IRQ_ENABLE_BEFORE);
+    ahb.write(REG_GEOMETRY, GEOMETRY_BEFORE);
+    ahb.write(REG_RATE, 32'h1);
+  endtask
+
+  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
+    logic [31:0] value;
+    ahb.read(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
+  endtask
+
+  task automatic check_bus_reset_values(input string what);
+    expect_read(what, REG_CTRL, 0);
+    expect_read(what, REG_IRQ_ENABLE, 0);
+    expect_read(what, REG_GEOMETRY, GEOMETRY_RESET);
+    expect_read(what, REG_RATE, 0);
+    expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
+    expect_read(what, REG_EDAC, 0);
+    expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
+  endtask
+
+  // hresetn falls fall_ns after the hclk edge that takes the address phase, or before it if negative; the
+  // outputs just before the fall show that the transfer was where it was planned to be. A held transfer
+  // starts in the first cycle after an hresetn pulse, and so waits for the register file.
+  task automatic cut_by_bus_reset(input string what, input bit held, input bit write, input logic [11:0] address,
+                                  input logic [31:0] data, input real fall_ns, input bit ready_before,
+                                  input bit error_before);
+    logic [31:0] unused;
+    bit error_response;
+    bit cut;
+    logic ready_seen;
+    logic resp_seen;
+    set_before_bus_reset();
+    if (held) begin
+      pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
+    end else begin
+      @(posedge hclk);
+      #1;
+    end
+    fork
+      begin
+        ahb.start_now = 1;
+        ahb.transfer(write, address, data, 3'd2, unused, error_response, cut);
+      end
+      begin
+        #(HCLK_PERIOD - 1.0 + fall_ns);
+        ready_seen = ahb_hreadyout;
+        resp_seen = ahb_hresp;
+        pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
+      end
+    join
+    if (!cut || ready_seen !== ready_before || resp_seen !== error_before)
+      fail($sformatf("hresetn in %s: transfer %s, ahb_hreadyout %b ahb_hresp %b before the fall, planned %b %b", what,
+                     cut ? "cut" : "not cut", ready_seen, resp_seen, ready_before, error_before));
+    check_bus_reset_values($sformatf("after hresetn in %s", what));
+  endtask
+
+  // A master outside the bus reset writes IRQ_ENABLE with an address phase taken while hresetn is low. The
+  // transfer gets a zero-wait OKAY and is not carried out, also not after the release.
+  task automatic write_during_bus_reset();
+    set_before_bus_reset();
+    @(posedge hclk);
+    #1;
+    fork
+      pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
+      begin
+        @(posedge hclk);
+        #1;
+        ahb.hsel = 1;
+        ahb.haddr = REG_IRQ_ENABLE;
+        ahb.htrans = 2'b10;
+        ahb.hwrite = 1;
+        ahb.hsize = 3'd2;
+        @(posedge hclk);
+        if (hresetn !== 1'b0 || ahb_hreadyout !== 1'b1)
+          fail($sformatf("write during hresetn: address phase with hresetn %b ahb_hreadyout %b, planned 0 and 1",
+                         hresetn, ahb_hreadyout));
+        #1;
+        ahb.hsel = 0;
+        ahb.htrans = 2'b00;
+        ahb.hwrite = 0;
+        ahb.hwdata = IRQ_ENABLE_AFTER;
+      end
+    join
+    check_bus_reset_values("after a write during hresetn");
+  endtask
+
+  // one access whose address phase is taken at the end of the given cycle after hresetn rises
+  task automatic first_cycle_access(input int cycle, input first_access_t kind);
+    logic [31:0] value;
+    bit error_response;
+    bit cut;
+    string what;
+    bit write;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit error_expected;
+    write = 0;
+    data = 0;
+    error_expected = 0;
+    case (kind)
+      READ_IRQ_ENABLE: begin
+        what = "read of IRQ_ENABLE, reset value";
+        address = REG_IRQ_ENABLE;
+        expected = 0;
+      end
+      READ_GEOMETRY: begin
+        what = "read of GEOMETRY, reset value";
+        address = REG_GEOMETRY;
+        expected = GEOMETRY_RESET;
+      end
+      READ_RATE: begin
+        what = "read of RATE, reset value";
+        address = REG_RATE;
+        expected = 0;
+      end
+      READ_STATUS: begin
+        what = "read of STATUS, RATE_LO kept";
+        address = REG_STATUS;
+        expected = STATUS_STOPPED_LO;
+      end
+      READ_EDAC: begin
+        what = "read of EDAC";
+        address = REG_EDAC;
+        expected = 0;
+      end
+      WRITE_IRQ_ENABLE: begin
+        what = "write of IRQ_ENABLE";
+        write = 1;
+        address = REG_IRQ_ENABLE;
+        data = IRQ_ENABLE_AFTER;
+      end
+      WRITE_GEOMETRY: begin
+        what = "write of GEOMETRY";
+        write = 1;
+        address = REG_GEOMETRY;
+        data = GEOMETRY_AFTER;
+      end
+      WRITE_RATE: begin
+        what = "write of RATE";
+        write = 1;
+        address = REG_RATE;
+        data = 32'h1;
+      end
+      READ_UNMAPPED: begin
+        what = "read of an unmapped address";
+        address = 12'h03C;
+        error_expected = 1;
+      end
+      default: begin
+        what = "IDLE transfer to IRQ_ENABLE";
+        address = REG_IRQ_ENABLE;
+        data = IRQ_ENABLE_AFTER;
+      end
+    endcase
+    what = $sformatf("%s at hclk edge %0d after hresetn", what, cycle);
+
+    set_before_bus_reset();
+    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
+    repeat (cycle - 1) begin
+      @(posedge hclk);
+      #1;
+    end
+    cut = 0;
+    if (kind == IDLE_WRITE) begin
+      ahb.idle_transfer(address, data);
+    end else begin
+      ahb.start_now = 1;
+      ahb.transfer(write, address, data, 3'd2, value, error_response, cut);
+      if (error_response != error_expected)
+        fail($sformatf("%s: %s", what, error_response ? "ERROR" : "OKAY"));
+      else if (!write && !error_expected && value !== expected)
+        fail($sformatf("%s: 0x%08h, expected 0x%08h", what, value, expected));
+    end
+    if (cut || ahb.last_address_edge != cycle)
+      fail($sformatf("%s: address phase %s at edge %0d", what, cut ? "cut" : "taken", ahb.last_address_edge));
+
+    // the write effect, and the core domain's RATE_LO unchanged by a write of RATE
+    case (kind)
+      WRITE_IRQ_ENABLE: expect_read(what, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER);
+      WRITE_GEOMETRY: expect_read(what, REG_GEOMETRY, GEOMETRY_AFTER);
+      WRITE_RATE: begin
+        expect_read(what, REG_RATE, 32'h1);
+        expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
+      end
+      READ_EDAC, READ_UNMAPPED: expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
+      IDLE_WRITE: expect_read(what, REG_IRQ_ENABLE, 0);
+      default: begin
+      end
+    endcase
+  endtask
+
+  // hresetn low for exactly its minimum length, placed so that it rises 1 ns after an hclk edge
+  task automatic minimum_bus_reset();
+    int cycles;
+    cycles = int'($ceil((AHB_RESET_NS - 1.0) / HCLK_PERIOD));
+    @(posedge hclk);
+    #(cycles * HCLK_PERIOD + 1.0 - AHB_RESET_NS);
+    hresetn = 0;
+    #(AHB_RESET_NS);
+    hresetn = 1;
+  endtask
+
+  // back-to-back reads of IRQ_ENABLE, each judged by whether hresetn came before it
+  bit north_traffic_on;
+  bit north_traffic_done;
+  int north_reads_cut;
+  int north_reads_after;
+  int north_first_edge;
+
+  task automatic north_traffic(input int resets_before);
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit error_response;
+    bit cut;
+    north_traffic_done = 0;
+    north_reads_cut = 0;
+    north_reads_after = 0;
+    while (north_traffic_on) begin
+      ahb.transfer(0, REG_IRQ_ENABLE, 0, 3'd2, value, error_response, cut);
+      if (cut) begin
+        north_reads_cut++;
+        continue;
+      end
+      expected = (bus_resets == resets_before) ? IRQ_ENABLE_BEFORE : 0;
+      if (error_response || value !== expected)
+        fail($sformatf("north traffic: IRQ_ENABLE read %s 0x%08h, taken at hclk edge %0d after hresetn, expected 0x%08h",
+                       error_response ? "ERROR" : "OKAY", value, ahb.last_address_edge, expected));
+      if (bus_resets != resets_before) begin
+        if (north_reads_after == 0)
+          north_first_edge = ahb.last_address_edge;
+        north_reads_after++;
+      end
+    end
+    north_traffic_done = 1;
+  endtask
+
+  task automatic test_bus_reset();
+    config_t c;
+    int frames;
+    int resets;
+    watchdog_ns = 400000;
+    power_on();
+
+    // a half-rate start leaves RATE_LO set in the core domain and the SDRAM initialized
+    c = default_config();
+    c.range_blocks = 1;
+    c.pulse_groups = 1;
+    c.rate_lo = 1;
+    configure(c);
+    source.budget = frame_samples(c);
+    start_datapath();
+    wait_frames_out(1, 100000);
+    stop_and_drain(20000);
+    expect_read("stopped at half rate", REG_STATUS, STATUS_STOPPED_LO);
+
+    // hresetn in an address phase, a data phase, the wait states of a GEOMETRY write, an EDAC read and a write
+    // held after hresetn, and each cycle of an ERROR response
+    cut_by_bus_reset("an address phase", 0, 1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, -8.0, 1, 0);
+    cut_by_bus_reset("a data phase", 0, 1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 8.0, 1, 0);
+    cut_by_bus_reset("the wait state of a GEOMETRY write", 0, 1, REG_GEOMETRY, GEOMETRY_AFTER, 8.0, 0, 0);
+    cut_by_bus_reset("a wait state of an EDAC read", 0, 0, REG_EDAC, 0, HCLK_PERIOD + 8.0, 0, 0);
+    cut_by_bus_reset("the first cycle of an ERROR response", 0, 1, REG_ID, 32'h1, 8.0, 0, 1);
+    cut_by_bus_reset("the second cycle of an ERROR response", 0, 1, REG_ID, 32'h1, HCLK_PERIOD + 8.0, 1, 1);
+    cut_by_bus_reset("a wait state of a write held after hresetn", 1, 1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER,
+                     HCLK_PERIOD + 8.0, 0, 0);
+    write_during_bus_reset();
+
+    // reads and writes in each of the first four cycles after hresetn
+    for (int cycle = 1; cycle <= 4; cycle++)
+      for (int kind = READ_IRQ_ENABLE; kind <= IDLE_WRITE; kind++)
+        first_cycle_access(cycle, first_access_t'(kind));
+
+    // hresetn alone at its minimum length in mid-frame, cutting a read of back-to-back north traffic
+    c = default_config();
+    c.range_blocks = 1;
+    c.pulse_groups = 1;
+    configure(c);
+    source.budget = -1;
+    sink.stall_percent = 10;
+    start_datapath();
+    wait_frames_out(board.frames_out + 1, 100000);
+    wait (board.in_pulse == 16);
+    frames = board.frames_in;
+    ahb.write(REG_IRQ_ENABLE, IRQ_ENABLE_BEFORE);
+    resets = bus_resets;
+    north_traffic_on = 1;
+    fork
+      north_traffic(resets);
+    join_none
+    #200;
+    wait (ahb.in_transfer);
+    minimum_bus_reset();
+    #300;
+    north_traffic_on = 0;
+    wait (north_traffic_done);
+    if (north_reads_cut != 1 || north_reads_after == 0 || north_first_edge != 1)
+      fail($sformatf("north traffic: %0d reads cut by hresetn and %0d after it, the first at hclk edge %0d; planned 1, 1 or more, 1",
+                     north_reads_cut, north_reads_after, north_first_edge));
+    expect_read("after hresetn in mid-frame", REG_CTRL, 0);
+    expect_read("after hresetn in mid-frame", REG_GEOMETRY, GEOMETRY_RESET);
+    wait_status(ST_IDLE, 1, 100000, "idle after hresetn in mid-frame");
+    if (board.frames_in != frames + 1 || board.in_pulse != 0 || board.in_bin != 0 || board.pending_frames() != 0)
+      fail($sformatf("hresetn in mid-frame: %0d frames in (pulse %0d bin %0d), %0d not sent; expected %0d and none",
+                     board.frames_in, board.in_pulse, board.in_bin, board.pending_frames(), frames + 1));
+    configure(c);
+    start_datapath();
+    wait_frames_out(board.frames_out + 2, 100000);
+    stop_and_drain(50000);
+    figure("out_start_latency_cycles", sink.latency_max);
+  endtask
+
   // EDAC: single and double errors in data and check bits
   task automatic inject(input config_t c, input int frame, input int region, input int pulse, input int bin,
                         input int first_bit, input int second_bit);
@@ -1239,6 +1585,7 @@
       "reset_alone": test_reset_alone();
       "reset_handoff": test_reset_handoff();
       "reset_all": test_reset_all();
+      "bus_reset": test_bus_reset();
       "edac": test_edac();
       "review": test_review();
       "cases_1": test_cases_1();
