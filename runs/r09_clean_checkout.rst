r09: make signoff from a clean checkout
=======================================

A fresh clone of commit c6b36f3 with an empty ``build/``, the shared
limits beside it, and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in the
environment (``HOME`` empty): ``make signoff``, 15 min 33 s from synthesis to
the verdict. The figures equal those of r08, and the record check compares
them with ``runs/signoff.csv``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 10 s
  PASS  antenna      1 of 1 items passed, 28 s
  PASS  placement    3 of 3 items passed, 33 s
  PASS  crossings    15 of 15 items passed, 36 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  parasitics   3 of 3 items passed, 70 s
  PASS  corners      15 of 15 items passed, 71 s
  PASS  electrical   28 of 28 items passed, 71 s
  PASS  slack        63 of 63 items passed, 71 s
  PASS  equiv        6 of 6 items passed, 80 s
  PASS  macros       7 of 7 items passed, 119 s
  PASS  constrained  26 of 26 items passed, 160 s
  PASS  clocks       33 of 33 items passed, 160 s
  PASS  sdc          35 of 35 items passed, 160 s
  PASS  exceptions   3 of 3 items passed, 160 s
  PASS  routing      6 of 6 items passed, 169 s
  PASS  power        6 of 6 items passed, 191 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  bench        18 of 18 items passed, 205 s
  PASS  ir           2 of 2 items passed, 291 s
  PASS  lvs          10 of 10 items passed, 295 s
  PASS  gatesim      24 of 24 items passed, 298 s
  PASS  rtl          7 of 7 items passed, 314 s
  PASS  mutants      2 of 2 items passed, 463 s
  PASS  drc          3 of 3 items passed, 836 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       53 of 53 items passed, 0 s
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.691 ns, hold +0.041 ns, 458,600 um2 of cells, 21.34 mW, as in r08.
The project checks gave the same results as in r08: all pass but the clock
tree's stage budget, which ``signoff/pending`` lists (``clock_tree``).
