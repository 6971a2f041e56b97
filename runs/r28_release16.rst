r28: release 1.6
================

A fresh clone of commit 43effee beside the locked limits, with an empty
``build/``::

  SIGNOFF_RECORD=1 make signoff

The run built the layout from the sources (synthesis to the filled GDS and
the views), ran the project checks, both sign-off configurations side by
side, and then the closure report, the integration figures, the
reference-register table and the fill's effect. The routed database has the
MD5 b69c16e7d6d64a6bdf6f2a6133de341f, equal to the one built from the same flow and RTL in the working
checkout and in the first pass (r27).

The design
----------

Release 1.6 mends the two functional faults of release 1.5 (design review,
F-1 and F-2) in the RTL of ``ctc_sched``, ``ctc_ahb``, ``ctc_ingress``,
``ctc_addrgen`` and the top level. Synthesis gives 18,696 cells and
324,942 um2 (release 1.5: 18,650 and 324,187 um2). The two new bench runs,
as extra benches of sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5's RTL
     - release 1.6's RTL
   * - ``rate_switch`` (435 points over a refresh and the initialization)
     - fails in every sweep: 44 of 140, 106 of 135, 64 of 100 and 36 of
       60 points (tRP 110 to 140 ns against 150, tRFC 160 to 190 against
       200, tMRD 80 to 90 against 100, INIT_WAIT 470 against 480 ns)
     - passes, 5.0 s
   * - ``hresetn_start`` (hresetn 2 to 98 ns after an ENABLE write in 4 ns
       steps, and around a pending start)
     - fails from the 34 ns offset (a B = 2 frame written to banks 2 and 3,
       the core running alone, the clocks at different rates, the core's
       rate changed without a start)
     - passes, 21.9 s

Two shorter holds of the counters were tried first on ``rate_switch`` and
failed: holding only after the switch (tRP 130 against 150 ns, 18 checks),
and holding from the start with the clock unit one cycle behind (tRP 10
against 20 ns and tRFC 190 against 200 ns, 4 checks), where the command
before the hold ended its way to the SDRAM in the 30 ns pause of the switch.
Planted again, F-1 fails ``rate_switch`` and F-2 fails ``hresetn_start``.

First pass
----------

Run r27, the same command on a fresh clone of commit 69e9773, built the same
database and passed the nine project checks that run ahead of sign-off.
``signoff/uvite_ctc_lo.toml`` then failed two checks, and the run was
stopped before the ``func_hi`` configuration ended:

- ``gatesim``, 23 of 24: ``cases_1`` on the synthesized netlist from random
  start 1 judged a refresh's PRECHARGE ALL and AUTO REFRESH 30 ns apart
  against the new T_RP of 15 (150 ns), while the block had registered the
  PRECHARGE ALL under the old T_RP of 2. The model's window for intervals
  that began under the old configuration (200 ns after the bench started
  the datapath) was too short for the way from the ENABLE write to the
  memory domain's start; it now ends 150 ns after the bench sees MEM_RUN.
- ``faults``, 12 of 17: the patches of DR-7 and M-1 did not apply to the new
  scheduler and top level, M-4's did not elaborate, and F-1 and F-2 turned
  no item of the bench from pass to fail, because a fault's bench item does
  not count the extra benches. The three patches plant the same faults on
  the new code, and F-1 and F-2 are judged by their own runs of
  ``tools/bench.sh``.

Every other check of that configuration passed, among them ``bench``,
``coverage``, ``mutants``, ``equiv``, ``rtl``, ``crossings``, ``slack``,
``clocks``, ``sdc``, ``power`` (16.552 mW), ``drc`` and ``lvs``. Neither
change touches the design or the layout.

Sign-off
--------

``signoff/uvite_ctc.toml`` (power in ``func_hi`` on the full-rate frames)::

  PASS  lock         2 of 2 items passed
  PASS  crossings    18 of 18 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       33 of 33 items passed
  PASS  sdc          35 of 35 items passed
  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  faults       17 of 17 items passed
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=18688 cell_area_um2=4.5729e+05 power_mw=31.547 setup_slack_ns=0.79877 hold_slack_ns=0.05141 ...
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/uvite_ctc_lo.toml`` (power in ``func_lo`` on the half-rate
frames)::

  figures: ... power_mw=16.552 ...
  SIGNOFF PASS uvite_ctc_lo: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check passed in both: ``design``, ``coverage`` (lines 99.7%,
branches 98.9%), ``mutants`` (86.7%; control 100%), ``size``, ``equiv``,
``rtl``, ``structure``, ``placement``, ``macros``, ``grid``, ``routing``,
``antenna``, ``power``, ``ir`` (0.081%), ``lvs``, ``corners``,
``parasitics``, ``electrical``, ``constrained``, ``exceptions`` and
``goals``. The largest port skew is 0.288 ns against 0.5 ns. Faults F-1 and
F-2 ran their own bench runs: both passed on the clean copy and failed on
the planted one.

Project checks
--------------

``build/signoff/project/summary.txt``::

  scan_shift: pass (4 s)
  spare_cells: pass (2 s)
  fourstate_reset: pass (4 s)
  clock_tree: pass (236 s)
  floorplan_and_chains: pass (4 s)
  clock_mux: pass (0 s)
  model_compare: pass (13 s)
  exit_run: pass (40 s)
  fill_base: pass (95 s)
  power_window_func_hi: pass (8 s)
  power_window_func_lo: pass (13 s)

Clock trees and the fill
------------------------

``make clock-tree`` in the run judged every mode at both corners on sign-off's
extraction and on the extraction with the fill, and passed both.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - release 1.5 (r25), without / with the fill
     - release 1.6 (r28), without / with the fill
   * - core front end (``func_lo``) / tree
     - 1.4 / 1.6 ns
     - 1.232 / 1.529 ns; 1.232 / 1.554 ns
     - 1.289 / 1.492 ns; 1.293 / 1.514 ns
   * - memory front end (``func_lo``) / tree
     - 1.4 / 1.6 ns
     - 1.280 / 1.547 ns; 1.281 / 1.560 ns
     - 1.297 / 1.411 ns; 1.298 / 1.432 ns
   * - ``hclk`` front end in ``scan_shift``
     - 1.4 ns
     - 1.222 ns; 1.225 ns
     - 1.346 ns; 1.352 ns
   * - worst insertion (``func_lo``)
     - 3.0 ns
     - 2.827 ns; 2.841 ns (``clk_mem_d2``)
     - 2.781 ns; 2.807 ns (``clk_core_d2``)
   * - worst skew
     - 0.6 ns
     - 0.439 ns; 0.447 ns
     - 0.406 ns; 0.412 ns (``scan_clk``)
   * - DR-10, largest offset of an enable register
     - 0.4 ns
     - 0.331 ns; 0.337 ns (``phy_clk_en``, ``func_lo``)
     - 0.310 ns; 0.325 ns (``out_clk_en``, ``func_lo``)

Trial layouts
-------------

Before the release run the flow was built in the working checkout and in
trial clones, from synthesis to the filled GDS, and judged with the
clock-tree check on both extractions. The first layout of the new RTL, with
release 1.5's flow, missed DR-12 and stopped once at the enables.

.. list-table:: DR-12 tree stage at the slow corner, without and with the fill (ns)
   :header-rows: 1

   * - trial
     - change
     - core tree
     - memory tree
     - verdict
   * - first layout
     - release 1.5's flow on the new RTL
     - 1.638 / 1.650
     - 1.556 / 1.578
     - fails DR-12; the enable stage first stopped at 0.506 ns with a step
       (``phy_clk_en``), and passed with one buffer ahead of its head
       (0.448 ns)
   * - T1
     - tree buffers sized by load from 0.018 pF (``buf_2``) and 0.025 pF
       (``buf_4``) at placement: 601 upsized
     - 1.549 / 1.558
     - 1.564 / 1.583
     - fails
   * - T2
     - T1 and a ``mux2_1`` core test mux, to match the memory front end
     - 1.531 / 1.541
     - 1.567 / 1.585
     - fails
   * - T3
     - leaf clusters up to 90 um (810 leaf buffers for 3,864 sinks)
     - 1.388 / 1.402
     - 1.369 / 1.381
     - passes; setup +0.736 ns, insertion 2.649 ns
   * - T4
     - the builder's slew aim loosened by 0.6/0.75
     - 1.420 / 1.436
     - 1.564 / 1.596
     - fails
   * - T5
     - T3 and the ``mux2_1`` core test mux
     - 1.389 / 1.400
     - 1.370 / 1.382
     - fails the spare check of the trees (a spare flip-flop moved the core
       tree's skew by 16 ps)
   * - release
     - T3 on the final RTL (two-cycle rate delay, hold from the start)
     - 1.492 / 1.514
     - 1.411 / 1.432
     - passes

T3's change was taken. The RTL changed twice more after T3 (the hold from the
start of the switch, then the clock unit two cycles behind), and each state
was laid out with T3's flow and passed the clock-tree check.

Not run
-------

The kit's density decks ran on the working checkout's GDS of the same
database (``make density``: every rule but TM2.c, 3,613 s at ``-j 2``; that GDS differs from r28's only in its 259 time-stamp records). The Murphi models were not run again.
