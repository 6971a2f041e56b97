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

![routed layout, run r07](runs/r07_routed.png)

The write-buffer SRAMs stand on the west, the read-buffer SRAMs on the east,
and the scheduler and PHY interface between them (routed layout of run r07).

## Status

**RTL freeze** is declared with this revision of the README, in the commit
that starts "RTL freeze". The frozen RTL is that of
10168d1, with the outline of the specification (section Floorplan): 385,261
um2 of cells with scan flip-flops in and 1,205,201 um2 of SRAMs over a core of
2,450.40 x 1,224.72 um, 53.00% at the floorplan. Later RTL changes need a
reason from a report, a review or a failing test. Coverage joins CI from here.

The whole sign-off runs on a routed layout and GDS in all three modes
(`make signoff`). The design is **not signed off**: the last whole run, r07,
ended `SIGNOFF FAIL` on one check (hold in `func_lo` at the fast corner,
-0.034 ns at two scan-data endpoints), mended since by the ECO stage and
passing in a sign-off `--only slack,clocks,electrical,routing` run on a
scratch build of b0f4f03. The project's clock-tree check misses the
specification's stage budget of the insertion delay (pending row
`clock_tree`), within the 3.0 ns total.

| target | limit | measured | run, commit |
|---|---|---|---|
| input throughput, full rate | 2.0 core cycles per sample | 1.154 | sign-off bench, `workload`, r07 |
| output throughput, full rate | 2.0 | 1.385 | sign-off bench, `workload`, r07 |
| input throughput, half rate | 2.0 | 1.137 | sign-off bench, `workload`, r07 |
| output throughput, half rate | 2.0 | 1.407 | sign-off bench, `workload`, r07 |
| strobe to first sample | 6 core cycles | 2 | sign-off bench, `workload`, r07 |
| one frame at full rate, rate switch, one frame at half rate, bit-exact | exact | exact | sign-off bench, `exit`, r07 |
| testbench | every run passes | 12 of 12 (18 of 18 items) | sign-off `bench`, r07 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 20 of 20 | sign-off `mutants`, r07 |
| line and branch coverage of the bench | 90% | pass (3 of 3 items) | sign-off `coverage`, r07 |
| Murphi models | no error, each under 5 minutes | pass, 2 s, 16 s, 47 s | `make model`, r04 at 553ef33 |
| narrowest rate-mux pulse, core / memory | 4.1665 / 5.0 ns | 4.1665 / 5.0 ns | clock bench, `make clock-bench`, r07 |
| rate switch time | 8 slow cycles | 6.44 | clock bench, r07 |
| cells | about 31,000 | 19,528 synthesized | sign-off `size`, r07 (off the plan, see below) |
| starting utilization | 53% | 53.00% | floorplan of r07 |
| setup, every mode and corner, routed | 0 | +0.691 ns worst (`func_hi`, slow) | sign-off `slack`, r07 |
| hold, every mode and corner, routed | 0 | -0.034 ns in r07 (`func_lo`, fast); +0.041 ns on the scratch build of b0f4f03 | sign-off `slack` |
| skew within each domain | 0.6 ns | 0.375 ns worst (`scan_clk`, slow) | `make clock-tree`, r07 |
| insertion delay | 3.0 ns | 2.958 ns worst (`clk_mem_d2`, `func_lo`, slow) | `make clock-tree`, r07 |
| insertion stage budget | 1.2 / 0.9 / 0.8 ns | up to 1.61 / 1.15 / 0.97 ns | `make clock-tree`, r07 (pending) |
| scan chains | 8, balanced within 10% | 7 x 474 and 475 flip-flops, 6 lockup latches, shift passes on the routed netlist | `make scan-shift`, r07 |
| routing | no overflow, no violation | 0 router violations, 0 antenna violations | sign-off `routing`, `antenna`, r07 |
| DRC, LVS | clean | pass (density not checked by the deck run) | sign-off `drc`, `lvs`, r07 |
| static IR drop | 3% per rail | pass | sign-off `ir`, r07 |
| power on the workload | reported | 21.3 mW | sign-off `power`, r07 |

Closed: the interface and the specification with their review table
(doc/design_review.rst), the whole RTL at QUEUE_DEPTH 24, the Murphi models
(`make model`), the reference model, the clock-mux bench, the constraints of
the three modes, the layout flow to GDS with its ECO stage, the hand-off views
(doc/views.rst), and every sign-off check of r07 but hold.

Open, each listed in `signoff/pending` where a check judges it: the cell count,
about 37% under the plan at the largest accepted depth (the specification gives
the count by unit; nothing was padded or cut); the locked cell plan of 62,000,
twice the requirements' 31,000 (`locked_cells_limit`); the stage budget of the
insertion delay (`clock_tree`). Three mutants survive: 18 and 22 need a read
queue state that the address generator cannot produce, 11 moves an SRAM write
to the falling edge, which no zero-delay simulation sees. The DRC deck run
does not check density, and the views' SPEF is nominal at both corners
(doc/views.rst).

## Building

The flow needs the machine's tools: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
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
