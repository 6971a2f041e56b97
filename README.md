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

![filled GDS, run r10](runs/r10_filled.png)

The write-buffer SRAMs stand on the west, the read-buffer SRAMs on the east,
and the scheduler and PHY interface between them; the GDS of run r10 with the
block's metal and Activ fill ([routed layout of r08](runs/r08_routed.png)).

## Status

**RTL freeze** was declared in the commit that starts "RTL freeze" (bf591be):
the frozen RTL is that of 10168d1, and the outline of the specification
(section Floorplan) is fixed from then on, 2,450.40 x 1,224.72 um of core in a
2,470.56 x 1,247.40 um die, whatever a later synthesis gives. Later RTL changes
need a reason from a report, a review or a failing test; there has been none.

`make signoff` on a fresh clone of d2f0c32 with an empty `build/` (run r10,
34 min 45 s) builds the filled layout and ends with **SIGNOFF PASS** from the
sign-off command: 29 checks passed in `func_hi`, `func_lo` and `scan_shift` on
the routed database and the filled GDS, the `die_area_um2` goal among them,
with frozen, rebuilt, levels, faults and record not applicable (record
written by that run). Every project check passes, and `signoff/pending` is
empty. Run r11 repeats it on a fresh clone of 242b2f0, which holds r10's
record: SIGNOFF PASS, 30 checks with the record compared, same figures (39
minutes). Later commits change documents and merge code in the fill script
without changing its output (runs/r11_clean_checkout.rst).
The sign-off command is the project's sign-off; the project's checks add what
it does not judge.

| target | limit | measured | run, commit |
|---|---|---|---|
| input throughput, full rate | 2.0 core cycles per sample | 1.154 | sign-off bench, `workload`, r10 at d2f0c32 |
| output throughput, full rate | 2.0 | 1.385 | sign-off bench, `workload`, r10 |
| input throughput, half rate | 2.0 | 1.137 | sign-off bench, `workload`, r10 |
| output throughput, half rate | 2.0 | 1.407 | sign-off bench, `workload`, r10 |
| strobe to first sample | 6 core cycles | 2 | sign-off bench, `workload`, r10 |
| one frame at full rate, rate switch, one frame at half rate, bit-exact | exact | exact | sign-off bench, `exit`, r10 |
| testbench | every run passes | 12 of 12 (18 of 18 items) | sign-off `bench`, r10 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 100% | sign-off `mutants`, r10 |
| line and branch coverage of the bench | 90% | 99.64% lines, 98.86% branches | sign-off `coverage`, r10 |
| gate-level simulation, synthesized and final netlist | passes | 24 of 24 items | sign-off `gatesim`, r10 |
| Murphi models | no error, each under 5 minutes | pass, 2 s, 16 s, 47 s | `make model`, r04 at 553ef33 |
| narrowest rate-mux pulse, core / memory | 4.1665 / 5.0 ns | 4.1665 / 5.0 ns | `make clock-bench`, r10 |
| rate switch time | 8 slow cycles | 6.44 | `make clock-bench`, r10 |
| cells | about 31,000 | 19,528 synthesized, 27,132 placed | sign-off `size`, `placement`, r10 (off the plan, see below) |
| die area | 3,081,700 to 3,081,900 um2 | 3,081,776.5 um2 | sign-off `goals`, r10 |
| utilization | 53% at the freeze | 53.00% at the floorplan, 55.4% routed | `make check-floorplan`, sign-off `placement`, r10 |
| setup, every mode and corner, routed | 0 | +0.734 ns worst (`func_hi`, slow) | sign-off `slack`, r10 |
| hold, every mode and corner, routed | 0 | +0.051 ns worst (`func_lo`, fast) | sign-off `slack`, r10 |
| skew within each domain | 0.6 ns | 0.411 ns worst (`scan_clk`, slow) | `make clock-tree`, r10 |
| insertion delay | 3.0 ns | 2.741 ns worst (`clk_mem_d2`, `func_lo`, slow) | `make clock-tree`, r10 |
| insertion stage budget | front end 1.4 ns, tree 1.6 ns | 1.360 / 1.441 ns | `make clock-tree`, r10 |
| the same with the fill extracted as grounded metal | limits as above | insertion 2.862 ns, skew 0.510 ns, tree 1.554 ns, setup +0.708 ns, hold +0.049 ns | `make fill-effect`, r10 |
| scan chains | 8, balanced within 10% | 7 x 474 and 475 flip-flops, shift passes on the routed netlist | `make scan-shift`, r10 |
| control outputs after reset | never unknown | none unknown, 6 of 6 four-state runs | `tools/bench_fourstate.sh regs`, r10 |
| routing | no overflow, no violation | no overflow, 0 router violations, 0 antenna violations | route stage log, sign-off `routing`, `antenna`, r10 |
| DRC, LVS on the filled GDS | clean | pass | sign-off `drc`, `lvs`, r10 |
| density, the kit's rules | every rule | every rule but TM2.c (TopMetal2 0%, the chip's layer) | kit's density deck by hand and `make density`, r10 build |
| static IR drop | 3% per rail | 0.050% | sign-off `ir`, r10 |
| power on the workload | reported | 21.14 mW | sign-off `power`, r10 |

Closed: the interface and the specification with their review table
(doc/design_review.rst), the whole RTL at QUEUE_DEPTH 24, the Murphi models
(`make model`), the reference model, the clock-mux bench, the constraints of
the three modes, the layout flow to the filled GDS with its ECO stage, the
hand-off views (doc/views.rst), every check of the sign-off command and every
project check, the clock-tree stage budget re-derived from the built
structure (doc/spec.rst, Clock tree and insertion budget; DR-12).

Open, and noted: the density rule TM2.c fails because the block draws nothing
on TopMetal2, which the requirements give to the chip's grid; density is left
out of the main sign-off configuration for that reason and runs in
`signoff/density.toml` (`make density`), and the chip must fill TopMetal2 over
the block (doc/integration.rst). Sign-off's extraction and the views do not
see the fill; its effect is measured once with grounded fill (`make
fill-effect`), and the margins above cover it. The cell count stays about 37%
under the plan at the largest accepted depth (the specification gives the
count by unit; nothing was padded or cut); the size check's ceiling of 62,000
is twice the estimate and not the planned size (doc/spec.rst, Size). Three
mutants survive (18 and 22 need a read queue state that the address generator
cannot produce, 11 moves an SRAM write to the falling edge, which no
zero-delay simulation sees). Hold cells number 1,319 against the roughly 900
of DR-5 (`make closure-report`, r10). The core test mux stayed a mux2_1,
43 ps slower than the memory side's. The loop in `flow/cts.tcl` that puts a
divider's data loads behind a buffer also visits the lockup latches held with
the dividers (r10 holds only the two divider buffers). The SRAMs are black
boxes for DRC and LVS.

## Building

The flow needs the machine's tools: `signoff` (the project's sign-off
command, which alone signs off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD for pictures and
checks, and `rumur` for `make model`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

| command | result |
|---|---|
| `make check` | the test command that CI runs (`.ci/run` calls it): reference model, `signoff run --only lock,design,bench,coverage,mutants`, flow through scan stitching with its checks, equivalence of the synthesized and the stitched netlist, early sign-off, floorplan and scan check, layout to the filled GDS with the views, scan shift on the routed netlist, and the checks' failures on bad inputs (fill included) |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make clock-bench` | the clock-mux bench in the four-state simulator |
| `make bench-fourstate` | testbench runs in four states and from random start states |
| `make place` | synthesis to detailed placement, with timing in both functional modes |
| `make layout` | clock trees, hold repair, routing, ECO rounds, final DEF, netlist, GDS and its fill |
| `make views` | the hand-off views in `build/views/` |
| `make signoff` | the layout and views, the project checks, the whole sign-off run, then the closure report and the fill's effect |
| `make clock-tree` | skew, insertion and stage budget in every mode and corner, and the clock paths to every SRAM |
| `make closure-report` | worst paths of the last sign-off run by mode, and the hold cells by endpoint |
| `make fill-effect` | the fill's effect on the clock trees and worst paths, with the fill extracted |
| `make density` | the sign-off DRC with the kit's density rules, in `signoff/density.toml` |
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
