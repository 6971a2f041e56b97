r22: release 1.4
================

A fresh clone of commit 657db38 beside the locked limits (release 1.3's
testbench among them), with an empty ``build/`` and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set::

  SIGNOFF_RECORD=1 make signoff

While the layout was being built, the clone was brought to commit e8eb6f9,
which adds only the ``signoff/pending`` row of ``clk_mem``'s port skew, so
that the sign-off step read it. The run built the layout from the sources
(synthesis to the filled GDS and the views), ran the project checks, both
sign-off configurations side by side, and then the closure report, the
integration figures, the reference-register table and the fill's effect. The
routed database has the MD5 0458b6d8d13bddd47cb22ec18b4efa52, equal to the
one built from the same flow in the working checkout (run r21's last trial).

Release 1.4 is **not signed off**: sign-off's ``clocks`` check stays open on
one item in both configurations, the project check ``fill_base`` failed
because its script was left out of the commit, and DR-12's core tree stage
and the divided core clock's insertion miss their limits with the fill
counted.

Sign-off
--------

``signoff/uvite_ctc.toml`` (power in ``func_hi`` over 36,000 to 151,000 ns)::

  PASS  lock         3 of 3 items passed
  PASS  power        6 of 6 items passed
  OPEN  clocks       32 of 33 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       15 of 15 items passed
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=18642 cell_area_um2=4.5398e+05 power_mw=31.182 period_ns=8.333 setup_slack_ns=0.70538 hold_slack_ns=0.077213 ...
  SIGNOFF OPEN uvite_ctc (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, levels, record

``signoff/uvite_ctc_lo.toml`` (power in ``func_lo`` over 323,000 to
555,000 ns)::

  PASS  lock         2 of 2 items passed
  OPEN  clocks       32 of 33 items passed
  PASS  power        6 of 6 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       15 of 15 items passed
  figures: ... power_mw=16.328 ...
  SIGNOFF OPEN uvite_ctc_lo (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, levels, record

Every other check passed in both: ``design``, ``bench``, ``coverage`` (lines
99.6%, branches 98.9%), ``mutants`` (26 of 30, 86.7%; control 20 of 20),
``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``,
``ir``, ``drc`` (density not part of it), ``lvs``, ``corners``,
``parasitics``, ``slack``, ``electrical``, ``sdc``, ``constrained`` and
``exceptions``.

The open item in both::

  OPEN  clocks       32 of 33 items passed
        fail port_skew/func_lo/slow_1p08V_125C/clk_mem: 0.50562 ns (at most 0.5), u_clock/phy_clk_en$_DFF_PP0_/CLK at 1.963, mean 1.457; 1 of 1 port registers over

In ``func_lo`` the pad clock ``clk_mem`` times only ``phy_clk_en``, and its
mean arrival is taken over the clock unit's own registers on the pad leg.
Six of them reach 1.772 ns at the slow corner, against 1.918 to 1.921 ns in
release 1.3 (r20), at the end of a chain of eleven single buffers that the
tree builder made to balance them, one fewer than in release 1.3.
``phy_clk_en`` reaches 1.963 ns (1.956 ns in r20). No attempt was made on it
before the run.

Project checks
--------------

``build/signoff/project/summary.txt``::

  scan_shift: pass (8 s)
  spare_cells: pass (2 s)
  fourstate_reset: pass (11 s)
  clock_tree: pass (186 s)
  floorplan_and_chains: pass (4 s)
  clock_mux: pass (0 s)
  model_compare: pass (18 s)
  exit_run: pass (61 s)
  fill_base: FAIL (1 s), see build/signoff/project/fill_base.log
  power_window_func_hi: pass (12 s)
  power_window_func_lo: pass (10 s)
  fill_base: missed and not listed in signoff/pending

``fill_base`` failed because ``scripts/fill_base.py`` was not in the commit
(``can't open file 'scripts/fill_base.py'``). It was committed in 507408d,
and ``make fill-base fill-base-bad`` then ran in the working checkout on the
same database: the Activ fill of the merged GDS and of the copy without its
231,236 via instances and 116,441 wires were equal, 5,172 shapes (397 s),
and the bad run failed as it must. That is not a pass of the release run.

Spare cells
-----------

``make spare-check`` on the routed database::

  spare_check: 33 groups, 33 complete, 539 spare cells, 7939.8 um2
  spare_check: cell area 453982.8 um2 (design 446043.0, spare 7939.8), spare share 1.75%
  spare_check: design cell to a complete group: at most 286.8 um (pitch 300)
  spare_check: clk_mem register to a spare flop of its domain: at most 283.2 um (2860 registers, 25 spare flops)
  spare_check: hclk register to a spare flop of its domain: at most 275.6 um (286 registers, 3 spare flops)
  spare_check: clk_core register to a spare flop of its domain: at most 289.7 um (660 registers, 19 spare flops)
  spare_check: pass

``make spare-check-bad``, run in the working checkout on the same database,
took out group 26, the only group within the pitch of the most design cells,
and the check failed with a design cell 516.9 um from the nearest complete
group, a ``clk_mem`` register 456.9 um and an ``hclk`` register 549.6 um from
a spare flip-flop of their domains.

Clock trees and the fill
------------------------

``make clock-tree`` in the run (every mode at both corners, extracted
parasitics without the fill) passed:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - release 1.3 (r20)
     - release 1.4 (r22)
     - release 1.4 with the fill
   * - core front end / tree
     - 1.4 / 1.6 ns
     - 1.315 / 1.476 ns
     - 1.378 / 1.592 ns (at ``spare_g17_flop_clk_core``)
     - 1.390 / **1.732** ns
   * - memory front end / tree
     - 1.4 / 1.6 ns
     - 1.293 / 1.422 ns
     - 1.388 / 1.470 ns
     - 1.399 / 1.550 ns
   * - ``hclk`` front end in ``scan_shift``
     - 1.4 ns
     - 1.287 ns
     - 1.193 ns
     - not read
   * - worst insertion (``clk_core_d2``, ``func_lo``)
     - 3.0 ns
     - 2.791 ns
     - 2.969 ns
     - **3.121** ns
   * - worst skew (``scan_clk``)
     - 0.6 ns
     - 0.245 ns
     - 0.410 ns
     - 0.507 ns

The columns with the fill come from ``make fill-effect`` on the same database
in the working checkout (MD5 0458b6d8...), which the release run repeats after
its sign-off. The fill adds 17.3% to the clock nets' capacitance (17.2% in
release 1.3). The core tree's latest sink is a spare flip-flop 313 um from a
pin of its leaf; the latest of the design's own registers was not read
apart. Every attempt of run r21 missed the core tree or the
insertion with the fill, by 0.05 to 0.13 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4 (r22)
   * - ``func_hi`` / ``func_lo`` power
     - at most 33.865 / 16.932 mW
     - 31.182 / 16.328 mW
   * - setup, hold (both configurations)
     - 0
     - +0.705, +0.077 ns
   * - cell area, spare cells in
     - below 458,816 um2
     - 453,983 um2 (446,043 design, 7,940 spare)
   * - hold cells (closure report)
     - at most 974
     - 842, 629 of them on SRAM inputs
   * - synthesized cells
     - the plan
     - 18,642 (17,578 without buffers and ties)
   * - scan chains
     - 8 within 10%
     - 481 to 482 flip-flops, 6 lockup latches
   * - timing models
     - within 5 ps
     - 6 of 6
   * - coverage, mutants
     - not below release 1.3's
     - lines 99.6%, branches 98.9%; 26 of 30, control 20 of 20
   * - exit run with the routed delays
     - bit-exact
     - bit-exact; narrowest pulses 4.0892 / 4.9280 ns slow, 4.1403 /
       4.9738 ns fast
   * - reference registers, delivered SDC against sign-off
     - listed
     - up to 190.2 ps of arrival (``clk_mem``, ``func_lo``, slow)
   * - pins, pin order, abstract
     - release 1.3's
     - the pin-order view equal byte for byte, the LEF equal but for its
       antenna lines
   * - density decks
     - TM2.c only
     - TM2.c only: ``make density`` on the GDS that the working checkout
       built from the same database (MD5 0458b6d8...), not on r22's own file,
       6,424 s at ``-j 2``

The whole run took about 100 minutes beside a density
run and a CI run on the same machine.
