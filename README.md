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

![Placed cells and SRAMs of run r15](doc/layout_small.png)

The picture shows the placed cells of run r15 in grey, without wires and
fill. The eight line-buffer SRAMs stand in the row across the middle, with
the slot RAMs in the south-west corner and the metadata pair in the
south-east. It is drawn by `scripts/layout_picture.tcl`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit connections (`doc/units.rst`),
integration notes, the design review table and the protocol model check.
Run records are in `runs/`.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`); r15 is the
release run of version 1.1, built from a clean checkout. Timing is at the
SS corner with 5% OCV and the setup uncertainty, on parasitics extracted
from the routed layout, unless the row says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock setup, SS | 1.25 ns (800 MHz), 40 ps uncertainty | WNS +15.5 ps (sign-off) | r15 |
| fabric clock setup, SS | 2.0 ns (500 MHz), 60 ps uncertainty | met (sign-off); +315 ps in the flow's extraction | r15 |
| hold, SS, TT and FF | 8 ps uncertainty | SS +10.6 ps, TT +8.5 ps, FF +1.8 ps (sign-off) | r15 |
| clock-pin slew, TT | at most 60 ps | 38.0 ps (sign-off) | r15 |
| port skew at port registers | at most 62.5 ps (core), 100 ps (fabric) | core 49.8 ps at SS, 33.9 at TT, 28.4 at FF; fabric 36.4 ps at SS (sign-off) | r15 |
| data slew and load | Liberty limits | 0 pins over at SS, TT and FF (sign-off) | r15 |
| port budgets | AXI 500, decoder and metadata input 625, composer and replay 440, AHB 1,000, crossing bus 1,100 ps | in the SDC, counted from the registers' mean clock arrival; met at every corner (sign-off) | r15 |
| SLVT instances | 0 | 0 | r15 |
| RVT share of cells | at least 30% | 95.5% of placed cells (55,883 of 58,540) | r15 |
| static IR drop | at most 3% per rail | VDD 2.46%, VSS 2.30% (sign-off, SS, workload power 67.4 mW) | r15 |
| sustained output | at least 0.75 beats per cycle | 1.000 (`bench_beats_per_kilocycle` 1000) | r15 |
| placed cells | about 50,000 (estimate) | 58,540; the plan's corrected estimate is the measured size of r12 (58,480) | r15 |
| outline | 1.25:1 at 52% starting utilization, fixed at RTL freeze | 231.876 x 185.490 um, 51.9% of the frozen scan netlist (r08); 51.1% at placement, 53.2% final | r15 |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS clean (sign-off) | r15 |
| next-picture search | one core cycle | RTL assertion and bench check, all runs pass | r15 |
| line start to first beat | at most 7 core cycles | RTL assertion and bench check, all runs pass | r15 |
| testbench mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 | r15 |
| testbench coverage | 90% of lines and branches | 99.85% of lines, 99.12% of branches | r15 |
| scan | 16 chains, near equal | 14 core chains of 697 or 698 flops, 2 fabric chains of 685 and 686; all shift clean (419 s) | r15 |
| hand-off views | agree with each other and with the layout | own check passed; clock-to-output arcs within 1.01 ps of the block's own timing; views load and time as a macro in a small top at SS and FF | r15 |

## Status

The block is signed off: `make signoff` on the release run r15 gives
SIGNOFF PASS with 29 checks passed, and every own check passes.
`signoff/pending` is empty.

Closed, on the routed layout of run r15:

- Setup and hold at every corner, clock-pin slew at TT, port skew, data
  slew and load, DRC (0), LVS, IR drop, power, equivalence, the RTL
  comparison, gate-level simulation, crossings, structure, the bench with
  coverage and mutants, and the goals (outline and throughput).
- The port skew of `core_clk` (r12: 79.2 ps). Clock leaves whose
  registers the placement estimate puts more than 35 ps late are moved
  onto earlier nets of the tree when it is built (`flow/clock_leaves.tcl`),
  and leaves more than 25 ps early on the global-route parasitics get
  delay buffers (`flow/clock_balance.tcl`). r13 had the first step only
  and failed on the early side (74.6 ps); r14, a second re-tap at global
  route, stopped with a tool error.
- The hand-off views: each output port buffer now stands beside its pin,
  so the Liberty views' clock-to-output arcs, which leave out the wire
  from the driver to the pin, agree with the block's own timing within
  1.01 ps (r12: up to 21.3 ps short). The check's margin for them is 2 ps.
- The own checks of `make signoff`: the scan shift through all 16 chains
  (11,134 flops, 419 s), the four-state run, the threshold-voltage count
  (SLVT 0) and the floorplan check (outline as frozen, chains traced).

Open, and left as they stand:

- Two mutants survive: mutant 4 (the reset value of the ingest's
  `last_seq_valid`, argued unobservable at the ports in the test plan, as
  reasoning and not as proof) and mutant 25 (the sequence compare of the
  end-of-programme drop, which matters only when a sequence number is
  reused, a case the interface forbids and the bench does not drive). No
  test was written for mutant 25.
- With `TIMEOUT` = 0 the RTL waits as with 1, so a partner accepted two
  cycles after its base picture is still paired, where the example in the
  interface document says it is not. The general rule there ("may miss")
  holds either way.
- The FF hold margin at sign-off is 1.8 ps, and the global-route estimate
  read setup 9.3 ps above extraction in r15 (r12: 5.1 ps below).
- Flat timing of a top with the block was not run.

## Release 1.1

Release 1.1 is commit d179ff5. A clean checkout of it, built and signed
off with `make signoff THREADS=12` into an empty build folder (run r15),
gave:

    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan-shift: PASS, 16 chains, 11134 flops, 419 s
    fourstate: PASS    check_vt: passed (RVT 95.5%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

`signoff run signoff/dls_top.toml --release` on the same build then gave
`SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, after `runs/signoff.csv` had been renewed from
r15 by a run with `--record` (28 passed).

Main figures: setup +15.5 ps and hold +1.8 ps (worst corner), core port
skew 49.8 ps, 58,540 placed cells, 67.4 mW at the workload, IR drop 2.46%,
DRC 0, LVS clean, 1.000 beats per cycle. `make handoff` on the same
database (from d1dc9b0, which changes no flow input) writes the views and
its own check passes, with the top-level trial at SS and FF. The run
record is `runs/r15_release/record.rst`, and `runs/signoff.csv` holds its
figures.

## Release 1.0

Release 1.0 (commit 2278dcf, run r12) went out not signed off:
SIGNOFF FAIL with 27 checks passed and `clocks` failed on the core port
skew (79.2 ps against 62.5 ps at SS), and the hand-off check failed on 24
clock-to-output arcs at SS and 51 at FF. Both are closed in 1.1. Its
record is `runs/r12_release/record.rst`.

## Use

    make ci          # what CI runs (.ci/run): bench, coverage and mutants, four-state run, flow to placement and its checks
    make model       # Murphi protocol models (outside CI)
    make place       # synthesis and the flow through detailed placement
    make route       # scan chains, clock trees, global and detailed routing
    make eco         # timing ECO on the routed database, rerouting only the nets it changes
    make final       # fill, final database, netlist, SPEF and GDS
    make scan-shift  # own scan shift simulation through all 16 chains of the final netlist
    make handoff     # hand-off views in build/handoff, the clock report, the views' own check and the top-level trial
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
