Runs
====

One row for each run that decided something. Slack is the worst setup slack
over the clocks of the mode at the slow corner (1.08 V, 125 C) with 5% derates
and the specification's uncertainty. Before the clock tree the clocks are
ideal, so hold is not yet judged. Area is the standard-cell area at the
floorplan with scan flip-flops in, utilization is cells and macros over the
core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ``func_hi``
     - WNS ``func_lo``
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
   * - r01
     - 0782ca5
     - synthesis at QUEUE_DEPTH 8, 16, 24
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 224,746 / 277,420 / 329,552 um2
     - 12,364 / 15,943 / 19,428
   * - r02
     - 964e520
     - detailed placement, QUEUE_DEPTH 24
     - +0.841 ns (``clk_core``)
     - +2.220 ns (``hclk``)
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 385,446 um2, 53.0% at the floorplan, 54.9% placed
     - 19,506 synthesized, 24,371 placed

   * - r03
     - 964e520, trial scripts
     - trial clock tree and global route
     - +0.918 ns
     - +0.656 ns
     - 0
     - -1.542 ns (``func_hi``), -5.392 ns (``func_lo``), slow
     - 51 tracks
     - not routed
     - 55.7% placed
     - 24,859 placed

   * - r04
     - 8e12790
     - testbench 12 of 12, mutants 24 of 30, models pass
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - unchanged
     - unchanged

   * - r05
     - c746664
     - GDS, whole sign-off
     - +0.705 ns
     - met
     - 0
     - -0.010 ns (``scan_shift``, fast)
     - 0 (11 edges over the adjusted capacity, all with free tracks)
     - 0 router, 0 antenna, deck pass
     - 456,850 um2 placed and routed
     - 19,520 synthesized
   * - r06
     - 7f17510
     - GDS, whole sign-off, ``make signoff``
     - +0.673 ns
     - met
     - 0
     - +0.062 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 459,270 um2
     - 19,528 synthesized
   * - r07
     - 2405651
     - GDS, whole sign-off, ``make signoff``
     - +0.691 ns
     - met
     - 0
     - -0.034 ns (``func_lo``, fast)
     - 0
     - 0 router, 0 antenna, deck pass
     - 458,570 um2
     - 19,528 synthesized

   * - r08
     - bf591be
     - GDS, whole sign-off, ``make signoff``: SIGNOFF PASS
     - +0.691 ns
     - met
     - 0
     - +0.041 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 458,600 um2
     - 19,528 synthesized, 27,037 placed

   * - r09
     - c6b36f3
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, record compared
     - +0.691 ns
     - met
     - 0
     - +0.041 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 458,600 um2
     - 19,528 synthesized, 27,037 placed

   * - r10
     - d2f0c32
     - ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout, filled GDS:
       SIGNOFF PASS, record written
     - +0.734 ns
     - met
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 antenna, deck pass on the filled GDS
     - 457,891 um2
     - 19,528 synthesized, 27,132 placed

   * - r11
     - 242b2f0
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, record compared
     - +0.734 ns
     - met
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 antenna, deck pass; density: TM2.c only
     - 457,891 um2
     - 19,528 synthesized, 27,132 placed
   * - r12
     - d723d00
     - ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout with an
       empty pending list, ``signoff run --release``: SIGNOFF PASS, faults 13
       of 13, record compared; six timing models compared, exit run with
       routed delays
     - +0.734 ns
     - met
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 antenna, deck pass; density: TM2.c only
     - 457,891 um2
     - 19,528 synthesized, 27,132 placed
   * - r13
     - fa40868
     - release 1.0: plain ``make signoff`` from a clean checkout, one
       project row open (``locked_cells_limit``): SIGNOFF PASS, faults 13 of
       13, record compared, the kit's extra DRC decks clean
     - +0.734 ns
     - met
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 antenna, deck pass; density: TM2.c only (r12 build)
     - 457,891 um2
     - 19,528 synthesized, 27,132 placed
   * - r14
     - 278309b, working checkout
     - release 1.1 ECO on release 1.0's database, ``make eco-signoff``:
       every sign-off check passed but ``record`` (no row yet), faults 15 of
       15; the exit run with routed delays failed on the harness's reference
       register
     - +0.734 ns
     - met
     - 0
     - +0.053 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 458,816 um2
     - 19,564 synthesized, 27,201 placed
   * - r15
     - 13e3582
     - release 1.1: ``SIGNOFF_RECORD=1 make eco-signoff`` from a clean
       checkout, SIGNOFF PASS, faults 15 of 15, record written, every
       project check passed
     - +0.734 ns
     - met
     - 0
     - +0.053 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 458,816 um2
     - 19,564 synthesized, 27,201 placed
   * - r16
     - 73b0cf8, working checkout
     - power per mode on release 1.1's database, sign-off's power check
       alone: ``func_hi`` 33.865 mW on the full-rate frames (B),
       ``func_lo`` 17.710 mW on the half-rate frames (B/2 is 16.932)
     -
     -
     -
     -
     -
     -
     - 458,816 um2
     - 19,564 synthesized, 27,201 placed
   * - r17
     - 13e3582's GDS, working checkout
     - the kit's density decks on release 1.1's filled GDS: every rule but
       TM2.c (TopMetal2, left to the chip), as in release 1.0
     -
     -
     -
     -
     -
     - density: TM2.c only
     - 458,816 um2
     - 19,564 synthesized, 27,201 placed
   * - r18
     - b2f115e
     - release 1.2: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout
       beside the locked limits: SIGNOFF PASS in both configurations
       (``func_hi`` 31.205 mW, ``func_lo`` 16.392 mW), faults 15 of 15,
       record written; ``clock_tree`` and ``model_compare`` missed
     - +0.672 ns
     - met
     - 0
     - +0.039 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 448,257 um2
     - 18,642 synthesized
   * - r19
     - 0b3446e to 00b484e
     - three attempts at ``hclk``'s ``scan_shift`` front end, each routed and
       filled with clock-tree check, fill effect and power: attempt 1 and 3
       pass, attempt 2 misses the tree stage with the fill (1.614 ns); density
       decks on release 1.2's GDS, TM2.c only
     - not signed off
     - not signed off
     - -
     - -
     - 0
     - 0 router
     - -
     - -
   * - r20
     - f75df6a
     - release 1.3: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout
       beside the locked limits: SIGNOFF PASS in both configurations
       (``func_hi`` 31.122 mW, ``func_lo`` 16.320 mW), faults 15 of 15, every
       project check passed, record written
     - +0.691 ns
     - met
     - 0
     - +0.042 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 447,879 um2
     - 18,642 synthesized
   * - r21
     - c77ed33 to a9b6541
     - trial layouts with spare cells: group sites, cell area, port buffers
       and seven placements of the spare flip-flops' clocks; none keeps
       DR-12's core tree and insertion within limits with the fill
     - not signed off
     - not signed off
     - -
     - -
     - 0
     - 0 router
     - 453,983 to 457,619 um2
     - -
   * - r22
     - e8eb6f9
     - release 1.4: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout
       beside the locked limits: SIGNOFF OPEN in both configurations on
       ``clk_mem``'s port skew (0.506 ns against 0.5), listed;
       ``func_hi`` 31.182 mW, ``func_lo`` 16.328 mW, faults 15 of 15; 33
       spare groups, 7,940 um2; project check ``fill_base`` failed on a
       script missing from the commit; DR-12 with the fill missed; not
       signed off
     - +0.705 ns
     - met
     - 0
     - +0.077 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 453,983 um2 (7,940 of spare cells)
     - 18,650 synthesized
   * - r23
     - a220d15 and the working changes
     - trial layout with the spare flip-flops among their own registers (34
       against 47) and FIRM group boxes; sign-off's ``placement``,
       ``electrical``, ``slack`` and ``clocks`` only; no spare flip-flop is
       a latest sink; DR-12 with the fill missed (core tree 1.722 ns); not
       signed off
     - +0.685 ns
     - met
     - 0
     - +0.065 ns
     - not read
     - 0 router, 0 antenna
     - 452,410 um2 (7,383 of spare cells)
     - 18,650 synthesized
   * - r24
     - a220d15, working checkout
     - metal fill trials on release 1.4's database, with the fill kept
       further from the clock wires: the fill adds 5.1% to the clock nets
       and 32 ps to the core tree (17.3% and 140 ps before); DR-12's core
       tree and ``clk_core_d2``'s insertion still miss with the fill
       (1.624 and 3.004 ns)
     - +0.690 ns with the fill (``make fill-effect``)
     - not timed
     - not timed
     - not judged
     - not routed again
     - density by script; the kit's density decks on the GDS: TM2.c only
     - release 1.4's
     - release 1.4's
   * - r25
     - 3e6efe4
     - release 1.5: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout
       beside the locked limits: SIGNOFF PASS in both configurations, 30
       checks each; ``func_hi`` 31.133 mW, ``func_lo`` 16.341 mW, faults 15
       of 15; every project check passed; clock trees within their limits
       with the fill and its 35 ps reserve; a first pass on 5a6fe42 failed
       ``crossings`` and ``sdc`` on the constraints alone; signed off
     - +0.803 ns
     - met
     - 0
     - +0.060 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 451,278 um2 (7,383 of spare cells)
     - 18,642 synthesized
   * - r26
     - 51c762b
     - sign-off ``size`` alone (``signoff run ... --only size``) in both
       configurations with the locked limits' new plan of 31,000 cells:
       17,578 cells, buffers and ties aside, against at most 46,500; pass
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - 18,642 synthesized
   * - r27
     - 69e9773
     - first release run of 1.6 (``SIGNOFF_RECORD=1 make signoff`` from a
       clean checkout): every project check passed; ``uvite_ctc_lo`` failed
       ``gatesim`` on ``cases_1`` (the SDRAM model's window for a new
       configuration) and ``faults`` on five of 17 (patches of the old
       scheduler, and two faults whose runs are extra benches); stopped
     - +0.799 ns
     - met
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 457,285 um2
     - 18,688 synthesized
   * - r28
     - 43effee
     - release 1.6: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout
       beside the locked limits: SIGNOFF PASS in both configurations, 30
       checks each; ``func_hi`` 31.547 mW, ``func_lo`` 16.552 mW, faults 17
       of 17; every project check passed; signed off
     - +0.799 ns
     - met
     - 0
     - +0.051 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 457,285 um2 (7,163 of spare cells)
     - 18,688 synthesized
   * - r29
     - 0893922
     - release 1.7: ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout
       beside the locked limits: SIGNOFF PASS in both configurations, 30
       checks each; ``func_hi`` 31.599 mW, ``func_lo`` 16.570 mW, faults 18
       of 18; every project check passed; signed off
     - +0.634 ns
     - met
     - 0
     - +0.026 ns
     - 0
     - 0 router, 0 antenna, deck pass
     - 455,384 um2 (7,241 of spare cells)
     - 18,704 synthesized

Records: ``r01_queue_depth.rst``, ``r02_first_placement.rst``,
``r03_trial_clock_tree.rst``, ``r04_function_signoff.rst``,
``r05_first_signoff.rst``, ``r06_second_signoff.rst``,
``r07_third_signoff.rst``, ``r08_signoff_pass.rst``,
``r09_clean_checkout.rst``, ``r10_filled_signoff.rst``, ``r11_clean_checkout.rst``,
``r12_release.rst``, ``r13_release.rst``, ``r15_release11.rst`` (r14 and
r15), ``r16_power_baseline.rst``, ``r17_release11_density.rst``, ``r18_release12.rst``, ``r19_hclk_front_end.rst``, ``r20_release13.rst``, ``r21_spare_cells.rst``, ``r22_release14.rst``, ``r23_spare_flops.rst``, ``r24_fill_clock.rst``, ``r25_release15.rst``, ``r26_size.rst``, ``r28_release16.rst`` (r27 and r28), ``r29_release17.rst``. The layout pictures
are ``r02_placed.png``, ``r08_routed.png``, ``r10_filled.png``, ``r18_filled.png``, ``r20_filled.png``, ``r22_filled.png``, ``r25_filled.png``, ``r28_filled.png``, ``r29_filled.png`` and ``r15_eco_region.png`` (the cells that the ECO of release 1.1 added). From r05 on, WNS is the worst setup slack over every mode
and corner at sign-off, hold the worst hold slack, and area the standard-cell
area of the routed layout without fillers. ``signoff.csv`` holds the figures
that the record check compares, written by the last ``--record`` run of each configuration (r10 for
``uvite_ctc``, which r12 and r13 compared, since a release run may not write
it; r15 for ``uvite_ctc-eco11``).
