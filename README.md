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

![Placed cells and SRAMs of run r12](doc/layout_small.png)

The picture shows the placed cells of run r12 in grey, without wires and
fill. The eight line-buffer SRAMs stand in the row across the middle, with
the slot RAMs in the south-west corner and the metadata pair in the
south-east. It is drawn by `scripts/layout_picture.tcl`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit connections (`doc/units.rst`),
integration notes, the design review table and the protocol model check.
Run records are in `runs/`.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`); r12 is the
release run of version 1.0, built from a clean checkout. Timing is at the
SS corner with 5% OCV and the setup uncertainty, on parasitics extracted
from the routed layout, unless the row says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock setup, SS | 1.25 ns (800 MHz), 40 ps uncertainty | WNS +17.1 ps (sign-off) | r12 |
| fabric clock setup, SS | 2.0 ns (500 MHz), 60 ps uncertainty | met (sign-off); +308 ps in the flow's extraction | r12 |
| hold, SS and FF | 8 ps uncertainty | SS +13.6 ps, FF +5.3 ps (sign-off) | r12 |
| clock-pin slew, TT | at most 60 ps | 37.1 ps (sign-off) | r12 |
| port skew at port registers | at most 62.5 ps (core), 100 ps (fabric) | core 79.2 ps at SS, 13 registers over (open); fabric 37.8 ps | r12 |
| data slew and load | Liberty limits | 0 pins over at SS, TT and FF (sign-off) | r12 |
| port budgets | AXI 500, decoder and metadata input 625, composer and replay 440, AHB 1,000, crossing bus 1,100 ps | in the SDC, counted from the registers' mean clock arrival; output setup +240 ps (sign-off) | r12 |
| SLVT instances | 0 | 0 | r12 |
| RVT share of cells | at least 30% | 95.6% of placed cells (55,891 of 58,480) | r12 |
| static IR drop | at most 3% per rail | VDD 2.46%, VSS 2.30% (sign-off, SS, workload power 67.2 mW) | r12 |
| sustained output | at least 0.75 beats per cycle | 1.000 (`bench_beats_per_kilocycle` 1000) | r12 |
| placed cells | about 50,000 (estimate) | 58,480; the plan's corrected estimate is this measured size | r12 |
| outline | 1.25:1 at 52% starting utilization, fixed at RTL freeze | 231.876 x 185.490 um, 51.9% of the frozen scan netlist (r08); 48.8% of the present one | r12 |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS clean (sign-off) | r12 |
| next-picture search | one core cycle | RTL assertion and bench check, all runs pass | r12 |
| line start to first beat | at most 7 core cycles | RTL assertion and bench check, all runs pass | r12 |
| testbench mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 | r12 |
| testbench coverage | 90% of lines and branches | 99.85% of lines, 99.12% of branches | r12 |
| scan | 16 chains, near equal | 14 core chains of 697 or 698 flops, 2 fabric chains of 685 and 686 | r12 |

## Status

The design is not signed off: `make signoff` on the release run r12
gives SIGNOFF FAIL with 27 checks passed and one failed, `clocks`, on the
core clock's port skew.

Closed, on the routed layout of run r12:

- Setup and hold at every corner, clock-pin slew at TT, data slew and
  load, DRC (0), LVS, IR drop, power, equivalence, the RTL comparison,
  gate-level simulation, crossings, structure, the bench with coverage and
  mutants, and the goals (outline and throughput).
- The RTL causes of r08's setup misses (write-queue enables, burst-table
  head info, search comparators, return-queue pop, rotator selects), the
  clock leaves split by location, the estimate of M6 and M7 at global
  route, the ECO stage that keeps the untouched wires, 14 and 2 scan
  chains ordered by clock leaf, and the end-of-programme drop found by the
  protocol model check (M-2), with its bench run.
- The own checks of `make signoff`: the scan shift through all 16 chains (11,134
  flops, 347 s), the four-state run, the threshold-voltage count (SLVT 0)
  and the floorplan check (outline as frozen, chains traced).
- `make handoff` writes every view for chip integration (GDS, both
  netlists, SPEF, SDC of both modes, LEF, Liberty at SS and FF, pin order
  and the clock report).

Open:

- Port skew of `core_clk` at the port registers: 79.2 ps against 62.5 ps
  at SS, 13 registers over (`signoff/pending`, first miss). The tree's
  sink spread grew from 55.7 ps to 136 ps with the write-queue entry
  gates added after freeze.
- The hand-off check: 24 clock-to-output arcs of the SS Liberty view and
  51 of the FF view are more than 12 ps shorter than the block's own
  timing, up to 21.3 ps on the AXI address outputs, so `make handoff`
  ends with an error after writing the views (`doc/integration.rst`).
- Two mutants survive in r12: mutant 4 (the reset value of the ingest's
  `last_seq_valid`, argued unobservable at the ports in the test plan, as
  reasoning and not as proof) and mutant 25 (the sequence compare of the
  new end-of-programme drop, which matters only when a sequence number is
  reused within one cycle, a case the bench does not drive). No test was
  written for mutant 25 yet.

## Release 1.0

Release 1.0 is commit 2278dcf. Its layout was built from a clean checkout
of de750f0 with `make final THREADS=12` (run r12); the commits between
the two change no input of any flow stage (testbench, own checks, pending
list, documents), and `make signoff` on 2278dcf found every stage up to
date by its content stamps. That `make signoff THREADS=12
SIGNOFF_FLAGS=--record` gave:

    SIGNOFF FAIL dls_top (not signed off): 27 passed; failed: clocks
    fail port_skew/func/SS/core_clk: 0.079179 ns (at most 0.0625), 13 of 1333 port registers over
    scan-shift: PASS, 16 chains, 11134 flops, 347 s
    fourstate: PASS    check_vt: passed (RVT 95.6%, SLVT 0)    check_floorplan: passed
    make signoff: FAIL

The block is therefore released not signed off, from the r12 routed
database, with the one open sign-off item in `signoff/pending` (core port
skew) and the open items above. `signoff run --release` was not run,
since the release run did not pass. Main figures: setup +17.1 ps and hold
+5.3 ps (worst corner), 58,480 placed cells, 67.2 mW at the workload, IR
drop 2.46%, DRC 0, LVS clean, 1.000 beats per cycle. The hand-off views
of this database are written by `make handoff`; their own check fails on
the clock-to-output arcs as listed above. The run record is
`runs/r12_release/record.rst`.

## Use

    make ci          # what CI runs (.ci/run): bench, coverage and mutants, four-state run, flow to placement and its checks
    make model       # Murphi protocol models (outside CI)
    make place       # synthesis and the flow through detailed placement
    make route       # scan chains, clock trees, global and detailed routing
    make eco         # timing ECO on the routed database, rerouting only the nets it changes
    make final       # fill, final database, netlist, SPEF and GDS
    make scan-shift  # own scan shift simulation through all 16 chains of the final netlist
    make handoff     # hand-off views in build/handoff, the clock report and the views' own check
    make signoff     # everything from a clean checkout, the whole sign-off, then the own checks

The test command is `.ci/run`. `build/` holds everything built; it may be a
link to a cache folder. OpenROAD runs on 8 threads unless `THREADS` says
otherwise, and a run repeats exactly only at the same count. The outline
was fixed at RTL freeze (69e7a90); the RTL changed after freeze only where
the r08 sign-off named a cause (run records r10 and r11a).

## Tools

The sign-off is the installed `signoff` command (`signoff help`); only its
SIGNOFF PASS signs the block off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
KLayout, Verilator, Icarus Verilog, and `rumur` for the Murphi models.
`scripts/layout_picture.tcl`, run by hand, draws the README picture and
shrinks it with ImageMagick's `convert`.
