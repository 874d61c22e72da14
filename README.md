# dls_top: dual-layer stream synchronizer

`dls_top` is the dual-layer stream synchronizer and reference buffer manager
of an HDR TV decoder SoC. It sits between the base-layer (4K, 10-bit) and
enhancement-layer (1080p) decoders and the composer: it keeps the decoders'
picture descriptors, releases base pictures in presentation order, pairs each
with its enhancement picture by order count, fetches both over AXI4 and sends
two base pixels with their co-sited residuals per beat to the composer. It
also stores and replays composer metadata and returns picture slots to the
decoders. The block is flat in ASAP7 with RVT and LVT cells only, at an
800 MHz core clock, with twelve SRAM macros.

![Placed layout](doc/layout_small.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit connections (`doc/units.rst`),
integration notes, the design review table and the protocol model check.
Run records are in `runs/`.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`). Timing is at
the SS corner with 5% OCV and the setup uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock setup, SS | 1.25 ns (800 MHz), 40 ps uncertainty | WNS -5.6 ps placed, ideal clocks (within the 5% of the placement stage) | r03 |
| fabric clock setup, SS | 2.0 ns (500 MHz), 60 ps uncertainty | WNS +301 ps placed, ideal clocks | r03 |
| hold, SS and FF | 8 ps uncertainty | not yet run after routing | |
| port budgets | AXI 500, decoder and metadata input 625, composer and replay 440, AHB 1,000, crossing bus 1,100 ps | in the SDC; `signoff run --early` passes `sdc` | r03 |
| SLVT instances | 0 | 0 | r03 |
| RVT share of cells | at least 30% | 90.7% of placed cells | r03 |
| static IR drop | at most 3% per rail | not yet run | |
| sustained output | at least 0.75 beats per cycle | 1.000 (`bench_beats_per_kilocycle` 1000) | r03 |
| placed cells | about 50,000 | 62,672 at SLOTS = 10 (open) | r03 |
| outline | 1.25:1 at 52% | 231.9 x 185.5 um, 51.9% of the scan netlist | r03 |
| next-picture search | one core cycle | RTL assertion and bench check, all runs pass | r03 |
| line start to first beat | at most 7 core cycles | RTL assertion and bench check, all runs pass | r03 |
| testbench mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | r04 |
| testbench coverage | 90% of lines and branches | 99.85% of lines, 98.94% of branches | r04 |

## Status

The design is not signed off, and no whole `signoff run` has been made
yet. Closed: the specification, the protocol model check, the reference
model, the whole RTL at size (`SLOTS` = 10), the testbench with coverage
and mutants in CI, the four-state run, the constraints of both modes and
the flow through detailed placement, with placed timing within the 5% of
each period that the placement stage allows (r03). The flow has reached
detailed routing with no router or antenna violation, after a global route
with no overflow, core WNS -55 ps at SS and hold met at SS and FF (r05).
Open: timing on the routed database, fill, GDS, the first whole sign-off
run and RTL freeze; the placed count is above the planned 50,000 at the lowest
accepted `SLOTS`; an enhancement picture left above the end of a closed
sequence is returned only at the next sequence (protocol model check M-2).
Open items stand in `signoff/pending` with their figures.

## Use

    make ci          # what CI runs (.ci/run): bench, coverage and mutants, four-state run, flow to placement and its checks
    make model       # Murphi protocol models (outside CI)
    make place       # synthesis and the flow through detailed placement
    make route       # scan chains, clock trees, global and detailed routing
    make signoff     # everything from a clean checkout, then the whole sign-off

The test command is `.ci/run`. `build/` holds everything built; it may be a
link to a cache folder.

## Tools

The sign-off is the installed `signoff` command (`signoff help`); only its
SIGNOFF PASS signs the block off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
KLayout, Verilator, Icarus Verilog, and `rumur` for the Murphi models.
