r08: whole sign-off at the RTL freeze, SIGNOFF PASS
===================================================

``SIGNOFF_RECORD=1 make signoff`` at commit bf591be (RTL of 10168d1, flow of
b0f4f03), 20 min 9 s in all on this machine, the sign-off run on 8 cores. It
wrote ``runs/signoff.csv``, which later runs are compared with.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 15 s
  PASS  antenna      1 of 1 items passed, 34 s
  PASS  crossings    15 of 15 items passed, 71 s
  PASS  placement    3 of 3 items passed, 100 s
  PASS  grid         7 of 7 items passed, 100 s
  PASS  parasitics   3 of 3 items passed, 144 s
  PASS  electrical   28 of 28 items passed, 146 s
  PASS  slack        63 of 63 items passed, 147 s
  PASS  corners      15 of 15 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  routing      6 of 6 items passed, 259 s
  PASS  power        6 of 6 items passed, 298 s
  PASS  bench        18 of 18 items passed, 307 s
  PASS  macros       7 of 7 items passed, 312 s
  PASS  constrained  26 of 26 items passed, 323 s
  PASS  clocks       33 of 33 items passed, 323 s
  PASS  exceptions   3 of 3 items passed, 323 s
  PASS  sdc          35 of 35 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 359 s
  PASS  ir           2 of 2 items passed, 387 s
  PASS  rtl          7 of 7 items passed, 391 s
  PASS  gatesim      24 of 24 items passed, 426 s
  PASS  lvs          10 of 10 items passed, 442 s
  PASS  mutants      2 of 2 items passed, 573 s
  PASS  drc          3 of 3 items passed, 1104 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS uvite_ctc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, every mode and corner
     - +0.691 ns (``func_hi``, slow)
   * - worst hold slack, every mode and corner
     - +0.041 ns
   * - synthesized cells
     - 19,528
   * - placed cells, without fillers
     - 27,037, 458,600 um2 of cell area, 55.4% of the core with the SRAMs
   * - core, die
     - 3.0011 mm2, 3.0818 mm2
   * - signal wire
     - 1.821 m, 203,449 vias, no wire on Metal1 or TopMetal2
   * - router violations, DRC violations
     - 0, 0 (density not checked by the deck run)
   * - power on the workload
     - 21.34 mW (9.09 mW in the SRAMs, 3.83 mW in the clock network)
   * - static IR drop
     - 0.056% (0.67 mV)
   * - mutants, control mutants
     - 90%, 100%
   * - line and branch coverage
     - 99.64%, 98.86%
   * - latest mean clock arrival at the registers
     - 2.752 ns (``clk_mem_d2``, ``func_lo``, slow)
   * - global route
     - no overflow; 19 gcell edges over their adjusted capacity by 21 tracks,
       all with free tracks

.. list-table:: Project checks of the run
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass: 8 chains, 474 x 7 and 475 flip-flops, each seen at its length
       with the functional clocks held and running
   * - ``tools/bench_fourstate.sh regs``
     - pass, 6 of 6 (no control output unknown after reset)
   * - ``make clock-tree``
     - FAIL on the stage budget only (pending row ``clock_tree``); skew
       0.375 ns worst (``scan_clk``, slow), insertion 2.958 ns worst
       (``clk_mem_d2``, ``func_lo``, slow), DR-11 spread 0.206 ns
   * - ``make check-floorplan``
     - pass: 53.00% at the floorplan, pins on their edges, chains within 10%
   * - ``make clock-bench``
     - pass: narrowest pulse 4.1665 / 5.0 ns, switch 6.44 slow cycles

.. list-table:: Stage budget of the insertion delay, slow corner (ns)
   :header-rows: 1

   * - mode, tree
     - front end (1.2)
     - trunk (0.9)
     - leaves and gates (0.8)
   * - ``func_hi``, core
     - 1.168
     - 1.032
     - 0.219
   * - ``func_hi``, memory
     - 1.154
     - 1.150
     - 0.969
   * - ``func_lo``, core
     - 1.614
     - 1.032
     - 0.219
   * - ``func_lo``, memory
     - 1.607
     - 1.150
     - 0.969
   * - ``scan_shift``, hclk
     - 1.374
     - 0.648
     - 0.823

The divided legs' front end holds seven cells (port buffer, test mux, the
dividers' buffer, divider, clock mux, clock gate, rate mux), against the four
that the budget was drawn for, and the memory trunk crosses 1.2 mm to the
east and west SRAM columns. The 3.0 ns total holds with 0.04 ns to spare.

Two runs of the kit's KLayout decks on the GDS of r08, beside the sign-off,
by hand and outside ``make signoff``:

- The antenna deck, made stricter so that a driver joined only by a higher
  metal does not count as a diode (as the sign-off notes give it): 0 markers,
  5 min.
- The density deck: 13 rules fail, because the flow lays no metal fill. Global
  densities are Activ 33.4% (35% minimum), Metal1 25.5%, Metal2 18.7%, Metal3
  21.6%, Metal4 20.8%, Metal5 10.5% (35% each), TopMetal1 13.6% and
  TopMetal2 0% (25% each), and the 800 um windows of Metal1 to Metal5 fall
  short in 5 to 18 places each. Fill is open work, for the block or the chip.

Not run or not judged: the SRAMs' insides (black boxes for DRC and LVS) and
dynamic IR drop.
