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

Core-domain latencies. A sample taken at edge ``e`` is in the ingress write
registers at ``e``, in the write buffer's input registers at ``e + 1`` and
written by the SRAM at ``e + 2``, so ingress takes one sample per cycle. The
full toggle of a half flips one edge after the SRAM write of its last sample.
Egress reads with up to five samples in flight or queued ahead of its output
register. A strobe taken in cycle ``k`` gives ``out_block_ready`` low from
``k + 1`` and ``out_tvalid`` with ``out_tuser`` from ``k + 2``. The free toggle
of a slot flips one edge after the capture of its last read.
``in_tready``, ``out_tvalid`` and ``out_block_ready`` are registers and fall at
the first core-domain edge that samples the clear high; a transfer completed
at that edge is discarded with the rest of the datapath.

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

.. list-table:: Memory-domain pipeline (edge ``C`` registers the command)
   :header-rows: 1

   * - event
     - edge
   * - command on the pins (with ``phy_cke``, bank and address)
     - ``C + 4``
   * - write word ``k``: request sampled, SRAM read, capture, on the pins
     - ``C + 1 + k``, ``C + 2 + k``, ``C + 3 + k``, ``C + 4 + k``
   * - ``wr_done`` (``C`` the burst's second WRITE)
     - high in the cycle after ``C + 10``
   * - read word ``k`` in the pin register (``L`` = RD_LATENCY)
     - ``C + 4 + L + k``
   * - read word ``k`` corrected and registered towards the read buffer
     - ``C + 5 + L + k``
   * - ``rd_done`` (``C`` the burst's second READ)
     - high in the cycle after ``C + L + 14``, the edge at which the read
       buffer writes the burst's last word

A10 is driven low for READ, WRITE and PRECHARGE and high for PRECHARGE ALL.
After ``rst_mem_n`` the command pins show NOP with ``phy_cke`` low. A burst
reports completion only if the memory domain's clear was low in every cycle
from its first column command to its completion. The write data already in the
pipeline still leaves, and a read stops writing the read buffer from the cycle
after the clear.

Scheduler
---------

Each direction has ``QUEUE_DEPTH`` entries, kept in age order. An entry holds
bank, row, column group, tag, and how many of its two column commands have been
issued. A ready entry is one whose column command is legal in this cycle (row
hit, tRCD, bus timer and turnaround), and within a queue the oldest ready entry
is taken. The bank table holds each bank's open row and valid flag, and counters
for tRCD, tRP, tRAS, tRC and the earliest precharge. One counter shared by all
banks holds tRRD. A data-bus timer keeps column commands eight cycles apart,
READ to WRITE at least max(8, T_RTW) cycles apart and WRITE to READ at least
max(8, T_WTR) cycles apart. An AUTO REFRESH loads a tRFC counter, and no
ACTIVATE and no further AUTO REFRESH is selected until T_RFC full-rate cycles
have passed. PRECHARGE ALL loads tRP of every bank.

The ns-based counters (tRCD, tRP, tRRD, tRAS, tRC, tRFC, tMRD, write recovery,
refresh interval and the initialization wait) are loaded with full-rate cycle
counts and step down by one per cycle at full rate and by two at half rate, as
shown by ``mem_slow``. The data-bus timer and the column spacing count
memory-domain cycles, because a burst takes eight SDRAM clocks at either rate.
The earliest precharge of a bank is two counts: the rest of the burst in
memory-domain cycles (8 after a READ, 7 after a WRITE), then, after a WRITE,
T_WR full-rate cycles stepped by ``mem_slow``. A single counter of 7 + T_WR
stepping by two at half rate would let PRECHARGE cut a write burst.

A command reaches the pins four edges after the command register, and the
SDRAM takes it at the next memory-interface edge, so it is taken five edges
after the command register, 100 ns later at half rate and 50 ns later at full
rate. Across a switch from half to full rate, a command whose five edges fall
before the switch is therefore taken up to 50 ns later, relative to the
command register, than one whose edges fall after it, and a count taken
between command-register edges would come out up to 50 ns short at the
SDRAM. The ns-based counters other than the refresh interval hold their
values, and none of them lets a command through, from the edge at which the
memory domain takes full rate while ``mem_slow`` is high, over the half-rate
cycles to the switch, the pause of the switch (``mem_slow`` falling, 30 ns)
and three full-rate cycles after it. The clock unit receives the rate from a
register of the scheduler (``clock_rate_lo``), two cycles after the memory
domain takes it, so four half-rate edges and the pause separate the start
from the first full-rate edge. A command registered before the start is
taken 100 ns after its register edge, and one registered at the edge of the
start 110 ns after it, since its last edge ends the pause. No command is
registered during the hold, and every command after it has 140 ns more than
its count, against at most 60 ns lost. The hold delays a command by at most
140 ns. Write recovery is held with the others. A switch from full to
half rate only adds time at the SDRAM. Refresh requests and INIT_DONE are
timed at the command register, four memory-domain edges ahead of the pins.

In each cycle the scheduler checks every entry against the bank table and the
bus timer and picks one command, in this priority:

1. initialization, then a due refresh: PRECHARGE ALL once every bank's earliest
   precharge and tRAS have passed and no burst has issued only its first column
   command, then AUTO REFRESH after tRP;
2. the second column command of a burst whose first one has issued, exactly
   eight cycles after it;
3. a column command of the oldest entry whose row is open, in the current
   direction while it has a ready entry, then in the other;
4. an ACTIVATE for the oldest entry whose bank is closed and has passed tRP
   and tRC, once tRRD and tRFC allow;
5. a PRECHARGE for the oldest entry whose bank holds another row, once tRAS
   and the earliest precharge allow and no entry waits on the open row.

Write bursts enter their queue in segment order as each write-buffer half
fills, and read bursts tile by tile in the east port's tile order.

The command is registered, and the bank table is updated from the command
register. The check in the next cycle must see that command, so the table
outputs used by the check come through a bypass from the command register.

The queues are collapsing shift registers with entry 0 the oldest. Each entry
keeps a registered row-hit flag, updated when its bank's row changes and
corrected in the check cycle by the command register (cleared by PRECHARGE and
PRECHARGE ALL, set by an ACTIVATE of its bank and row). Each counter's next
value and the check against it share one multiplexer, so the bypass adds no
stage. A burst whose first column command has issued is held in a burst
register apart from its queue entry, and its second column command comes from
there exactly eight cycles later, also across a clear. The entry leaves the
queue one cycle after its second column command. After reset the current
direction is write. ACTIVATE and PRECHARGE take the oldest candidate of the
current direction's queue first, then of the other queue, because age is not
kept across the two queues.

Each ns-based timer lets a command be registered at the first edge at which
its count of full-rate cycles has elapsed, counting 10 ns for each cycle with
``mem_slow`` low and 20 ns for each with it high; every counter is loaded when
its command issues, so a configuration loaded between two commands takes
effect with the next one. While a refresh is due, and while the clear is high,
no ACTIVATE, PRECHARGE or first column command is selected. AUTO REFRESH also
waits for tRC after every bank's last ACTIVATE. The refresh interval timer runs
freely from the end of initialization, and a request that arrives while one is
still pending is merged with it, which happens only when T_REFI is shorter
than the refresh latency. Initialization starts the first time ``act_valid``
is seen high after ``rst_mem_n``; ``init_done`` rises once tMRD has passed
after LOAD MODE REGISTER, and bursts are accepted from the next cycle.

The direction rule and the row-hit rule let one direction, or a row miss, wait
as long as the other side has ready row hits. This is bounded in use: the
address generator pushes at most 32 bursts per half or tile and waits for their
completion, and the west port fills the write queue at no more than 30% of the
bus cycles, so the write queue runs out of ready entries. No hold limit is
built in, and a proof of liveness needs that fairness of the pushes.

.. list-table:: Scheduler size and one-cycle check at the slow corner
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - registers
     - slack at synthesis, 10 ns clock
   * - 8
     - 4,950
     - 753
     - +1.60 ns
   * - 16
     - 8,703
     - 1,249
     - +1.14 ns
   * - 24
     - 12,387
     - 1,745
     - +1.33 ns

These figures come from synthesis of ``ctc_sched`` alone at an 8.5 ns target,
timed against 10 ns with 0.3 ns uncertainty, ideal clocks and assumed port
delays of 1.0 ns in and 2.0 ns out.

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
(``core_rate_lo``), and in the memory domain the scheduler's copy of it two
cycles later (``clock_rate_lo``, see Scheduler). ``core_slow`` and ``mem_slow`` are the
slow legs' enable registers, which show which rate the next domain edge
belongs to. The memory-domain timers use ``mem_slow`` to choose their step.

The rate select is taken into a register of the test-muxed pad clock only
while one leg runs and the other has stopped, so a change during a switch waits
until that switch is complete and both legs can never run together. The two
gated legs are joined by a clock mux whose select register, in the pad clock,
changes one pad-clock cycle after the fast leg's last pulse and one cycle
before its first, while both legs are low; ``test_mode`` holds the select on
the fast leg. The fast leg's clock gate takes ``test_mode`` as its test enable
and the slow leg's gate has none; these are the only clock gates that do not
take ``scan_en``. A switch completes within 4 cycles of the slower clock, and
within 7 when the rate changes again during a switch, against the limit of 8.
With the routed delays the slow leg's first synchronizer stage samples the
fast leg's enable one divided-clock edge later than in a simulation without
delays, and the switch to half rate takes up to 4.5 cycles (exit run, both
corners). No pulse of a domain clock is shorter than half a pad-clock period
in the RTL. With the routed delays every pulse, at a steady rate too, differs
from half the period by the difference of the rise and fall delays through the
test mux, the clock gate and the rate mux (up to 75 ps at the slow corner), and
a switch adds no pulse narrower than those. The
dividers are reset synchronously, so a reset never shortens a pulse of the
divided clock. In ``test_mode`` the divided leg carries ``scan_clk``, so the
dividers take no reset there, and no path runs from a reset pin to a divider in
``scan_shift``.

The ``*_clk_en`` outputs are registered on the test-muxed pad clock and are high
in each pad-clock cycle that ends with an active edge of the domain clock. Each
takes the fast leg's next enable or, in the cycle before a rising edge of the
divided clock, the slow leg's enable. ``in_clk_en`` and ``out_clk_en`` are two
registers, one beside each pin.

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
     - through the same synchronizer, and two core-clock cycles after
       ``core_rst_n`` is released
     - core side of every core-memory crossing: ingress framing and buffer
       state, egress, run state (a synchronous clear)
   * - ``mem_rst_n``
     - ``rst_mem_n`` (asynchronously)
     - through a synchronizer in the memory clock
     - every memory-domain register
   * - ``mem_clear``
     - ``rst_core_n``, through a synchronizer in the memory clock
     - through the same synchronizer, and two memory-clock cycles after
       ``mem_rst_n`` is released
     - queues, address generator, frame regions, hand-off state, read capture
       and completion tracking, run state (a synchronous clear that also blocks
       new burst commands)
   * - ``ahb_rst_n``
     - ``hresetn`` (asynchronously)
     - through a synchronizer in ``hclk``
     - register file and its crossings, and the ready register ``bus_ready``,
       which rises one ``hclk`` cycle after ``ahb_rst_n`` is released
   * - ``hresetn`` itself, release 1.1 only
     - ``hresetn`` (asynchronously)
     - directly, synchronous to ``hclk`` as AHB-Lite releases it
     - the held-transfer registers of ``ctc_ahb`` (``held_valid``,
       ``held_write``, ``held_index``, ``held_fault``)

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
release is clean. The specified minimum is 50 ns. The held-transfer registers
of release 1.1 are also cleared asynchronously and add no condition, so the
minimum is the same in both releases.

The AHB port around ``hresetn``. In release 1.0 ``ahb_hreadyout`` is
``bus_ready`` combined with the wait terms of the register file, so the port
is not ready from the fall of ``hresetn`` until the register file takes
transfers. AHB-Lite has every slave drive HREADYOUT high during reset (AMBA 3
AHB-Lite Protocol Specification, chapter Clock and reset, section Reset), and
an interconnect or a master that is out of reset before the block stalls on
the low ready (ECO-1). In release 1.1 ``ahb_hreadyout`` is high and
``ahb_hresp`` OKAY while ``hresetn`` is low, and an address phase is taken in
every cycle after the release. The register file still leaves reset through
its synchronizer and takes transfers from the same cycle as in release 1.0. A
NONSEQ or SEQ transfer taken while ``bus_ready`` is low is held in the
held-transfer registers, ``ahb_hreadyout`` is low while it is held, and it is
passed to the register file in the first cycle with ``bus_ready`` high, as if
the master had started it in that cycle (ECO-2). Its EDAC request, GEOMETRY
range check, configuration check and ERROR response then come at the same
cycles as in release 1.0, after the synchronizers of the register file have
filled (ECO-4). The held data phase keeps ``ahb_hready`` low, so at most one
transfer is held. ``ahb_hreadyout`` is the inverse of ``held_valid`` combined
with the wait terms, all of which ``hresetn`` clears, so it is high from the
moment ``hresetn`` falls. The cycle timing is given in the Uvite-CTC interface
document (Resets).

Release of ``hresetn``. The held-transfer registers are cleared by ``hresetn``
directly, because registers released through the synchronizer would still be
in reset at the first two ``hclk`` edges and would lose the transfers taken
there (ECO-3). Release 1.1 therefore relies on ``hresetn`` being released
synchronously to ``hclk``, as AHB-Lite gives it, and its release is timed
against ``hclk`` with the north budget (see Constraints). The assertion stays
asynchronous. Release 1.0 makes no such assumption and takes a release of
``hresetn`` at any time.

Run control
-----------

``ctrl_enable`` from the register file is synchronized into each datapath
domain. On its rising edge a domain loads its copy of the configuration
(``ctc_ingress`` for the core domain: geometry and rate; ``ctc_addrgen`` for the
memory domain: geometry, rate, SDRAM timing, read latency, mode and
initialization wait) and sets its run flag (``core_run``, ``mem_run``). The
copies are under the domain's own reset, not ``hresetn``. The scheduler
takes each timing value at the start of the interval that it times, so a new
value takes effect with the next interval.

The register file drives ``ctrl_enable`` from one register, which follows
CTRL.ENABLE only while both domains acknowledge its present level. Each
domain returns a level through a synchronizer into ``hclk``. The memory
domain returns ``enable_seen``, which rises at the edge at which it loads its
copy. The core domain returns ``core_enable_ack``, high while its synchronized
ENABLE is high or a start is pending in the domain, so it rises at the edge at
which the domain records the rise and falls once the domain has seen ENABLE
low and has taken any start pending there. ``ctrl_enable`` therefore rises
only after both domains have seen it low and the core domain holds no pending
start, and falls only after both have seen the rise that came before. A short
ENABLE pulse cannot start one domain only, every stop is seen by both, and a
clear that follows a pending start reaches the core domain before the start is
taken. ``ctrl_enable`` and the two acknowledge
synchronizers are not cleared by ``hresetn``. A datapath reset, seen through
the status synchronizers, drops ``ctrl_enable`` at once, and the
synchronizer of ``rst_mem_n`` clears it at power-on.

The domains copy the *cfg* registers only between a rise of ``ctrl_enable``
and the fall of their acknowledge, so the bank must not change in that window.
The core domain's copy can come after ``ctrl_enable`` has fallen again, when
it takes a pending start. Software writes the bank only while STATUS.IDLE is
high. ``hresetn`` does not reset the bank itself. It leaves a reset due, which
the bank takes at the first ``hclk`` edge at which ``ctrl_enable`` and both
acknowledges are low and no datapath reset is seen, because a datapath reset
can cut a rise of ``ctrl_enable`` short while a domain is still taking it. The
scheduler starts
initialization the first time ``act_valid`` rises after ``rst_mem_n``. A start
seen while the domain's clear is high loads the configuration but does not set
the run flag.

In the core domain a rising edge of the synchronized ENABLE is held as a
pending start until the domain has stopped, so ENABLE cleared and set again
inside a frame stops the west port at the frame end and then restarts it,
waiting for a new line start. If ENABLE is cleared once more inside that frame,
the domain takes the pending start at the frame end, loading its copy of the
configuration, and stops again in the next cycle with ``in_tready`` held low,
so no sample of the next frame is taken. A further set waits in the register
file until that start has been taken. While ingress waits for the first line start,
``in_tready`` is high only while ENABLE is set and the current write-buffer
half is free; a line start taken in the cycle in which ENABLE is seen low
starts a frame, which is then completed. Write-buffer halves, read-buffer
slots and frame regions are used strictly in turn across frames, stops and
starts, and only a reset of either datapath domain returns them to half 0,
slot 0 and region 0.

``core_idle`` and ``mem_idle`` are registered in their domains and synchronized
into ``hclk``. A read-buffer slot counts as busy for ``mem_idle`` until egress
has handed it back, so STATUS.IDLE cannot rise while a last tile is still
crossing to the core domain. ``core_idle`` is high when the core domain is not running, both
write-buffer halves are owned by ingress and empty, both read-buffer slots are
owned by the memory side, and egress holds nothing. ``mem_idle`` is high when
the memory domain is not running, every half and slot is owned by the other
side or empty, both frame regions are read out, the queues are empty and no
burst is in flight. STATUS.IDLE is CTRL.ENABLE low, ``ctrl_enable`` and both
acknowledges low, no reset of the *cfg* bank due, no datapath reset seen, and
both synchronized idles high.

The Gray event counters are reset by ``rst_core_n`` (underruns, line errors)
and ``rst_mem_n`` (uncorrectable words) only, and the register file ignores
their changes while either datapath reset is seen, so a reset adds no count.
Events that software counts cross as four-bit Gray counters
(``uncorr_gray``, ``underrun_gray``, ``line_err_gray``), each bit through a
synchronizer. The register file adds the difference between successive
synchronized values to its counter and sets the IRQ_STATUS bit on any change.
EDAC reads use a toggle request (``edac_req_tgl``) and acknowledge
(``edac_ack_tgl``). The memory domain captures and clears both counters in one
cycle and holds ``edac_data`` stable from the acknowledge until the next
request. An error in the capture cycle is counted in the next read. The
register file loads ``edac_data`` into a capture register of its own on the
synchronized acknowledge and answers the read from it in the next cycle. The
request has no reset and is cleared while the memory reset is seen, as is the
memory side's copy, so ``hresetn`` alone never makes the memory domain capture
and clear its counters.

Throughput and latency budget
-----------------------------

At full rate the block moves 60 Msamples/s in and 60 Msamples/s out, 480 MB/s
of payload on an SDRAM bus of 800 MB/s (64 bits at 100 MHz), so 60% of the bus
cycles carry data. Each segment is one 16-word burst. A write half of 32
segments rotates over the four banks, and a row miss in one bank (PRECHARGE and
ACTIVATE, 40 ns with the reset timing) hides behind the bursts of the other
three. A tile read is 32 bursts to one row, all row hits after the first
ACTIVATE. A change of direction costs T_RTW minus 8 cycles (4 with CAS latency
3) from read to write and nothing from write to read at T_WTR = 8, and the
scheduler keeps its direction while it has ready entries, so the turnaround
cost is spread over several bursts. Refresh takes PRECHARGE ALL, tRP and tRFC,
about 12 cycles in 780, under 2%. About 80% of the cycles are then occupied,
which leaves 20% margin. At half rate both clocks halve and the ratio is the
same; the nanosecond timings take fewer cycles, so the margin grows.

The write buffer's two halves of 1,024 samples give the memory side 1,024 input
samples, 17 us at full rate, to drain a half while the other fills. Egress keeps
the next tile's first sample in its output register before the strobe, so the
first sample follows ``out_block_start`` by two core cycles against the limit
of six.

Timing budget of the SRAM paths
-------------------------------

At the slow corner the kit's Liberty gives the SRAM a clock-to-output of 6.6 to
6.8 ns, 7.0 to 7.2 ns with the 5% derate. In the core domain (8.333 ns, 0.25 ns
uncertainty) about 0.8 ns is left for wire, the scan flip-flop's setup and clock
skew, so every read port is captured by a register in the channel at the SRAM
pins with no logic in between. The same rule holds for the memory-domain reads
of the write buffer (10 ns, 0.3 ns). Every SRAM input is driven by a register
in the channel. Those inputs need 1.0 to 1.1 ns of hold on data and 0.85 to
1.0 ns on address at the slow corner and about 0.35 ns at the fast corner
(DR-5), so the flow budgets two delay cells for each of about 450 active input
pins, about 900 cells and 15,000 um2.

Measured on release 1.0's routed database, the 416 timed SRAM inputs needed
-0.666 ns (slow) and -0.280 ns (fast) of hold before repair, worst case, and
their clock pins arrive 0.11 to 0.27 ns (slow) and 0.05 to 0.11 ns (fast)
after the registers that launch the inputs, one leaf buffer later. The fast
corner binds the repair, because a delay cell gives about 2.3 times more delay
at slow than at fast. Releases 1.0 and 1.1 repaired with 0.4 ns of extra hold
uncertainty on the SRAM clock pins, which left every SRAM input at least
0.46 ns (fast) and 1.04 ns (slow) over at sign-off with 3 to 7 delay cells per
pin (1,044 cells on these paths). From release 1.2 the repair uses the
Liberty hold and the constraints' 0.05 ns alone, with the flow's margins of
0.1 ns at placement and 0.06 ns on extracted wires, and each SRAM clock pin
whose leaf buffer's input is reached no earlier than the earliest register
takes the clock there. On release 1.0's RTL that gave 557 cells on SRAM input
paths, mostly one or two per pin, with the SRAM inputs at +0.136 ns (slow) and
+0.067 ns (fast).

Clock tree and insertion budget
-------------------------------

Insertion delay is measured from the clock port through test mux, divider and
rate mux to each sink, and must stay within 3.0 ns at every corner and in every
mode, with the wire capacitance scaled as sign-off scales it (1.12 at the slow
corner, 0.88 at the fast one). The budget by stage (DR-12) is 1.4 ns for the
front end and 1.6 ns for the tree. The front end is mostly cells, but its
figure also depends on the loads that the tree puts on it, and the metal fill
adds about 12 ps to it (run r22). The tree's wires take most of the fill's
coupling, so the tree holds most of the reserve for fill and later repairs.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - stage
     - from, to
     - cells
     - budget
   * - front end
     - clock port to the rate mux's output (the test mux's output for
       ``hclk``)
     - test mux, divider, the divider's test-mode mux, clock gate, rate mux
     - 1.4 ns
   * - tree
     - rate mux's output to the register or SRAM clock pin
     - root buffer, trunk on Metal5 and TopMetal1, the level that serves the
       SRAM clock pins, leaf buffers
     - 1.6 ns

On a divided leg the front end holds five cells, about 0.2 ns each and 0.4 ns
for the divider, or 1.3 ns in all. With the same cells it measured 1.349 to
1.415 ns across the trial layouts of run r21, because the tree builder sets two
of its loads. The first load is the pad leg's first tree buffer on the test mux
output, which the builder sized up to ``sg13g2_buf_16`` on the core leg
(0.050 pF on the test mux against 0.028 pF on the memory leg). The second is
the wire from the rate mux to the tree's root buffer, up to 60 um long. The
clock-tree stage therefore gives the pad leg's first buffer the smallest size
(``sg13g2_buf_2``), since it starts a balancing chain, and places the rate mux
beside the divided leg's clock gate and the root buffer beside the rate mux, so
that the root buffer drives the wire. The stage then times the rate mux output
in ``func_lo`` at placement and the slow corner and stops above 1.35 ns, which
leaves 50 ps below DR-12's 1.4 ns for extraction and the fill. On the trial
layout of release 1.5 the front end went from 1.396 to 1.226 ns on the core leg
and from 1.322 to 1.257 ns on the memory leg at placement. In ``scan_shift`` the ``hclk`` front end
also carries the chain of buffers that brings the short ``hclk`` tree to the
common target of DR-11. Two measures keep it within its budget. The builder's
root and first buffer on ``scan_clk``, which it shares between the three test
muxes, are taken out, so every ``scan_shift`` insertion falls by about 0.3 ns
and the chain starts at the port. The chain is then cut back, from the test
mux, until the mux output lies within 1.3 ns at placement and the slow corner,
which leaves ``hclk`` ahead of the other trees in ``scan_shift`` by what was
cut, within DR-11 and the skew limit. Release 1.2 had neither and measured
1.601 ns; release 1.3 needs no cut and measures 1.287 ns (1.293 ns with the
fill, run r20). The functional modes are unchanged, so ``hclk``'s insertion
for the chip is as before.

The builder fills each leaf cluster with up to 8 sinks within a span of
90 um. With a 60 um span the clusters of release 1.5's flow held 3.7 sinks on
average, and the memory tree's latest register sat nine buffers below the
rate mux, 1.578 ns with the fill against DR-12's 1.565 ns; the wider span
takes a level off (810 leaf buffers for 3,864 sinks, against 1,052).
The first division of the budget (1.2 ns front end, 0.9 ns trunk, 0.8 ns
leaves and gates) assumed a front end of four cells and a boundary between
trunk and leaves that the tree builder does not keep, so the tree is budgeted
as one stage and the trunk and leaf shares are only reported. The clock unit
stands under the clock pins in the middle of the north edge, so that its cells
join by short wires, and each clock gate drives at most one leaf cluster.

Skew is measured over every register and SRAM clock pin of a clock, in each
mode, and must stay within 0.6 ns. The divider registers and the rate-mux
enable registers are part of the clock network and are excluded from the skew
and insertion sinks. So is a scan lockup latch behind one of them, which takes
that register's clock. In ``scan_shift`` the mean insertions of the three
trees lie within the skew limit of one another (DR-11). The leaf stage of the budget begins at the first clock
gate after the rate mux, or at the first buffer that drives only sinks and
clock gates. In ``scan_shift`` every register of the block is on
``scan_clk``, so the ``hclk``, core and memory trees get one common insertion
target (DR-11). The trees are built in ``scan_shift``, where ``scan_clk``
reaches every register through the three test muxes, so the builder balances
them to one target. Only the dividers are clocked ahead of the trees, straight
from the test muxes beside them, because a divider balanced with the leaves
would delay its divided clock by a whole tree. A divider's output drives its
test-mode mux alone, with its data loads behind a buffer. The clock ports and
the fast legs' clock gates take no tree buffers, because the builder's
balancing delay ahead of the gates left the core tree 0.3 ns behind the memory tree in
``scan_shift``.

The ``*_clk_en`` registers are the only port registers of the pad clocks in
``func_lo`` (DR-10). Sign-off takes each clock's mean over every register of
that clock in the mode. In ``func_lo`` the memory pad clock reaches nine
registers: the clock unit's six pad-leg registers (the fast-leg synchronizer
and enable, the leg select, the rate register and the two reset synchronizer
stages), ``phy_clk_en``, the divider ``mem_div_q`` and the lockup latch behind
it. The core pad clock reaches the same kinds, with ``in_clk_en`` and
``out_clk_en``, ten in all. The divider and its latch are clocked ahead of the
trees, at about 0.25 ns each. With the pad-leg registers at T, the enable at
P and the two front-end registers summing to D, the enable's offset in
``func_lo`` is (8P - 6T - D)/9 for the memory clock. In ``func_hi`` the same
clock reaches the whole domain, and the offset is P less the mean of the
domain's leaves, which lies near T. An enable level with the pad-leg
registers (P = T = 1.92 ns) therefore sits 0.37 ns from the ``func_lo`` mean,
and one placed for ``func_lo`` alone (P about T - 0.38 ns) sits as far from
the ``func_hi`` mean. The best arrival lies between the two, about one
builder step (0.15 ns) ahead of the pad-leg registers, with offsets of about
0.2 ns of opposite sign in the two modes.

Each enable register is therefore held off the tree builder and given a branch
of its own once the trees stand: a head buffer in the clock unit, a repeater
every 600 um and a leaf buffer beside the register, which stands beside its
pin up to 1,200 um away. The head taps the pad leg's balancing chain, never the
test mux output that carries the front end. The clock-tree stage times every
mode at placement and the slow corner, each in a session of its own, and picks
for each leg the taps that give the smallest largest offset over the three
modes. The offset must stay within 0.4 ns, which keeps 0.1 ns of reserve below
sign-off's 0.5 ns port-skew limit, and within 0.5 ns with the arrival moved by
a builder step either way. Where the taps alone miss these limits, an enable
whose offsets lean early in every mode by more than 0.04 ns takes one
``sg13g2_buf_2`` ahead of its head buffer, which drives the head alone and
moves it about 0.1 ns later in every mode, and the modes are timed again.
Otherwise the stage stops. In release 1.5's run r25 the offsets were at most
0.290 ns at placement, and 0.440 ns with a step; in release 1.6's layout
0.261 and 0.387 ns, and in release 1.7's (run r29) 0.261 and 0.411 ns, in
both with no buffer added. The core leg cannot do better, because its two modes pull about 0.42 ns
apart and its chain offers taps about 0.1 ns apart. The project's clock-tree
check measures the offsets the same way on the routed layout at both corners,
with and without the fill, and fails past 0.4 ns.

A later metal-only fix adds wires beside the trees and redraws the metal fill
around them, which loads the tree nets it passes as the fill does. With the
fill kept from the clock wires (Fill and density) the whole fill costs the
trees at most 35 ps (32 ps on the core tree and 35 ps on ``clk_core_d2``'s
insertion on release 1.4's database, run r24). The filled trees therefore
keep a reserve of 35 ps below each of DR-12's two stages (1.365 and 1.565 ns)
and below the insertion limit (2.965 ns), for such a fix to spend, and the
clock-tree check holds the figures with the fill to these limits.

The delivered GDS is filled, so these limits must hold with the metal fill.
The clock-tree check (``make clock-tree``) measures every figure of this
section on two extractions of the routed layout, sign-off's extraction of the
database and the extraction with the fill (Fill and density), and fails when
either misses a limit. Its summary gives the figures of both side by side and
its verdict names the extraction that failed.

The spare flip-flops (Spare cells) are sinks of their trees and count in
every figure above, but a spare flip-flop must never set a tree. Each figure
(skew and insertion of every clock, the skew on the trees and over every sink
of a mode, the DR-12 tree, trunk and leaf stages, the DR-10 offsets and the
DR-11 means, latest arrivals and spread) must lie within 10 ps of the same
figure taken over the design's own sinks alone. A spare flip-flop is a
sequential cell whose instance name begins with ``spare_``. The front end
ends ahead of every sink and is not compared. The check reports the latest
design register and the latest spare flip-flop of each clock and tree apart.

``make clock-tree-bad`` must see the check fail on three bad inputs, each
spoiling one extraction and leaving the other as it is: 2 pF on the leaf net
of ``u_wbuf/u_ram0/u_macro/A_CLK`` without the fill, the same load with the
fill, and 200 kohm in the clock wire of the first spare flip-flop by name.
Each failure must be in the verdict of the spoiled extraction and name a sink
of the loaded net or the spare flip-flop, because the layout may fail on
other figures as well.

Test
----

The block has full scan with muxed-D flip-flops in eight chains, balanced within
10% and stitched by placement. A chain that crosses clock domains has a lockup
latch at the crossing. No chain ends on the first stage of a synchronizer. In
``test_mode`` every clock is ``scan_clk``, the reset synchronizers are
bypassed, the synchronous clears are held inactive and the SRAMs are disabled.
Clock gates take ``scan_en`` as their test enable, so every register shifts.
The scan ports are declared in the RTL with ``scan_out`` tied low, and the
chains are stitched after global placement.

Release 1.1 keeps the chains of release 1.0 and stitches the seven
held-transfer flip-flops of ``ctc_ahb`` onto the end of chain 7, which ends on
an ``hclk`` register, so no lockup latch is added. Chain 7 then holds 482
flip-flops against 474 in the others. Release 1.2 is laid out anew, so its
chains are stitched by placement again from all registers.

Constraints
-----------

Each sign-off mode has its own constraints file (``func_hi.sdc``,
``func_lo.sdc``, ``scan_shift.sdc``), which synthesis, the layout flow and
sign-off read alike. The files name only ports and leaf pins of the flat
netlist and may be read before or after the clock tree is built. After the
tree, each port delay counts from the register of its clock whose arrival is
nearest the mean arrival of that clock's registers, picked by a procedure that
all three modes source from ``constraints/mean_arrival.tcl``. It never takes a
spare flip-flop, whose clock a metal-only fix may move, or a macro. It keeps
sign-off's own choice unless that is a spare flip-flop, and otherwise ranks
the registers as sign-off's procedure does without the spare flip-flops.
Sign-off judges a port budget against the mean only where the constraints
take the reference from its own procedure, and against the named register's
arrival elsewhere. For
``hclk`` the procedure takes only registers whose clock passes no clock gate. The path is written from the
project root, because every reader of the constraints runs there and the flow
reads copies of them from other folders. A reader that cannot find the procedure stops with an error.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock gates held closed
     - clocks of the domains
   * - ``func_hi``
     - 0
     - 0
     - ``u_core_slow_gate``, ``u_mem_slow_gate``
     - ``clk_core``, ``clk_mem``, ``hclk``
   * - ``func_lo``
     - 0
     - 0
     - ``u_core_fast_gate``, ``u_mem_fast_gate``
     - ``clk_core_d2``, ``clk_mem_d2``, ``hclk``
   * - ``scan_shift``
     - 1
     - 1
     - both slow gates, through ``test_mode``
     - ``scan_clk`` on every register

The pad clocks are defined in every mode, and the test muxes keep the unused
ones away from the registers. ``clk_core_d2`` and ``clk_mem_d2`` are generated
clocks on ``u_clock/u_core_d2_mux/u_cell/X`` and ``u_clock/u_mem_d2_mux/u_cell/X``,
defined in both functional modes because the slow legs' enable synchronizers
also run in ``func_hi``. They start at the mux and not at the divider register,
because the tree builder fails on a clock defined on a register output. Setup
uncertainty is 3% of each period and hold uncertainty 0.05 ns. Cell and net
delays are derated by 5%, early and late. Inputs are driven by
``sg13g2_buf_2``, the clock ports by ``sg13g2_buf_8``, and every output
carries 20 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - ``func_hi``
     - ``func_lo``
   * - ``in_`` data and handshake
     - 3.3 ns, ``clk_core``
     - 6.6 ns, ``clk_core_d2``
   * - ``out_`` data and handshake
     - 3.8 ns, ``clk_core``
     - 7.6 ns, ``clk_core_d2``
   * - ``phy_rdata``
     - 5.0 ns, ``clk_mem``
     - 10.0 ns, ``clk_mem_d2``
   * - other ``phy_`` outputs
     - 4.5 ns, ``clk_mem``
     - 9.0 ns, ``clk_mem_d2``
   * - ``in_clk_en``, ``out_clk_en``
     - 3.3 ns and 3.8 ns, ``clk_core``
     - 3.3 ns and 3.8 ns, ``clk_core``
   * - ``phy_clk_en``
     - 4.5 ns, ``clk_mem``
     - 4.5 ns, ``clk_mem``
   * - ``ahb_`` ports
     - 9.2 ns, ``hclk``
     - 9.2 ns, ``hclk``
   * - ``hresetn``, release 1.1 only
     - 9.2 ns, ``hclk``
     - 9.2 ns, ``hclk``

Minimum delays are 0 ns. In ``scan_shift`` every port but the clocks,
``test_mode`` and ``scan_en`` has 10 ns against ``scan_clk``. The clock
enables are launched on the pad clock and the neighbours sample them at every
pad-clock edge, so they keep the pad-clock budget in ``func_lo``. The north
budgets add up to more than the ``hclk`` period, so no path may run from an
``ahb_`` input to an ``ahb_`` output within one cycle. This is why a GEOMETRY
write takes a wait state and an EDAC read is answered from a register of
``hclk``.

In release 1.1 ``hresetn`` is an input of the north port. Its release is timed
against ``hclk`` with the north budget, as recovery and removal checks at each
register that it releases directly: the two stages of the ``hclk`` reset
synchronizer and the held-transfer registers. Its fall reaches
``ahb_hreadyout`` and ``ahb_hresp`` only through asynchronous clears, and
AHB-Lite gives the assertion no relation to ``hclk``. In release 1.0
``hresetn`` is bounded as the datapath resets are (see Exceptions).

.. list-table:: Exceptions
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - case analysis, ``test_mode`` and ``scan_en`` at 0, ``scan_in`` at 0
     - ``func_hi``, ``func_lo``
     - Scan test is off. The test muxes select the pad clocks, the reset
       synchronizers are in use and the flip-flops take their functional
       input. Shift timing is checked in ``scan_shift``.
   * - case analysis, ``test_mode`` and ``scan_en`` at 1
     - ``scan_shift``
     - The test muxes put ``scan_clk`` on every register, the reset
       synchronizers are bypassed and the SRAMs are disabled.
   * - case analysis, ``GATE`` of the slow-leg clock gates at 0
     - ``func_hi``
     - The domains' copy of RATE selects full rate for the whole mode.
   * - case analysis, ``GATE`` of the fast-leg clock gates at 0
     - ``func_lo``
     - The domains' copy of RATE selects half rate for the whole mode.
   * - false path to ``scan_out``
     - ``func_hi``, ``func_lo``
     - The scan outputs carry no functional data.
   * - 8.0 ns maximum delay without clock latency from ``rst_core_n`` and
       ``rst_mem_n``, and in release 1.0 from ``hresetn`` too, hold not
       checked
     - ``func_hi``, ``func_lo``
     - The resets act asynchronously and are released through synchronizers.
       The register file also samples the datapath resets for status. In
       release 1.1 ``hresetn`` is released synchronously to ``hclk`` and has
       the north input budget in place of this bound and of the hold false
       path.
   * - 8.0 ns maximum delay without clock latency between the core, memory
       and ``hclk`` groups, both directions, hold not checked
     - ``func_hi``, ``func_lo``
     - The groups are asynchronous and every signal between them is
       synchronized or loaded on a synchronized enable. The bound lies below
       the shortest destination period, so a bus loaded on a synchronized
       enable has settled before the enable arrives.

No clock groups and no full false paths between clocks are used, so every
crossing keeps a bound.

Crossings
---------

The SRAMs carry the buffer data between the core and memory domains, and the
hand-off toggles keep the two sides off the same half or slot. No timing path
runs through a macro from one port to the other. The rate-mux leg
synchronizers lie between a pad clock and its own divided clock, which share a
source, so they are timed as ordinary paths and are not crossings.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - reason
   * - ``rst_core_n``, ``rst_mem_n``, ``hresetn``
     - reset synchronizers in each clock that they clear
     - reset
     - asserted asynchronously, released through two stages
   * - ``hresetn``
     - the held-transfer registers
     - other
     - asserted asynchronously; released synchronously to ``hclk`` as
       AHB-Lite gives it, and timed against ``hclk`` with the north input
       budget
   * - ``rst_mem_n``, ``rst_core_n``
     - the other datapath domain's clear synchronizer
     - synchroniser
     - synchronous clear of the other domain's side of every crossing
   * - ``rst_core_n``, ``rst_mem_n``
     - status synchronizers in ``hclk``
     - synchroniser
     - STATUS.CORE_RESET, STATUS.MEM_RESET and the datapath-reset event
   * - ``wb_full_tgl``, ``rb_free_tgl`` (core)
     - hand-off synchronizers in ``ctc_addrgen``
     - synchroniser
     - hand-off toggles, each held until the other side answers
   * - ``wb_free_tgl``, ``rb_full_tgl`` (memory)
     - hand-off synchronizers in ``ctc_ingress`` and ``ctc_egress``
     - synchroniser
     - hand-off toggles, each held until the other side answers
   * - ``ctrl_enable`` (``hclk``, one register)
     - enable synchronizers in ``ctc_ingress`` and ``ctc_addrgen``
     - synchroniser
     - run enable, held at each level until both domains acknowledge it
   * - ``core_enable_ack`` (core), ``enable_seen`` (memory)
     - acknowledge synchronizers in ``ctc_ahb``
     - synchroniser
     - levels that follow the run enable once the domain has seen it, the
       core domain's held high after a clear until its pending start is taken
   * - ``core_run``, ``core_idle``, ``mem_run``, ``mem_idle``, ``init_done``,
       the core slow-leg enable
     - status synchronizers in ``ctc_ahb``
     - synchroniser
     - level status, used only after it has settled
   * - ``line_err_gray``, ``underrun_gray``, ``uncorr_gray``
     - Gray synchronizers in ``ctc_ahb``
     - synchroniser
     - one bit changes per event, so each synchronized value was held
   * - ``edac_req_tgl``, ``edac_ack_tgl``
     - request and acknowledge synchronizers
     - synchroniser
     - EDAC read handshake
   * - ``cfg_*`` (``hclk``)
     - configuration copies in ``ctc_ingress`` and ``ctc_addrgen``
     - qualified
     - loaded between the synchronized rising edge of the run enable and the
       fall of the domain's acknowledge; written only while idle, and reset
       after ``hresetn`` only while ``ctrl_enable`` and both acknowledges are
       low
   * - ``edac_data`` (memory)
     - EDAC capture register in ``ctc_ahb``
     - qualified
     - held from the acknowledge until the next request, loaded only on the
       synchronized acknowledge
   * - the three reset pins
     - every register, through the synchronizer bypass
     - other
     - ``scan_shift`` only, in both releases, where the tester drives the
       resets against ``scan_clk``

Model checking
--------------

The SDRAM protocol and the scheduler pipeline were model-checked with two
Murphi models before the scheduler RTL was written (``make model``, outside CI).
``bank.m`` is the command model: the scheduler's table and timers choose
commands, and a command that a bank state does not expect is an error. It runs
at four banks, burst length 2 and timings of 2 to 5 cycles (46,066 states,
2 s), and again at burst length 8, CAS latency 3 and the reset timing values
(481,427 states, 15 s). ``sched.m`` is the check, arbitration and command
register cycle by cycle, with the bank table and its bypass, the data-bus
timer, refresh, the address generator, ingress and an east port that may stall
for ever, at two banks, two regions of one row, B = 2, G = 1, two segments a
tile, queue depth 3 and burst length 2 (1,808,226 states, about 50 s). Two banks
suffice because reads of one region and writes of the other always meet on a
bank with different rows, and the two banks meet on every shared resource (tRRD,
the data bus, refresh and queue order). Refresh requests and rate changes may
come in any cycle. Both models check command legality (an interrupted burst and
a short tRRD are errors), that no tile is read before all its segments are
written or overwritten before it is read, that the data read is the data
written, the ownership of halves and slots, that every refresh follows its
request within a bound, and that from every reachable state a tile can still
leave the east port. Each model catches fifteen known faults
(``model/run_models.sh mutants``).

The models found five faults in the first text of this section, each now fixed
above: ACTIVATE was not held back by tRFC; a due refresh could take the slot of
a burst's second column command; a stream of writes could postpone refresh for
ever unless a due refresh holds back new bursts; a single earliest-precharge
counter mixing cycles and nanoseconds let PRECHARGE cut a write burst at half
rate; and at a small queue depth the address generator could request a half
again after ingress had taken it back. The address generator therefore
requests each half and slot once per hand-off, with a flag set at its first
request and cleared at its hand-back. A region becomes readable when every
write burst of its frame has reported completion, and is written again only
after every read burst of the frame stored there has, because the scheduler
reorders bursts within a direction. Every table output, the tRRD timer, the
bus timer and the current direction need the bypass, and liveness relies on
ACTIVATE and PRECHARGE trying both queues.

The models leave out the four-edge command pipeline and the read latency (data
moves with the column command), the synchronizer delay of the hand-offs,
resets and the clears, INIT_WAIT and CKE, and geometries with G above 1.
Liveness is shown as "a path to progress exists", which matches the fairness
of pushes that the scheduler's liveness needs.

Each counterexample is a testbench case: tRFC before ACTIVATE, refresh under a
stream of writes with the east port stalled, a refresh request at every phase
of a burst pair, write recovery at half rate with a small T_WR, the bypass with
every timing at its minimum, tRRD at several values, a half requested once
under long row timings, long east back-pressure, and an ACTIVATE from the other
direction after a refresh.

Size
----

The plan was about 31,000 cells with 16 entries per scheduler direction, and 8
to 24 entries are accepted. Synthesis at the slow corner gives:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - area
   * - 8
     - 12,364
     - 224,746 um2
   * - 16
     - 15,943
     - 277,420 um2
   * - 24
     - 19,428
     - 329,552 um2

No depth in the accepted range comes within 15% of 31,000, so QUEUE_DEPTH is
24, the nearest, and the block is smaller than planned. Padding or cutting
function to reach the figure is not done. At the RTL freeze the flat netlist
has 19,536 cells (330,062 um2), and the count by unit, from a synthesis that
keeps the units apart, is (run r06):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``ctc_sched``
     - 12,094
   * - ``ctc_phy_if``
     - 1,461
   * - ``ctc_ahb``
     - 1,379
   * - ``ctc_addrgen``
     - 1,293
   * - ``ctc_egress``
     - 1,065
   * - ``ctc_rbuf``
     - 988
   * - ``ctc_wbuf``
     - 793
   * - ``ctc_ingress``
     - 580
   * - ``ctc_clock``
     - 57
   * - ``ctc_reset``
     - 28
   * - top-level ties and buffers
     - 146

The scheduler is the only unit that grows with the depth, at about 450 cells
per entry in each direction. The plan's estimate assumed more logic per entry
than the registered row-hit flags and shared bypass need.

The locked limits plan 31,000 cells, and sign-off's size check allows up to
1.5 times that, 46,500 synthesized cells (buffers and ties aside).

Floorplan
---------

The outline was derived at the RTL freeze from the synthesized cell area with
scan flip-flops in, the eight SRAMs (8 x 685.49 x 219.77 um, 1.205 mm2) and a
starting utilization of 53%, measured as cells and macros over the core. It is
fixed from then on, whatever a later synthesis gives, and the die area is a
goal of the sign-off (3,081,700 to 3,081,900 um2):

.. list-table:: Outline at the RTL freeze
   :header-rows: 1

   * - quantity
     - value
   * - standard cells at the floorplan, scan flip-flops at their scan twins' size
     - 385,261 um2 (the scan twins add 55,056 um2)
   * - SRAMs
     - 1,205,201 um2
   * - core needed, (385,261 + 1,205,201) / 0.53
     - 3,000,871 um2
   * - core, 324 rows of 5,105 sites
     - 2,450.40 x 1,224.72 um (3,001,042 um2, 53.00%)
   * - die, with 10.08 um and 11.34 um margins for the supply ring and pins
     - 2,470.56 x 1,247.40 um (3.082 mm2)

The aspect ratio is two to one, so that each SRAM column holds its four SRAMs
with the channels between them. ``make check-floorplan`` fails on a core or die
other than this outline and reports the utilization that it gives.

The write-buffer SRAMs stand in a column on the west, the read-buffer SRAMs in
a column on the east, 685.5 um wide each. In each column the SRAMs are stacked
in two pairs. The lower SRAM of a pair is mirrored, so both face their pins into
a shared channel of 90.2 um, which holds the input and capture registers of
both (532 registers in all, kept there by placement regions). The pairs are
60.0 um apart, with a density cap of 30%, because the west and east port nets
cross the columns in that gap (with 29.7 um, global routing overflowed there
by 51 tracks in the trial of r03). Each column leaves 49.1 um at the south
edge and 56.2 um at the north edge. The 878 um between the columns holds the
address generator, the scheduler and the PHY interface, with the PHY pins on
the south edge, the ingress strip on the west edge with the ``in_`` pins at
mid-height, the egress strip on the east edge, and the AHB, clock, reset and
test pins in the middle of the north edge. The interface clock-enable
registers stand beside their pins. The SRAMs block Metal1 to Metal4, so
signals cross them on Metal5 and TopMetal1. Signal routing uses Metal2 to
TopMetal1, clock nets Metal5 to TopMetal1, and Metal1 carries the cells' pins and
rails.

Free row sites take decap cells (``sg13g2_decap_8`` and ``_4``) ahead of plain
fill cells, placed before the detailed route.

The supply grid has Metal1 rails tied to TopMetal1 stripes of 2.2 um at a
75.6 um pitch, which are the block's supply pins, and Metal5 straps of 2 um at
a 20 um pitch across the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``).

These figures are from the floorplan of run r06.

Fill and density
----------------

The block carries its own fill in its GDS (datatype 22) on Activ, Metal1 to
Metal5 and TopMetal1, drawn by ``scripts/fill.py`` from the kit's fill rules
into the merged GDS, and nothing on GatPoly or TopMetal2. Every density rule
of the kit then passes except the TopMetal2 minimum (TM2.c), which the chip's
grid and fill meet over the block.

The fill of a base layer depends only on base-layer shapes and on the
placement. A later fix confined to Metal1 to TopMetal1 and Via1 to TopVia1,
such as one that rewires spare cells, then redraws the metal fill and leaves
every base-layer shape of the release as it was. The placement is the outline
of each instance whose cell draws a base layer: the standard cells, fill and
decap cells included, and the SRAMs. The routed vias become via cells in the
GDS, which draw only metal and cuts, so they are no part of it. The metal fill
may follow the wires.

.. list-table:: What the fill of each layer keeps away from
   :header-rows: 1

   * - layer
     - fill keeps away from
   * - Activ
     - Activ, GatPoly, Cont, NWell, nBuLay, TRANS and the PWell block, and
       the outline of every placed cell and SRAM
   * - GatPoly
     - not filled, the cells' own poly meets its minimum density
   * - Metal1
     - Metal1 wires and pins, TRANS, the SRAMs, and the outlines of the
       logic cells (not fill, decap or via cells)
   * - Metal2 to Metal4
     - wires and pins of their own layer, TRANS and the SRAMs, and the clock
       wires (Fill around the clock nets)
   * - Metal5, TopMetal1
     - wires and pins of their own layer and TRANS, and the clock wires
   * - TopMetal2
     - not filled, left to the chip

The fill script refuses a rule that keeps base-layer fill away from a metal
or via layer, or from instances other than those that draw a base layer.
``make fill-base`` draws the base-layer fill on the merged GDS and on a copy
that lacks every via instance and every second wire of each metal layer and
has a via cell added on the first Activ fill shape. It fails unless the two
fills are equal shape for shape. ``make fill-base-bad`` keeps the Activ fill
away from every instance, via cells included, as release 1.3 did, and must
fail.

Sign-off extracts the database, which holds no fill. ``make fill-extract``
joins the fill of the delivered GDS to the routed database as one grounded
net, the worst case for floating fill, and extracts it with sign-off's rules
and capacitance scaling. The clock-tree check judges the trees on that
extraction as well (Clock tree and insertion budget), and ``make
fill-effect`` compares the worst setup and hold paths with and without the
fill, so that the timing margins are kept to cover it.

Fill around the clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal fill keeps a wider space from the clock nets' wires than from other
wires, and the fill under a clock wire is cleared within a margin, so that the
fill takes at most 40 ps of the tree's stage budget of 1.6 ns (Clock tree and
insertion budget). That is the fill's reserve on the trees. With the fill of
release 1.4, which treated clock wires like any other, the fill added 17.3% to
the clock nets' capacitance and 140 ps to the core tree (run r22).

The clock wires are the metal of the nets that the routed DEF marks
``USE CLOCK``, with the via pads that touch them on the same layer. A pad of a
via stack that has no clock wire on its layer is not a clock wire.
``scripts/clock_wires.py`` writes them from the final DEF and the merged GDS to
``build/layout/clock_wires.gds``, which the fill reads and which is part of
the fill's stamp. The trunks run on Metal5 and TopMetal1, but clock nets also
run on Metal2 to Metal4, mostly in pieces shorter than 50 um, so the rule
covers those layers too.

.. list-table:: Clock wires of release 1.4 (1,396 nets, run r24)
   :header-rows: 1

   * - layer
     - area with the pads
     - wire length
   * - Metal2
     - 4,207 um2
     - 20.6 mm
   * - Metal3
     - 4,951 um2
     - 24.9 mm
   * - Metal4
     - 1,549 um2
     - 7.5 mm
   * - Metal5
     - 12,299 um2
     - 59.3 mm
   * - TopMetal1
     - 51,158 um2
     - 31.7 mm

.. list-table:: Fill around the clock wires
   :header-rows: 1

   * - fill layer
     - space from the clock wires of its layer (from other wires)
     - cleared under the clock wires of the layer above, within
     - cleared over the clock wires of the layer below, within
   * - Metal1
     - no clock wires
     - not cleared
     - not cleared
   * - Metal2
     - 1.0 um (0.6 um)
     - not cleared
     - not cleared
   * - Metal3
     - 1.0 um (0.6 um)
     - 1.0 um of the Metal4 wires
     - not cleared
   * - Metal4
     - 2.0 um (1.0 um)
     - 1.0 um of the Metal5 wires
     - not cleared
   * - Metal5
     - 2.0 um (1.0 um)
     - 1.0 um of the TopMetal1 wires
     - not cleared
   * - TopMetal1
     - 5.0 um (3.0 um)
     - no layer above is filled
     - 1.0 um of the Metal5 wires

The distances are the smallest of the trials of run r24 that keep the fill's
cost on the core tree within the reserve, on release 1.4's database. Each trial
was extracted with its fill as ``make fill-effect`` does. A margin of 1 um
under the clock wires saves more than twice what a clearance of the wires' own
width saves, since much of the coupling to the fill below is fringe. Metal2 is
not cleared under the Metal3 clock wires, because the whole Metal2 fill adds
only 0.9% to the clock capacitance and the clearance takes Metal2's lowest
800 um window to 26.4%, close to the kit's 25%. The Metal1 fill keeps out of
the logic cells and adds nothing measurable, so it is not cleared either.
TopMetal1, which has the most room above its minimum density and no window
rule, is also cleared over the Metal5 clock wires. The trial with 2 um on
Metal2 to Metal5 and 5 um on TopMetal1 but without that clearance cost the core
tree 45 ps, and the rule, with less on Metal2 and Metal3 and with the
clearance, costs 32 ps.

.. list-table:: Trials on release 1.4's database at the slow corner (run r24)
   :header-rows: 1

   * - trial
     - clock capacitance with the fill
     - core tree with the fill
     - ``clk_core_d2`` insertion with the fill
     - lowest density, whole die / 800 um window
   * - no fill (run r22)
     - 17.510 pF in all
     - 1.592 ns
     - 2.969 ns
     -
   * - fill of release 1.4
     - +17.3%
     - 1.732 ns (+140 ps)
     - 3.121 ns (+152 ps)
     - Metal2 39.76% / 28.26%, Metal5 42.03% / 33.83%
   * - Metal1 to Metal5 cleared under the clock wires, no margin
     - +13.8%
     - 1.700 ns (+108 ps)
     - 3.085 ns (+116 ps)
     - Metal2 39.22% / 26.81%
   * - Metal1 to Metal5 cleared under the clock wires, 1 um margin
     - +9.2%
     - 1.654 ns (+62 ps)
     - 3.038 ns (+69 ps)
     - Metal2 39.05% / 26.41%
   * - as above, 2 um on Metal2 to Metal5, 5 um on TopMetal1
     - +6.4%
     - 1.637 ns (+45 ps)
     - 3.017 ns (+48 ps)
     - Metal2 38.36% / **24.81%**
   * - as above, 3 um and 8 um
     - +5.1%
     - 1.630 ns (+38 ps)
     - 3.008 ns (+39 ps)
     - Metal2 37.73% / **23.51%**, Metal5 38.50% / 26.29%
   * - the rule, with Metal4 and Metal5 at their ordinary 1 um
     - +6.5%
     - 1.634 ns (+42 ps)
     - 3.014 ns (+45 ps)
     - Metal2 39.44% / 27.47%, Metal5 40.28% / 31.18%
   * - the rule
     - +5.1%
     - 1.624 ns (+32 ps)
     - 3.004 ns (+35 ps)
     - Metal2 39.44% / 27.47%, Metal5 39.33% / 28.47%

With the rule every layer from Metal1 to Metal5 stays at least 2.4 points
above the kit's 25% in every 800 um window (Metal2, 27.47%) and 4.3 points
above its 35% over the whole die (Metal5, 39.33%), and TopMetal1 is at 32.34%
against its 25%. These densities come from a script that follows the kit's
windows, not from the kit's density deck. The rule does not close DR-12 by
itself, because the tree takes 1.592 ns of its 1.6 ns without the fill.

``scripts/fill.py`` measures the distance from every fill shape to the clock
wires against the rule, as it measures the distance to other wires against the
kit's figures, and refuses a fill that comes closer or lies over a clock wire
that it must clear. ``make fill-clock-bad`` draws the metal fill without its
keep-out around the clock wires and must fail.

Spare cells
-----------

The block carries groups of spare gates and, apart from them, spare scan
flip-flops among the registers of each clock domain, all in its base layers,
so that a logic fix found after the masks are cut can be made on Metal1 to
TopMetal1 and Via1 to TopVia1 alone. Every input of a spare cell is tied, a
spare gate's output is left open, and a fix lifts the inputs that it needs
from their tie and wires the cell in by metal. The spare cells are put in by
the layout flow (``flow/spare_cells.tcl``), not by synthesis, so the
synthesized cell count of Size does not include them, and they are no logic
added to reach a size.

Content of a group
~~~~~~~~~~~~~~~~~~

The synthesized netlist (18,650 cells, run r21) is made of drive-1 gates but
for its buffers: ``inv_1`` (3,285), ``a22oi_1`` (3,392), ``nand2_1`` (1,170),
``o21ai_1`` (1,106), ``xnor2_1`` and ``xor2_1`` (1,079), ``a21oi_1`` (601),
``nor2_1`` (543) and ``buf_2`` (832) lead, with 13 ``mux2_1``. A fix of a
few gates is built from the same kinds, so a group holds the drive-1 cells
below. An ``a22oi`` is two ``a21oi``-type terms and is built from the
group's NAND and AOI cells, so it is not carried. Two inverters are carried,
because a fix often needs a signal and its complement.

.. list-table:: Cells of one group
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - use in a fix
   * - ``sg13g2_inv_1``
     - 2
     - 5.44 each
     - inversion, the commonest gate of the netlist
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 7.26 each
     - two-input logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.07 each
     - 2-1 AND-OR-INVERT and OR-AND-INVERT
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - a select, such as a forced value under a mode bit
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - parity, comparison, inversion under control
   * - ``sg13g2_buf_4``
     - 1
     - 14.52
     - drives the fix's wire across the pitch (below)
   * - ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``
     - 1 each
     - 16.33, 14.52
     - hold on a relaunched path
   * - ``sg13g2_tielo``
     - 3, at most 8 inputs each
     - 7.26 each
     - the ties of the group's 20 inputs

A fix that launches an SRAM input again meets the hold need measured there,
about 0.28 ns at the fast corner (Timing budget of the SRAM paths). One
``dlygate4sd3_1`` gives 0.31 to 0.33 ns at the fast corner with a light load,
where the group's ``buf_4`` gives 0.10 to 0.12 ns, so each group carries the
two delay cells that the hold repair uses. Both stand on the flow's
not-to-be-used list, which keeps them out of synthesis and of every repair
but the hold repair. The spare ones are there on purpose, and the closure
report counts hold cells by the repair's names (``hold<N>``), so no spare
cell is counted as a hold cell.

The inputs are tied low through ``sg13g2_tielo``. No input is tied to a rail
directly, so that a fix can lift any one input by metal alone, and a tie
drives at most 8 inputs, the Liberty's fanout limit. The spare gates, the
ties and the tie nets are marked ``dont_touch``, so that repair neither
sizes, removes nor buffers them.

A group's cells take 37.92 um of row (143.3 um2). They stand in a box three
rows high (11.34 um) and 14.4 um wide, which holds 43.2 um of row, so that
the widest-first packing of the cells into the emptiest row fits with room to
spare. The widest row so packed is 12.96 um.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flop is the design's own scan flip-flop with asynchronous
reset (``sg13g2_sdfrbpq_1``, 63.50 um2). It stands apart from the groups,
among the registers of its own clock domain, and takes a clock net of those
registers, so that the tree builder takes it into a leaf cluster as it takes
any register and balances it with them. The divided clocks count in their
master's domain, as in the crossing analysis, because their own registers
are the clock unit's synchronizers on the legs ahead of the trees. No spare
flip-flop takes the clock of the pad legs ahead of the rate muxes or of the
clock unit's own registers, whose mean arrival the port enables are held to
in ``func_lo``. The stitcher puts it on a chain like any other flip-flop,
with its scan enable on ``scan_en``, so that ``scan_clk`` reaches it in
``scan_shift``. A tied clock would leave it unclocked in ``scan_shift``, cut
its chain there and leave sign-off an unclocked register.

Its data input is tied low through a ``sg13g2_tielo`` and its reset input
high through a ``sg13g2_tiehi``, both of its own and placed beside it, so
that it is never reset and holds 0 after its first clock. The flip-flop
stays free of ``dont_touch``, which would keep it from the tree builder, and
repair may size it. A spare flip-flop whose clock net is behind a clock gate
shares that gate.

Release 1.4 put a flip-flop in each group and joined it to a leaf once the
trees stood. A flip-flop up to the pitch away from its nearest leaf was then
the latest sink of the core tree (run r22), which is why the flip-flops now
stand among their own registers. The clock-tree check fails a spare flip-flop
that moves a figure of its tree (Clock tree and insertion budget).

Naming
~~~~~~

A group's instances and nets start with ``spare_g<NN>_``, where ``NN`` is the
group, and a spare flip-flop's, with its ties, with ``spare_f<NN>_`` (the
flip-flop itself is ``spare_f<NN>_flop_<domain>``). An exception or a
frozen-layout exception can name them all by ``spare_*`` and nothing else.

Pitch
~~~~~

A fix reaches from its logic to a group and back, so at a pitch of P the
added wire is about 2P. At the flow's signal wire estimate (2.07 ohm and
0.173 fF per um), 600 um of wire is 0.104 pF and 1.24 kohm. At the slow
corner the group's ``buf_4`` drives it in 0.34 ns (0.21 ns unloaded) with a
0.18 ns output slew, and the wire's own delay is about 0.065 ns. A drive-1
gate would take 0.59 to 0.84 ns with a slew near 1 ns. A fix of two gates
and the buffer across 600 um thus costs about 0.7 ns at the slow corner. In
``func_hi`` at the slow corner, 128 of the 9,872 setup endpoints of run r21
have less than 0.7 ns of slack, all of them on the core clock's SRAM read
paths, so such a fix closes on the other 99%.

The pitch also sets the area. With the sites chosen as below and, as in
release 1.4, a flip-flop in a group for every domain with a register within
the pitch, a pitch of 200 um takes 65 groups with 107 flip-flops (about
16,600 um2), 250 um takes 44 groups with 77 flip-flops (about 11,500 um2) and
300 um takes 31 groups with 61 flip-flops (about 8,550 um2), on one placement
of run r21. The room under the cell-area bound is about 11,000 um2 (below),
so the pitch is 300 um, the largest that the requirement allows and the only
one of the three that fits. The flip-flops chosen apart (below) take fewer.

Every design cell must lie within the pitch of a complete group, and every
register within the pitch of a spare flip-flop of its own domain. Distances
are Manhattan, from a cell's centre to the centre of a group (the mean of
its cells' centres) or of a flip-flop.

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

The sites are chosen on the globally placed design, after the scan swap and
before the chains are stitched and the trees built (``scripts/spare_sites.py``,
called by the stage). Every cell, every pin and every free row place must lie
within 290 um of a site, 10 um inside the pitch for the legalization that
follows. The free places are included because repair, hold and tree buffers
come later and can stand wherever a row is free. The sites are taken on a
20 um grid clear of the SRAMs and their halos: the hardest place to reach
first, from the site that reaches the most still uncovered, then a site is
dropped wherever a neighbour can move to take over what it alone reached.
Each site then moves to the mean of the cells nearest to it where that keeps
the cover, so the groups sit in the logic. Groups keep 40 um from the clock
unit's region, whose front-end cells a group among them would push apart.

Each group's box takes the nearest place to its site that lies on whole rows
and clear of the SRAMs and the other boxes, and its cells are placed in the
box and marked FIRM before legalization. The legalizer then moves the design
cells out of the box, and no later legalization (trees, hold, repair on the
routed wires) moves the group again. Left to the legalizer among the design's
cells, a group in the dense centre was spread over 127 um (group 27, run
r22), and a placement blockage would have to be made before global placement,
when the sites are not yet known.

On run r22's layout the groups fall by region as below, and the site picker
gives the same 33 sites from the same global placement.

.. list-table:: Groups by region (run r22)
   :header-rows: 1

   * - region
     - groups
   * - centre, between the SRAM columns (address generator, scheduler, PHY
       interface)
     - 10
   * - SRAM channels and pair gaps, west and east
     - 9
   * - ingress strip, west edge
     - 3
   * - egress strip, east edge
     - 3
   * - south edge, under the columns and the PHY pins
     - 3
   * - north edge, AHB, clock unit and test pins
     - 5

Where the spare flip-flops stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flip-flops are chosen for each domain apart, on the same globally placed
design, by a cover of the domain's registers:

- The candidate places lie on a 10 um grid, within 20 um of a register of
  the domain, clear of the SRAMs and their halos and outside the clock unit's
  region.
- A place counts the registers of its domain within 80 um, the tree
  builder's cluster diameter (90 um) less the 10 um pick margin. A place
  that counts fewer than 4 is not used.
- Every register of the domain must lie within 290 um of a flip-flop. Places
  that count 8 or more, a full leaf of the builder, cover first, each time
  the one that reaches the most registers still uncovered, and among equals
  the one that counts the most. Places that count 4 to 7 then cover what is
  left.
- A flip-flop is dropped where the others cover all that it reaches, each
  moves to the place that counts the most and still reaches what it alone
  reaches, and two give way to one where a single place reaches what the two
  alone reach, until none changes.

The count of each domain thus follows from its register clusters: a clock
whose registers are spread over the die takes more flip-flops than one whose
registers stand together. The flip-flop takes the clock net that most of
the registers within 80 um share, among those it may join, or the domain's
widest such net where none is near. The centre's core flip-flop thus stands
beside the clock unit, among the clock unit's and reset unit's core
registers, which it counts but may not join, and takes the core trunk. The
only core registers on the trees in the centre are the reset unit's two
pairs of synchronizers, and repair after the trees moved both by about
75 um, away from a flip-flop that had been put beside them (run r23).

.. list-table:: Spare flip-flops by domain (run r23)
   :header-rows: 1

   * - domain
     - registers
     - flip-flops (release 1.4)
     - register to a flip-flop, at most
     - registers within 60 um of a flip-flop, fewest
     - nearest register, at most
   * - ``clk_mem``
     - 2,860
     - 18 (25)
     - 290.6 um
     - 6
     - 20.6 um
   * - ``clk_core``
     - 660
     - 14 (19)
     - 289.0 um
     - 6
     - 26.6 um
   * - ``hclk``
     - 286
     - 2 (3)
     - 294.5 um
     - 38
     - 5.2 um

With the 90 um cluster diameter of release 1.6 (Clock tree), the layout of
run r29 has 34 flip-flops: 17 of ``clk_mem`` (2,865 registers, each at most
289.4 um from one), 15 of ``clk_core`` (661 registers, 288.6 um) and 2 of
``hclk`` (290 registers, 287.6 um). Each has at least 6 registers of its
domain within 90 um, and its nearest within 30.4 um. The flip-flops are
held in place from detailed placement on, because the clock-tree stage
re-places the clock unit's cells and legalizes the cells around them.

Size
~~~~

Sign-off counts the cell area of the design's cells and the spare cells
together, without fill, decap and taps, and the specification's bound of
458,816 um2 (Power) holds on that total. The design's own cells took
447,879 um2 in release 1.3, which leaves about 10,900 um2, and the spare cells
must be at least 1% of the standard-cell area, about 4,560 um2. The design's
own area moved by up to 3,400 um2 between the trial layouts of run r21, so the
spare cells are kept well under the room. Release 1.4 held 33 groups of 539
cells, 7,940 um2 or 1.75% of the cell area, beside 446,043 um2 of the
design's own cells, 453,983 um2 in all (run r22). With the flip-flops apart,
33 groups and 34 flip-flops take 564 cells and 7,383 um2, 1.63% of the cell
area, beside 445,027 um2 of the design's own cells, 452,410 um2 in all
(run r23).

Sign-off takes the spare cells with one entry of its own: a spare flip-flop
can end a scan chain, and its drive of the scan output is listed as a
crossing of the functional modes by a ``[[crossing]]`` entry that names
``spare_*`` alone, with the reason of the design's own last flip-flops. The
structure, equivalence and RTL checks needed no entry: open outputs are no
constant or unread nets, and the equivalence compares with ``scan_en`` at 0,
where a spare flip-flop drives nothing.

Spare-cell check
~~~~~~~~~~~~~~~~

``make spare-check`` reads the routed database and reports the groups, the
count and area of each kind, the spare share of the standard-cell area, the
extent of each group, the largest distance from a design cell to a complete
group and from each domain's registers to a spare flip-flop of that domain,
and for each flip-flop the distance to the nearest register of its domain
and the count of its domain's registers within the tree builder's cluster
diameter (90 um). It checks the ties,
the open outputs and the chains of the spare cells, and fails on:

- a design cell beyond the pitch of a complete group, or a register beyond
  the pitch of a spare flip-flop of its domain;
- a group whose cells spread past the box of 14.4 x 11.34 um;
- a spare flip-flop with fewer than 4 registers of its domain within the
  cluster diameter, or one that stands in a group;
- a spare share below 1%, or a cell area of 458,816 um2 or more.

It writes the spare-cell table of the hand-off (``doc/spare_cells.csv``),
which gives each flip-flop's clock net, nearest register and count beside
the kind, group and place of every spare cell. ``make spare-check-bad`` runs
the check on three bad databases, each of which must fail on its own
measure: the group that alone reaches the most design cells taken out (the
distance to a group), one cell of the first group moved 200 um (the box), and
the first spare flip-flop moved into the middle of an SRAM (the registers
within the cluster diameter).

Power
-----

The requirements give ``func_lo`` half the data rate and half the power
budget of ``func_hi``. This is read as two budgets, each a fixed number in
milliwatts. ``func_hi`` may take at most B, the power of release 1.1 in
``func_hi`` over the full-rate frames, and ``func_lo`` at most B/2 over the
half-rate frames. A ratio of the two figures of one database can't serve as
the target, because part of the power does not follow the rate: ``hclk`` runs
at 60 MHz in both modes, the pad clocks toggle ahead of the dividers and rate
muxes, refresh follows time, and leakage is constant. Such a ratio could only
be met by spending more power in ``func_hi``.

Power is measured by sign-off's power check at the typical corner, with the
extracted parasitics of the routed database and the activity of the
``workload`` run on the routed netlist. The check gives one figure for each
configuration, so ``signoff/uvite_ctc.toml`` (``func_hi``) and
``signoff/uvite_ctc_lo.toml`` (``func_lo``) share every other setting in
``signoff/uvite_ctc.common.toml`` and differ only in the mode, the window and
the ``power_mw`` goal.

The windows are those over which the bench measures throughput. At full rate
it counts from the end of frame 0 on the west port to the end of frame 3, and
at half rate, after the drain and the rate switch, from the end of frame 5 to
the end of frame 8. On the routed netlist of release 1.1 these frames end at
35,208 and 151,417 ns, and at 322,781 and 555,683 ns (run r16), so the
configurations count from 36,000 to 151,000 ns and from 323,000 to
555,000 ns. ``scripts/power_windows.py`` runs sign-off's activity run again
with ``+progress`` after each sign-off, and fails if a window reaches outside
its frames, covers less than 90% of them, or spans a stop of the datapath.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - ``func_hi`` power, full-rate window
     - at most 33.865 mW (B)
     - release 1.1 in ``func_hi`` on the same window (run r16)
   * - ``func_lo`` power, half-rate window
     - at most 16.932 mW (B/2)
     - the requirements, Clocks
   * - hold cells
     - at most 974
     - release 1.1 has 1,319, of which 1,036 stand on SRAM inputs; the
       repair's extra 0.4 ns of hold on the SRAM clock pins is about one of
       the three delay cells on each such path, so 1,319 - 1,036 / 3
   * - cell area
     - below 458,816 um2
     - release 1.1

Register banks that load on some cycles only are clocked through a clock
gate whose enable is their load condition, with ``scan_en`` as its test
enable: the write-buffer and read-buffer write registers (per half and per
slot) and their capture registers (one cycle after a read of their pair or
macro), the egress FIFO entries, the PHY's read word, and the register file's
underrun and line-error counters. Synchronizer stages and the EDAC capture
register, a crossing destination, are not gated. The SRAM ports' read and
write enables follow the write select whatever the port enable, because the
power check would count accesses at the square of their rate if they were
derived from it.

In release 1.1, 1.245 mW of ``func_lo``'s 17.710 mW does not follow the rate
(r16): 0.533 mW in 119 clock-tree cells of ``hclk`` and of the pad clocks,
0.605 mW in 204 registers of the ``hclk`` domain and the clock unit, and
0.082 mW of leakage. ``func_lo`` therefore lies above B/2 by 0.78 mW, about
half of that part plus the switching of registers that are clocked while they
hold their value.

Release 1.1 ECO
---------------

Release 1.1 is made by an ECO on the routed database of release 1.0, so that
the rest of the block keeps its placement, clock tree and timing. Its sources
are release 1.0's with the patches of ``eco/`` in its design commit 13e3582
(the RTL of ``ctc_ahb`` and ``uvite_ctc``, the testbench, and the constraints
of ``func_hi`` and ``func_lo``), which the present sources hold, and the
patched RTL synthesized by release 1.0's script is the
reference that the ECO netlist must equal. The ECO keeps the ports, the pins
and their order, the outline, the place of every start cell and the clock
tree, and lists the cells that it removes and the registers that it adds to
the tree. It is signed off with its own configuration, which has the same
locked limits and modes as release 1.0.

The change of the netlist sets the ceilings on what the ECO may alter. The
comparison of the patched netlist with release 1.0's routed one finds 24
changed register inputs and output ports: the data inputs of ``data_phase``,
``data_write``, ``data_index``, ``data_fault``, ``edac_pending`` and
``edac_req_tgl``, ``ahb_hreadyout``, and the data and reset inputs of the
seven new registers. Their fan-in cones hold 89 cells besides the 7 registers,
and the 32 cells of release 1.0 that fed only the replaced cones are left
without a load.

.. list-table::
   :header-rows: 1

   * - figure
     - ceiling
     - derivation
   * - cells added
     - 120
     - 96 cells of the patched cones and registers, and one buffer or delay
       cell for each of the 24 changed endpoints, for fanout or hold
   * - cells removed
     - 32
     - the cells that the patched cones leave without a load, and no other
   * - cells resized, cells moved
     - 0
     - no start cell changes or moves; new cells take the sites of fill and
       decap cells
   * - nets rerouted
     - 240
     - 158 nets whose pins the edit changes, and half as many again for the
       delay cells of hold repair and for neighbours that the detailed router
       rips up to clear its spacing rules around new pins

The new registers are the scan twins of the synthesized cells and join the
end of chain 7. Hold repair in the ECO adds delay cells only on the paths that
the ECO changed, or where hold is missed, so release 1.0's margins elsewhere
stay as they were.
