r07: third whole sign-off, first with the routed clock nets on Metal5
=====================================================================

``SIGNOFF_RECORD=1 make signoff`` at commit 2405651, 19 min in all (layout and
views 3 min, project checks 1 min, sign-off run 15 min).

::

  PASS  crossings    15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   28 of 28 items passed
  FAIL  slack        62 of 63 items passed
          fail hold/func_lo/fast_1p32V_m40C: -0.033588 ns (at least 0), u_clock/core_fast_sync_stage1$_DFF_PP0_/Q to u_ingress/core_run$_DFF_PP0_/SCD; 2 of 7889 endpoints miss, by 0.05803 ns in all
  PASS  coverage     3 of 3 items passed
  PASS  clocks       33 of 33 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL uvite_ctc (not signed off): 28 passed; failed: slack

.. list-table:: Project checks
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass, 8 chains at their listed lengths (474 x 7, 475)
   * - ``tools/bench_fourstate.sh regs``
     - pass, 6 of 6
   * - ``make clock-tree``
     - FAIL on the stage budget only: skew 0.375 ns worst, insertion
       2.958 ns worst (``clk_mem_d2``, ``func_lo``, slow)
   * - ``make check-floorplan``
     - pass, 53.00% at the floorplan, chains within 10%
   * - ``make clock-bench``
     - pass

Setup +0.691 ns worst, power 21.3 mW, 1,334 hold cells in the layout (908 of
them ``sg13g2_dlygate4sd3_1``, most at the SRAM inputs, DR-5), 1.82 m of
signal wire.

The hold miss: two scan-data paths from clock-unit registers on the pad
clock's leaves into ingress and egress registers on the divided leaves, which
sit a divider later in ``func_lo``. Hold repair left them at +0.002 ns on the
router's extraction (``RSZ-9913``, no room in the rows by the clock unit), and
sign-off's minimum RC at the fast corner took 0.036 ns more. The ECO stage now
gives each endpoint left under its margin a delay cell of its own
(b0f4f03); a scratch build of that commit passed sign-off's slack, clocks,
electrical and routing checks with hold +0.041 ns and setup +0.691 ns.
