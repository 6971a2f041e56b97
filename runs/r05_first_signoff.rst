r05: first whole sign-off of a routed layout
============================================

The first layout taken through every stage to GDS: commit c746664 for the
flow, 204c413 for the constraints, built with ``make layout`` and judged with
``signoff run signoff/uvite_ctc.toml -j 8``, 16 min 38 s. The stages after
placement took 45 s together (routing on 8 threads).

::

  PASS  structure    7 of 7 items passed
  FAIL  crossings    14 of 15 items passed
          fail synchroniser/u_ahb.edac_req_tgl: u_ahb.edac_req_tgl reaches scan_out[7], which is no flip-flop
  PASS  equiv        6 of 6 items passed
  PASS  corners      15 of 15 items passed
  FAIL  electrical   27 of 28 items passed
          fail port_buffers: 239 ports meet logic with no buffer or pad between
  FAIL  slack        62 of 63 items passed
          fail hold/scan_shift/fast_1p32V_m40C: -0.009847 ns (at least 0), scan_in[4] to u_sched/burst_column[1]$_DFFE_PP0P_/SCD
  PASS  routing      6 of 6 items passed
  FAIL  clocks       26 of 33 items passed
          fail port_skew/func_lo/slow_1p08V_125C/clk_core: 0.96647 ns (at most 0.5), u_clock/out_clk_en$_DFF_PP0_/CLK at 2.098, mean 1.132
          fail port_skew/func_lo/slow_1p08V_125C/clk_mem: 1.2718 ns (at most 0.5), u_clock/phy_clk_en$_DFF_PP0_/CLK at 2.495, mean 1.223
          fail port_skew/scan_shift/slow_1p08V_125C/scan_clk: 2.1281 ns (at most 1.2), u_clock/mem_div_q$_DFF_P_/CLK at 0.4006, mean 2.529; 12 of 1673 port registers over
  PASS  lvs          10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: density was not checked
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL uvite_ctc (not signed off): 24 passed; failed: crossings, slack, clocks, electrical, record; open: mutants

Setup was met in every mode at every corner (worst +0.705 ns, ``func_hi``,
slow), and hold everywhere but at three scan-input endpoints in
``scan_shift`` at the fast corner. Power on the workload is 21.4 mW.

Causes and fixes, all in the next run:

- ``port_buffers``: the flow buffered no port. Every port that switches now
  gets a buffer before global placement, and the scan ports get theirs at
  stitching, marked so that timing repair keeps them.
- ``crossings``: the EDAC request toggle was the last flop of chain 7, so it
  drove ``scan_out[7]`` as well as its synchronizer. Chains no longer end on
  a source of the crossing table.
- ``hold/scan_shift``: the scan input buffers had been removed by repair, and
  the ECO rounds stopped at 0 ns of slack on the router's extraction, 10 ps
  short of sign-off's at minimum RC. The ECO rounds now repair below 0.03 ns.
- ``port_skew`` in ``func_lo``: the pad clocks' registers were the clock-enable
  registers, balanced with the leaves near 2.1 ns, and the rate muxes' enable
  registers, clocked ahead of the trees near 0.5 ns, so the mean fell between
  them. Only the dividers now stay ahead of the trees.
- ``port_skew`` in ``scan_shift``: the same front-end registers, and the
  dividers, whose synchronous reset is a path from the reset pins in test
  mode. The dividers now take no reset in test mode (the divided leg carries
  ``scan_clk`` there).
- ``record``: no ``runs/signoff.csv`` yet; the next whole run records it.
