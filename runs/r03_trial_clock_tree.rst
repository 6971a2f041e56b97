r03: trial clock tree and global route
======================================

A trial of the stages after placement, to measure the clock structure before
the first full pass. ``flow/cts.tcl`` and ``flow/route_global.tcl`` ran on the
placed database of r02 (commit 964e520 for the design, the two scripts as
committed with this record), outside the make flow, with one session per mode
and corner for the measurements. Insertion is the latest clock arrival at a
register or SRAM clock pin from the clock port, skew the spread of the late
arrivals. The divider and rate-mux enable registers are left out, as the
specification says.

.. list-table::
   :header-rows: 1

   * - mode, clock
     - sinks
     - insertion, slow (3.0 ns)
     - skew, slow (0.6 ns)
     - insertion / skew, fast
   * - ``func_hi``, ``clk_core``
     - 658
     - 2.19 ns
     - 0.20 ns
     - 1.03 / 0.15 ns
   * - ``func_hi``, ``clk_mem``
     - 2,860
     - 2.98 ns
     - 0.27 ns
     - 1.33 / 0.16 ns
   * - ``hclk``
     - 278
     - 1.08 ns
     - 0.03 ns
     - 0.47 / 0.02 ns
   * - ``func_lo``, ``clk_core_d2``
     - 655
     - 2.84 ns
     - 0.20 ns
     - 1.30 / 0.14 ns
   * - ``func_lo``, ``clk_mem_d2``
     - 2,858
     - 3.36 ns (over)
     - 0.27 ns
     - 1.48 / 0.15 ns
   * - ``scan_shift``, ``scan_clk``
     - 3,798
     - 3.11 ns (over)
     - 0.63 ns (over)
     - 1.39 / 0.29 ns

.. list-table::
   :header-rows: 1

   * -
     - ``func_hi``
     - ``func_lo``
     - ``scan_shift``
   * - setup WNS, slow
     - +0.918 ns
     - +0.656 ns
     - +16.0 ns
   * - hold WNS / TNS, slow
     - -1.542 / -2.44 ns
     - -5.392 / -14.1 ns
     - -1.542 / -9.05 ns
   * - hold WNS, fast
     - -2.855 ns
     - -8.037 ns
     - -0.746 ns

Hold was repaired in ``func_hi`` at the slow corner only, with 479 buffers and
delay cells. The SRAM inputs then hold with +0.142 ns (slow) and +0.031 ns
(fast), far fewer cells than the 900 budgeted. Global route stopped with 51
tracks of overflow on 49 edges (the worst at 2232, 634 um, at the mouth of the
east column's channel).

Diagnosis, for the first full pass:

- The worst hold misses are the timer's clock-gating check at the select pin
  of each rate mux (``u_clock/u_mem_rate_mux/u_cell/S`` -5.39 ns in
  ``func_lo``). The select changes only while both legs are stopped, which the
  clock bench checks, so this check needs a decision in the constraints with its
  written reason; repair cannot mend it.
- The divider registers are clocked from the front end, about 2 ns before the
  leaves, and their scan successors miss hold. The chains should not follow a
  front-end register with a leaf register.
- ``clk_mem_d2`` and ``scan_clk`` miss the 3.0 ns insertion limit by 0.36 and
  0.11 ns: the far leaves lie 1.7 mm from the clock unit. The trunk needs upper
  metal, and ``hclk`` in ``scan_shift`` needs an explicit common target with the
  other trees (DR-11) instead of the delay the builder put on ``scan_clk``.
- The SRAM clock pins arrive 0.2 to 0.9 ns before their channel registers,
  which costs hold into the SRAMs and part of the 0.8 ns read budget: hang them
  on the register tree after the tree is built.
- ``in_clk_en`` and ``out_clk_en`` were placed in the clock unit, not beside
  their pins, which the specification asks for (DR-10).

Not done: hold repair in ``func_lo`` and ``scan_shift`` and at the fast corner,
detailed routing, and every sign-off check of a routed design.
