# Uvite-CTC

Uvite-CTC is the corner-turn SDRAM controller of a SAR payload processor. Range
lines from the range compressor enter on the west edge as 32-bit complex
samples, are written to an external 72-bit SDR SDRAM (64 data bits and 8
SEC-DED check bits) in tiles of 32 range bins by 32 pulses, and are read back
tile by tile and sent transposed, pulse first, to the azimuth processor on the
east edge. An AHB-Lite register file on the north edge holds the geometry, the
SDRAM timing, the rate select and the EDAC counters. The block is one flat
level, `uvite_ctc`, on IHP SG13G2 with eight 512x32 two-port SRAMs as write
and read buffers, and runs at 120 MHz core and 100 MHz memory clock, or at half
of both, on one layout.

![filled GDS of release 1.7, run r29](runs/r29_filled.png)

The write-buffer SRAMs stand on the west, the read-buffer SRAMs on the east,
and the scheduler and PHY interface between them; the GDS of release 1.7's
run r29 with the block's metal and Activ fill ([release 1.6's, run
r28](runs/r28_filled.png), [release 1.5's, run r25](runs/r25_filled.png), [release 1.4's, run r22](runs/r22_filled.png), [release 1.3's, run r20](runs/r20_filled.png), [release 1.2's, run r18](runs/r18_filled.png),
[release 1.0's, run r10](runs/r10_filled.png), [routed layout of
r08](runs/r08_routed.png)).

## Status

**Release 1.7** is **signed off**. It mends a functional fault of release
1.6's run enable in the RTL and is a new layout of the mended design, made by
run r29 ([record](runs/r29_release17.rst)): `SIGNOFF_RECORD=1 make signoff`
on a fresh clone of commit 0893922 with an empty `build/`, beside the locked
limits. Both power configurations ended with **SIGNOFF PASS** (30 checks
each, `lock` among them, 18 of 18 faults, record rewritten), the power
windows' check passed in both modes, and every project check passed. The
routed database has the MD5 7cf8a821, equal to the one built in the working
checkout. The layout is new, so no ECO or metal-only change was made for
1.7 and none was left behind; the flow's own ECO stage (`flow/eco.tcl`)
repairs the last hold paths on the routed database, as a scripted stage.

What 1.7 changes against release 1.6:

- **ENABLE cleared, set and cleared again inside one frame** (design review,
  F-3). Release 1.6's core domain acknowledged a rise of the run enable only
  once it had taken the start, so with a start pending the register file
  held the last clear until the frame end, and the west port then took the
  whole next frame. The core domain's acknowledge is now high while its
  synchronized ENABLE is high or a start is pending there, so a clear reaches
  both domains at once and a new set waits until the pending start has been
  taken; the *cfg* bank's reset after hresetn waits until the run enable and
  both acknowledges are low (specification, Run control; interface document,
  Starting and stopping, Resets). The bench run `hresetn_start` gains the
  sweep `clear_set_clear` (ten cases, clears and hresetn after a pending
  start at both rates) and counts the samples kept in every pending case:
  17 cases fail on release 1.6's RTL (4,096 samples kept against one frame
  of 2,048) and all pass on 1.7's.
- **Spare flip-flops held in place from detailed placement on.** The
  clock-tree stage re-places the clock unit's cells and legalizes around
  them; on the first layout of the new RTL it pushed a `clk_core` spare
  flip-flop 20 um away from the registers it was placed among, which left 3
  registers within 90 um against 4.
- **The model comparison's hold tolerance** follows its setup tolerance: the
  timing model pairs a data pin's earliest arrival with the larger of its
  hold times for rising and falling data, which differ by up to 24 ps on the
  kit's scan flip-flops over this layout's slews, so a model's hold may lie
  up to 25 ps above the routed value (hand-off views document, Model comparison). On this layout the largest is
  +18.6 ps (`ahb_hwdata[17]`, `scan_shift`, slow).
- **The interface document** says from when a start is under way for
  hresetn (Resets).
- **Two bad-input checks after the release run.** CI failed
  `spare-check-bad`, whose bad database could not move a FIRM spare
  flip-flop, and `exit-run-sdf-bad`, where the held-back fall of `rst_core_n`
  gave one timing-check row during the power-on reset; the timed exit runs
  now count rows before the power-on resets are released as a class of their
  own (tb/exit; commits dd193dc, a70a7d8, 996022c, none of which touches the
  design or the layout).

| figure | target | release 1.6 (r28) | release 1.7 (r29) |
|---|---|---|---|
| sign-off, `func_hi` and `func_lo` configurations | SIGNOFF PASS | PASS, PASS | **PASS, PASS** (30 checks each, record written) |
| project checks | every one passes | all pass | all pass |
| signed off | | **yes** | **yes** |
| run-enable fault of release 1.6 (`hresetn_start`, sweeps `pending` and `clear_set_clear`) | pass | fail (17 cases) | pass |
| synthesized cells | about 31,000; size check at most 46,500 | 18,688 | 18,704 |
| `func_hi` / `func_lo` power | at most 33.865 / 16.932 mW | 31.547 / 16.552 mW | 31.599 / 16.570 mW |
| cell area, spare cells in | below 458,816 um2 | 457,285 um2 (450,122 design, 7,163 spare) | 455,384 um2 (448,142 design, 7,241 spare) |
| spare cells | at least 1%; every design cell and register within 300 um | 1.57%; 295.8, 296.3 um | 1.59%; 289.9, 289.4 um |
| setup, hold | 0 | +0.799, +0.051 ns | +0.634, +0.026 ns |
| skew, insertion (without / with the fill) | 0.6, 3.0 ns; 35 ps reserve with the fill | 0.406, 2.781 / 0.412, 2.807 ns | 0.419, 2.683 / 0.422, 2.705 ns |
| front end, tree (DR-12, without / with the fill) | 1.4, 1.6 ns; 35 ps reserve with the fill | 1.297, 1.492 / 1.298, 1.514 ns | 1.283, 1.483 / 1.284, 1.503 ns |
| port skew (sign-off), reserve | 0.5 ns, 0.1 ns below it | 0.288 ns | 0.239 ns |
| DR-10, enable registers | 0.4 ns in every mode | 0.325 ns | 0.271 ns with the fill (`out_clk_en`, `func_lo`) |
| timing models | within 5 ps; setup and hold up to 25 ps above | 6 of 6 | 6 of 6 (hold +18.6 ps at most) |
| coverage, mutants | not below release 1.3's | 99.7 / 98.9%; 86.7%, 100% | 99.7 / 98.9%; 86.7%, 100% |
| faults | every one caught | 17 of 17 in each | 18 of 18 in each |
| static IR drop | 3% | 0.081% | 0.099% |
| reference registers, delivered SDC against sign-off | listed | 21.1 ps | 62.7 ps (`clk_core`, `func_hi`, slow) |
| density decks | every rule but TM2.c | TM2.c only | TM2.c only (`make density` on the working checkout's GDS of the same database, 1,299 s at `-j 8`) |

Open in release 1.7, and weaknesses found on the way:

- One model hold arc, `ahb_hwdata[27]` in `scan_shift` at the slow corner,
  lies 6.8 ps above the routed value although its earliest arrival already
  meets the larger hold time, so the pairing does not explain it; its cause
  was not found. It is within the 25 ps now allowed, and the model errs on
  the safe side there.
- The setup times for rising and falling data of the kit's scan flip-flops
  differ by up to 31 ps at the largest data slew found (1.49 ns), beyond the
  25 ps that the model comparison allows above the routed setup; the largest
  setup difference on this layout is +10.0 ps.
- The hold slack fell from +0.051 to +0.026 ns and the setup slack from
  +0.799 to +0.634 ns with the new placement; both are met at every corner.
- `hresetn_start` counts west samples taken, not `in_tready` itself, and
  cannot see at the ports whether the core domain took its pending start and
  configuration at the frame end where the rate does not change. Its cases
  use B = 2 and G = 1, the first clear at pulse 4 and no stalls.
- The timed exit runs no longer fail on timing-check rows before the
  power-on resets are released (one row in `late_core_clear`, none in the
  runs of the release). Whether each such register is cleared after the
  row by its own reset is not checked.
- The bench's branch coverage by the twelve runs alone is 98.7%; six branch
  points stay unreached by every run (listed in the record), among them the
  refresh interval's reload underflow.
- From release 1.6 and unchanged: `rate_switch` reaches no switch from full
  to half rate and no tRCD, tRAS, tRC, tRRD or tWR across a switch; the SDRAM
  model's lenient window at a configuration change; the Murphi models
  without the counter hold (not run again); the bench's time against
  sign-off's 40 s guide; the model generator's reduced load axis; reference
  registers that differ between timing sessions.

**Release 1.6** is **signed off**, and carries the run-enable fault F-3 that
release 1.7 mends. It mends two functional faults of release
1.5 in the RTL and is a new layout of the mended design, made by run r28
([record](runs/r28_release16.rst)): `SIGNOFF_RECORD=1 make signoff` on a
fresh clone of commit 43effee with an empty `build/`, beside the locked
limits. Both power configurations ended with **SIGNOFF PASS** (30 checks
each, `lock` among them, 17 of 17 faults, record rewritten), the power
windows' check passed in both modes, and every project check passed. The
routed database has the MD5 b69c16e7. A first release run, r27 on commit 69e9773, built the same
layout and passed every project check, but sign-off failed `gatesim` on one
bench run and `faults` on five of 17 (record, First pass); the bench's
SDRAM model and the fault patches were mended without touching the design
or the layout.

What 1.6 changes against release 1.5:

- **SDRAM timing across a rate switch.** The scheduler's counters count
  between command-register edges, and a command is taken by the SDRAM five
  edges later, 100 ns at half rate and 50 ns at full rate, so a switch to
  full rate brought commands up to 50 ns closer at the pins than
  programmed. The counters now hold from the start that takes full rate
  until three full-rate cycles after the switch, and the clock unit takes
  the new rate two cycles after the hold begins (specification, Scheduler).
  The new bench run `rate_switch` sweeps the switch over a refresh and the
  initialization (435 points) and fails on release 1.5's RTL.
- **hresetn around a start.** The run enable follows CTRL.ENABLE only while
  both domains acknowledge its level, and hresetn clears neither it nor the
  acknowledges; the *cfg* bank takes its reset values only once no start is
  under way (specification, Run control). The new bench run `hresetn_start`
  pulses hresetn at 4 ns steps over the first 100 ns after an ENABLE write
  and around a pending start, and fails on release 1.5's RTL. Sign-off's
  crossing reasons are rewritten and hresetn is listed as a reset crossing.
- **Clock trees with wider leaf clusters** (90 um in place of 60 um), which
  take a level off the trees: DR-12's trees are 1.492 and 1.411 ns without
  the fill (release 1.5: 1.529 and 1.547 ns), and an enable branch that
  misses its limits can take one buffer ahead of its head.
- **The locked limits plan 31,000 cells**, and `signoff/pending` is empty
  (run r26).
- **Documents**: the interface document's refresh bound W, the state of
  `phy_cke` after `rst_mem_n`, and nine gaps are corrected or filled.

| figure | target | release 1.5 (r25) | release 1.6 (r28) |
|---|---|---|---|
| sign-off, `func_hi` and `func_lo` configurations | SIGNOFF PASS | PASS, PASS | **PASS, PASS** (30 checks each, record written) |
| project checks | every one passes | all pass | all pass |
| signed off | | **yes** | **yes** |
| functional faults of release 1.5 (bench runs `rate_switch`, `hresetn_start`) | pass | fail | pass (5.0 s, 21.9 s) |
| synthesized cells | about 31,000; size check at most 46,500 | 18,642 | 18,688 |
| `func_hi` / `func_lo` power | at most 33.865 / 16.932 mW | 31.133 / 16.341 mW | 31.547 / 16.552 mW |
| cell area, spare cells in | below 458,816 um2 | 451,278 um2 | 457,285 um2 (450,122 design, 7,163 spare) |
| spare cells | at least 1%; every design cell and register within 300 um | 1.64%; 286.1, 297.5 um | 1.57%; 295.8, 296.3 um |
| setup, hold | 0 | +0.803, +0.060 ns | +0.799, +0.051 ns |
| skew, insertion (without / with the fill) | 0.6, 3.0 ns; 35 ps reserve with the fill | 0.439, 2.827 / 0.447, 2.841 ns | 0.406, 2.781 / 0.412, 2.807 ns |
| front end, tree (DR-12, without / with the fill) | 1.4, 1.6 ns; 35 ps reserve with the fill | 1.280, 1.547 / 1.281, 1.560 ns | 1.297, 1.492 / 1.298, 1.514 ns |
| port skew (sign-off), reserve | 0.5 ns, 0.1 ns below it | 0.305 ns | 0.288 ns |
| DR-10, enable registers | 0.4 ns in every mode | 0.337 ns | 0.325 ns with the fill (`out_clk_en`, `func_lo`) |
| coverage, mutants | not below release 1.3's | 99.6 / 98.9%; 86.7%, 100% | 99.7 / 98.9%; 86.7%, 100% |
| faults | every one caught | 15 of 15 in each | 17 of 17 in each |
| static IR drop | 3% | 0.092% | 0.081% |
| density decks | every rule but TM2.c | TM2.c only | TM2.c only (`make density` on the same database's GDS, 3,613 s at `-j 2`) |

Open in release 1.6, and weaknesses found on the way:

- The cell area leaves 1,531 um2 (0.33%) below the specification's bound
  of 458,816 um2, against 7,538 um2 in release 1.5; the design's own cells
  grew by 6,227 um2 while synthesis grew by 755 um2, and the share of the
  wider leaf clusters' buffers in that growth was not measured.
- A design cell lies 295.8 um from a complete group of spare gates and a
  `clk_mem` register 296.3 um from a spare flip-flop, against the 300 um
  pitch.
- `rate_switch` reaches no switch from full to half rate and no tRCD, tRAS,
  tRC, tRRD or tWR across a switch: the rate changes only at a start, which
  needs STATUS.IDLE, so no burst is in flight then. `hresetn_start` cannot
  tell whether a domain started where a start keeps the rate and the west
  port took no sample.
- The SDRAM model judges an interval that began before the block took a new
  configuration against the lower of the old and new limits, within a window
  that ends 150 ns after the bench sees MEM_RUN.
- The Murphi models of the scheduler do not hold the counters around a
  rate switch; they were not run again.
- The enable branch's added buffer ran on one trial layout only; the release
  layout needs none.
- The interface document's window of 80 ns for an uncorrectable word before
  a datapath reset at half rate is derived from the RTL, not measured.
- The bench's twelve runs take 64 s and the three extra runs 33 s, against
  sign-off's 40 s guide. The model generator's reduced load axis and the
  reference registers that differ between timing sessions stand as in
  release 1.5.

**Release 1.5** is **signed off**. It is a new layout of release 1.3's design with
the spare cells of release 1.4 placed anew, and with no RTL or testbench
change, made by run r25 ([record](runs/r25_release15.rst)): `SIGNOFF_RECORD=1
make signoff` on a fresh clone of commit 3e6efe4 with an empty `build/`,
beside the locked limits (release 1.3's testbench among them). Both power configurations ended with **SIGNOFF PASS** (30 checks each,
`lock` among them, 15 of 15 faults, record rewritten), the power windows'
check passed in both modes, and every project check passed. A first pass on
commit 5a6fe42 built the same database but failed two sign-off items, a
stale `[[crossing]]` entry and the enables' output budgets in `func_lo`,
whose reference the constraints' own procedure had picked; commit 3e6efe4
fixed both without touching the layout (record, First pass).
The chip takes 1.5 in place of 1.3: pins, pin order, outline and abstract
equal release 1.3's (antenna attributes aside), and the integration notes
(doc/integration.rst, Release 1.5) give what changes for the chip, with their
tables copied from r25.

What 1.5 changes against release 1.4, which is not signed off:

- **Spare flip-flops among their own registers.** The 34 spare flip-flops
  (47 in 1.4) leave the gate groups and stand among at least four registers
  of their own clock domain within 60 um, picked by a greedy cover of each
  domain's registers within the 300 um pitch, so the tree builder takes them
  into its leaf clusters like any register. No spare flip-flop is the latest
  sink of a tree, and every clock-tree figure with them lies within 10 ps of
  the same figure over the design's own sinks ([r23](runs/r23_spare_flops.rst)).
- **Compact gate groups.** Each group's cells are packed into a box of three
  rows by 14.4 um and held FIRM before legalization; the largest group spans
  12.96 x 11.34 um (group 27 of 1.4 was spread over 127 um).
- **The fill kept from the clock wires.** The metal fill keeps 1 to 5 um from
  the clock nets' wires and is cleared under the clock wires of the layer
  above ([r24](runs/r24_fill_clock.rst)). On this layout the fill costs the
  trees 13 to 26 ps (release 1.4: 140 ps), and with it the trees keep a
  35 ps reserve below DR-12's stages and the insertion limit for a later
  metal-only fix, which `make clock-tree` now judges on both extractions.
- **Tree buffers sized for their load** at the clock-tree stage, and the
  **front end as a designed stage**: the pad leg's first buffer takes the
  smallest size and the rate mux and root buffer stand beside the divided
  leg's clock gate, judged against 1.35 ns at placement (core and memory
  1.232 and 1.281 ns routed with the fill, against 1.390 and 1.399 ns in
  1.4).
- **The pad clocks' enable registers balanced by design (DR-10).** Each of
  `in_clk_en`, `out_clk_en` and `phy_clk_en` gets a branch of its own,
  tapped where its largest offset from the mean of every register of its
  clock over `func_hi`, `func_lo` and `scan_shift` is smallest. Sign-off's
  port skew is at most 0.305 ns against 0.5 ns (release 1.4: 0.506 ns,
  open).
- **No spare flip-flop as a reference register**: the constraints keep
  sign-off's choice unless it is a spare flip-flop, and the exit harness
  measures at the new references.

| figure | target | release 1.3 (r20) | release 1.4 (r22) | release 1.5 (r25) |
|---|---|---|---|---|
| sign-off, `func_hi` and `func_lo` configurations | SIGNOFF PASS | PASS, PASS | OPEN, OPEN (`clocks`: one port-skew item) | **PASS, PASS** (30 checks each, record written) |
| project checks | every one passes | all pass | all but `fill_base` | all pass |
| signed off | | **yes** | **no** | **yes** |
| `func_hi` / `func_lo` power | at most 33.865 / 16.932 mW | 31.122 / 16.320 mW | 31.182 / 16.328 mW | 31.133 / 16.341 mW |
| cell area, spare cells in | below 458,816 um2 | 447,879 um2 | 453,983 um2 (7,940 spare) | 451,278 um2 (443,895 design, 7,383 spare) |
| spare cells | at least 1% of the cell area; every design cell and register within 300 um | - | 1.75%; 286.8, 289.7 um | 1.64%; 286.1 um to a group, 297.5 um to a flip-flop of the register's domain |
| hold cells | at most 974 | 825 | 842 | 783 (576 on SRAM inputs); no spare cell among them |
| setup, hold | 0 | +0.691, +0.042 ns | +0.705, +0.077 ns | +0.803, +0.060 ns |
| skew, insertion (without / with the fill) | 0.6, 3.0 ns; 35 ps reserve with the fill | 0.245, 2.791 / 0.265, 2.883 ns | 0.410, 2.969 / 0.507, **3.121** ns | 0.439, 2.827 / 0.447, 2.841 ns |
| front end, tree (DR-12, without / with the fill) | 1.4, 1.6 ns; 35 ps reserve with the fill | 1.315, 1.476 / 1.320, 1.563 ns | 1.388, 1.592 / 1.399, **1.732** ns | 1.280, 1.547 / 1.281, 1.560 ns |
| port skew (sign-off), reserve | 0.5 ns, 0.1 ns below it | pass | **0.506** ns | 0.305 ns (`out_clk_en`, `func_hi`, slow) |
| DR-10, enable registers | 0.4 ns in every mode | - | - | 0.337 ns with the fill (`phy_clk_en`, `func_lo`) |
| timing models | within 5 ps | 6 of 6 | 6 of 6 | 6 of 6 |
| scan chains | 8 within 10% | 475 to 476 | 481 to 482 | 480 each, 6 lockup latches |
| coverage, mutants | not below release 1.3's | 99.6 / 98.9%; 86.7%, 100% | the same | 99.6 / 98.9%; 86.7%, 100% |
| faults | 15 of 15 in each configuration | 15 of 15 | 15 of 15 in each | 15 of 15 in each |
| static IR drop | 3% | 0.078% | - | 0.092% |
| throughput, full and half rate, in / out | 2.0 cycles per sample | 1.135 / 1.406, 1.117 / 1.416 | the same | the same |
| exit run, routed delays | bit-exact | bit-exact; 4.1173 / 4.9360 ns slow | bit-exact; 4.0892 / 4.9280 ns slow | bit-exact; 4.1179 / 4.9461 ns slow, 4.1474 / 4.9782 ns fast |
| reference registers, delivered SDC against sign-off | listed | - | up to 190.2 ps | up to 76.5 ps, no spare flip-flop |
| density decks | every rule but TM2.c | TM2.c only | TM2.c only | TM2.c only (`make density` on r25's own GDS, 5,986 s at `-j 2`) |
| pins, pin order, outline, abstract | release 1.3's | - | equal but antenna lines | equal: the pin-order view byte for byte, the LEF but for its antenna lines |

Open in release 1.5, and weaknesses found on the way:

- The enables' taps are chosen on placement parasitics with a shift of
  0.08 ns in `func_hi` and `scan_shift`, measured on one trial layout
  (runs/r25_release15.rst, Trial layouts). With a builder step either way
  the core enables reach 0.440 ns at placement (r25), within sign-off's 0.5 ns but
  past the 0.4 ns reserve; the taps lie about 0.1 ns apart on the pad legs'
  chains, and the two modes pull the core enables about 0.42 ns apart.
- With the fill, the memory tree keeps 40 ps below DR-12's 1.6 ns, 5 ps more
  than the 35 ps reserve, and the core tree 46 ps. The tree builder's result
  moved by up to 0.13 ns for small placement changes in run r23.
- A `clk_mem` register lies 297.5 um from the nearest spare flip-flop of its
  domain, against the 300 um pitch.
- The clock-tree check finds spare flip-flops by their name prefix, and its
  spare bad case loads a wire in the SPEF, not the layout.
- The reference registers differ between sessions that time the same layout
  (the views, sign-off, a single-corner session), so the exit harness is
  updated with each layout.
- The model generator's reduced load axis, the bench's 73 and 57 s (the two
  configurations of r25) against sign-off's 40 s guide stand as in
  release 1.3.

**Release 1.4** is **not signed off**. It is
a new layout of release 1.3's design with spare cells in the base layers, so
that a later logic fix can be made on the metal and via masks alone, and with
no RTL or testbench change. Its run r22 ([record](runs/r22_release14.rst)) was
`SIGNOFF_RECORD=1 make signoff` on a fresh clone of commit e8eb6f9 with an
empty `build/`, beside the locked limits (release 1.3's testbench among
them). Both configurations ended **SIGNOFF OPEN** (29 checks passed each, `lock` among them, 15 of 15 faults, record rewritten), open only on the `clocks` item below, which stands in `signoff/pending`. Two of release 1.3's targets are missed:

- Sign-off's `clocks` check fails one item in both configurations:
  `phy_clk_en` lies 0.506 ns after `clk_mem`'s mean arrival in `func_lo` at
  the slow corner, against 0.5 ns. The clock unit's six pad-leg registers,
  which set that mean, come 0.15 ns earlier than in release 1.3 on the
  balancing chain that the tree builder made; no attempt was made on it
  before the release run. It stands in `signoff/pending`.
- DR-12's core tree stage and the divided core clock's insertion, with the
  fill counted, are 1.732 and 3.121 ns against 1.6 and 3.0 ns (1.563 and 2.883 ns in
  release 1.3). Without the fill every clock-tree figure passes. The spare
  flip-flops stretched the balanced trees wherever the tree builder saw them,
  and none of seven placements of their clocks on the network in the trial
  layouts ([r21](runs/r21_spare_cells.rst)) kept both the core tree and the
  insertion within their limits with the fill; the flow takes the one with
  the best tree without the fill. Release 1.5 closes both misses at their
  causes (above).

What 1.4 adds against release 1.3:

- **Spare cells** (doc/spec.rst, Spare cells): 33 groups of two `inv_1`,
  `nand2_1`, `nor2_1`, `a21oi_1`, `o21ai_1`, `mux2_1`, `xor2_1`, `buf_4`,
  `dlygate4sd3_1` and `dlygate4sd1_1`, and 47 scan flip-flops, every input
  on a tie cell of its group, 539 cells and 7,940 um2 (1.75% of the cell
  area) beside 446,043 um2 of the design's own cells. They are put in by the
  layout flow after the scan swap and before the chains and trees, so the
  synthesized cell count does not include them. Every design cell lies within
  286.8 um of a complete group and every register within 289.7 um of a spare
  flip-flop of its domain, against a 300 um pitch. `make spare-check` measures
  them on the routed database and writes `doc/spare_cells.csv`; `make
  spare-check-bad` takes a group out and must fail.
- **Base-layer fill** drawn from base-layer shapes and the placement only, so
  that a metal-only fix leaves every base mask as released (doc/spec.rst,
  Fill and density; `make fill-base`, `make fill-base-bad`).
- Port buffers are kept from repair, which once left `out_tready` on a gate.
- The `hclk` reference procedure stands once, in
  `constraints/ungated_mean_arrival.tcl` (`constraints/mean_arrival.tcl`
  since release 1.5), and leaves spare flip-flops out.
- The timed exit runs gain `late_core_clear`, the bad run for the wait after
  `rst_core_n`.
- The hand-off views document lists each delivered SDC's reference registers
  against sign-off's at each corner (`make reference-table`).

| figure | target | release 1.3 (r20) | release 1.4 (r22) |
|---|---|---|---|
| sign-off, `func_hi` and `func_lo` configurations | SIGNOFF PASS | PASS, PASS | OPEN (`clocks`: one port-skew item), OPEN (`clocks`: one port-skew item) |
| project checks | every one passes | all pass | all pass but `fill_base` (script missing from the commit; passes on the same database in the working checkout) |
| signed off | | **yes** | **no** |
| `func_hi` / `func_lo` power | at most 33.865 / 16.932 mW | 31.122 / 16.320 mW | 31.182 / 16.328 mW |
| cell area, spare cells in | below 458,816 um2 | 447,879 um2 | 453,983 um2 (7,940 um2 of spare cells) |
| spare cells | at least 1% of the cell area, every design cell and register within the pitch | - | 1.75%; 286.8 um and 289.7 um against 300 um |
| hold cells | at most 974 | 825 | 842 (629 on SRAM inputs); no spare cell among them |
| setup, hold | 0 | +0.691, +0.042 ns | +0.705, +0.077 ns (`func_lo` configuration +0.705, +0.077 ns) |
| skew, insertion | 0.6, 3.0 ns | 0.245, 2.791 ns; with the fill 0.265, 2.883 ns | 0.410, 2.969 ns; with the fill 0.507, **3.121** ns |
| front end, tree (DR-12) | 1.4, 1.6 ns | 1.315, 1.476 ns; with the fill 1.320, 1.563 ns | 1.388, 1.592 ns; with the fill 1.399, **1.732** ns |
| port skew (sign-off) | 0.5 ns | pass | **0.506** ns, `clk_mem` in `func_lo`, slow |
| timing models | within 5 ps | 6 of 6 | 6 of 6 |
| scan chains | 8 within 10% | 475 to 476 | 481 to 482, spare flip-flops in |
| coverage, mutants | not below release 1.3's | 99.6 / 98.9%; 86.7%, 100% | 99.6 / 98.9%; 86.7%, 100% |
| faults | 15 of 15 in each configuration | 15 of 15 | 15 of 15 in each |
| throughput, full and half rate, in / out | 2.0 cycles per sample | 1.135 / 1.406, 1.117 / 1.416 | the same |
| exit run, routed delays | bit-exact | bit-exact; 4.1173 / 4.9360 ns slow, 4.1502 / 4.9764 ns fast | bit-exact; 4.0892 / 4.9280 ns slow, 4.1403 / 4.9738 ns fast |
| density decks | every rule but TM2.c | TM2.c only | TM2.c only (`make density` on the GDS of the same database built in the working checkout, 6,424 s at `-j 2`) |
| pins, pin order, outline, abstract | release 1.3's | - | equal: the pin-order view byte for byte, the LEF but for its antenna lines |

Open in release 1.4: the two misses above. A spare group in the dense centre
(group 27) had its cells spread over 127 um by the legalizer. The sign-off
procedure that picks the port references of `clk_core` and `clk_mem` can take a
spare flip-flop (`spare_g11_flop_clk_mem` for `clk_mem` in the views). The
delivered constraints name other reference registers than sign-off at each
corner, by up to 190.2 ps of arrival (`phy_clk_en` against `mem_fast_enable` for `clk_mem` in `func_lo`, slow) (doc/views.rst, Constraints). The
model generator's reduced load axis and the bench's 59 s against the 40 s
guide stand as in release 1.3. The release run's `fill_base` project check
failed because `scripts/fill_base.py` was left out of commit c7af5dd; it is
in 507408d, and `make fill-base fill-base-bad` then passed in the working
checkout on the same database, which is no pass of the release run.

**Release 1.3** is signed off. It is a new layout of release 1.2's design,
with no RTL change, made by run r20 ([record](runs/r20_release13.rst)):
`SIGNOFF_RECORD=1 make signoff` on a fresh clone of commit f75df6a with an
empty `build/`, beside the locked limits. Both power configurations ended
with **SIGNOFF PASS** (30 checks each, `lock` among them, 15 of 15 faults,
record rewritten), the power windows' check passed in both modes, and every
project check passed. The chip takes 1.3 in place of 1.2: pins, pin order,
outline and abstract equal release 1.2's (antenna attributes aside), and the
integration notes (doc/integration.rst, Release 1.3) give what changes for
the chip, with their tables copied from r20.

What 1.3 changes against release 1.2:

- `hclk`'s front-end stage in `scan_shift` closed at its cause
  ([r19](runs/r19_hclk_front_end.rst)). The tree builder's root and first
  buffer on `scan_clk`, shared by the three test muxes, are taken out, so
  every `scan_shift` insertion falls by about 0.3 ns. The chain that balances
  the `hclk` tree stays ahead of its test mux, with a cut-back rule that was
  not needed here. One of three recorded attempts missed the tree stage with
  the fill, by a trunk net's detour over a write-buffer SRAM. The cure was
  the global router's full TopMetal1 capacity over the SRAMs.
- The six `scan_shift` model arcs of r18 are within 5 ps. Their difference
  was the model's interpolation along the load axis, whose points the model
  generator chooses (r19).
- The port constraints take `hclk`'s reference among the registers whose
  clock passes no clock gate, and the exit harness measures at its clock pin.
- The timed exit runs wait, after `hresetn` and after `rst_core_n` fall, for
  each corner's longest path to the outputs, read from the SDF, plus 0.1 ns.
- The testbench puts AHB-Lite transfers on the bus in pipeline, so an address
  phase waits through the held wait after `hresetn`. The four surviving
  mutants have written reasons (tb/README.rst, Faults that no stimulus
  reaches). None could be killed, so the score stays at 26 of 30.
- The kit's density decks ran on release 1.2's GDS and on release 1.3's, and
  both fail only TM2.c.

| figure | target | release 1.2 (r18) | release 1.3 (r20) |
|---|---|---|---|
| sign-off, `func_hi` and `func_lo` configurations | SIGNOFF PASS | PASS, PASS | PASS, PASS (30 checks each, record written) |
| project checks | every one passes | `clock_tree`, `model_compare` failed | all pass |
| signed off (requirements, Verification and sign-off) | | **no** | **yes** |
| `func_hi` / `func_lo` power | at most 33.865 / 16.932 mW | 31.205 / 16.392 mW | 31.122 / 16.320 mW |
| hold cells | at most 974 | 893 | 825 (654 on SRAM inputs) |
| cell area | below 458,816 um2 | 448,257 um2 | 447,879 um2 |
| setup, hold | 0 | +0.672, +0.039 ns | +0.691, +0.042 ns |
| skew, insertion | 0.6, 3.0 ns | 0.239, 2.820 ns | 0.245, 2.791 ns; with the fill 0.265, 2.883 ns |
| front end, tree (DR-12) | 1.4, 1.6 ns | 1.601 (`hclk`, `scan_shift`), 1.463 ns | 1.315, 1.476 ns; `hclk` in `scan_shift` 1.287 ns; with the fill 1.320, 1.563 ns |
| timing models | within 5 ps | 5 of 6 | 6 of 6 |
| scan chains | 8 within 10% | 475 to 476 | 475 to 476 |
| coverage, mutants | 90%; 85%, 70% | 99.6 / 98.9%; 86.7%, 100% | 99.6 / 98.9%; 86.7%, 100% |
| static IR drop | 3% | 0.084% | 0.078% |
| throughput, full and half rate, in / out | 2.0 cycles per sample | 1.135 / 1.406, 1.117 / 1.416 | the same |
| exit run, routed delays | bit-exact | bit-exact | bit-exact; 4.1173 / 4.9360 ns slow, 4.1502 / 4.9764 ns fast |
| density decks | every rule but TM2.c | TM2.c only (r19) | TM2.c only (r20) |

Open in release 1.3: the model generator's reduced load axis leaves up to
3.5 ps of interpolation in the `scan_shift` slow output arcs, so a later
layout may take an arc past the 5 ps tolerance with exact values at every
index point. The timed exit runs' wait after `rst_core_n` has no bad run of
its own. The bench's runs take 59 s against sign-off's 40 s guide.

**Release 1.2** is a new layout of release 1.1's design, run r18
([record](runs/r18_release12.rst)): `SIGNOFF_RECORD=1 make signoff` on a
fresh clone of commit b2f115e with an empty `build/`, beside the locked
limits. Power is measured and budgeted per mode (doc/spec.rst, Power):
`func_hi` may take B, release 1.1's figure on the full-rate frames, and
`func_lo` half of it on the half-rate frames, each judged by its own sign-off
configuration. Clock gates on the register banks that load on some cycles
only took `func_lo` from 17.710 mW to 16.392 mW, under its budget of
16.932 mW. The hold repair at the SRAM inputs lost its 0.4 ns of padding and
uses sign-off's view, which took the hold cells from 1,319 to 893 and the cell
area below release 1.1's. Every pin stands where release 1.1 has it, so the
chip takes 1.2 in place. Both configurations ended with **SIGNOFF PASS**
(30 checks each, 15 of 15 faults, record written), and the power windows'
check passed in both modes. Release 1.2 is nevertheless **not signed off**:
by the requirements (Verification and sign-off) a design is signed off only
when the sign-off command passes and the project's own scripts pass, and two
of them, `clock_tree` and `model_compare`, failed in r18.

| figure | target | release 1.1 (r15; power r16) | release 1.2 (r18) |
|---|---|---|---|
| sign-off, `func_hi` power configuration | SIGNOFF PASS | PASS (its own ECO configuration) | PASS, 30 checks, `lock` with the locked bench and `goals` among them, record written |
| sign-off, `func_lo` power configuration | SIGNOFF PASS | - | PASS, 30 checks, record written |
| `func_hi` power, full-rate frames | at most B = 33.865 mW | 33.865 mW | 31.205 mW |
| `func_lo` power, half-rate frames | at most B/2 = 16.932 mW | 17.710 mW | 16.392 mW |
| hold cells | at most 974 | 1,319 | 893 (657 on SRAM inputs) |
| cell area | below 458,816 um2 | 458,816 um2 | 448,257 um2 |
| setup, every mode and corner | 0 | +0.734 ns | +0.672 ns |
| hold, every mode and corner | 0 | +0.053 ns | +0.039 ns |
| clock insertion | 3.0 ns | 2.756 ns | 2.820 ns (`clk_core_d2`, `func_lo`, slow) |
| skew within a domain | 0.6 ns | 0.419 ns | 0.239 ns (`scan_clk`, slow) |
| stage budget, front end and tree | 1.4 ns, 1.6 ns | 1.365 / 1.442 ns | 1.601 ns (`hclk` in `scan_shift`, slow: **missed**, listed) / 1.463 ns; 1.357 ns on the core and memory trees |
| pins, pin order, outline | release 1.1's | - | equal; the LEF differs only in antenna attributes |
| synthesized cells, registers | about 31,000 | 19,564, 3,800 | 18,642, 3,806 |
| scan chains | 8, within 10% | 7 x 474 and 482 | 475 to 476 |
| faults planted and caught | each | 15 of 15 | 15 of 15 in each configuration |
| coverage, mutants | 90%; 85% and 70% | 99.65% / 98.88%; 90%, 100% | 99.6% / 98.9%; 86.7%, 100% |
| static IR drop | 3% | 0.050% | 0.084% |
| throughput, full and half rate, in / out | 2.0 cycles per sample | 1.135 / 1.406, 1.117 / 1.416 | 1.135 / 1.406, 1.117 / 1.416 |
| exit run, RTL and routed netlist | bit-exact | bit-exact | bit-exact; 4.1670 / 5.0000 ns, switch 3.500 / 3.500 |
| exit run, routed delays | bit-exact, pulses not below the steady pulse, switch within 8 | bit-exact | bit-exact; 4.1228 / 4.9358 ns slow, 4.1516 / 4.9763 ns fast; switch 4.412 / 4.447 slow, 4.467 / 4.479 fast |
| timing models against the routed port timing | within 5 ps | 6 of 6 | 5 of 6; six `scan_shift` slow output arcs at +5.2 to +6.6 ps (**missed**, listed) |
| density decks | every rule but TM2.c | TM2.c only (r17) | not run |

Open in release 1.2, and closed or answered in release 1.3: two project
checks missed and stood in `signoff/pending`.
The front-end stage of the `hclk` tree in `scan_shift` at the slow corner is
1.601 ns against the 1.4 ns budget, because the tree builder delays the
scan_clk branch ahead of the `hclk` test mux to balance the short `hclk` tree
to the others; every skew, insertion and tree stage is within its limit. Six
`ahb_hrdata` output arcs of the `scan_shift` slow model lie 5.2 to 6.6 ps above
the routed value, against a 5 ps tolerance. A mutant that the locked bench
leaves alive (`u_ahb.line_err_late` without reset) gets no new test, because
the bench is locked; the mutant score stays at the bar. The timed exit run
takes the `hclk` arrival at the error counters' clock gate input, since
sign-off's `hclk` reference register sits behind that gate (tb/exit). The SRAM
ports' read and write enables were not tied to their port enables, because the
power check multiplies the probabilities of the macro's enables as if
independent and would then report about 6 mW too little in `func_lo`. Not
run on release 1.2: the kit's density decks. The integration notes' tables were
regenerated by the run but not copied over, so they remain release 1.0's.

The sources on `main` hold release 1.1's RTL, testbench and constraints since
commit 73b0cf8, where its patches were folded into `rtl/`, `tb/` and
`constraints/`. Each release is rebuilt from its own commit:

| release | design commit | declared in | rebuild from a clean clone | `final.odb` MD5 | sign-off run |
|---|---|---|---|---|---|
| 1.0 | fa40868 | abb49c0 | `make layout` | 40c2387c88947aff8b8a02e516fdb20a | r13, `make signoff` |
| 1.1 | 13e3582 | 5769e0c | `make eco-layout` | 117e18376b4f815a02ad2e643dad5481 | r15, `SIGNOFF_RECORD=1 make eco-signoff` |
| 1.2 | b2f115e | 5dbb72c | `make layout` | fd645b18d2b72d7b21441df340467038 | r18, `SIGNOFF_RECORD=1 make signoff` |
| 1.3 | f75df6a | e0ccbdc | `make layout` | 49e1e67303b1f0b472b87d4f711abf1f | r20, `SIGNOFF_RECORD=1 make signoff` |
| 1.4, not signed off | e8eb6f9 | 403ced6 | `make layout` | 0458b6d8d13bddd47cb22ec18b4efa52 | r22, `SIGNOFF_RECORD=1 make signoff` |
| 1.5 | 3e6efe4 | 82f5702 | `make layout` | 136a2f7ce3c44a8ff2995ee7c3424102 | r25, `SIGNOFF_RECORD=1 make signoff` |
| 1.6 | 43effee | 5c8d6e6 | `make layout` | b69c16e7d6d64a6bdf6f2a6133de341f | r28, `SIGNOFF_RECORD=1 make signoff` |
| 1.7 | 0893922 | 25f3cbe | `make layout` | 7cf8a82145cde601e4818adb60c6bb60 | r29, `SIGNOFF_RECORD=1 make signoff` |

The locked limits now hold release 1.1's testbench, which fails on release
1.0's RTL, so the sign-off runs of both old releases pass only in a clone that
has no locked limits beside it, as r15 had; `lock` is then not applicable.
Rebuilding the database and comparing its MD5 is the check that an old
release is reproduced.

**Release 1.1** was declared in commit 5769e0c, beside release 1.0 below. It
is an ECO on release 1.0's routed database: `ahb_hreadyout` is high and
`ahb_hresp` OKAY while `hresetn` is low, as AHB-Lite asks of a slave in reset,
and a transfer started before the register file has left reset waits in its
data phase instead of its address phase (doc/interface.rst, Resets). The chip
must release `hresetn` synchronously to `hclk` within the north budget
(doc/integration.rst, Release 1.1 and Resets). At 13e3582 the patches in
`eco/` were applied to a copy of release 1.0's sources, and the ECO stage
(`eco/README.rst` there) kept the ports, pins, outline, the place of every
start cell and the clock tree. The release run r15, `SIGNOFF_RECORD=1 make
eco-signoff` on a fresh clone of commit 13e3582 with an empty `build/` (83 min
30 s, [record](runs/r15_release11.rst)), rebuilt release 1.0's database (MD5
40c2387c88947aff8b8a02e516fdb20a, as in r13), made the ECO on it, and ended
with **SIGNOFF PASS** for its configuration `signoff/uvite_ctc_eco11.toml`;
every project check passed, and the run wrote the record's rows of release 1.1
to `runs/signoff.csv`. The commits after 13e3582 up to caba14b add a picture
target, documents and records, and tidy the ECO scripts, after which `make
eco-layout` rebuilt the ECO database byte for byte. Figures of release 1.1 are
from r15 and those of release 1.0 from r13.

| figure | limit | release 1.0 (r13) | release 1.1 (r15) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 30 checks, `frozen` and `goals` among them; `lock` not applicable in the fresh clone (passed in r14), `record` written |
| throughput, full and half rate, in / out | 2.0 cycles per sample | 1.154 / 1.385, 1.137 / 1.407 | 1.135 / 1.406, 1.117 / 1.416 (the bench releases the resets 1 ns after a clock edge now) |
| cells added, removed, resized, moved by the ECO | at most 120, 32, 0, 0 (doc/spec.rst, Release 1.1 ECO) | - | 101, 32, 0, 0 |
| nets rerouted by the ECO | at most 240 | - | 220 |
| setup, every mode and corner | 0 | +0.734 ns | +0.734 ns (`func_hi`, slow) |
| hold, every mode and corner | 0 | +0.051 ns | +0.053 ns (`func_lo`, fast) |
| clock insertion | 3.0 ns | 2.741 ns | 2.756 ns (`clk_mem_d2`, `func_lo`, slow) |
| skew within a domain | 0.6 ns | 0.411 ns | 0.419 ns (`scan_clk`, slow); `hclk` 0.060 to 0.095 ns |
| insertion stage budget, front end and tree | 1.4 ns, 1.6 ns | 1.360 / 1.441 ns | 1.365 / 1.442 ns |
| synthesized cells, registers | about 31,000 | 19,528, 3,793 | 19,564, 3,800 |
| scan chains | 8, within 10% | 7 x 474 and 475 | 7 x 474 and 482 |
| faults planted and caught | each | 13 of 13 | 15 of 15 (release 1.0's 13 and two of the change) |
| testbench runs | every run passes | 12 of 12 | 12 of 12 and `bus_reset` (18 items) |
| coverage, mutants | 90%; 85% and 70% | 99.64% / 98.86%; 90%, 100% | 99.65% / 98.88%; 90%, 100% |
| exit run, RTL and routed netlist | bit-exact | bit-exact | bit-exact; pulses 4.1670 / 5.0000 ns, switch 3.500 / 3.500 slow cycles |
| density decks (`make density`) | every rule but TM2.c, left to the chip | TM2.c only (r10) | TM2.c only (r17) |
| exit run, routed delays | bit-exact, pulses not below the steady pulse, switch within 8 | bit-exact | bit-exact; pulses 4.1392 / 4.9246 ns slow, 4.1560 / 4.9735 ns fast; switch 4.417 / 4.448 slow, 4.468 / 4.479 fast |
| timing models against the routed port timing | within 5 ps | 6 of 6, 648 arcs | 6 of 6, 650 arcs (`hresetn` added), largest +8.7 ps |
| power on the workload, static IR drop | -, 3% | 21.14 mW, 0.050% | 21.17 mW, 0.050% |

![the north middle of the ECO's GDS before fill, the 101 cells that the ECO added outlined, run r15](runs/r15_eco_region.png)

Open in release 1.1, besides release 1.0's items below: the ECO finds its
changed endpoints by random simulation, which the sign-off proof of the result
backs (a rare difference would fail `equiv`, not pass unseen); the bench's
master leaves an idle cycle between transfers, so no case puts a transfer on
the bus during a held wait; the timed exit runs check the outputs 5 ns after
`hresetn` falls rather than 1 ps; `hclk`'s skew rose by 35 ps where the new
registers joined its leaves, and the front-end stage keeps 35 ps to its
budget. CI ran the patched testbench and the netlist patch, but not the ECO
layout, which `make eco-signoff` built. The kit's density decks ran later on
its GDS (run r17, [record](runs/r17_release11_density.rst)): every rule passes
but TM2.c, as in release 1.0. Not run on the ECO database: the fill's effect, the closure report and the integration figures, so the
integration notes' generated tables are release 1.0's. The run `bus_reset` is
an extra bench of the ECO's configuration, which a `--release` run leaves
out; r15 was a plain run.

**Release 1.0** was declared in commit abb49c0, the one whose message starts
"Release 1.0". The released design is that of commit fa40868; abb49c0 added
only the release records and documents. It was made with the **plain
sign-off run**, not `signoff run --release`: `make
signoff` on a fresh clone of fa40868 with an empty `build/` (run r13, 80 min
44 s, [record](runs/r13_release.rst)) ended with **SIGNOFF PASS**: 31 checks
passed in `func_hi`, `func_lo` and `scan_shift` on the routed database and the
filled GDS, among them `faults` (13 of 13 planted review findings caught),
`record` (53 of 53 figures within 2% of `runs/signoff.csv`), the kit's extra
DRC decks and the `die_area_um2` goal; frozen, rebuilt and levels were not
applicable. Every project check passed, the model comparison and the exit run
with the routed delays among them.

The same design also passed the release bars: `SIGNOFF_RELEASE=1 make
signoff` on a fresh clone of d723d00, which differs from fa40868 only by an
empty pending list, ran `signoff run --release` and ended with SIGNOFF PASS,
31 checks passed (run r12, 57 min 55 s, [record](runs/r12_release.rst)). A
release run may not write the record, so `runs/signoff.csv` is still the one
written by r10, whose figures r12 and r13 equal. The routed database of both
has the MD5 40c2387c88947aff8b8a02e516fdb20a, and their views are equal. The
sign-off command is the project's sign-off; the project's checks add what it
does not judge.

**RTL freeze** was declared in the commit that starts "RTL freeze" (bf591be):
the frozen RTL is that of 10168d1, and the outline of the specification
(section Floorplan) is fixed from then on, 2,450.40 x 1,224.72 um of core in a
2,470.56 x 1,247.40 um die, whatever a later synthesis gives. Later RTL changes
need a reason from a report, a review or a failing test; there has been none.
Runs r10 (d2f0c32) and r11 (242b2f0) gave the same figures as r12 and r13.
Every figure below is from r13 unless the row names another run; r12 gave the
same.

| target | limit | measured | run, commit |
|---|---|---|---|
| input throughput, full rate | 2.0 core cycles per sample | 1.154 | sign-off bench, `workload`, r13 at fa40868 |
| output throughput, full rate | 2.0 | 1.385 | sign-off bench, `workload`, r13 |
| input throughput, half rate | 2.0 | 1.137 | sign-off bench, `workload`, r13 |
| output throughput, half rate | 2.0 | 1.407 | sign-off bench, `workload`, r13 |
| strobe to first sample | 6 core cycles | 2 | sign-off bench, `workload`, r13 |
| one frame at full rate, rate switch, one frame at half rate, bit-exact | exact | exact | sign-off bench, `exit`, r13 |
| exit run on the RTL and the routed netlist (criterion 2) | bit-exact, pulses not below the half period, switch within 8 slow cycles | bit-exact; narrowest pulse 4.1670 / 5.0000 ns (core / memory); switch 3.500 / 4.000 slow cycles | `make exit-run`, r13 |
| the same with the routed delays, slow and fast SDF | bit-exact, pulses not below the steady pulse, switch within 8 | bit-exact; pulses 4.1347 / 4.9250 ns slow, 4.1546 / 4.9737 ns fast; switch 4.419 / 3.948 slow, 4.469 / 3.979 fast | `make exit-run-sdf`, r13 |
| testbench | every run passes | 12 of 12 (18 of 18 items) | sign-off `bench`, r13 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 100% | sign-off `mutants`, r13 |
| line and branch coverage of the bench | 90% | 99.64% lines, 98.86% branches | sign-off `coverage`, r13 |
| high-severity review findings planted as faults | each caught | 13 of 13 | sign-off `faults`, r13 |
| gate-level simulation, synthesized and final netlist | passes | 24 of 24 items | sign-off `gatesim`, r13 |
| Murphi models | no error, each under 5 minutes | pass, 2 s, 16 s, 47 s | `make model`, r04 at 553ef33 |
| narrowest rate-mux pulse, core / memory | 4.1665 / 5.0 ns | 4.1665 / 5.0 ns | `make clock-bench`, r13 |
| rate switch time | 8 slow cycles | 6.44 | `make clock-bench`, r13 |
| timing models, 3 modes x 2 corners, against the routed port timing | within 5 ps (setup up to +25 ps) | 6 of 6; 648 arcs each (`scan_shift` 688); setup up to +8.7 ps | `make model-compare`, r13 |
| cells | about 31,000 planned; sign-off `size` allows 1.5 times that, 46,500 synthesized | 17,578 synthesized, buffers and ties aside (18,642 in all): size check passes; 27,132 placed (r13) | sign-off `size`, r26 at 51c762b; `placement`, r13 (off the plan, see below) |
| die area | 3,081,700 to 3,081,900 um2 | 3,081,776.5 um2 | sign-off `goals`, r13 |
| utilization | 53% at the freeze | 53.00% at the floorplan, 55.4% routed | `make check-floorplan`, sign-off `placement`, r13 |
| setup, every mode and corner, routed | 0 | +0.734 ns worst (`func_hi`, slow) | sign-off `slack`, r13 |
| hold, every mode and corner, routed | 0 | +0.051 ns worst (`func_lo`, fast) | sign-off `slack`, r13 |
| skew within each domain | 0.6 ns | 0.411 ns worst (`scan_clk`, slow) | `make clock-tree`, r13 |
| insertion delay | 3.0 ns | 2.741 ns worst (`clk_mem_d2`, `func_lo`, slow) | `make clock-tree`, r13 |
| insertion stage budget | front end 1.4 ns, tree 1.6 ns | 1.360 / 1.441 ns | `make clock-tree`, r13 |
| the same with the fill extracted as grounded metal | limits as above | insertion 2.862 ns, skew 0.510 ns, tree 1.554 ns, setup +0.708 ns, hold +0.049 ns | `make fill-effect`, r13 |
| scan chains | 8, balanced within 10% | 7 x 474 and 475 flip-flops, shift passes on the routed netlist | `make scan-shift`, r13 |
| control outputs after reset | never unknown | none unknown, 6 of 6 four-state runs | `tools/bench_fourstate.sh regs`, r13 |
| routing | no overflow, no violation | no overflow (8 gcell edges over the adjusted capacity by 8 tracks, all with free tracks), 0 router violations, 0 antenna violations | route stage log, sign-off `routing`, `antenna`, r13 |
| DRC, LVS on the filled GDS | clean | pass | sign-off `drc`, `lvs`, r13 |
| density, the kit's rules | every rule | every rule but TM2.c (TopMetal2 0%, the chip's layer) | `make density` on the r12 build (its GDS differs from r13's only in time stamps), 37 min |
| static IR drop | 3% per rail | 0.050% | sign-off `ir`, r13 |
| power on the workload | reported | 21.14 mW | sign-off `power`, r13 |

Closed: the interface and the specification with their review table
(doc/design_review.rst), the whole RTL at QUEUE_DEPTH 24, the Murphi models
(`make model`), the reference model, the clock-mux bench, the constraints of
the three modes, the layout flow to the filled GDS with its ECO stage, the
hand-off views with a timing model for each mode and corner, the SPEF and SDF
of each corner, the SDC of each mode, LEF, GDS, netlist and pin order
(doc/views.rst), the model comparison, the exit run on the RTL, the routed
netlist and with the routed delays (`tb/exit/README.rst`), each high-severity
review finding planted as a sign-off fault and caught, the integration notes
for the chip team (doc/integration.rst), every check of the sign-off command
(with the release bars in r12) and every project check, the clock-tree stage budget
re-derived from the built structure (doc/spec.rst, Clock tree and insertion
budget; DR-12).

Open, and noted: the density rule TM2.c fails because the block draws nothing
on TopMetal2, which the requirements give to the chip's grid; density is left
out of the main sign-off configuration for that reason and runs in
`signoff/density.toml` (`make density`), and the chip must fill TopMetal2 over
the block (doc/integration.rst). Sign-off's extraction and the views do not
see the fill; its effect is measured once with grounded fill (`make
fill-effect`), and the margins above cover it. The cell count stays about 37%
under the plan at the largest accepted depth (the specification gives the
count by unit; nothing was padded or cut). Three
mutants survive (18 and 22 need a read queue state that the address generator
cannot produce, 11 moves an SRAM write to the falling edge, which no
zero-delay simulation sees). Hold cells number 1,319 against the roughly 900
of DR-5 (`make closure-report`, r13). The core test mux stayed a mux2_1,
43 ps slower than the memory side's. The loop in `flow/cts.tcl` that puts a
divider's data loads behind a buffer also visits the lockup latches held with
the dividers (r13 holds only the two divider buffers). The SRAMs are black
boxes for DRC and LVS. The bench's runs take longer than sign-off's 40 s
budget (52 s in r12, 64 s in r13 on a busier machine). Equivalence leaves 7
of 14,043 compare points to 20,000 random cycles instead of a proof, and
compares with `scan_en` at 0 only.

Noted from the exit run and the models: with the routed delays the narrowest
rate-mux pulse lies below the half pad period by the clock path's duty-cycle
distortion (32 ps core, 75 ps memory at the slow corner), so the timed runs
judge pulses against the steady full-rate pulse; the requirement's half period
is met in the RTL and the zero-delay netlist. The timed switch takes up to
4.47 slow cycles, within the limit of 8. The bench drives inputs 1 ns after
the pad edge, which the slow corner's 1.9 ns clock arrival does not meet, so
the timed runs delay every data input by 2 ns, as a chip that balances its
clocks against the block's insertion does; and they waive the bench's check of
the clock enables 1 ns after a reset falls. `scan_en` is timed only by the
`scan_shift` model, whose capture-cycle arcs the block's own sign-off never
times, and `test_mode` has no arcs. The functional models keep `scan_out`
arcs and the resets' `set_max_delay` arcs, which the comparison leaves out
with that reason. The R2-2 fault plants the finding by removing its
protection, since the mixed capture of two commands does not appear in a
zero-delay simulation, and the DR-8 fault covers the core's divided leg only.
The static drop is fed over the whole TopMetal1 stripes; the chip budgets the
drop along them (doc/integration.rst, Supply).

## Building

The flow needs the machine's tools: `signoff` (the project's sign-off
command, which alone signs off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD for pictures and
checks, and `rumur` for `make model`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

| command | result |
|---|---|
| `make check` | the test command that CI runs (`.ci/run` calls it): reference model, `signoff run --only lock,design,bench,coverage,mutants`, flow through scan stitching with its checks, equivalence of the synthesized and the stitched netlist, early sign-off, floorplan and scan check, layout to the filled GDS with the views, the model comparison, the exit run on the RTL, the routed netlist and with the routed delays, release 1.1's patched testbench and netlist patch, scan shift on the routed netlist, and the checks' failures on bad inputs (fill, base-layer fill, models, exit run and integration figures included); 23 steps, 52 minutes on a machine shared with a sign-off run (about 30 unshared) |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make clock-bench` | the clock-mux bench in the four-state simulator |
| `make bench-fourstate` | testbench runs in four states and from random start states |
| `make place` | synthesis to detailed placement, with timing in both functional modes |
| `make layout` | clock trees, hold repair, routing, ECO rounds, final DEF, netlist, GDS and its fill |
| `make views` | the hand-off views in `build/views/` |
| `make model-compare` | each of the six timing models against the routed database's port timing in the same mode and corner (`make model-compare-bad` shows it failing on a model written with the other corner's parasitics) |
| `make exit-run` | the exit run of the requirements on the RTL and on the routed netlist, with the pulse widths and switch times as FIGURE lines in `build/exit/summary.txt` |
| `make exit-run-sdf` | the same on the routed netlist with the routed delays of each corner annotated (`make exit-run-bad`, `make exit-run-sdf-bad` show it failing) |
| `make integration-figures` | the tables of the integration notes from the routed database and the last sign-off run, and the chains' order file |
| `make reference-table` | the reference register of each clock in the written constraints against sign-off's at each corner, from the views and the last sign-off run (`make reference-table-bad` shows it failing) |
| `make signoff` | the layout and views, the project checks, the whole sign-off run, then the closure report, the integration figures, the reference-register table and the fill's effect; with `SIGNOFF_RELEASE=1` the sign-off runs with `--release` (the release bars), with `SIGNOFF_RECORD=1` it writes `runs/signoff.csv` (a plain run only) |
| `make clock-tree` | skew, insertion, stage budget and the spare flip-flops' share of each figure in every mode and corner, without the fill and with it, and the clock paths to every SRAM (`make clock-tree-bad` shows it failing on a loaded leaf net in each extraction and on a late spare flip-flop) |
| `make closure-report` | worst paths of the last sign-off run by mode, and the hold cells by endpoint |
| `make fill-extract` | the routed database extracted with the fill of the GDS as a grounded net, in `build/fill_extract/` |
| `make fill-effect` | the fill's effect on the worst paths, with the fill extracted |
| `make density` | the sign-off DRC with the kit's density rules, in `signoff/density.toml` |
| `make fill-base` | the base-layer fill drawn on the merged GDS and on a copy with other vias and wires, which must agree shape for shape (`make fill-base-bad` shows it failing on a keep-out around every instance, via cells included) |
| `make picture`, `make routed-picture`, `make filled-picture` | the placed design, the routed design, the filled GDS |

`build/` holds every result and is rebuilt from the committed files. A stage
is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench, and `tb/clock/` the clock-mux bench |
| `model/` | the Murphi models and the reference model |
| `constraints/` | one constraints file per mode |
| `flow/` | the layout stages |
| `tools/` | everything that names the implementation tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations (main, density), the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
