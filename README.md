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

![routed layout, run r08](runs/r08_routed.png)

The write-buffer SRAMs stand on the west, the read-buffer SRAMs on the east,
and the scheduler and PHY interface between them (routed layout of run r08).

## Status

**RTL freeze** is declared with this revision of the README, in the commit
that starts "RTL freeze" (bf591be). The frozen RTL is that of 10168d1, with the
outline of the specification (section Floorplan): 385,261 um2 of cells with
scan flip-flops in and 1,205,201 um2 of SRAMs over a core of 2,450.40 x
1,224.72 um, 53.00% at the floorplan. Later RTL changes need a reason from a
report, a review or a failing test. Coverage joins CI from here.

`make signoff` on a clean build of bf591be (run r08) ends with **SIGNOFF
PASS** from the sign-off command: 29 checks passed in `func_hi`, `func_lo`
and `scan_shift` on the routed layout and its GDS, with frozen, rebuilt,
levels, faults and record not applicable (record was written by that run).
The project's own checks pass but one: the clock-tree check misses the
specification's stage budget of the insertion delay, within the 3.0 ns total
(pending row `clock_tree`). A fresh clone of c6b36f3 with an empty `build/`
gave the same verdict and figures, with the record check passing (run r09,
15.5 minutes). The sign-off command is the project's sign-off;
the project's checks add what it does not judge.

| target | limit | measured | run, commit |
|---|---|---|---|
| input throughput, full rate | 2.0 core cycles per sample | 1.154 | sign-off bench, `workload`, r08 at bf591be |
| output throughput, full rate | 2.0 | 1.385 | sign-off bench, `workload`, r08 |
| input throughput, half rate | 2.0 | 1.137 | sign-off bench, `workload`, r08 |
| output throughput, half rate | 2.0 | 1.407 | sign-off bench, `workload`, r08 |
| strobe to first sample | 6 core cycles | 2 | sign-off bench, `workload`, r08 |
| one frame at full rate, rate switch, one frame at half rate, bit-exact | exact | exact | sign-off bench, `exit`, r08 |
| testbench | every run passes | 12 of 12 (18 of 18 items) | sign-off `bench`, r08 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 100% | sign-off `mutants`, r08 |
| line and branch coverage of the bench | 90% | 99.64% lines, 98.86% branches | sign-off `coverage`, r08 |
| gate-level simulation, synthesized and final netlist | passes | 24 of 24 items | sign-off `gatesim`, r08 |
| Murphi models | no error, each under 5 minutes | pass, 2 s, 16 s, 47 s | `make model`, r04 at 553ef33 |
| narrowest rate-mux pulse, core / memory | 4.1665 / 5.0 ns | 4.1665 / 5.0 ns | `make clock-bench`, r08 |
| rate switch time | 8 slow cycles | 6.44 | `make clock-bench`, r08 |
| cells | about 31,000 | 19,528 synthesized, 27,037 placed | sign-off `size`, `placement`, r08 (off the plan, see below) |
| starting utilization | 53% | 53.00% at the floorplan, 55.4% routed | `make check-floorplan`, sign-off `placement`, r08 |
| setup, every mode and corner, routed | 0 | +0.691 ns worst (`func_hi`, slow) | sign-off `slack`, r08 |
| hold, every mode and corner, routed | 0 | +0.041 ns worst | sign-off `slack`, r08 |
| skew within each domain | 0.6 ns | 0.375 ns worst (`scan_clk`, slow) | `make clock-tree`, r08 |
| insertion delay | 3.0 ns | 2.958 ns worst (`clk_mem_d2`, `func_lo`, slow) | `make clock-tree`, r08 |
| insertion stage budget | 1.2 / 0.9 / 0.8 ns | up to 1.614 / 1.150 / 0.969 ns | `make clock-tree`, r08 (pending) |
| scan chains | 8, balanced within 10% | 7 x 474 and 475 flip-flops, 6 lockup latches, shift passes on the routed netlist | `make scan-shift`, r08 |
| control outputs after reset | never unknown | none unknown, 6 of 6 four-state runs | `tools/bench_fourstate.sh regs`, r08 |
| routing | no overflow, no violation | no overflow, 0 router violations, 0 antenna violations | route stage log, sign-off `routing`, `antenna`, r08 |
| DRC, LVS | clean | pass (the deck run checks no density) | sign-off `drc`, `lvs`, r08 |
| static IR drop | 3% per rail | 0.056% | sign-off `ir`, r08 |
| power on the workload | reported | 21.34 mW | sign-off `power`, r08 |

Closed: the interface and the specification with their review table
(doc/design_review.rst), the whole RTL at QUEUE_DEPTH 24, the Murphi models
(`make model`), the reference model, the clock-mux bench, the constraints of
the three modes, the layout flow to GDS with its ECO stage, the hand-off views
(doc/views.rst) and every check of the sign-off command.

Open, listed in `signoff/pending`: the stage budget of the insertion delay
(`clock_tree`). The size check's ceiling of 62,000 cells is twice the estimate
of 31,000 and not the planned size (doc/spec.rst, Size). Noted and left: the cell count stays about 37%
under the plan at the largest accepted depth (the specification gives the
count by unit; nothing was padded or cut); three mutants survive (18 and 22
need a read queue state that the address generator cannot produce, 11 moves an
SRAM write to the falling edge, which no zero-delay simulation sees); the DRC
deck run of the sign-off does not check density, and the layout has no metal
fill, so the kit's density deck fails 13 rules on it (run r08, by hand; the
kit's antenna deck, made stricter, finds 0 markers); the views'
SPEF files are nominal at both corners (doc/views.rst); the SRAMs are black
boxes for DRC and LVS.

## Building

The flow needs the machine's tools: `signoff` (the project's sign-off
command, which alone signs off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD for pictures and
checks, and `rumur` for `make model`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

| command | result |
|---|---|
| `make check` | the test command that CI runs (`.ci/run` calls it): reference model, `signoff run --only lock,design,bench,coverage,mutants`, flow through scan stitching with its checks, equivalence of the synthesized and the stitched netlist, early sign-off, floorplan and scan check, layout to GDS with the views, scan shift on the routed netlist, and the checks' failures on bad inputs |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make clock-bench` | the clock-mux bench in the four-state simulator |
| `make bench-fourstate` | testbench runs in four states and from random start states |
| `make place` | synthesis to detailed placement, with timing in both functional modes |
| `make layout` | clock trees, hold repair, routing, ECO rounds, final DEF, netlist and GDS |
| `make views` | the hand-off views in `build/views/` |
| `make signoff` | the layout and views, the project checks and the whole sign-off run |
| `make picture`, `make routed-picture` | the layout pictures of the placed and the routed design |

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
