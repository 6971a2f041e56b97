r13: release 1.0, the plain sign-off run from a clean checkout
==============================================================

A fresh clone of commit fa40868 with an empty ``build/``, the locked limits
beside it, and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
an empty ``HOME`` in the environment::

  make signoff

Commit fa40868 lists one open item in ``signoff/pending``, the project row
``locked_cells_limit``: the locked limits plan 62,000 cells, twice the
requirements' "about 31,000", so the size check allows 93,000 synthesized
cells where 46,500 would follow from the requirements. The design has 19,528
and is within both. Since an item is open, the release is made with the plain
run, ``signoff run signoff/uvite_ctc.toml -j 8``, without ``--release``. The
same design passed the release bars in r12 on d723d00, whose pending list was
empty (``r12_release.rst``); fa40868 differs from d723d00 only in
``signoff/pending``.

The run took 80 min 44 s (4,844 s): from synthesis to the filled GDS and the
views 7 minutes, the project checks 4, the sign-off command 65.5 and the
reports after it 4.5. Continuous integration ran on the same machine during
its first 25 minutes, and the plain run's DRC adds the kit's extra rule decks
that a release of over 10,000 cells leaves out (each of the six with no
marker), so it took longer than r12.

Every figure equals r12's but the bench's own run time (64 s against 52 s,
with the machine shared). ``build/layout/final.odb`` has the MD5
``40c2387c88947aff8b8a02e516fdb20a``, as in r12; the six Liberty models and the
LEF equal r12's byte for byte, and the GDS differs from r12's only in the time
stamps of its library and structure headers. The model comparison, the
clock-tree report, the fill's effect, the closure report and the integration
figures equal r12's line for line (the integration figures but for the commit
in their label).

Sign-off
--------

From ``build/signoff/full.log`` (notes left out)::

  signoff 1.6d: uvite_ctc (block, ihp-sg13g2); logs in build/signoff/full
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  placement    3 of 3 items passed, 50 s
  PASS  crossings    15 of 15 items passed, 143 s
  PASS  antenna      1 of 1 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 238 s
  PASS  grid         7 of 7 items passed, 260 s
  PASS  parasitics   3 of 3 items passed, 277 s
  PASS  electrical   28 of 28 items passed, 279 s
  PASS  slack        63 of 63 items passed, 280 s
  PASS  corners      15 of 15 items passed, 281 s
  PASS  bench        18 of 18 items passed, 366 s
  PASS  clocks       33 of 33 items passed, 527 s
  PASS  constrained  26 of 26 items passed, 528 s
  PASS  exceptions   3 of 3 items passed, 528 s
  PASS  sdc          35 of 35 items passed, 529 s
  PASS  coverage     3 of 3 items passed, 549 s
  PASS  lvs          10 of 10 items passed, 941 s
  PASS  macros       7 of 7 items passed, 1004 s
  PASS  power        6 of 6 items passed, 1045 s
  PASS  ir           2 of 2 items passed, 1991 s
  PASS  gatesim      24 of 24 items passed, 2033 s
  PASS  rtl          7 of 7 items passed, 2163 s
  PASS  routing      6 of 6 items passed, 2701 s
  PASS  mutants      2 of 2 items passed, 2940 s
  PASS  drc          3 of 3 items passed, 3567 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       13 of 13 items passed, 365 s
  PASS  record       53 of 53 items passed, 0 s
  SIGNOFF PASS uvite_ctc: 31 passed; not applicable: frozen, rebuilt, levels

The notes are those of r12 (``r12_release.rst``), except that the bench's runs
took 64 s and the DRC's note on the kit's extra rules is absent, since they
ran. The record check compared the committed ``runs/signoff.csv`` of r10; the
run wrote no record.

Main figures (``report.json``): setup slack +0.734 ns (``func_hi``, slow),
hold slack +0.051 ns (``func_lo``, fast), ``scan_shift`` setup +15.844 ns and
hold +0.062 ns, 0 router and 0 DRC violations, power 21.135 mW, static drop
0.599 mV (0.050%), die area 3,081,776.5 um2, utilization 55.42%, 19,528
synthesized and 27,132 placed cells, cell area 457,891 um2, port skew
0.370 ns, 3,793 registers, 28,694 timed endpoints.

Project checks
--------------

From ``build/signoff/project/summary.txt``::

  scan_shift: pass (6 s)
  fourstate_reset: pass (6 s)
  clock_tree: pass (104 s)
  floorplan_and_chains: pass (5 s)
  clock_mux: pass (0 s)
  model_compare: pass (19 s)
  exit_run: pass (65 s)
  sign-off: SIGNOFF PASS uvite_ctc: 31 passed; not applicable: frozen, rebuilt, levels

Clock-mux bench: narrowest pulses 4.1665 and 5.0000 ns, longest switch 6.44
slow cycles. Clock trees: worst skew 0.411 ns (``scan_clk``, slow), worst
insertion 2.741 ns (``clk_mem_d2``, ``func_lo``, slow), stages 1.360 ns
(front end) and 1.441 ns (tree). With the fill extracted as grounded metal:
insertion 2.862 ns, skew 0.510 ns, tree 1.554 ns, setup +0.708 ns, hold
+0.049 ns. Hold cells: 1,319 (``make closure-report``).

Exit run
--------

``make exit-run exit-run-sdf`` (``build/exit/summary.txt``), the same FIGURE
lines as r12; pulses in ns, switches in cycles of the slower clock:

.. list-table::
   :header-rows: 1

   * - run
     - delays
     - bit-exact
     - narrowest pulse, core
     - narrowest pulse, memory
     - switch, core
     - switch, memory
     - time
   * - ``rtl``
     - none
     - yes, 2 frames
     - 4.1670
     - 5.0000
     - 3.500
     - 4.000
     - 2.7 s
   * - ``netlist``
     - none
     - yes, 2 frames
     - 4.1670
     - 5.0000
     - 3.500
     - 4.000
     - 7.8 s
   * - ``slow_port``
     - slow SDF (max), data inputs 2.0 ns after the pad edge
     - yes, 2 frames
     - 4.1347
     - 4.9250
     - 4.419
     - 3.948
     - 51.8 s
   * - ``fast_port``
     - fast SDF (min), data inputs 2.0 ns after the pad edge
     - yes, 2 frames
     - 4.1546
     - 4.9737
     - 4.469
     - 3.979
     - 47.0 s

The simulator is the one named for the exit run in ``tools/README.rst``, the
only one on the machine that annotates SDF. The timed runs' exit status 1,
their waived reset checks and their expected timing-check reports are as in
r12.

Timing models
-------------

``make model-compare``: 6 of 6 models within the tolerance (-5 to +5 ps, setup
up to +25 ps), 648 arcs in each functional model and 688 in each
``scan_shift`` model, largest difference +8.7 ps (slow) and +7.4 ps (fast) on
``ahb_hwdata[2]`` setup; ``scan_en`` 6.045 ns setup and 1.456 ns hold against
``scan_clk`` in the slow ``scan_shift`` model.

Faults
------

13 of 13 planted review findings failed the check that their entries name
(365 s).

Bad inputs and density
----------------------

The bad-input targets (``model-compare-bad``, ``exit-run-bad``,
``exit-run-sdf-bad``, ``integration-figures-bad``) and ``make density`` ran on
r12's build, whose views equal r13's (``r12_release.rst``): each bad input
failed as it must, and density fails only TM2.c, TopMetal2's minimum, the
chip's layer. Continuous integration ran the bad-input targets on fa40868 in a
clean clone: 20 of 20 steps passed (25 min 23 s).
