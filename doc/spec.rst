Uvite-CTC specification
=======================

Uvite-CTC is the corner turn of the SAR payload processor. Range lines enter
from the range compressor on the west edge, are written to an external SDR
SDRAM in tiles of 32 range bins by 32 pulses, and are read back tile by tile and
sent transposed to the azimuth processor on the east edge. The block is one flat
level, ``uvite_ctc``, on IHP SG13G2, with eight two-port SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) as write and read buffers. The ports,
registers and everything seen from outside are specified in the Uvite-CTC
interface document. This page covers the design inside: units, clocks, resets,
timing budgets and the floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - function
   * - ``ctc_clock``
     - pad clocks
     - test clock muxes, dividers, glitch-free rate muxes, ``*_clk_en`` outputs
   * - ``ctc_reset``
     - each clock
     - reset synchronizers with a ``test_mode`` bypass, and the synchronous
       clears between the datapath domains
   * - ``ctc_ingress``
     - core
     - AXI4-Stream slave, line and frame framing, write-buffer fill, core-side
       run control
   * - ``ctc_wbuf``
     - core write, memory read
     - four SRAMs, two ping-pong halves of 1,024 samples
   * - ``ctc_addrgen``
     - memory
     - memory-side run control and configuration copy, frame regions, write
       segment and tile read burst addresses
   * - ``ctc_sched``
     - memory
     - write and read queues, bank table, timers, initialization, refresh,
       arbitration, command register
   * - ``ctc_phy_if``
     - memory
     - command pipeline, write data with SEC-DED encode, read capture at the set
       latency, decode and correction, EDAC counters
   * - ``ctc_rbuf``
     - memory write, core read
     - four SRAMs, two ping-pong tile slots
   * - ``ctc_egress``
     - core
     - block handshake, transposed read sequence, output register
   * - ``ctc_ahb``
     - ``hclk``
     - register file, status and event crossings, EDAC read handshake,
       interrupt

Write buffer half ``h`` is the SRAM pair WB(2h) (even bins) and WB(2h+1) (odd
bins), at address ``16 x segment + (bin mod 32) / 2``. A half holds 32 segments.
Because ``R`` is a multiple of 32 and a frame is ``G x B x 32`` segments, a
frame always ends on a half boundary. Read-buffer slot ``t`` is RB(2t) (even
bins) and RB(2t+1) (odd bins) at address ``16 x pulse + bin / 2`` within the
tile. SRAM port A is the writing side and port B the reading side in both
buffers.

The memory domain counts segments in the same order as ingress (pulse by pulse,
range block ``r`` fastest), so a half carries no address with it. Segment
``k`` of a frame is pulse ``p = k div B`` and range block ``r = k mod B``, and
goes to bank ``(g + r) mod 4`` (``g = p div 32``), row
``4096 f + g x ceil(B / 4) + floor(r / 4)``, columns ``16 (p mod 32)`` to
``16 (p mod 32) + 15``. The row base ``g x ceil(B / 4)`` is kept by adding
``ceil(B / 4)`` at each new pulse group, so no multiplier is needed.

Internal interfaces
-------------------

Hand-offs between the core and memory domains are toggle handshakes, one pair
per half or slot, each received through a two-stage ``ctc_cell_sync``.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``wb_full_tgl[h]``
     - ingress, addrgen
     - toggles when half ``h`` holds 32 segments; the last SRAM write has
       already taken place
   * - ``wb_free_tgl[h]``
     - addrgen, ingress
     - toggles when all 32 write bursts of half ``h`` have read their data out
       of the SRAMs
   * - ``rb_full_tgl[t]``
     - addrgen, egress
     - toggles when all 32 read bursts of a tile have been written into slot
       ``t``; the last SRAM write has already taken place
   * - ``rb_free_tgl[t]``
     - egress, addrgen
     - toggles when the last sample of slot ``t`` has been read from the SRAMs

A half or slot is owned by the writing side while the two toggles of its pair
are equal, and by the reading side while they differ.

Burst requests from ``ctc_addrgen`` to ``ctc_sched`` are valid-ready pushes of
bank, row, column group (``col``, the pulse within the tile, so the column is
``16 x col``) and tag. The tag is ``{half, segment}`` for a write and ``{slot,
pulse}`` for a read. The scheduler's command register gives ``cmd_code``
(0 NOP, 1 ACTIVATE, 2 READ, 3 WRITE, 4 PRECHARGE, 5 PRECHARGE ALL, 6 AUTO
REFRESH, 7 LOAD MODE REGISTER), ``cmd_bank``, ``cmd_addr``, ``cmd_tag`` and
``cmd_last`` (the second column command of a burst). ``ctc_phy_if`` reports
each finished burst with a one-cycle ``wr_done`` or ``rd_done`` and the half or
slot, when the last word of a write burst has been read from the write buffer,
or the last word of a read burst has been written into the read buffer.

Buffer access latencies. Each SRAM input is driven by a register in the channel
beside the SRAM, and each read port is captured by a register there, with no
logic in between. A request sampled by the input registers at edge ``e`` is
applied by the SRAM at edge ``e + 1``, and read data is in the capture register
after edge ``e + 2``. In ``ctc_wbuf`` and ``ctc_rbuf`` the requesting unit's
signals are sampled directly by those input registers.

Write data pipeline. The scheduler registers a WRITE at edge ``C``.
``ctc_phy_if`` then requests word 0 from the write buffer, which is sampled at
``C + 1``, read by the SRAM at ``C + 2`` and captured at ``C + 3``; it is
encoded and leaves in the output register at ``C + 4``. Every command is
therefore delayed by four edges between the command register and the port, so
the WRITE leaves with its first word (DR-2). The read latency counts from the
edge at which the READ leaves the port.

Scheduler
---------

Each direction has ``QUEUE_DEPTH`` entries, kept in age order. An entry holds
bank, row, column group, tag, and how many of its two column commands have been
issued. The bank table holds each bank's open row and valid flag, and counters
for tRCD, tRP, tRAS, tRC and the earliest precharge. One counter shared by all
banks holds tRRD. A data-bus timer keeps column commands eight cycles apart and
adds T_RTW from a READ to a WRITE and T_WTR from a WRITE to a READ.

The ns-based counters (tRCD, tRP, tRRD, tRAS, tRC, tRFC, tMRD, write recovery,
refresh interval and the initialization wait) are loaded with full-rate cycle
counts and step down by one per cycle at full rate and by two at half rate, as
shown by ``mem_slow``. The data-bus timer and the column spacing count
memory-domain cycles, because a burst takes eight SDRAM clocks at either rate.
The earliest precharge of a bank is eight cycles after a READ, and after a
WRITE the seven cycles of its remaining data plus T_WR.

In each cycle the scheduler checks every entry against the bank table and the
bus timer and picks one command, in this priority:

1. initialization, then a due refresh: PRECHARGE ALL once every bank's earliest
   precharge and tRAS have passed, then AUTO REFRESH after tRP;
2. the second column command of a burst whose first one has issued, exactly
   eight cycles after it;
3. a column command of the oldest entry whose row is open, in the current
   direction while it has a ready entry, then in the other;
4. an ACTIVATE for the oldest entry whose bank is closed, once tRP, tRC and
   tRRD allow;
5. a PRECHARGE for the oldest entry whose bank holds another row, once tRAS
   and the earliest precharge allow and no entry waits on the open row.

The command is registered, and the bank table is updated from the command
register. The check in the next cycle must see that command, so the table
outputs used by the check come through a bypass from the command register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - where
   * - ``clk_core``
     - pad
     - 8.333 ns
     - core domain in ``func_hi``, divider, mux and ``in_clk_en``,
       ``out_clk_en``
   * - ``clk_core_d2``
     - divider
     - 16.666 ns
     - core domain in ``func_lo``
   * - ``clk_mem``
     - pad
     - 10.0 ns
     - memory domain in ``func_hi``, divider, mux and ``phy_clk_en``
   * - ``clk_mem_d2``
     - divider
     - 20.0 ns
     - memory domain in ``func_lo``
   * - ``hclk``
     - pad
     - 16.666 ns
     - register file
   * - ``scan_clk``
     - pad
     - 40.0 ns
     - every register in ``scan_shift``

Each rate-switched domain has a test mux at its pad (``test_mode`` selects
``scan_clk``), a divide-by-two register, a clock mux after the divider that
also selects the test clock in ``test_mode`` (``clk_core_d2`` and
``clk_mem_d2`` are defined on its output), and a glitch-free rate mux. The rate
mux gates each leg with a clock gate whose enable comes from a two-stage
synchronizer in that leg's clock, fed by the rate select and by the other leg's
enable. ``test_mode`` forces the fast leg on and the slow leg off after the
synchronizers, so every register is clocked by ``scan_clk`` in ``scan_shift``.
``hclk`` has its own test mux.

The rate select of each domain is the domain's own copy of RATE, taken at start
(``core_rate_lo``, ``mem_rate_lo``). ``core_slow`` and ``mem_slow`` are the
slow legs' enable registers, which show which rate the next domain edge
belongs to. The memory-domain timers use ``mem_slow`` to choose their step.

The ``*_clk_en`` outputs are registered on the test-muxed pad clock and are high
in each pad-clock cycle that ends with an active edge of the domain clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - internal reset
     - asserted by
     - released
     - clears
   * - ``core_src_rst_n``, ``mem_src_rst_n``
     - ``rst_core_n``, ``rst_mem_n`` (asynchronously)
     - through a synchronizer in the pad clock
     - divider, rate-mux enables (both legs off), ``*_clk_en`` registers
   * - ``core_rst_n``
     - ``rst_core_n`` (asynchronously)
     - through a synchronizer in the core clock
     - every core-domain register
   * - ``core_clear``
     - ``rst_mem_n``, through a synchronizer in the core clock
     - through the same synchronizer
     - core side of every core-memory crossing: ingress framing and buffer
       state, egress, run state (a synchronous clear)
   * - ``mem_rst_n``
     - ``rst_mem_n`` (asynchronously)
     - through a synchronizer in the memory clock
     - every memory-domain register
   * - ``mem_clear``
     - ``rst_core_n``, through a synchronizer in the memory clock
     - through the same synchronizer
     - queues, address generator, frame regions, hand-off state, read capture
       and completion tracking, run state (a synchronous clear that also blocks
       new burst commands)
   * - ``ahb_rst_n``
     - ``hresetn`` (asynchronously)
     - through a synchronizer in ``hclk``
     - register file and its crossings

The other domain's reset arrives as a synchronous clear, asserted and released
through a synchronizer, because an asynchronous clear of the queues in the
middle of a memory cycle could let the live command register capture a mixture
of two commands (000 is LOAD MODE REGISTER). The bank table, the command
register and its four-edge pipeline, the refresh and initialization state and
the active configuration are under ``rst_mem_n`` alone, so a core reset does not
stop refresh or cut a command or write burst short. The write data of a burst
that is already in the pipeline still leaves with its command.

Minimum reset length. ``rst_core_n`` and ``rst_mem_n`` must be seen by the
synchronizers of the other datapath domain (two stages and one cycle of
alignment, 60 ns at the slowest, ``clk_mem_d2``) and by the status synchronizer
in ``hclk`` (50 ns). The rate muxes stop the domain clock at reset assertion
and restart it after release, so no clock is needed during the pulse. The
specified minimum of 200 ns covers those with more than a factor of three.
``hresetn`` needs only to reach the register file, which it resets
asynchronously, and must be longer than two ``hclk`` cycles so that the
release is clean. The specified minimum is 50 ns.

Run control
-----------

``ctrl_enable`` from the register file is synchronized into each datapath
domain. On its rising edge a domain loads its copy of the configuration
(``ctc_ingress`` for the core domain: geometry and rate; ``ctc_addrgen`` for the
memory domain: geometry, rate, SDRAM timing, read latency, mode and
initialization wait) and sets its run flag (``core_run``, ``mem_run``). The
copies are under the domain's own reset, not ``hresetn``. The register file
holds ``ctrl_enable`` high after a start until both run flags have been seen,
so that a short ENABLE pulse cannot start one domain only. The memory domain
loads its copy only when the scheduler is not in a refresh, and the scheduler
starts initialization the first time ``act_valid`` rises after ``rst_mem_n``.

``core_idle`` and ``mem_idle`` are registered in their domains and synchronized
into ``hclk``. ``core_idle`` is high when the core domain is not running, both
write-buffer halves are owned by ingress and empty, both read-buffer slots are
owned by the memory side, and egress holds nothing. ``mem_idle`` is high when
the memory domain is not running, every half and slot is owned by the other
side or empty, both frame regions are read out, the queues are empty and no
burst is in flight. STATUS.IDLE is CTRL.ENABLE low, no start pending, and both
synchronized idles high.

Events that software counts cross as four-bit Gray counters
(``uncorr_gray``, ``underrun_gray``, ``line_err_gray``), each bit through a
synchronizer. The register file adds the difference between successive
synchronized values to its counter and sets the IRQ_STATUS bit on any change.
EDAC reads use a toggle request (``edac_req_tgl``) and acknowledge
(``edac_ack_tgl``). The memory domain captures and clears both counters in one
cycle and holds ``edac_data`` stable from the acknowledge until the next
request.
