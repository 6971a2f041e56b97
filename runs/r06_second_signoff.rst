r06: second whole sign-off, after the fixes of r05
==================================================

``SIGNOFF_RECORD=1 make signoff`` at commit 7f17510 with the layout of
3762846 (the same flow files), 16 min for the sign-off run. The stages from
synthesis to GDS took under three minutes.

::

  PASS  crossings    15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  routing      6 of 6 items passed
  FAIL  clocks       30 of 33 items passed
          fail slew/func_hi/typ_1p20V_25C: 259.84 ps (at most 150), u_clock/core_div_q$_DFF_P_/CLK; 2 of 3799 pins over
  PASS  lvs          10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF FAIL uvite_ctc (not signed off): 27 passed; failed: clocks; open: mutants

Setup +0.673 ns and hold +0.062 ns worst over every mode and corner; power
21.6 mW. The record check wrote ``runs/signoff.csv`` for the first time.

The one failure: the dividers, hung straight on the test muxes' outputs to
save a buffer of insertion, saw the slow edge of those long nets (260 ps at the
typical corner, against 150 ps). Each divider now has a buffer beside it.

Project checks of the same run: the scan shift and the floorplan and chain
check passed, the clock-mux bench passed. The four-state run failed on a
closing warning line of the simulator that the script took for the last line
of the run (mended in the testbench). The clock-tree check read SPEF files
extracted with the kit's magic-derived maximum and minimum rules, about twice
the nominal capacitance that sign-off uses, and found 3.3 to 3.9 ns of
insertion; the views now extract with the nominal rules. On a scratch build
with those rules, insertion was 3.06 ns for ``clk_mem_d2`` in ``func_lo`` at the
slow corner, which led to clock nets on Metal5 and TopMetal1 (2.96 ns).
