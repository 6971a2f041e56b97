r20: release 1.3
================

A fresh clone of commit f75df6a beside the locked limits, with an empty
``build/`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
set::

  SIGNOFF_RECORD=1 make signoff

It built the layout from the sources (synthesis to the filled GDS and the
views), ran the project checks, both sign-off configurations side by side,
and then the closure report, the fill's effect and the integration figures
(about 95 minutes on a machine shared with a density run and CI). The routed
database has the MD5 49e1e67303b1f0b472b87d4f711abf1f, equal to attempt 3 of
run r19 built in the working checkout.

Sign-off
--------

``signoff/uvite_ctc.toml`` (power in ``func_hi`` over 36,000 to 151,000 ns)::

  PASS  lock         2 of 2 items passed
  PASS  power        6 of 6 items passed
  PASS  faults       15 of 15 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=18642 cell_area_um2=4.4788e+05 power_mw=31.122 period_ns=8.333 setup_slack_ns=0.69066 hold_slack_ns=0.042229 ...
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/uvite_ctc_lo.toml`` (power in ``func_lo`` over 323,000 to
555,000 ns)::

  PASS  power        6 of 6 items passed
  PASS  faults       15 of 15 items passed
  figures: ... power_mw=16.32 ...
  SIGNOFF PASS uvite_ctc_lo: 30 passed; not applicable: frozen, rebuilt, levels, record

Project checks (``build/signoff/project/summary.txt``), every one passed and
``signoff/pending`` holds only ``locked_cells_limit``::

  scan_shift: pass (8 s)
  fourstate_reset: pass (10 s)
  clock_tree: pass (114 s)
  floorplan_and_chains: pass (7 s)
  clock_mux: pass (0 s)
  model_compare: pass (20 s)
  exit_run: pass (59 s)
  power_window_func_hi: pass (16 s)
  power_window_func_lo: pass (13 s)

Release 1.3 is therefore signed off under the requirements' rule (Verification
and sign-off): both configurations end with SIGNOFF PASS and every project
check passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2 (r18)
     - release 1.3 (r20)
   * - ``func_hi`` / ``func_lo`` power
     - at most 33.865 / 16.932 mW
     - 31.205 / 16.392 mW
     - 31.122 / 16.320 mW
   * - hold cells (closure report)
     - at most 974
     - 893 (657 on SRAM inputs)
     - 825 (654 on SRAM inputs)
   * - cell area
     - below 458,816 um2
     - 448,257 um2
     - 447,879 um2
   * - setup, hold
     - 0
     - +0.672, +0.039 ns
     - +0.691, +0.042 ns
   * - worst skew, insertion (slow)
     - 0.6, 3.0 ns
     - 0.239, 2.820 ns
     - 0.245 (``scan_clk``), 2.791 ns (``clk_core_d2``, ``func_lo``)
   * - front end, tree (DR-12)
     - 1.4, 1.6 ns
     - 1.601 (missed), 1.463 ns
     - 1.315 (core, ``func_lo``), 1.476 ns; ``hclk`` in ``scan_shift`` 1.287 ns
   * - the same with the fill (``make fill-effect``)
     - 1.4, 1.6 ns
     - not read
     - 1.320, 1.563 ns; skew 0.265, insertion 2.883 ns
   * - timing models against the routed port timing
     - within 5 ps
     - 5 of 6
     - 6 of 6; output arcs at most +3.5 ps in ``scan_shift`` slow
   * - scan chains
     - 8 within 10%
     - 475 to 476
     - 475 to 476
   * - coverage, mutants
     - 90%; 85%, 70%
     - 99.6 / 98.9%; 86.7%, 100%
     - 99.6 / 98.9%; 86.7%, 100% (every survivor with a written reason)
   * - static IR drop
     - 3%
     - 0.084%
     - 0.078%
   * - throughput, full and half rate, in / out
     - 2.0
     - 1.135 / 1.406, 1.117 / 1.416
     - the same
   * - exit run, routed delays (slow; fast)
     - bit-exact
     - 4.1228 / 4.9358 ns, switch 4.412 / 4.447; 4.1516 / 4.9763, 4.467 / 4.479
     - 4.1173 / 4.9360 ns, switch 4.412 / 4.446; 4.1502 / 4.9764, 4.467 / 4.479
   * - reset waits of the timed exit runs (slow; fast)
     - from the delay file
     - fixed 5 ns and 1 ns
     - 4.476 and 6.421 ns; 1.725 and 2.608 ns
   * - density decks
     - every rule but TM2.c
     - TM2.c only (r19)
     - TM2.c only (below)

The exit run is bit-exact on the RTL, the routed netlist and both SDFs. The
pins and the pin order equal release 1.2's views, and the LEF equals release
1.2's once its antenna lines are left out (release 1.2's views rebuilt from
b2f115e, ``final.odb`` fd645b18…).

Power by part, from ``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - part
     - ``func_hi``
     - ``func_lo``
   * - clock network
     - 4.605 mW
     - 2.589 mW
   * - registers
     - 8.500 mW
     - 4.545 mW
   * - combinational
     - 1.400 mW
     - 0.811 mW
   * - hold cells
     - 0.312 mW
     - 0.172 mW
   * - SRAM macros
     - 16.223 mW
     - 8.121 mW
   * - leakage
     - 0.082 mW
     - 0.082 mW

The closure report's hold-cell table::

  group                                              sd1     sd2     sd3   buf_1   buf_2   cells   pins
  SRAM inputs                                          9      24     479      60      82     654    406
  crossings                                            2       1       0       2       0       5     15
  scan                                                 4       1       3       2       0      10     14
  total                                               67      72     484     120      82     825

Density decks
-------------

The decks ran on the GDS built from f75df6a's sources in the working
checkout (``make density``, 3,511 s on a shared machine). Its database has
r20's MD5, and its GDS equals r20's record for record once the time stamps of
the library and cell headers are zeroed (both hash to 458d4740…)::

  FAIL  drc          3 of 4 items passed, 3511 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1235.28, 623.70) in uvite_ctc

Global densities: Activ 40.91%, GatPoly 25.56%, Metal1 41.82%, Metal2 39.67%,
Metal3 41.94%, Metal4 43.02%, Metal5 42.69%, TopMetal1 35.18%, TopMetal2 0%
(TM2.c, left to the chip). The integration notes carry them in a table.

Not run or not met
------------------

- The mutant score stays at 26 of 30; the four survivors have written reasons
  in ``tb/README.rst`` (Faults that no stimulus reaches). No new test kills
  them.
- The model generator's reduced load axis leaves up to 3.5 ps of
  interpolation in the ``scan_shift`` slow output arcs (run r19); a later
  layout may take an arc past 5 ps with no error in the model's values at its
  index points.
- The timed exit runs' wait after ``rst_core_n`` has no bad run of its own;
  the fixed 1 ns it replaces was seen to fail on this layout's predecessor
  (run r19, attempt 2).
- The bench's runs take 59 s against sign-off's 40 s guide.
