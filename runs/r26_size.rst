Run r26: the size check with the new cell plan
==============================================

Commit 51c762b, which copies the locked limits with their plan of 31,000
cells. ``make synth`` at QUEUE_DEPTH 24, then
``signoff run signoff/uvite_ctc.toml --only size`` and the same for
``signoff/uvite_ctc_lo.toml``, each with its own ``--out``. The netlist is
release 1.5's (its RTL and synthesis script are unchanged).

Sign-off's verdict in both configurations (excerpt of the console)::

   PASS  size         2 of 2 items passed, 4 s
   figures: synth_cells=18642
   SIGNOFF PARTIAL uvite_ctc (not signed off): 1 passed; not run: ...

Items of ``size`` in ``report.json``:

- ``mapped``: 0 cell types with no Liberty and no [[macro]] entry;
- ``cells``: 17578 cells (at most 46500), buffers and ties aside; 31000
  planned.

The design stays about 43% under the plan in cells (specification, Size,
gives the count by unit); nothing was padded or cut. Every other check was
left out of this run; the release run of the next layout runs them all.
