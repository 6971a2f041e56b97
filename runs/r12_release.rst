r12: the release bars from a clean checkout, with an empty pending list
========================================================================

A fresh clone of commit d723d00 with an empty ``build/``, the locked limits
beside it, and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
an empty ``HOME`` in the environment::

  SIGNOFF_RELEASE=1 make signoff

``scripts/signoff.sh`` then runs ``signoff run signoff/uvite_ctc.toml -j 8
--release``, with the release bars, and nothing was open: ``signoff/pending``
was empty at d723d00. The next commit lists the locked cell plan, which
misstates the requirements, as the project row ``locked_cells_limit``, so
release 1.0 is made by the plain run r13 (``r13_release.rst``); r12 shows
that the same design passes the release bars.

The run took 57 min 55 s (3,475 s) on the 15-core machine: from synthesis to
the filled GDS and the views 6 minutes, the project checks 4, the
sign-off command 44 and the reports after it 4.

A first attempt set ``SIGNOFF_RECORD=1`` as well. The sign-off command refuses
to record in a release run ("CI and releases compare figures with the record;
write it in a run of your own", SIGNOFF ERROR), so the release run compares the
committed ``runs/signoff.csv``, written by r10, and writes no record. Its record
check passed (53 of 53 figures within 2%), and the setup, hold, power, drop
and clock-tree figures below equal those of r10.

``build/layout/final.odb`` has the MD5 ``40c2387c88947aff8b8a02e516fdb20a``,
the same as the database that the views were first written from (the layout
of commit 242b2f0 rebuilt at 5e40c02), and the filled GDS's picture equals
``r10_filled.png`` byte for byte.

Sign-off
--------

From ``build/signoff/full.log`` (notes left out, see below)::

  signoff 1.6d: uvite_ctc (block, ihp-sg13g2); logs in build/signoff/full
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  placement    3 of 3 items passed, 32 s
  PASS  antenna      1 of 1 items passed, 55 s
  PASS  crossings    15 of 15 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 148 s
  PASS  grid         7 of 7 items passed, 312 s
  PASS  coverage     3 of 3 items passed, 451 s
  PASS  macros       7 of 7 items passed, 454 s
  PASS  parasitics   3 of 3 items passed, 494 s
  PASS  electrical   28 of 28 items passed, 495 s
  PASS  slack        63 of 63 items passed, 495 s
  PASS  corners      15 of 15 items passed, 495 s
  PASS  bench        18 of 18 items passed, 510 s
  PASS  power        6 of 6 items passed, 537 s
  PASS  constrained  26 of 26 items passed, 921 s
  PASS  clocks       33 of 33 items passed, 921 s
  PASS  exceptions   3 of 3 items passed, 921 s
  PASS  sdc          35 of 35 items passed, 922 s
  PASS  ir           2 of 2 items passed, 1086 s
  PASS  lvs          10 of 10 items passed, 1336 s
  PASS  gatesim      24 of 24 items passed, 1409 s
  PASS  rtl          7 of 7 items passed, 1418 s
  PASS  drc          3 of 3 items passed, 1481 s
  PASS  mutants      2 of 2 items passed, 1742 s
  PASS  routing      6 of 6 items passed, 2344 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       13 of 13 items passed, 282 s
  PASS  record       53 of 53 items passed, 0 s
  SIGNOFF PASS uvite_ctc: 31 passed; not applicable: frozen, rebuilt, levels

``report.json`` holds ``"release": true`` and an empty ``not_run`` list. The
notes that say what a check left out:

- ``size``: the design has 18,471 of the 62,000 cells planned (logic cells
  without the buffers that synthesis removes; 19,528 synthesized cells).
- ``crossings``: crossings inside the SRAMs are not seen; ``scan_shift`` is
  not searched; the reset synchronizers listed with a reason are not verified;
  the check is structural.
- ``equiv`` and ``rtl``: compared with ``scan_en`` at 0, the ``scan_out``
  ports not compared; 7 of 14,043 compare points (``u_phy_if.phy_wdata[65]``
  and six more) rest on 20,000 random cycles, not on a proof.
- ``corners``: the kit's extraction rules are nominal, so the slow and fast
  corners scale their capacitance by 1.12 and 0.88.
- ``bench``: the runs took 52 s, over the 40 s budget.
- ``power``: activity from a run without cell delays, so glitch power is left
  out.
- ``ir``: static, fed over the 32 ``VDD`` and 33 ``VSS`` pin shapes on
  TopMetal1.
- ``drc``, ``lvs``: the SRAMs are black boxes. In a release of over 10,000
  cells the kit's extra rules were not run, and density was not checked (see
  Density below).
- ``mutants``: 27 of 30 killed; survivors 11, 18 and 22 (README, Status).
- ``routing``: the router's checker skips some LEF58_ENCLOSURE rules, and
  nets with a non-default rule were held to the LEF's spacing.

Main figures (``report.json``): setup slack +0.734 ns (``func_hi``, slow),
hold slack +0.051 ns (``func_lo``, fast), ``scan_shift`` setup +15.844 ns and
hold +0.062 ns, 0 router and 0 DRC violations, power 21.135 mW, static drop
0.599 mV (0.050%), die area 3,081,776.5 um2, utilization 55.42%, 27,132
placed cells, cell area 457,891 um2, port skew 0.370 ns, 3,793 registers,
28,694 timed endpoints.

Project checks
--------------

From ``build/signoff/project/summary.txt``::

  scan_shift: pass (6 s)
  fourstate_reset: pass (7 s)
  clock_tree: pass (102 s)
  floorplan_and_chains: pass (4 s)
  clock_mux: pass (0 s)
  model_compare: pass (17 s)
  exit_run: pass (51 s)
  sign-off: SIGNOFF PASS uvite_ctc: 31 passed; not applicable: frozen, rebuilt, levels

The clock-mux bench runs in under a second, hence 0 s; its log gives the
narrowest pulses of 4.1665 and 5.0000 ns and the longest switch of 6.44 slow
cycles. The closure report, the
integration figures and the fill's effect were made after the sign-off
command without a failure.

Clock trees (``make clock-tree``): worst skew 0.411 ns (``scan_clk``, slow),
worst insertion 2.741 ns (``clk_mem_d2``, ``func_lo``, slow), the same as r10.
With the fill extracted as grounded metal (``make fill-effect``): insertion
2.862 ns, skew 0.510 ns.

Exit run
--------

``make exit-run exit-run-sdf`` on the released database, the routed netlist
of ``build/views/uvite_ctc.v`` and the SDF of each corner
(``build/exit/summary.txt``); pulses in ns, switches in cycles of the slower
clock:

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
     - 2.8 s
   * - ``netlist``
     - none
     - yes, 2 frames
     - 4.1670
     - 5.0000
     - 3.500
     - 4.000
     - 5.6 s
   * - ``slow_port``
     - slow SDF (max), data inputs 2.0 ns after the pad edge
     - yes, 2 frames
     - 4.1347
     - 4.9250
     - 4.419
     - 3.948
     - 39.9 s
   * - ``fast_port``
     - fast SDF (min), data inputs 2.0 ns after the pad edge
     - yes, 2 frames
     - 4.1546
     - 4.9737
     - 4.469
     - 3.979
     - 35.9 s

The runs with delays end with the simulator's exit status 1, because the
bench's check of the clock enables 1 ns after a reset fell fails there and is
waived (2 checks each, listed in the summary). Their timing checks report 48
violations in the slow run on three instances: two scan-chain heads, whose
scan data follows ``scan_in`` while ``scan_en`` is low, and one
synchronizer's first stage; both kinds are expected (``tb/exit/README.rst``).
The pulse limit of the timed runs is the narrowest pulse at steady full rate,
which lies below the half pad period by the duty-cycle distortion of the clock
path (32 ps core, 75 ps memory, slow corner).

Timing models
-------------

``make model-compare`` (``build/model_compare/compare.txt``): every model
within its tolerance (-5 to +5 ps, setup up to +25 ps), 648 arcs in each
functional model and 688 in each ``scan_shift`` model; largest difference
+8.7 ps (slow) and +7.4 ps (fast), both on ``ahb_hwdata[2]`` setup. The
``scan_shift`` slow model gives ``scan_en`` 6.045 ns setup and 1.456 ns hold
against ``scan_clk``.

Faults
------

The sign-off ``faults`` check planted the 13 faults of the high-severity
review findings, each in a copy of the project, and each failed the check
that its entry names (13 of 13, 282 s).

Bad inputs, after the release run
---------------------------------

In the same build, after the release run: ``make model-compare-bad
exit-run-bad exit-run-sdf-bad integration-figures-bad``.

Each failed as it must (116 s in all):

- ``model-compare-bad``: the slow ``func_hi`` model written from the fast
  corner's SPEF puts 629 of 648 arcs beyond the tolerance (setup -112.6 to
  +114.5 ps, hold -131.3 to +40.8 ps, clock-to-output -412.1 to -76.3 ps); the
  arc check refuses the ``scan_shift`` model without the ``scan_in[0]`` arcs.
- ``exit-run-bad``: with the core rate mux switching 1 ns after the fast leg's
  enable falls, the bench still passes and the harness fails the 1.0 ns pulse.
- ``exit-run-sdf-bad``: with the data inputs 5 ns after the pad edge at the
  fast corner, the input-timing check fails both functional clocks (window
  0.937 to 4.036 ns for ``clk_core``, 0.964 to 5.720 ns for ``clk_mem``).
- ``integration-figures-bad``: the generator names the missing TopMetal1
  stripes, the two swapped chain links and the absent sign-off report, and
  leaves no order file.

Density
-------

``make density`` (sign-off's DRC with the kit's density rules,
``signoff/density.toml``) on the same build, after the release run:

36 min 58 s::

  FAIL  drc          3 of 4 items passed, 2213 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1235.28, 623.70) in uvite_ctc
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

As in r10 and r11, the one failing rule is TopMetal2's minimum, a layer that
the block may not draw and the chip's grid and fill cover; density stays out
of the main configuration for that reason (README, Status). The per-rule
densities of r10's filled GDS stand in ``r10_filled_signoff.rst``.
