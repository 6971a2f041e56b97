r18: release 1.2
================

A fresh clone of commit b2f115e beside the locked limits, with an empty
``build/`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
set::

  SIGNOFF_RECORD=1 make signoff

It built the layout from the sources (synthesis to the filled GDS and the
views), ran the project checks, and then both sign-off configurations side by
side. The routed database has the MD5 fd645b18d2b72d7b21441df340467038, equal
to the one built in the working checkout from the same commit.

Sign-off
--------

``signoff/uvite_ctc.toml`` (power in ``func_hi`` over 36,000 to 151,000 ns)::

  PASS  lock         3 of 3 items passed
  PASS  power        6 of 6 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=18642 cell_area_um2=4.4826e+05 power_mw=31.205 period_ns=8.333 setup_slack_ns=0.6725 hold_slack_ns=0.038517 ...
  SIGNOFF PASS uvite_ctc: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/uvite_ctc_lo.toml`` (power in ``func_lo`` over 323,000 to
555,000 ns)::

  PASS  power        6 of 6 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       15 of 15 items passed
  figures: ... power_mw=16.392 ...
  SIGNOFF PASS uvite_ctc_lo: 30 passed; not applicable: frozen, rebuilt, levels, record

Both runs caught the 15 planted faults and wrote their 51 record rows to
``runs/signoff.csv`` (``uvite_ctc`` and ``uvite_ctc_lo``). After them the
power windows' check passed for both modes::

  power_window_func_hi: pass (11 s)
  power_window_func_lo: pass (11 s)

Project checks (``build/signoff/project/summary.txt``)::

  scan_shift: pass (6 s)
  fourstate_reset: pass (9 s)
  clock_tree: FAIL (84 s), see build/signoff/project/clock_tree.log
    scan_shift slow   hclk      1.601 FAIL   0.955 pass   0.736 reported   0.872 reported
  floorplan_and_chains: pass (5 s)
  clock_mux: pass (0 s)
  model_compare: FAIL (17 s), see build/signoff/project/model_compare.log
    model-compare: FAIL, 6 models: 6 arcs beyond tolerance (5 ps, setup up to 25 ps above the routed value)
  exit_run: pass (42 s)

Both misses were not yet in ``signoff/pending`` at b2f115e, so the script
ended with a failure status; they are listed there from commit e0080d1.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 1.2 (r18)
     - target
   * - ``func_hi``, full-rate frames
     - 33.865 mW
     - 31.205 mW
     - at most 33.865 mW
   * - ``func_lo``, half-rate frames
     - 17.710 mW
     - 16.392 mW
     - at most 16.932 mW

The saving comes from the clock gates on the buffers' write and capture
registers, the egress FIFO entries, the PHY's read word and the register
file's two error counters, and from the hold cells that the repair no longer
adds. The breakdown by part of both modes is written by
``scripts/power_breakdown.py`` to ``build/signoff/project/power_breakdown.md``.

Hold and clocks
---------------

893 hold cells by the closure report's rule, 657 of them on the paths into 406
SRAM input pins (release 1.1: 1,319 and 1,036), cell area
448,257 um2. Skew is at most 0.239 ns (``scan_clk``, slow), insertion at most
2.820 ns (``clk_core_d2`` in ``func_lo``, slow). The tree stage is within
1.6 ns everywhere (1.463 ns), and the front-end stage within 1.4 ns on the
core and memory trees (1.357 ns), but the ``hclk`` front end in
``scan_shift`` at the slow corner reads 1.601 ns. The tree builder balances the
short ``hclk`` tree (1.19 ns of insertion in the functional modes) to the
other trees in ``scan_shift`` by delay on the ``scan_clk`` branch ahead of the
``hclk`` test mux, which the budget counts as front end.

Not run or not met
------------------

- ``clock_tree`` (the ``hclk`` front end) and ``model_compare`` (six
  ``ahb_hrdata`` output arcs of the ``scan_shift`` slow model at +5.2 to
  +6.6 ps) missed, and stand in ``signoff/pending``.
- The kit's density decks (``make density``) were not run on this GDS.
- The integration notes' tables were regenerated in the run's build but not
  copied into the notes.
- The closure report, the integration figures and the fill's effect ran after
  sign-off without failure (93 min for the whole run). The closure report's
  hold-cell table::

    group                                              sd1     sd2     sd3   buf_1   buf_2   cells   pins
    SRAM inputs                                          9      25     480      62      81     657    406
    crossings                                            3       0       0       4       0       7     15
    scan                                                 6       1       2       2       0      11     14
    other                                               79      48       3      87       1     218    159
    total                                               97      74     485     155      82     893
- Mutants: 86.7% (26 of 30, the bar), control 100%. The survivors include
  ``u_ahb.line_err_late`` without reset and an inverted gated clock at a
  write-buffer macro; the bench is locked, so no test was added.
