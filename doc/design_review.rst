Uvite-CTC design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan followed, also by
reading alone, and its cases are listed as R2-1 to R2-6. Each finding below
gives the failing case, its severity, the fix, and the test or run that covers
it. Bench runs are named by their ``+test`` value. For findings that only a
layout can show, the last column names the script or sign-off check of the
first full pass. The Murphi models found five more faults in the first text of
the scheduler rules (tRFC before ACTIVATE, a refresh in a burst pair, refresh
starved by writes, a mixed-unit precharge counter, a half requested twice);
they are listed as M-1 to M-5.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A READ one cycle after another READ to an open row passes every bank
       counter but cuts the first burst after one word. A WRITE after a READ
       collides with the returning data, and a precharge between a burst's two
       column commands truncates it. Bus occupancy is about 80%, not 60%.
     - Data-bus timer (column commands eight cycles apart, T_RTW, T_WTR) and a
       per-bank earliest precharge, also before refresh. The scheduler keeps
       its direction while it has ready entries.
     - Murphi bank model (interrupted burst is an error); bench SDRAM model
       flags an interrupted burst and a split burst pair in every run;
       ``model_cases`` (refresh at every phase of a burst pair); ``workload``
       throughput figures;
       sign-off fault ``tests/faults/dr-1_read_bus_timer.patch``, caught by the
       bench, ``workload``
   * - DR-2
     - high
     - A WRITE registered at edge C leaves at C+1, but its first word needs the
       SRAM read, capture and encode, so words 0 and 1 are stale.
     - ``ctc_phy_if`` delays every command by the four edges of the write-data
       pipeline, and read latency counts from the delayed command.
     - bench SDRAM model checks that each write word arrives with its command;
       ``exit`` and ``workload`` bit-exact frames;
       sign-off fault ``tests/faults/dr-2_command_delay.patch``, caught by the
       bench, ``workload``
   * - DR-3
     - high
     - With the east port stalled for more than a frame time, writes continue
       and frame N+1 overwrites unread tiles of frame N-1.
     - A frame starts in a region only after the frame stored there has been
       read completely. Until then the write buffer fills and ``in_tready``
       falls.
     - Murphi scheduler model (no tile overwritten before it is read);
       ``review`` (long east back-pressure, every tile bit-exact);
       ``model_cases`` (east port withheld for five frame times); the bench
       SDRAM model's region-order check in every run;
       sign-off fault ``tests/faults/dr-3_region_overwrite.patch``, caught by the
       bench, ``workload``
   * - DR-4
     - medium
     - With tile index ``gR/32 + r`` and row = index div 4, a 64 x 64 frame
       puts two tiles in bank 1, row 0.
     - Row ``4096 f + g x ceil(B/4) + floor(r/4)``, unique because ``r mod 4``
       follows from bank and ``g``. GEOMETRY refuses ``G x ceil(B/4)`` above
       4096.
     - reference model uniqueness check over the legal geometries; ``review``
       with ``B mod 4`` equal to 1, 2 and 3
   * - DR-5
     - low
     - Slow-corner hold on SRAM data inputs is 1.0 to 1.2 ns, so one delay cell
       per pin is not enough.
     - Two delay cells per active pin budgeted (about 900 cells).
     - sign-off slack check, hold at both corners in every mode (r07: the SRAM
       inputs hold with 908 ``sg13g2_dlygate4sd3_1`` and 421 other hold
       cells; the one miss of r07 was a scan path, mended by b0f4f03).
       ``make closure-report`` (r10): 1,319 hold cells, 1,036 ahead of SRAM
       inputs with three or more per pin, 283 on ports, crossings and scan
   * - DR-6
     - high
     - ``rst_mem_n`` pulses between a half's toggle and its sampling; the half
       is never drained and later overwritten, with no flag.
     - Either datapath reset empties both sides of every core-memory crossing
       (the other side through a synchronous clear), and the ports stay closed
       until both domains are out of reset.
     - ``reset_alone``, ``reset_handoff`` (each reset in each cycle around a
       hand-off), ``reset_all``;
       sign-off fault ``tests/faults/dr-6_handoff_not_cleared.patch``, caught by the
       bench, ``reset_alone``
   * - DR-7
     - high
     - Full-rate timing values give a 15.6 us refresh at half rate; half-rate
       values give a 10 ns tRCD after switching back.
     - Timing registers count full-rate cycles; at half rate the timers step by
       two.
     - bench SDRAM model checks tRCD, tRP, tRAS, tRC, tRRD, tWR and the refresh
       interval in nanoseconds; ``workload`` and ``exit`` switch rate with
       traffic;
       sign-off fault ``tests/faults/dr-7_timers_one_step.patch``, caught by the
       bench, ``workload``
   * - DR-8
     - high
     - In ``scan_shift`` the divided leg carries ``scan_clk``/2 or chain data,
       and a select forced before the synchronizers can stop a domain clock.
     - The divided leg carries the test clock in ``test_mode``; the mux enables
       are forced after their synchronizers.
     - clock bench (``test_mode`` puts ``scan_clk`` on every clock); ``make
       scan-shift`` on the routed netlist with the functional clocks held
       (every chain at its length, r07) and its bad input with the divided
       leg's select tied low; sign-off ``scan_shift`` timing (r07);
       sign-off fault ``tests/faults/dr-8_divided_leg_select.patch``, caught by the
       ``make clock-bench``
   * - DR-9
     - medium
     - Software clears the enable and writes geometry 33 ns later, before the
       memory domain has stopped.
     - Configuration writes are accepted only while STATUS.IDLE is high; any
       other gets ERROR. The domains work from their own copies.
     - ``regs``, ``review`` (configuration write while running gets ERROR and
       changes nothing)
   * - DR-10
     - medium
     - The ``*_clk_en`` registers on the pad clock ahead of the rate mux sit
       about 1.6 to 2.25 ns earlier than the port registers.
     - Each ``*_clk_en`` register sits beside its pin on a pad-clock branch
       of its own. Since release 1.5 the branch is tapped so that the
       register lies within 0.4 ns of the mean of every register of its
       clock in every mode (SC-1).
     - ``make clock-tree`` in each mode at both corners (r08: 0.124 ns or less
       ahead of the mean leaf arrival in ``func_hi`` and ``scan_shift``; in
       ``func_lo`` 0.57 ns ahead of the divided leaves, reported; since
       release 1.5 judged in every mode against the mean of the clock's
       registers), and sign-off's port skew in every mode (``clocks``, r07
       and r08, release run of 1.5)
   * - DR-11
     - medium
     - In ``scan_shift`` the short ``hclk`` tree and the long core and memory
       trees share ``scan_clk``: 1.1 to 2.1 ns of skew.
     - One insertion target for the three trees.
     - ``make clock-tree``: the trees are built in ``scan_shift``; skew 0.375
       ns, spread of the three trees' means 0.206 ns slow, 0.105 ns fast (r08)
   * - DR-12
     - medium
     - The farthest sink in ``func_lo`` at the slow corner sees 2.4 to 3.2 ns of
       insertion against 3.0 ns.
     - Clock unit under the clock pins, dividers and fast-leg gates without
       tree buffers, trunk on Metal5 and TopMetal1. The first stage budget
       (1.2, 0.9, 0.8 ns) assumed a four-cell front end; the built divided leg
       has five cells, so the budget is re-derived in the specification
       (Clock tree and insertion budget) as 1.4 ns front end and 1.6 ns tree.
     - ``make clock-tree`` with sign-off's capacitance scaling (r10): 2.741 ns
       worst (``clk_mem_d2``, ``func_lo``, slow; 3.045 ns on r08's layout
       measured alike), front end 1.318 ns, tree 1.441 ns; 2.862 ns and
       1.554 ns with the fill extracted as grounded metal (``make
       fill-effect``)
   * - DR-13
     - low
     - Treating the TopMetal2 crossings as ideal sources leaves no share of the
       IR limit for the chip grid.
     - No change: the block has 3% per rail and is one level. The integration
       notes state the feed assumption.
     - IR drop in sign-off, which feeds each rail over its whole TopMetal1
       pins, so the drop along a stripe between the chip's crossings is left
       to the chip's budget (Uvite-CTC integration notes, section Supply; 0.050% in r10)
   * - R2-1
     - high
     - After a refresh the write queue holds bursts for banks 0 to 3; two
       ACTIVATEs to different banks pass every per-bank check one cycle apart,
       10 ns against a tRRD of 14 to 20 ns.
     - A tRRD register (TIMING0.T_RRD) and one timer shared by all banks that
       holds back ACTIVATE, stepping by two at half rate. The SDRAM and Murphi
       models check it.
     - bench SDRAM model tRRD check in every run; ``cases_1``;
       ``model_cases`` (tRRD of 2, 3 and 15 cycles); Murphi bank and scheduler
       models;
       sign-off fault ``tests/faults/r2-1_no_trrd.patch``, caught by the
       bench, ``workload``
   * - R2-2
     - high
     - ``rst_core_n`` clears the queues asynchronously near a memory clock edge,
       and the live command register captures a mixture of two commands (000,
       LOAD MODE REGISTER), which changes the SDRAM's mode for good.
     - The other domain's reset arrives as a synchronous clear, asserted and
       released through a synchronizer, which also holds back new commands.
       The command path and its pipeline are under ``rst_mem_n`` alone.
     - ``reset_alone``, ``reset_handoff`` and ``cases_1``, with the SDRAM model
       checking every command and the mode register;
       sign-off fault ``tests/faults/r2-2_core_reset_commands.patch``, caught by the
       bench, ``reset_alone``
   * - R2-3
     - high
     - ``hresetn`` alone during a half-rate frame clears geometry, read latency,
       timing and rate under a running datapath. A permitted idle write can
       change tREFI under a running refresh.
     - Each domain takes its own copy of the configuration at start and keeps
       it outside the ``hclk`` reset. ``hresetn`` clears ENABLE, which stops
       the datapath at a frame boundary.
     - ``cases_1`` (``hresetn`` during a half-rate frame; the frame completes
       bit-exactly at the same rate);
       sign-off fault ``tests/faults/r2-3_config_follows_registers.patch``, caught by the
       bench, ``reset_alone``
   * - R2-4
     - medium
     - With a frame fully written and the east port paused, both domains stop
       with every queue empty, idle is reported, and a GEOMETRY write is
       accepted while a frame is still stored in SDRAM.
     - STATUS.IDLE needs every stored frame sent out and every buffer and queue
       empty. Stopping accepts no new frame while stored frames drain.
     - ``cases_2`` (IDLE stays low and GEOMETRY gets ERROR until the last tile
       has left)
   * - R2-5
     - medium
     - ``rst_mem_n`` alone after 22 segments of a pulse: ingress keeps its
       framing, the enable stays set, and later frames mix two real frames.
     - Either datapath reset clears ingress and egress framing and CTRL.ENABLE,
       and the range compressor restarts at pulse 0 after software enables the
       block again.
     - ``reset_alone``, ``cases_2``
   * - R2-6
     - medium
     - ``out_block_ready`` high while tile A still streams invites a strobe for
       tile B that cannot be served within six cycles.
     - ``out_block_ready`` rises only when the previous tile's last sample has
       been accepted and the next tile's first sample is in the output
       register. It falls on an accepted strobe. A strobe without it is
       ignored and counted.
     - ``cases_2``, ``workload`` (worst strobe-to-first-sample latency)
   * - M-1
     - high
     - PRECHARGE ALL, AUTO REFRESH, then ACTIVATE in the next cycle: tRFC is
       not applied before ACTIVATE.
     - AUTO REFRESH loads a tRFC counter that holds back ACTIVATE and the next
       AUTO REFRESH.
     - both Murphi models; ``model_cases`` (T_RFC 63 at both rates);
       sign-off fault ``tests/faults/m-1_no_trfc.patch``, caught by the
       bench, ``workload``
   * - M-2
     - high
     - A due refresh takes the slot of a burst's second column command and
       splits the burst pair.
     - PRECHARGE ALL waits while a burst has issued only its first column
       command.
     - both Murphi models; ``model_cases`` (T_REFI of 17, 19, 23 and 29 at
       both rates); the bench's burst-pair check in every run;
       sign-off fault ``tests/faults/m-2_refresh_splits_pair.patch``, caught by the
       bench, ``workload``
   * - M-3
     - high
     - A stream of writes keeps each bank's earliest precharge ahead of the
       next burst slot, so refresh waits for ever.
     - A due refresh holds back new bursts; each refresh follows its request
       within the bound W of the interface.
     - both Murphi models; ``model_cases`` (write stream with the east port
       withheld, T_WR and T_RP of 15);
       sign-off fault ``tests/faults/m-3_refresh_starved.patch``, caught by the
       bench, ``workload``
   * - M-4
     - high
     - One earliest-precharge counter of 7 + T_WR stepping by two at half rate
       lets PRECHARGE cut a write burst after five cycles.
     - Two counts: the rest of the burst in domain cycles, then T_WR in
       full-rate cycles.
     - Murphi bank model; ``model_cases`` (half rate, T_WR 2 and 15);
       sign-off fault ``tests/faults/m-4_write_rest_ns_rate.patch``, caught by the
       bench, ``workload``
   * - M-5
     - medium
     - At a small queue depth the address generator requests a half again
       after ingress has taken it back.
     - Each half and slot is requested once per hand-off, with a flag from its
       first request to its hand-back.
     - Murphi scheduler model; ``model_cases`` (long row timings, each column
       written once per frame)

Release 1.1 change
------------------

Release 1.1 keeps ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY while
``hresetn`` is low, holds a transfer taken before the register file takes
transfers, and times the release of ``hresetn`` against ``hclk``. The change
was reviewed as the plan was, by working concrete cases through the patched
RTL. They were read against the reset rules of AHB-Lite (AMBA 3 AHB-Lite
Protocol Specification, chapter Clock and reset, section Reset), by which
HRESETn is asserted asynchronously, released synchronously after a rising
edge of HCLK, and every slave drives HREADYOUT high during reset, and against
the reset rules of the Uvite-CTC specification (sections Resets, Constraints
and Crossings). Each row gives a failing case of release 1.0, of a simpler fix
or of the change itself. Edges are counted from the ``hclk`` edge after which
``hresetn`` rises, as in the Uvite-CTC interface document (Resets). The bench
run ``bus_reset`` holds the cases of the change; sign-off runs it as a bench
of its own beside release 1.0's twelve runs, since a bench has twelve runs at
most. The checks of the outputs during reset and of the wait states after it
act in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - high
     - Release 1.0 holds ``ahb_hreadyout`` low from the fall of ``hresetn``
       until the third ``hclk`` edge after the release, when the register
       file is ready to take transfers. An interconnect that returns the block's HREADYOUT during
       reset, or a master that leaves reset before the block, stalls the
       bus.
     - ``ahb_hreadyout`` no longer depends on ``bus_ready``. It is low only
       while a transfer is held or in a wait state of the register file, and
       ``hresetn`` clears every term, so it is high and ``ahb_hresp`` OKAY
       from the moment ``hresetn`` falls.
     - the bench's check of ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY
       1 ps after every fall of ``hresetn``, then at every ``hclk`` edge and
       every change of either output until it rises, in every run;
       ``bus_reset`` (``hresetn`` falling in the transfers of ECO-5); the RTL
       assertion on both outputs while
       ``hresetn`` is low;
       sign-off fault ``tests/faults/eco-1_ready_low_in_reset.patch``, caught by
       the bench, ``regs``
   * - ECO-2
     - high
     - The simple fix, ``ahb_hreadyout`` high during reset and from the
       release with nothing held, takes address phases at edges 1 to 3 while
       the register file ignores the bus. The transfer is dropped with no
       wait state: a write has no effect, and a read is answered OKAY with the
       ID register, which the reset data index selects.
     - The transfer is held in ``held_valid``, ``held_write``, ``held_index``
       and ``held_fault``, with ``ahb_hreadyout`` low while it is held, and
       passed to the register file in the first cycle with ``bus_ready``
       high (edge 4), as if the master had started it then.
     - ``bus_reset`` (reads of IRQ_ENABLE, GEOMETRY, RATE, STATUS and EDAC,
       writes of IRQ_ENABLE, GEOMETRY and RATE, a read of an unmapped address
       and an IDLE, each with its address phase at edge 1, 2, 3 and 4, checked
       for that edge, the response, the data or write effect and the wait
       states); the bench master's wait-state check in every run, which
       allows at most the held wait states of the interface document's
       table; the RTL assertion that a transfer taken before ``bus_ready`` is
       held, which is disabled while ``ahb_rst_n`` is low and so checks only
       edge 3;
       sign-off fault ``tests/faults/eco-2_first_transfer_dropped.patch``,
       caught by the bench, ``bus_reset``, ``regs`` and ``reset_alone``
   * - ECO-3
     - high
     - Held registers released through the ``hclk`` synchronizer are still in
       reset at edges 1 and 2 and drop the transfers taken there. Registers
       cleared by ``hresetn`` directly need a synchronous release, but
       release 1.0 bounds ``hresetn`` as an asynchronous input (8.0 ns
       maximum delay, no hold check) and lists it as a reset crossing. With a
       release inside their recovery or removal window, a transfer taken at
       that edge can be missed or partly captured, so it is dropped or
       carried out on the wrong register.
     - The held registers are cleared by ``hresetn`` directly, and the
       synchronous release is stated in the specification, the interface
       document and the integration notes (Resets). In ``func_hi`` and
       ``func_lo`` ``hresetn`` has the north input budget (9.2 ns maximum,
       0 ns minimum against ``hclk``) in place of the 8.0 ns bound and the
       hold false path, so its release gets recovery and removal checks. It
       leaves the functional modes' reset-crossing entry, and the
       ``scan_shift`` entry of the three reset pins stays. The register file
       is still released through its synchronizer.
     - sign-off timing, recovery and removal slack in ``func_hi`` and
       ``func_lo`` (check slack); sign-off crossings; the bench releases
       ``hresetn`` 1 ns after an ``hclk`` edge in every run
   * - ECO-4
     - medium
     - An EDAC read or a configuration write in the first cycles, with a fix
       that passes the held transfer on once ``ahb_rst_n`` rises (edge 3):
       a RATE or TIMING write then has its data phase before the idle
       synchronizers have filled and gets ERROR. With a fix that holds the
       transfer but leaves the EDAC request decoded from the bus address
       phase, as release 1.0 does, a read taken at edge 1 or 2 sends its
       request while the handshake registers are in reset. The memory domain
       captures and clears its counters, and the read is answered 0 at once
       with STATUS.EDAC_STALE set.
     - The held transfer is passed on at edge 4, where release 1.0 takes its
       first transfer. The EDAC request and every data-phase decode come
       from the transfer taken there, so the status and acknowledge
       synchronizers have filled as in release 1.0. A GEOMETRY write's data
       is held by the master through the wait states and checked in the data
       phase after edge 4.
     - ``bus_reset`` (reads of EDAC and STATUS, with STATUS read again after
       the EDAC read, and writes of GEOMETRY and RATE read back, each at edges
       1 to 4)
   * - ECO-5
     - medium
     - ``hresetn`` falls in a transfer: in its address phase, its data phase,
       a wait state of a GEOMETRY write or an EDAC read, either cycle of an
       ERROR response or the wait of a held transfer. Held registers with a synchronous clear would keep
       ``ahb_hreadyout`` low after the fall until the next ``hclk`` edge. An
       EDAC read cut after its request has left loses the counts that the
       memory domain captured for it.
     - The held registers and the register file are cleared asynchronously,
       so the outputs are high and OKAY at once and nothing held survives the
       reset. The transfer is abandoned, as AHB-Lite has it. The lost EDAC
       counts are the behaviour of release 1.0 and are stated in the
       interface document (Resets). A held EDAC read cut before edge 4 has
       sent no request.
     - ``bus_reset`` (a cut in each of these places, the held wait being
       that of a write started in the first cycle after an earlier pulse,
       each followed by reads of the reset values); the every-run check of
       ECO-1
   * - ECO-6
     - low
     - An IDLE whose address phase is taken at edges 1 to 4, or one on the
       bus during the held wait. A fix that holds on ``ahb_hsel`` alone, or
       that keeps ``ahb_hreadyout`` low until ``bus_ready`` whenever the
       block is selected, gives an IDLE wait states.
     - Only an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and
       ``ahb_hready`` high is held. During the held wait ``ahb_hready`` is
       low, so no address phase is taken.
     - ``bus_reset`` (an IDLE with write data at edges 1 to 4, IRQ_ENABLE
       unchanged); the bench's check at every ``hclk`` edge outside the data
       phase of a NONSEQ or SEQ transfer that the outputs give a zero-wait
       OKAY, in every run; the RTL assertion against ``ahb_hreadyout`` low
       outside a data phase. The bench's master leaves an idle cycle between
       transfers, so no bench case puts the next transfer on the bus, IDLE or
       NONSEQ, during a held wait.
   * - ECO-7
     - low
     - ``hresetn`` alone at its minimum length while the datapath runs and
       the north port carries back-to-back reads.
     - No failing case found. ``hresetn`` reaches only the ``hclk`` reset
       synchronizer and the held registers, so the datapath stops at the
       frame boundary with its configuration copies as in release 1.0
       (R2-3), and the EDAC request and the status of the memory reset behave
       as before.
     - ``bus_reset`` (``hresetn`` of 50 ns in mid-frame: one read cut, the
       first read after it taken at edge 1 with the reset value, the frame
       completed and the next frames bit-exact); ``cases_1`` and
       ``reset_alone`` as for R2-3
   * - ECO-8
     - low
     - Four-state start: before the first fall of ``hresetn`` the held
       registers, and ``ahb_hreadyout`` with them, are unknown in a
       four-state simulation, and a reset that is low from time zero without
       a falling edge clears them only at the first ``hclk`` edge.
     - No change. AHB-Lite asks for HREADYOUT high only during reset, and
       the silicon clears the registers on the level of ``hresetn``. The
       bench runs the clocks before the resets fall, so every reset net sees
       a falling edge, and the check of ECO-1 starts at the first fall.
     - four-state runs of the patched bench (``regs``, ``exit``,
       ``reset_all``, ``reset_all`` from five random start states, and
       ``bus_reset``); sign-off's gate simulation from random starts and from
       all ones
   * - ECO-9
     - medium
     - A master that is out of reset while the block's ``hresetn`` is still
       low addresses the block. In release 1.1 the transfer gets a zero-wait
       OKAY and is not carried out, where release 1.0 stalled it.
     - None in the block, because AHB-Lite has masters drive IDLE during
       reset. The interface document and the integration notes (Resets)
       state that no master may address the block during its reset.
     - ``bus_reset`` (a write addressed to the block while ``hresetn`` is
       low, as a master outside that reset would drive it, gets a zero-wait
       OKAY and leaves the register unchanged)
   * - ECO-10
     - medium
     - The held registers are added by an ECO on the routed database of
       release 1.0, whose chains are stitched. Left off a chain, scan could
       neither load nor observe them, and the scan checks fail on a register
       without a scan input.
     - The ECO gives them the scan twin of their cell and stitches them onto
       the end of chain 7, which ends on an ``hclk`` register, so no lockup
       latch is needed. Chain 7 then holds 482 flip-flops against 474 in the
       others, within the 10% balance.
     - ``make eco-scan-shift`` (a shift through every chain of the ECO's
       routed netlist at its listed length); ``make eco-check-floorplan``
       (chains traced link by link in the ECO's routed DEF), both at commit
       13e3582; from release 1.2 the sources hold the registers and
       ``make scan-shift`` and ``make check-floorplan`` cover them
Release 1.2 plan
----------------

Release 1.2 is a new layout of release 1.1's design with power measured and
budgeted per mode and the hold repair at the SRAM inputs planned instead of
padded. The plan was reviewed before the work, by recomputing its budgets and
working its checks through the sign-off configuration and the lock. Rows RTL-n
below the plan rows hold the review of the RTL change of this release.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P-1
     - high
     - A target of ``func_lo`` power at most half of ``func_hi`` power on the
       same database cannot be met. Release 1.1 has 1.245 mW in ``func_lo``
       that does not follow the rate (``hclk``, the pad clocks ahead of the
       dividers, leakage), so the ratio is 0.523 (17.710 against 33.865 mW),
       and every saving in logic that follows the rate lowers both figures
       alike. The ratio could only be met by spending more in ``func_hi``.
     - Two fixed budgets: ``func_hi`` at most B, release 1.1's ``func_hi``
       figure on the full-rate frames (33.865 mW), and ``func_lo`` at most
       B/2 (16.932 mW) on the half-rate frames (specification, Power).
     - the ``power_mw`` goals of ``signoff/uvite_ctc.toml`` and
       ``signoff/uvite_ctc_lo.toml``; run r16 (baseline)
   * - P-2
     - high
     - Sign-off gives one power figure per configuration, in one mode over
       one window. Two ``power_mw`` goals in one configuration would both be
       held to that one figure, so a per-mode budget can't be judged there.
     - A second configuration, equal to the main one but for ``[power]`` and
       its goal; the shared settings stand in
       ``signoff/uvite_ctc.common.toml``, and ``make signoff`` runs both in
       full, each of which must end SIGNOFF PASS.
     - ``scripts/signoff.sh``; the release run of 1.2
   * - P-3
     - medium
     - A lock on the whole of ``tb/`` would hold the exit harness's
       reference registers, the scan bench's cell names and the bench file
       list, which name netlist cells and RTL files that a new layout or an
       RTL change moves. Release 1.2's own layout would then fail the lock.
     - The lock holds the seven files of the bench and the three that the
       top includes; ``tb/exit/``, ``tb/scan/``, ``tb/clock/``,
       ``tb/bench.f`` and ``tb/README.rst`` stay free, and the harness's
       reference registers follow the new views.
     - sign-off's ``lock`` (11 files compared); the exit run with routed
       delays, whose check of the reference registers fails when they
       differ from the written constraints (seen in CI of 73b0cf8's layout)
   * - P-4
     - medium
     - A hold-cell ceiling taken as release 1.1's count less all cells at
       SRAM inputs (283) or less two thirds of them (628) cannot be met,
       because the inputs need about 1 ns of hold at the slow corner, which
       is two delay cells. The extra 0.4 ns of the repair is about one cell
       of three on each SRAM input path.
     - At most 974 hold cells, 1,319 - 1,036 / 3, with the count made by the
       closure report's rule (repair names and delay or buffer cells).
     - ``make closure-report`` (hold cells by endpoint); the README's row of
       hold cells
   * - P-5
     - medium
     - The lock now holds release 1.1's bench, which fails on release 1.0's
       RTL, so a sign-off run of release 1.0 or 1.1 from its own commit
       fails ``lock`` when the lock is beside the clone, although the release
       is unchanged.
     - An old release is shown reproduced by rebuilding its database from a
       clean clone of its design commit and comparing the ``final.odb``
       MD5; its sign-off passes only without the present lock beside the
       clone, as r15 ran.
     - the README's table of releases (``make layout`` at fa40868,
       40c2387c…; ``make eco-layout`` at 13e3582, 117e1837…), reproduced in
       r13 and r15

The RTL change of release 1.2, the clock gates on register banks that load on
some cycles only, was reviewed by working cases through the old and new RTL
side by side, with probes that compared the old and new write buffer, read
buffer, PHY interface and register file cycle by cycle under random traffic,
reads and writes in one cycle, a phase of ``scan_en`` and resets in mid
traffic (267,600 compares; each probe failed on three broken versions of the
gates), and with the timing of every gate enable on the placed layout. No
finding changes the behaviour at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RTL-1
     - low
     - A datapath reset falls between a read of a buffer macro and its
       capture. ``read_applied`` is cleared, so the capture register keeps
       its old word and the buffer's read data differs from the old RTL's
       until the next read of that macro (seen once in the probe).
     - None needed: the only readers, the egress read pipeline and the PHY's
       write-data pipeline, are cleared by the same reset, so the word is
       never used.
     - the probe of the buffers; ``reset_all`` and ``reset_alone``
   * - RTL-2
     - low
     - The read buffer's path from macro to gated capture register has the
       least setup margin of the gated banks, +0.51 ns in ``func_hi`` at the
       slow corner (placement parasitics), because the macro's access takes
       6.95 ns of the 8.333 ns period and the gated capture clock arrives
       0.41 ns before the macro clock.
     - None needed: the path is met at sign-off in every mode and corner.
     - sign-off ``slack`` (run r18)
   * - RTL-3
     - low
     - Sign-off's port reference for ``hclk`` is the error counter
       ``u_ahb/line_errors[3]``, whose clock gate stays closed in the exit
       run, so the timed exit run sees no edge at the reference register.
     - The exit harness takes the ``hclk`` arrival at that gate's clock
       input, early by the gate and one leaf buffer, which the harness's
       document states.
     - ``make exit-run-sdf`` (run r18)

Release 1.3 plan
----------------

Release 1.3 closes release 1.2's two missed project checks at their cause,
adds the testbench's missing cases, and takes the hand-off views, the density
decks and the integration notes from the released database. The plan was
reviewed once, by reading, against the requirements and the project at
release 1.2 before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H-1
     - high
     - Moving the whole ``hclk`` balancing delay below its test mux would
       take the ``hclk`` tree stage to about 2.3 ns against DR-12's 1.6 ns,
       and would move ``hclk``'s insertion for the chip.
     - The delay stays ahead of the test mux. The builder's shared root and
       first buffer on ``scan_clk`` are taken out instead, which lowers every
       ``scan_shift`` insertion by about 0.3 ns, and the chain is cut back
       from the mux only while its output passes 1.3 ns. ``hclk``'s
       functional insertion stays within 0.01 ns of release 1.2's.
     - clock-tree check and fill-effect run of each attempt (run r19) and of
       the release run r20; the integration notes' Clocks tables of release
       1.3
   * - H-2
     - medium
     - A lower ``hclk`` target judged on the placed database can pass there
       and fail once routed and filled.
     - Only routed and filled attempts count. Attempt 2 passed the clock-tree
       check and failed the tree stage with the fill (1.614 ns), which
       attempt 3 fixed at its cause, the global route's TopMetal1 capacity
       over the SRAMs.
     - run r19 (three attempts with clock-tree check, fill effect and power)
   * - H-3
     - medium
     - The timing models have no arc from ``hresetn`` to ``ahb_hreadyout``,
       so they cannot give the reset check's wait.
     - The timed exit runs read the longest path from each reset to its
       outputs from the corner's SDF, in the layout tool, and wait that long
       plus 0.1 ns; a run fails when a path is missing.
     - ``make exit-run-sdf exit-run-sdf-bad`` (the ``late_clear`` run), run
       r20
   * - H-4
     - medium
     - The six ``scan_shift`` model arcs differ from the functional models'
       in the clock path only, so their fix follows item 1's database.
     - The model values are exact at the tables' index points; the difference
       is the interpolation along the load axis, whose kept points the model
       generator chooses. On release 1.3's database every arc lies within
       5 ps. The generator's choice is not controlled, which stays a listed
       weakness.
     - ``make model-compare`` on release 1.3's database (runs r19, r20)
   * - H-5
     - high
     - Release 1.2 was called signed off with two project checks failing,
       against the requirements (Verification and sign-off).
     - The README states that release 1.2 is not signed off, beside its two
       SIGNOFF PASS results, and gives release 1.3's status under the same
       rule.
     - README, status of releases 1.2 and 1.3
   * - S-1
     - high
     - A spare flip-flop with its clock tied is filed by the stitcher under no
       clock, never shifts in ``scan_shift``, cuts its chain from that point
       and leaves sign-off an unclocked register; one put in before the scan
       swap stops the swap.
     - Spare flip-flops are put in after the scan swap and before the
       stitching, clocked from a leaf of their domain's tree, with
       ``scan_en`` on their scan enable and their scan input on a chain.
     - ``make scan-shift`` through every chain, sign-off's ``constrained``
       and ``slack``, and the spare-cell check's chain test (release run
       r22)
   * - S-2
     - medium
     - At 3% of the standard-cell area the cell area would pass the
       specification's 458,816 um2, and a 1% allowance on the design's own
       cells would halve the room.
     - The bound holds on the total as sign-off counts it, the spare cells
       take the room under it, and the specification derives the pitch from
       that room.
     - ``make spare-check`` (cell area and share) and sign-off's
       ``cell_area_um2`` in run r22
   * - S-3
     - high
     - The Activ fill kept away from every instance of the merged GDS, via
       cells included, so a new via of a metal-only fix would move Activ
       fill and change a base mask.
     - The base layers' fill keeps away from base-layer shapes and the
       outlines of the instances that draw base layers only; the fill script
       refuses any other base-layer rule.
     - ``make fill-base`` and ``make fill-base-bad``; the later fix's own
       comparison of the base layers
   * - S-4
     - medium
     - One flip-flop domain per region leaves a memory-side fix at a
       write-buffer capture register 685 um or more from a memory-domain
       spare flip-flop, and moving a spare flip-flop's clock by metal adds a
       ninth sink to a leaf built for eight.
     - Release 1.4 put a spare flip-flop of every nearby domain in each
       group and joined it to a leaf with room after the trees. Release 1.5
       places the spare flip-flops apart from the groups, each among at
       least four registers of its own domain, as ordinary sinks of the tree
       builder, so that every register lies within the pitch of one of its
       own domain and no leaf is built for more than eight.
     - ``make spare-check`` (distance per domain, registers beside each
       flip-flop), sign-off's ``electrical`` (fanout), release run of 1.5
   * - S-5
     - medium
     - A fix that launches an SRAM input again needs about 0.28 ns of hold at
       the fast corner, which one buffer cannot give by metal alone.
     - Every group holds the hold repair's delay cells
       ``dlygate4sd3_1`` and ``dlygate4sd1_1``.
     - ``make spare-check`` (kinds of every complete group) and the
       spare-cell table ``doc/spare_cells.csv``
   * - SC-1
     - high
     - In ``func_lo`` the memory pad clock's mean holds the divider and its
       lockup latch, which are clocked ahead of the trees, so an enable
       register level with the pad-leg registers sits 0.37 ns from the mean,
       and one builder step takes it past the reserve or the limit.
       ``phy_clk_en`` stands about 1,200 um from the clock unit.
     - DR-10 takes each pad clock's mean over every register of that clock
       in the mode, dividers and latches included. Each enable register gets
       a branch of its own, tapped on its pad leg's chain where its largest
       offset over ``func_hi``, ``func_lo`` and ``scan_shift`` is smallest.
       The clock-tree stage judges it at placement (0.4 ns, and 0.5 ns with
       a builder step either way).
     - the clock-tree stage's log; ``make clock-tree`` (DR-10 on both
       extractions, 0.4 ns); sign-off's ``clocks`` port skew, release run of
       1.5
   * - SC-2
     - medium
     - The front end moved from 1.349 to 1.415 ns across release 1.4's trial
       layouts with the same cells, and the fill took it to 1.390 ns, so a
       fix of the trees alone can miss DR-12's front end.
     - Two of the front end's loads came from the tree builder: the pad
       leg's first buffer on the test mux output and the wire from the rate
       mux to the root buffer. The first buffer takes the smallest size, and
       the rate mux and root buffer stand beside the divided leg's clock
       gate. The clock-tree stage stops above 1.35 ns at placement.
     - the clock-tree stage's log; ``make clock-tree`` (front end on both
       extractions, with the reserve), release run of 1.5
   * - SC-3
     - medium
     - The only remedy measured for the fill's coupling spaced Metal5 fill
       from every Metal5 wire and cleared Metal4 fill under them, which took
       Metal5 below the kit's 35%, and a keep-out on the trees' own layers
       alone drops the layer beneath.
     - The fill keeps a wider space from the clock nets' wires on Metal2 to
       TopMetal1 and is cleared within 1 um under the clock wires of the
       layer above, with distances derived from fill-effect extractions and
       every layer's density read before the choice (run r24).
     - ``make fill-clock-bad``; ``make clock-tree`` on the fill extraction;
       the density decks on the release GDS of 1.5

Release 1.6 change
------------------

Two functional faults of release 1.5 were found by working legal inputs
through the RTL against the Uvite-CTC interface document (Registers, Starting
and stopping, Resets). Both are mended in the RTL of release 1.6, which is laid
out anew.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F-1
     - high
     - The ns-based counters count between command-register edges, and every
       command is taken by the SDRAM five edges later. A switch from half to
       full rate between two commands shortens the second command's way to
       the SDRAM by up to 50 ns, so AUTO REFRESH can follow PRECHARGE ALL by 130 ns
       against a tRP of 150 ns, and LOAD MODE REGISTER can follow AUTO
       REFRESH by 190 ns against a tRFC of 200 ns, during a refresh or the
       initialization. Write recovery has the same fault.
     - From the start that takes full rate until three full-rate cycles
       after the switch, the counters hold and none lets a command through,
       and the clock unit takes the new rate a cycle after the hold begins,
       so no command is registered while its way to the SDRAM spans the
       switch (specification, Scheduler).
     - bench run ``rate_switch``; planted as
       ``tests/faults/f-1_switch_counts_run_on.patch``
   * - F-2
     - high
     - ``hresetn`` cleared the run enable, the register file's start flag
       and the *cfg* bank at once. ``hresetn`` within about 100 ns of an
       ENABLE write could start the core domain alone, or let the memory
       domain take the reset values of GEOMETRY, and ``hresetn`` with a
       start pending in the core domain let that start take RATE's reset
       value at the frame end.
     - The run enable follows CTRL.ENABLE only while both domains
       acknowledge its level, and neither it nor the acknowledges are
       cleared by ``hresetn``. The core domain acknowledges a start only
       once it has taken it. The *cfg* bank takes its reset values only
       while the enable and both acknowledges agree (specification, Run
       control).
     - bench run ``hresetn_start``; planted as
       ``tests/faults/f-2_hresetn_cuts_start.patch``; sign-off's
       ``crossings`` with the new reasons

Release 1.7 change
------------------

A functional fault of release 1.6's run enable was found by working legal
register writes through the RTL against the Uvite-CTC interface document
(Starting and stopping, Resets). It is mended in the RTL of release 1.7, which
is laid out anew.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F-3
     - high
     - ENABLE cleared, set and cleared again inside one frame. The core
       domain acknowledged the set only once it had taken the pending start
       at the frame end, so the register file held the last clear until
       then. The core domain restarted with ENABLE still seen high and the
       west port took the whole next frame. ``hresetn`` in place of the last
       clear did the same.
     - The core domain's acknowledge is high while its synchronized ENABLE is
       high or a start is pending there, so a clear passes to both domains at
       once and a new set waits until the pending start has been taken. The
       *cfg* bank takes its reset after ``hresetn`` only while the run enable
       and both acknowledges are low (specification, Run control).
     - bench run ``hresetn_start`` (sweep ``clear_set_clear`` and the pending
       cases); planted as ``tests/faults/f-3_clear_waits_for_start.patch``;
       sign-off's ``crossings`` with the new reasons
