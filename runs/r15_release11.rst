r14, r15: release 1.1, the ECO on release 1.0's routed database
=================================================================

Cause
-----

Release 1.0 held ``ahb_hreadyout`` low from the fall of ``hresetn`` until the
register file had left reset. AHB-Lite has every slave drive HREADYOUT high
during reset (AMBA 3 AHB-Lite Protocol Specification, chapter Clock and
reset, section Reset), so an interconnect that returns the block's ready
during reset, or a master that leaves reset before the block, stalls the bus.
The change was asked for as an ECO on the 1.0 database.

Change
------

``ctc_ahb`` keeps ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY while
``hresetn`` is low. A transfer taken before the register file takes transfers
is held in seven new flip-flops, which ``hresetn`` clears directly, with wait
states in its data phase, and is passed on at the fourth ``hclk`` edge after
the release, where release 1.0 took its first transfer. ``hresetn`` is timed
against ``hclk`` with the north budget in ``func_hi`` and ``func_lo``. The RTL,
testbench and constraint changes are the patches of ``eco/``; the ECO stage
(``eco/README.rst``) brought the changed cones into release 1.0's routed
database without moving a start cell.

The netlist comparison found 24 changed register inputs and output ports:
the data inputs of ``data_phase``, ``data_write``, ``data_index[3:0]``,
``data_fault``, ``edac_pending`` and ``edac_req_tgl``, ``ahb_hreadyout``, and
the data and reset inputs of the seven new registers. Their cones hold 89
gates; 32 gates of release 1.0 were left without a load and removed. Five
nets loaded past the fanout limit by the new cones got a buffer for their new
loads, and the new registers went onto the nearest ``hclk`` leaves with room
and onto the end of chain 7 as scan flip-flops. Hold repair in every mode and
corner found nothing to mend on the changed paths, so no delay cell was
added. 125 fill and decap cells gave their sites to new cells.

Runs
----

r14 ran ``make eco-signoff`` in the working checkout, with the sources that
commit 278309b holds but for the last change of the testbench patch, on the
release 1.0 database rebuilt there (MD5 40c2387c88947aff8b8a02e516fdb20a). It
ended with every sign-off check passed but ``record`` (31 passed, faults 15 of
15), because ``runs/signoff.csv`` had no row for ``uvite_ctc-eco11`` yet. Its
project check of the exit run with the routed delays failed: the written
constraints time ``hclk`` from ``u_ahb/ahb_irq``, the register nearest the
new mean arrival, where the harness still used release 1.0's
``u_ahb/edac_capture[0]``, and the bench checked the outputs 1 ps after
``hresetn`` fell, before the routed clears reach the pins. The testbench patch
now gives the harness its reference registers and waits 5 ns after the fall in
the timed runs, and the model comparison now compares ``hresetn``'s arcs where
the constraints time it (commit 13e3582).

r15 is the release run: a fresh clone of commit 13e3582 with an empty
``build/`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an
empty ``HOME`` in the environment::

  SIGNOFF_RECORD=1 make eco-signoff

It took 83 min 30 s (5,010 s) on a machine shared with a CI run: release
1.0's database, rebuilt from the committed files with the MD5
``40c2387c88947aff8b8a02e516fdb20a`` of r12 and r13, the ECO, the views and
the project checks in 21 minutes, the sign-off command in 62. The ECO
database equals r14's (``final.odb`` MD5 ``117e18376b4f815a02ad2e643dad5481``).
The clone had no locked limits beside it, so ``lock`` had nothing to compare
there; r14 compared them and passed. The run wrote the 51 record rows of
``uvite_ctc-eco11`` to ``runs/signoff.csv``, which later runs compare.

Project checks (``build/signoff/eco11_project/summary.txt``)::

  eco11_scan_shift: pass (7 s)
  eco11_fourstate_reset: pass (7 s)
  eco11_clock_tree: pass (79 s)
  eco11_floorplan_and_chains: pass (14 s)
  eco11_clock_mux: pass (0 s)
  eco11_model_compare: pass (26 s)
  eco11_exit_run: pass (61 s)
  sign-off of release 1.1: SIGNOFF PASS uvite_ctc-eco11: 30 passed; not applicable: lock, rebuilt, levels, record

Sign-off (``build/signoff/eco11.log``, notes left out)::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 28 s
  PASS  antenna      1 of 1 items passed, 82 s
  PASS  placement    3 of 3 items passed, 137 s
  PASS  equiv        6 of 6 items passed, 151 s
  PASS  grid         7 of 7 items passed, 159 s
  PASS  crossings    15 of 15 items passed, 201 s
  PASS  frozen       7 of 7 items passed, 202 s
  PASS  parasitics   3 of 3 items passed, 620 s
  PASS  electrical   28 of 28 items passed, 620 s
  PASS  corners      15 of 15 items passed, 622 s
  PASS  slack        63 of 63 items passed, 622 s
  PASS  power        6 of 6 items passed, 706 s
  PASS  macros       7 of 7 items passed, 1244 s
  PASS  lvs          10 of 10 items passed, 1248 s
  PASS  coverage     3 of 3 items passed, 1340 s
  PASS  constrained  26 of 26 items passed, 1490 s
  PASS  clocks       33 of 33 items passed, 1490 s
  PASS  exceptions   3 of 3 items passed, 1490 s
  PASS  sdc          35 of 35 items passed, 1491 s
  PASS  ir           2 of 2 items passed, 1523 s
  PASS  bench        18 of 18 items passed, 1524 s
  PASS  rtl          7 of 7 items passed, 1546 s
  PASS  routing      6 of 6 items passed, 2427 s
  PASS  gatesim      24 of 24 items passed, 2450 s
  PASS  mutants      2 of 2 items passed, 2751 s
  PASS  drc          3 of 3 items passed, 3688 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       15 of 15 items passed, 694 s
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS uvite_ctc-eco11: 30 passed; not applicable: lock, rebuilt, levels, record

The exit run (``make eco-exit-run eco-exit-run-sdf``) is bit-exact in every
run. Pulses in ns, core / memory, and switch times in slow cycles:

.. list-table::
   :header-rows: 1

   * - run
     - narrowest pulse
     - switch
   * - RTL, routed netlist
     - 4.1670 / 5.0000
     - 3.500 / 3.500
   * - slow SDF, inputs 2 ns late
     - 4.1392 / 4.9246
     - 4.417 / 4.448
   * - fast SDF, inputs 2 ns late
     - 4.1560 / 4.9735
     - 4.468 / 4.479

The model comparison passes 6 of 6 models, 650 arcs in each functional model
(``hresetn``'s recovery and removal arcs included) and 688 in each
``scan_shift`` model, every arc within 5 ps, the largest +8.7 ps.

After r15 the ECO scripts were tidied: the session set-up that the edit and
the repair shared, and the search for the nearest net with room that the clock
and scan hook-up shared, each became one procedure in ``eco/eco_place.tcl``,
an unused include went, and the two sign-off scripts now share their project
check and pending-list procedures (``scripts/project_checks.sh``, seen to fail
on an unlisted miss). ``make eco-layout`` then rebuilt the edit, repair and
final databases byte for byte as before (``final.odb`` MD5
``117e18376b4f815a02ad2e643dad5481``), so r15's figures hold for the scripts
as they stand.

Not run or not checked
----------------------

The kit's density decks (``make density``) were not run on the ECO's GDS; the
ECO's fill is drawn by the same script and rules as release 1.0's. ``make
fill-effect``, ``make closure-report`` and ``make integration-figures`` were
not run on the ECO database, so the integration notes' generated tables stay
those of release 1.0. The extra bench ``bus_reset`` counts for bench and
coverage in a plain run, but a run with ``--release`` leaves extra benches
out.

The frozen check compares the ECO's final DEF with release 1.0's, whose
routed database the ECO started from (the sign-off command's reader refuses
the router's current database schema, so the start is the DEF written from
it)::

  PASS  frozen       7 of 7 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass placement: 0 changes
        pass clock_tree: 0 changes
        note: placement: frozen.except allows 32 changes
        note: clock_tree: frozen.except allows 7 changes
  figures: cells_added=101 cells_removed=32 cells_resized=0 cells_moved=0 nets_rerouted=220

The 32 changes that ``frozen.except`` allows are the removed gates, each by
name, and the 7 are the new registers on the ``hclk`` leaves. The goals hold
the figures to the ceilings that the specification derives from the netlist
change (Release 1.1 ECO): 120, 32, 0, 0 and 240.

Before and after
----------------

Sign-off figures of release 1.0 from r13, of release 1.1 from r15 (r14 gave
the same); clock-tree figures from ``make clock-tree`` and ``make
eco-clock-tree`` on the two databases.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
     - release 1.1
   * - setup, worst (``func_hi``, slow)
     - 0
     - +0.734 ns
     - +0.734 ns
   * - hold, worst (``func_lo``, fast)
     - 0
     - +0.051 ns
     - +0.053 ns
   * - hold, ``scan_shift`` fast
     - 0
     - +0.062 ns
     - +0.054 ns
   * - clock insertion, worst (``clk_mem_d2``, ``func_lo``, slow)
     - 3.0 ns
     - 2.741 ns
     - 2.756 ns
   * - skew, worst (``scan_clk``, slow)
     - 0.6 ns
     - 0.411 ns
     - 0.419 ns
   * - ``hclk`` skew and insertion, slow
     - 0.6 ns, 3.0 ns
     - 0.060 ns, 0.976 ns
     - 0.095 ns, 1.011 ns
   * - stage budget, front end (``scan_shift`` slow, ``hclk``)
     - 1.4 ns
     - 1.360 ns
     - 1.365 ns
   * - stage budget, tree (``func_hi`` slow, memory)
     - 1.6 ns
     - 1.441 ns
     - 1.442 ns
   * - standard-cell area, routed
     - -
     - 457,891 um2
     - 458,816 um2
   * - registers, timed endpoints
     - -
     - 3,793, 28,694
     - 3,800, 28,755
   * - power on the workload
     - -
     - 21.14 mW
     - 21.17 mW
   * - static IR drop
     - 3%
     - 0.050%
     - 0.050%

The ``hclk`` leaves that took the new registers carry one or two more sinks
each, which raised ``hclk``'s skew by 35 ps. The other trees, whose cells and
nets the ECO left alone, moved by up to 15 ps; the nets that the router laid
again near the clock unit are the likely cause, which was not traced further.
Setup is unchanged, since the worst path does not pass the ECO's cells.
