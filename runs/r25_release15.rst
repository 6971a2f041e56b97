r25: release 1.5
================

A fresh clone of commit 3e6efe4 beside the locked limits (release 1.3's
testbench among them), with an empty ``build/``::

  SIGNOFF_RECORD=1 make signoff

The run built the layout from the sources (synthesis to the filled GDS and
the views), ran the project checks, both sign-off configurations side by
side, and then the closure report, the integration figures, the
reference-register table and the fill's effect. The routed database has the
MD5 136a2f7ce3c44a8ff2995ee7c3424102, equal to the one built from the same
flow in the working checkout (trial T5 below) and in the first pass.

First pass
----------

A first pass on a fresh clone of commit 5a6fe42 built the same database and
passed the nine project checks that run ahead of sign-off, but sign-off
failed two items in both configurations, and it was stopped before its last
checks:

- ``crossings``: the entry for a spare flip-flop at the end of a scan chain
  (``spare_*`` to ``scan_out*``), which release 1.4 needed, matched nothing,
  since no chain ends on a spare flip-flop in release 1.5.
- ``sdc``, ``output_delay/func_lo``: the constraints' own reference
  procedure named ``in_clk_en`` for ``clk_core`` and ``phy_clk_en`` for
  ``clk_mem``, and sign-off judged those budgets against the registers'
  arrivals, 0.259 and 0.294 ns before the mean (``in_clk_en``: [-0.2589,
  3.041] ns against at least 3.29987 ns). Sign-off judges a budget against
  the mean itself only where the constraints take the reference from its own
  procedure, and against the named register's arrival elsewhere.

Commit 3e6efe4 removed the entry, and the procedure now keeps sign-off's own
choice unless that is a spare flip-flop. Neither change touches the layout.

Sign-off
--------

``signoff/uvite_ctc.toml`` (power in ``func_hi`` on the full-rate frames)::

  PASS  lock         3 of 3 items passed
  PASS  crossings    15 of 15 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       33 of 33 items passed
  PASS  sdc          35 of 35 items passed
  PASS  power        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  faults       15 of 15 items passed
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=18642 cell_area_um2=4.5128e+05 power_mw=31.133 setup_slack_ns=0.80303 hold_slack_ns=0.060444 ... port_skew_ns=0.30509 ...
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/uvite_ctc_lo.toml`` (power in ``func_lo`` on the half-rate
frames)::

  figures: ... power_mw=16.341 ...
  SIGNOFF PASS uvite_ctc_lo: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check passed in both: ``design``, ``bench``, ``coverage`` (lines
99.6%, branches 98.9%), ``mutants`` (26 of 30, 86.7%; control 20 of 20),
``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``placement``,
``macros``, ``grid``, ``routing``, ``antenna``, ``ir``, ``lvs``, ``corners``,
``parasitics``, ``electrical``, ``constrained``, ``exceptions`` and ``goals``.

The largest port skews of the ``clocks`` check, all at the slow corner, with
the reserve below each limit:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - reserve
   * - ``func_hi``, ``clk_core`` (``out_clk_en``)
     - 0.305 ns
     - 0.5 ns
     - 0.195 ns
   * - ``func_lo``, ``clk_mem`` (``phy_clk_en``)
     - 0.294 ns
     - 0.5 ns
     - 0.206 ns
   * - ``func_lo``, ``clk_core`` (``in_clk_en``)
     - 0.271 ns
     - 0.5 ns
     - 0.229 ns
   * - ``scan_shift``, ``scan_clk``
     - 0.264 ns
     - 1.2 ns
     - 0.936 ns

Every other port-skew item of every clock, mode and corner lies lower, so
each keeps more than 0.1 ns of reserve.

Project checks
--------------

``build/signoff/project/summary.txt``::

  scan_shift: pass (5 s)
  spare_cells: pass (2 s)
  fourstate_reset: pass (6 s)
  clock_tree: pass (372 s)
  floorplan_and_chains: pass (4 s)
  clock_mux: pass (0 s)
  model_compare: pass (16 s)
  exit_run: pass (43 s)
  fill_base: pass (183 s)
  power_window_func_hi: pass (10 s)
  power_window_func_lo: pass (10 s)

Before the run, the working checkout had no file outside ``build/`` that git
did not track (``git status --porcelain --ignored``), and the spare-cell,
floorplan, base-layer fill, model, scan-shift, exit-run and clock-tree checks
had passed there on the same database, so a clean clone held the files that
they need. The first pass then ran every project check in a clean clone.

Spare cells
-----------

``make spare-check`` on the routed database::

  spare_check: 33 groups, 33 complete, 34 spare flops, 564 spare cells, 7382.8 um2
  spare_check: largest group 12.96 x 11.34 um (box 14.40 x 11.34 um)
  spare_check: cell area 451277.6 um2 (design 443894.8, spare 7382.8), spare share 1.64%
  spare_check: design cell to a complete group: at most 286.1 um (pitch 300)
  spare_check: clk_mem register to a spare flop of its domain: at most 297.5 um (2860 registers, 18 spare flops)
  spare_check: clk_mem spare flops: nearest register at most 20.0 um away, at least 6 registers within 60 um
  spare_check: hclk register to a spare flop of its domain: at most 288.2 um (286 registers, 2 spare flops)
  spare_check: clk_core register to a spare flop of its domain: at most 289.0 um (660 registers, 14 spare flops)
  spare_check: clk_core spare flops: nearest register at most 26.6 um away, at least 6 registers within 60 um
  spare_check: pass

``doc/spare_cells.csv`` is the table that the check wrote in the run.

Clock trees and the fill
------------------------

``make clock-tree`` in the run judged every mode at both corners on sign-off's
extraction and on the extraction with the fill, and passed both; with the
fill, the insertion and DR-12's stages are held 35 ps below their limits.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - release 1.4 (r22), without / with the fill
     - release 1.5 (r25), without / with the fill
   * - core front end / tree
     - 1.4 / 1.6 ns
     - 1.378 / 1.592 ns; 1.390 / **1.732** ns
     - 1.232 / 1.529 ns; 1.232 / 1.554 ns
   * - memory front end / tree
     - 1.4 / 1.6 ns
     - 1.388 / 1.470 ns; 1.399 / 1.550 ns
     - 1.280 / 1.547 ns; 1.281 / 1.560 ns
   * - ``hclk`` front end in ``scan_shift``
     - 1.4 ns
     - 1.193 ns; not read
     - 1.222 ns; 1.225 ns
   * - worst insertion (``func_lo``)
     - 3.0 ns
     - 2.969 ns; **3.121** ns (``clk_core_d2``)
     - 2.827 ns; 2.841 ns (``clk_mem_d2``)
   * - worst skew (``clk_core``, ``func_hi``)
     - 0.6 ns
     - 0.410 ns; 0.507 ns (``scan_clk``)
     - 0.439 ns; 0.447 ns
   * - DR-10, largest offset of an enable register
     - 0.4 ns
     - not judged in ``func_lo``
     - 0.331 ns; 0.337 ns (``phy_clk_en``, ``func_lo``)

The figures with the fill leave 11 ps on the core tree and 5 ps on the memory
tree above the 35 ps reserve. No spare flip-flop is the latest sink of any tree
in either extraction, and every figure with the spare flip-flops lies within
10 ps of the same figure over the design's own sinks.

Trial layouts
-------------

Before the release run, the flow was built in the working checkout after each
step below, from synthesis to the filled GDS, and measured with the clock-tree
check on both extractions and sign-off's ``clocks`` and ``slack`` groups of
``signoff/uvite_ctc_lo.toml``. The spare flip-flops' own trials are run r23,
and the fill rule's run r24.

.. list-table:: DR-12 tree stage at the slow corner, without and with the fill (ns)
   :header-rows: 1

   * - trial, commit
     - change
     - core tree
     - memory tree
     - ``clk_core_d2`` insertion
     - port skew (sign-off, largest)
   * - T1, ac4c4bc without the routed shift
     - enable registers on branches of their own, front-end loads fixed
     - not read
     - not read
     - not read
     - 0.358 ns (``out_clk_en``, ``func_hi``)
   * - T2, ac4c4bc
     - taps chosen with the routed shift of ``func_hi`` and ``scan_shift``
     - 1.543 / **1.651**
     - 1.461 / 1.552
     - 2.796 / 2.911
     - 0.262 ns (``phy_clk_en``, ``func_lo``)
   * - T3, f4be0e3
     - spare flip-flops among their own registers, FIRM group boxes
     - **1.611** / **1.736**
     - 1.574 / **1.694**
     - 2.852 / 2.979
     - not run
   * - T4, 49cf9c8
     - tree buffers sized for their load
     - 1.529 / **1.643**
     - 1.547 / **1.628**
     - 2.760 / 2.876
     - not run
   * - T5, 4264482
     - fill kept from the clock wires
     - 1.529 / 1.554
     - 1.547 / 1.560
     - 2.760 / 2.786
     - 0.262 ns; ``clocks`` 33 of 33, ``slack`` 63 of 63

T1 chose the taps on the placement offsets alone. Routed, the trees' mean
arrival in ``func_hi`` came about 0.08 ns later against the branches than at
placement, while the ``func_lo`` offsets moved by 0.009 ns, and the core
enables sat 0.358 ns from their mean at sign-off. T2 adds that shift to the
placement offsets of ``func_hi`` and ``scan_shift`` when choosing the taps.

Each of T2, T3 and T4 missed DR-12 with the fill. The spare flip-flops' new
places (T3) left them sinks of no tree's latest arrival, but the trees moved
with the placement, as run r23 found (1.468 to 1.64 ns for small changes of
the groups). Sizing the tree buffers for their load (T4) took 82 ps off the
core tree. The fill's own cost on the trees fell from 108 to 125 ps to 13 to
25 ps with the fill kept from the clock wires (T5), which the release run
takes.

Two changes were tried at the clock-tree stage and not taken, both judged on
placement parasitics against the same placement: a tree built without
``sg13g2_buf_2`` (core tree 2.245 ns estimated, against 2.065 ns) and every leaf
buffer one size up (2.320 ns against 2.278 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.5 (r25)
   * - ``func_hi`` / ``func_lo`` power
     - at most 33.865 / 16.932 mW
     - 31.133 / 16.341 mW
   * - setup, hold (both configurations)
     - 0
     - +0.803, +0.060 ns
   * - cell area, spare cells in
     - below 458,816 um2
     - 451,278 um2 (443,895 design, 7,383 spare)
   * - hold cells (closure report)
     - at most 974
     - 783, 576 of them on SRAM inputs; 66 spare delay cells counted apart
   * - synthesized cells
     - the plan
     - 18,642
   * - scan chains
     - 8 within 10%
     - 480 flip-flops each, 6 lockup latches
   * - timing models
     - within 5 ps
     - 6 of 6
   * - static IR drop
     - 3%
     - 0.092%
   * - exit run with the routed delays
     - bit-exact
     - bit-exact; narrowest pulses 4.1179 / 4.9461 ns slow, 4.1474 /
       4.9782 ns fast
   * - reference registers, delivered SDC against sign-off
     - listed
     - up to 76.5 ps of arrival (``clk_core_d2``, ``func_lo``, slow), no
       spare flip-flop
   * - fill on the clock nets (``make fill-effect``)
     - reported
     - +5.2% of their capacitance, +9.1% on every net
   * - pins, pin order, abstract
     - release 1.3's
     - the pin-order view equal byte for byte, the LEF equal but for its
       antenna lines
   * - density decks
     - TM2.c only
     - TM2.c only: ``make density`` on the run's own GDS after its sign-off, 5,986 s at ``-j 2``

Not run
-------

The run did not repeat the bad runs of the project's checks; CI on commit
3e6efe4 (``.ci/run`` on a clean clone) ran them and passed 25 steps with no
failure. The exit run's ``late_clear`` and ``late_core_clear`` bad runs ran
in the working checkout on the same database.
