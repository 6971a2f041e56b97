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

![placed layout, run r02](runs/r02_placed.png)

The write-buffer SRAMs stand on the west, the read-buffer SRAMs on the east,
and the scheduler and PHY interface between them (placed design of run r02).

## Status

The RTL, its testbench, the Murphi models, the constraints of the three modes
and the flow through detailed placement are in place. The design is **not
signed off**: clock trees, routing, GDS and the full sign-off run are the next
work, and `signoff run signoff/uvite_ctc.toml` has not been run on a routed
database.

| target | limit | measured | run, commit |
|---|---|---|---|
| input throughput, full rate | 2.0 core cycles per sample | 1.154 | sign-off bench, `workload`, r04 at 8e12790 |
| output throughput, full rate | 2.0 | 1.385 | sign-off bench, `workload`, r04 at 8e12790 |
| input throughput, half rate | 2.0 | 1.137 | sign-off bench, `workload`, r04 at 8e12790 |
| output throughput, half rate | 2.0 | 1.407 | sign-off bench, `workload`, r04 at 8e12790 |
| strobe to first sample | 6 core cycles | 2 | sign-off bench, `workload`, r04 at 8e12790 |
| one frame at full rate, rate switch, one frame at half rate, bit-exact | exact | exact | sign-off bench, `exit`, r04 at 8e12790 |
| testbench | every run passes | 12 of 12 (18 of 18 items) | sign-off `bench`, r04 at 8e12790 |
| mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30), control passes | sign-off `mutants`, r04 at 8e12790 (pending) |
| line and branch coverage of the bench | 90% | 99.6% lines, 98.9% branches | sign-off `coverage`, r04 at 8e12790 (outside CI until RTL freeze) |
| Murphi models | no error, each under 5 minutes | pass, 2 s, 16 s, 47 s | `make model`, r04 at 553ef33 |
| narrowest rate-mux pulse, core / memory | 4.1665 / 5.0 ns | 4.1665 / 5.0 ns | clock bench, `make clock-bench`, r04 at 553ef33 |
| rate switch time | 8 slow cycles | 6.44 | clock bench, r04 at 553ef33 |
| scheduler check, arbitration and command register | one 10 ns cycle | +1.33 ns at synthesis, depth 24 | `ctc_sched` alone, see the specification |
| cells | about 31,000 | 19,506 synthesized, 24,371 placed | r01, r02 at 964e520 (off the plan, see below) |
| starting utilization | 53% | 53.00% | r02 at 964e520 |
| placed setup, `func_hi` | no worse than -5% of each period | +0.841 ns worst (`clk_core`) | r02 at 964e520 |
| placed setup, `func_lo` | no worse than -5% of each period | +2.220 ns worst (`hclk`) | r02 at 964e520 |
| scan chains | 8, balanced within 10% | 8 x 474 flip-flops | r02 at 964e520 |
| setup and hold in all modes and corners, routed | 0 | not yet measured (trial tree: hold -5.39 ns in `func_lo`) | r03, trial |
| skew within each domain | 0.6 ns | not yet measured (trial tree: 0.20 to 0.63 ns) | r03, trial |
| insertion delay | 3.0 ns | not yet measured (trial tree: 1.08 to 3.36 ns) | r03, trial |
| static IR drop | 3% per rail | not yet measured | |

The trial figures of r03 come from a first clock tree on the placed design and
are not sign-off figures; they show what the first full pass must fix.

Closed: the interface and the specification with their review table
(doc/design_review.rst), the whole RTL at QUEUE_DEPTH 24, the Murphi models
(`make model`), the reference model, the clock-mux bench, the constraints of
`func_hi`, `func_lo` and `scan_shift` with `signoff run --early` passing on the
placed design, equivalence of the synthesized and of the scan-stitched netlist
with the RTL, and placed timing in both functional modes.

Open, each listed in `signoff/pending` where the sign-off command judges it:
the cell count, which stays about 37% under the plan at the largest accepted
depth (the specification gives the count by unit; nothing was padded or cut);
six surviving mutants, which only reorder deep scheduler entries or move an SRAM
write by half a cycle; the locked cell plan of 62,000, twice the requirements'
31,000; clock trees, routing, GDS and every sign-off check that needs a
layout; coverage, which passes but joins CI only at RTL freeze.

## Building

The flow needs the machine's tools: `signoff` (the project's sign-off
command), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD for pictures and
checks, and `rumur` for `make model`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

| command | result |
|---|---|
| `make check` | the test command that CI runs (`.ci/run` calls it): reference model, `signoff run --only lock,design,bench,mutants`, flow through scan stitching with its checks, equivalence of the synthesized and the stitched netlist, early sign-off, floorplan and scan check and the checks' failures on bad inputs |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make clock-bench` | the clock-mux bench in the four-state simulator |
| `make bench-fourstate` | testbench runs in four states and from random start states |
| `make place` | synthesis to detailed placement, with timing in both functional modes |
| `make picture` | the layout picture of the placed design |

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
