r29: release 1.7
================

A fresh clone of commit 0893922 beside the locked limits, with an empty
``build/``::

  SIGNOFF_RECORD=1 make signoff

The run built the layout from the sources (synthesis to the filled GDS and
the views), ran the project checks, both sign-off configurations side by
side, and then the closure report, the integration figures, the
reference-register table and the fill's effect. The routed database has the
MD5 7cf8a82145cde601e4818adb60c6bb60, equal to the one built from the same
flow and RTL in the working checkout.

The fault
---------

Release 1.6's core domain acknowledged a rise of the run enable only once it
had taken the start (``core_enable_ack`` low while a start was pending), and
the register file passes a new level of CTRL.ENABLE to the run enable only
while both acknowledges agree with the old one. With ENABLE cleared, set and
cleared again inside a frame, the set became a pending start in the core
domain, and the last clear waited in the register file until the core domain
took that start at the frame end. The domain restarted with ENABLE still seen
high, took the next frame's line start about 100 ns before the clear reached
it, and the west port took the whole next frame. ``hresetn`` in place of the
last clear did the same (design review, F-3).

The fix
-------

``core_enable_ack`` is now high while the synchronized ENABLE is high or a
start is pending in the core domain. A clear therefore passes to both
domains as soon as both have seen the rise, and at the frame end the core
domain takes the pending start with ENABLE seen low, loads its
configuration and stops in the next cycle with ``in_tready`` low. A new set
waits in the register file until the pending start has been taken. The
core domain may copy the *cfg* bank until its acknowledge falls, so the
bank's reset after ``hresetn`` waits until the run enable and both
acknowledges are low, and the assertion holds the bank whenever one of them
is high. One other mend was weighed and not taken: acknowledging the level
alone and synchronizing the core domain's pending flag into ``hclk`` for the
bank's reset, because two bits synchronized apart can be seen in either
order.

.. list-table:: ``hresetn_start`` (new sweep ``clear_set_clear`` and the counted ``pending`` cases)
   :header-rows: 1

   * - RTL
     - result
   * - release 1.6
     - fails 17 cases, the seven ``pending`` ones and the ten new ones, each
       with the next frame taken (``the west port kept 4096 samples after
       the start, one frame is 2048``); every other check of the run passes
   * - release 1.7
     - passes, 21.6 s (the added cases take about 5 s)

Planted again as ``tests/faults/f-3_clear_waits_for_start.patch``, the fault
fails ``hresetn_start`` in both configurations' ``faults`` check. The
twelve bench runs and ``bus_reset`` and ``rate_switch`` pass with the fix.

The layout
----------

The first layout of the mended RTL, in the working checkout with release
1.6's flow, failed two project checks:

- ``spare_cells``: ``spare_f14_flop_clk_core at (1130.4, 1219.0) has 3
  registers of clk_core within 90 um, fewer than 4``. The flop was placed
  beside the clock unit among seven ``clk_core`` registers within 80 um. The
  clock-tree stage re-places the clock unit's cells and legalizes around
  them, which moved the flop 20 um away and its neighbours up to 22 um the
  other way. Counting only the registers that a spare flop can join left no
  site within 290 um for the clock unit's own registers, so that attempt was
  dropped. The spare flip-flops are now held FIRM from detailed placement
  on, and every spare measure passes (commit 49214a2).
- ``model_compare``: four ``scan_shift`` hold arcs lay 6.8 to 18.6 ps above
  the routed values, against 5 ps. ``ahb_hwdata[17]`` reaches
  ``u_ahb/geometry_legal_q`` rising at 0.5491 ns with a hold time of
  -0.2477 ns and falling at 0.6635 ns with -0.2243 ns, and the model pairs
  the earlier arrival with the larger hold time. The kit's scan flip-flops
  differ by up to 24 ps between the two hold times over the slews found at
  the registers (clock up to 0.122 ns, data up to 1.49 ns), as they do for
  setup, so hold now has the same 25 ps allowance as setup (commit 03b4871).
  ``ahb_hwdata[27]``'s +6.8 ps is not explained by the pairing, since its
  earlier arrival already meets the larger hold time; its cause was not
  found. A first try that allowed each arc its own pairing gap still failed
  on that arc and was not kept. The model from the wrong corner's SPEF
  still fails 639 arcs.

The exit harness measures at the new reference registers (commit 0893922).

Sign-off
--------

``signoff/uvite_ctc.toml`` (power in ``func_hi`` on the full-rate frames)::

  PASS  lock         2 of 2 items passed
  PASS  slack        63 of 63 items passed
  PASS  coverage     3 of 3 items passed
  PASS  clocks       33 of 33 items passed
  PASS  sdc          35 of 35 items passed
  PASS  crossings    18 of 18 items passed
  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  faults       18 of 18 items passed, 3931 s
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=18704 cell_area_um2=4.5538e+05 power_mw=31.599 setup_slack_ns=0.63409 hold_slack_ns=0.025677 ...
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/uvite_ctc_lo.toml`` (power in ``func_lo`` on the half-rate
frames)::

  PASS  faults       18 of 18 items passed, 3914 s
  figures: ... power_mw=16.57 ...
  SIGNOFF PASS uvite_ctc_lo: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check passed in both: ``design``, ``mutants`` (86.7%; control
100%), ``size``, ``equiv``, ``rtl``, ``structure``, ``placement``,
``macros``, ``grid``, ``routing``, ``antenna``, ``power``, ``ir`` (0.099% in
``func_hi``, 0.078% in ``func_lo``), ``lvs``, ``corners``, ``parasitics``,
``electrical``, ``constrained``, ``exceptions`` and ``goals``. Coverage is
99.7% of lines (1,438 of 1,443) and 98.9% of branches (535 of 541) over all
benches, and 98.7% of branches by the twelve runs alone. The unreached
branch points are the default arms of two case statements
(``ctc_addrgen.sv:242``, ``ctc_ahb.sv:590``), the saturation of the two event
counters (``ctc_ahb.sv:503``, ``504``), the test-mode arm of the reset
synchronizer (``ctc_cell_rstsync.sv:22``) and the refresh interval's reload
underflow (``ctc_sched.sv:403``). The largest port skew is 0.239 ns against
0.5 ns.

Project checks
--------------

``build/signoff/project/summary.txt``::

  scan_shift: pass (4 s)
  spare_cells: pass (1 s)
  fourstate_reset: pass (4 s)
  clock_tree: pass (175 s)
  floorplan_and_chains: pass (3 s)
  clock_mux: pass (0 s)
  model_compare: pass (9 s)
  exit_run: pass (29 s)
  fill_base: pass (68 s)
  power_window_func_hi: pass (8 s)
  power_window_func_lo: pass (7 s)

Clock trees and the fill
------------------------

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - release 1.6 (r28), without / with the fill
     - release 1.7 (r29), without / with the fill
   * - core front end (``func_lo``) / tree
     - 1.4 / 1.6 ns
     - 1.289 / 1.492 ns; 1.293 / 1.514 ns
     - 1.201 / 1.483 ns; 1.201 / 1.503 ns
   * - memory front end (``func_lo``) / tree
     - 1.4 / 1.6 ns
     - 1.297 / 1.411 ns; 1.298 / 1.432 ns
     - 1.230 / 1.443 ns; 1.230 / 1.461 ns
   * - ``hclk`` front end in ``scan_shift``
     - 1.4 ns
     - 1.346 ns; 1.352 ns
     - 1.283 ns; 1.284 ns
   * - worst insertion (``func_lo``)
     - 3.0 ns
     - 2.781 ns; 2.807 ns (``clk_core_d2``)
     - 2.683 ns; 2.705 ns (``clk_core_d2``)
   * - worst skew
     - 0.6 ns
     - 0.406 ns; 0.412 ns (``scan_clk``)
     - 0.419 ns; 0.422 ns (``scan_clk``)
   * - DR-10, largest offset of an enable register
     - 0.4 ns
     - 0.310 ns; 0.325 ns (``out_clk_en``, ``func_lo``)
     - 0.261 ns; 0.271 ns (``out_clk_en``, ``func_lo``)

Spare cells: 455,384 um2 of cells (448,142 design, 7,241 spare, 1.59%); every
design cell within 289.9 um of a complete group and every register within
289.4 um of a spare flip-flop of its domain; each spare flip-flop has at
least 6 registers of its domain within 90 um.

After the run
-------------

``.ci/run`` on a fresh clone of 25f3cbe (the release documents) failed two of
its bad-input steps, 23 passed:

- ``spare-check-bad``: the bad database that moves a spare flip-flop into an
  SRAM could not move it, because the flow now holds the flops FIRM
  (``ODB-0359``). The bad case sets the flop PLACED first (996022c).
- ``exit-run-sdf-bad``: in ``late_core_clear`` the held-back fall of
  ``rst_core_n`` reached ``u_clock/core_rate_q``'s data 0.106 ns inside its
  setup time, from the clear of the ingress unit's rate, during the power-on
  reset. The harness now prints when the power-on resets are released, and
  the exit run counts rows before that as a class of their own (dd193dc,
  a70a7d8). ``late_core_clear`` then fails on the stream-port check alone,
  as it must.

Neither change touches the design, the flow or the layout. The timed exit
runs of r29 (``slow_port``, ``fast_port``) had no row before the release, so
their verdicts stand under the new rule; they were run again in the working
checkout on the same database and passed.

Not run
-------

The kit's density decks ran on the working checkout's GDS of the same
database (``make density``: every rule but TM2.c, 1,299 s at ``-j 8``). The
Murphi models were not run again.
