r11: the filled layout from a clean checkout, record compared
=============================================================

A fresh clone of commit 242b2f0, which holds the record of r10, with an empty
``build/``, the locked limits beside it, and only ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` in the environment: ``make signoff``, 39 min 5 s. The figures
equal those of r10 (setup +0.734 ns, hold +0.051 ns, power 21.14 mW,
``clk_mem_d2`` insertion 2.741 ns, ``scan_clk`` skew 0.411 ns), and the record
check compares them with ``runs/signoff.csv``. Every project check passes.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 14 s
  PASS  placement    3 of 3 items passed, 27 s
  PASS  crossings    15 of 15 items passed, 56 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  parasitics   3 of 3 items passed, 114 s
  PASS  electrical   28 of 28 items passed, 115 s
  PASS  slack        63 of 63 items passed, 116 s
  PASS  corners      15 of 15 items passed, 117 s
  PASS  macros       7 of 7 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 224 s
  PASS  antenna      1 of 1 items passed, 236 s
  PASS  bench        18 of 18 items passed, 269 s
  PASS  lvs          10 of 10 items passed, 524 s
  PASS  clocks       33 of 33 items passed, 590 s
  PASS  constrained  26 of 26 items passed, 590 s
  PASS  exceptions   3 of 3 items passed, 590 s
  PASS  sdc          35 of 35 items passed, 591 s
  PASS  routing      6 of 6 items passed, 1308 s
  PASS  coverage     3 of 3 items passed, 1323 s
  PASS  power        6 of 6 items passed, 1362 s
  PASS  gatesim      24 of 24 items passed, 1387 s
  PASS  rtl          7 of 7 items passed, 1396 s
  PASS  mutants      2 of 2 items passed, 1536 s
  PASS  ir           2 of 2 items passed, 1563 s
  PASS  drc          3 of 3 items passed, 1935 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       53 of 53 items passed, 0 s
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Density
-------

``make density`` is sign-off's DRC with the kit's density rules
(``signoff/density.toml``); it was run on r10's build of d2f0c32, whose layout
and fill equal r11's, in 25 min 20 s::

  FAIL  drc          3 of 4 items passed, 1518 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1235.28, 623.70) in uvite_ctc
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The one failing rule is TopMetal2's minimum, a layer that the block may not
draw and the chip's grid and fill cover, so density stays out of the main
configuration (the per-rule figures are in ``r10_filled_signoff.rst``).

Commit 997442c, after this run, merges the two tiling set-ups of the fill
script; on r10's merged GDS it draws the same fill, box for box (XOR of every
fill layer empty), so the figures of r10 and r11 stand for it.
