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

![Placed cells and SRAMs of run r19](doc/layout_small.png)

The picture shows the placed cells of run r19 (release 1.2) in grey,
without wires and fill. The eight line-buffer SRAMs stand in the row
across the middle, with the slot RAMs in the south-west corner and the
metadata pair in the south-east. It is drawn by
`scripts/layout_picture.tcl`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit connections (`doc/units.rst`),
integration notes, the design review table and the protocol model check.
Run records are in `runs/`.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`). r19 is the
release run of version 1.2: the functional ECO on the release 1.1 layout
as rebuilt from a clean checkout (r16), then the whole sign-off. Timing is
at the SS corner with 5% OCV and the setup uncertainty, on parasitics
extracted from the routed layout, unless the row says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock setup, SS | 1.25 ns (800 MHz), 40 ps uncertainty | WNS +19.9 ps (sign-off) | r19 |
| fabric clock setup, SS | 2.0 ns (500 MHz), 60 ps uncertainty | met (sign-off); +314 ps in the flow's extraction | r19 |
| hold, SS, TT and FF | 8 ps uncertainty | SS +11.9 ps, TT +9.6 ps, FF +5.0 ps (sign-off) | r19 |
| clock-pin slew, TT | at most 60 ps | 38.0 ps (sign-off) | r19 |
| port skew at port registers | at most 62.5 ps (core), 100 ps (fabric) | core 50.3 ps at SS, 34.3 at TT, 28.8 at FF; fabric 37.3 ps at SS (sign-off) | r19 |
| data slew and load | Liberty limits | 0 pins over at SS, TT and FF (sign-off) | r19 |
| port budgets | AXI 500, decoder and metadata input 625, composer and replay 440, AHB 1,000, crossing bus 1,100 ps | in the SDC, counted from the registers' mean clock arrival; met at every corner (sign-off) | r19 |
| SLVT instances | 0 | 0 | r19 |
| RVT share of cells | at least 30% | 95.4% of placed cells (55,959 of 58,648) | r19 |
| static IR drop | at most 3% per rail | VDD 2.46%, VSS 2.30% (sign-off, SS, workload power 67.4 mW) | r19 |
| sustained output | at least 0.75 beats per cycle | 1.000 (`bench_beats_per_kilocycle` 1000) | r19 |
| placed cells | about 50,000 (estimate) | 58,648; the plan's corrected estimate is the measured size of r12 (58,480) | r19 |
| outline | 1.25:1 at 52% starting utilization, fixed at RTL freeze | 231.876 x 185.490 um, 51.9% of the frozen scan netlist (r08); 51.1% at placement, 53.2% final | r19 |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS clean (sign-off) | r19 |
| next-picture search | one core cycle | RTL assertion and bench check, all runs pass | r19 |
| line start to first beat | at most 7 core cycles | RTL assertion and bench check, all runs pass | r19 |
| partner timeout | as the interface document gives it, `TIMEOUT` = 0 included | phase "timeout window" passes at `TIMEOUT` 0, 1 and 2 (fails on the 1.1 RTL) | r17, r19 |
| ECO against release 1.1 | no start cell moved, ports, pins, outline, clock trees and M8/M9 kept | `frozen` passes: 277 cells added, 166 removed, 0 resized, 0 moved, 605 nets rerouted | r19 |
| testbench mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 | r19 |
| testbench coverage | 90% of lines and branches | 99.85% of lines, 99.13% of branches | r19 |
| scan | 16 chains, near equal | 14 core chains of 697 or 698 flops, 2 fabric chains of 685 and 686; all shift clean (399 s) | r19 |
| hand-off views | agree with each other and with the layout | own check passed; clock-to-output arcs within 1.01 ps of the block's own timing; views load and time as a macro in a small top at SS and FF | r19 |

## Status

Release 1.2 is signed off: `make signoff` in a clean checkout of
e069b9f, on the release 1.1 layout rebuilt there from a clean clone (r16),
gives SIGNOFF PASS for `signoff/dls_top_eco.toml` with 29 checks passed,
`frozen` among them, and every own check passes (run r19).
`signoff/pending` is empty.

Release 1.2 changes one decision of the pairing control. With `TIMEOUT`
= 0 a base picture without its partner now goes out alone in the first
cycle in which it may be released, as the interface document's example
gives it; 1.1 waited one cycle more, as with 1 (review R-7). The change
went into the signed-off layout of 1.1 as a functional ECO, with no start
cell moved and the supply layers untouched (plan, *Functional ECO of
release 1.2*). Ports, pins, views' formats and the clock trees are as in
1.1.

Closed in 1.2:

- `TIMEOUT` = 0 (the open item of 1.1). Phase "timeout window" of
  `test=partner` drives the interface's example at `TIMEOUT` 0, 1 and 2.
  It fails on the 1.1 RTL at `TIMEOUT` 0 with the partner two cycles after
  its base picture, and passes on the 1.2 RTL (run r17). The partner phase
  and the reference model are back to model check P-2's window.
- The ECO on the rebuilt 1.1 database (r19): 277 cells added, 166
  removed (the old next-state logic of the two patched registers), none
  resized or moved, 605 nets rerouted, on M1 to M7 (one net on M7) and
  none on M8 or M9. Equivalence with the synthesized 1.2 RTL, the gate-level runs
  and every layout and timing check pass on it.

Open, and left as they stand:

- Three mutants survive, with the reasons of the test plan, which are
  reasoning and not proof: mutant 4 (the reset value of the ingest's
  `last_seq_valid`, reason 1), mutant 25 (bit 3 of the last written base
  descriptor's sequence inverted where `last_seq_waiting` compares it with
  the last released sequence; it shows only for a descriptor eight
  sequences from the last released one, which the sequence rules of
  *Descriptor links* exclude, or for a reused sequence number, which
  *Dropping* forbids; reason 4) and mutant 108 of the control draw
  (`dec_found_q` stuck at 0 in the timer's stop term, reason 2).
- For a stream that reuses a finished sequence's number, which the
  interface forbids, the sentence of *Dropping* on such streams and the
  RTL differ by one cycle (an enhancement picture completing one cycle
  before the first base picture is paired, not dropped), and the
  reference model reports that stream wrongly. No test covers it.
- The layout is not always rebuilt bit for bit. Of three builds of
  release 1.1 at 12 threads, r15 and r20 are identical, but r16 equals
  them only through the clock tree: its global route came out 1 um of
  wire different and detailed routing diverged from there (58,537 placed
  cells against 58,540). The ECO and its `[frozen]` check use the start
  rebuilt in the same build, never r15's database.
- The `[frozen]` table lists the 166 cells that the ECO removes by name,
  as its report gave them on both r15's database and r16's. Since a
  rebuild is not exact after the clock tree, a rebuild whose timing ECO
  changed a cell of that old logic would remove other cells, and the
  `frozen` check would then fail on them until the list follows.
- The FF hold margin at sign-off is 5.0 ps.
- Flat timing of a top with the block was not run.

## Release 1.2

Release 1.2 is commit e069b9f. In a clean clone whose build folder held
the release 1.1 layout rebuilt from the same flow inputs (r16, a clean
clone of 0149ac2 built with `make final THREADS=12` into an empty folder),
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` redid no flow stage,
applied the ECO and signed off (run r19):

    SIGNOFF PASS dls_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11134 flops, 399 s
    fourstate: PASS    check_vt: passed (RVT 95.4%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

That run renewed `runs/signoff.csv` (the `dls_top_eco` rows), and
`signoff run signoff/dls_top_eco.toml --release` on the same build then
gave `SIGNOFF PASS dls_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`. `make handoff` on the same database wrote every
view, its own check passed and the top-level trial ran at SS and FF. The
records are `runs/r16_start`, `runs/r17_bench`, `runs/r18_eco_trial` and
`runs/r19_release`.

A second run, from an empty build folder at b738d58 (the same flow, ECO
and sign-off files), rebuilt release 1.1 first and gave `make signoff:
PASS` in 9,364 s, with `SIGNOFF PASS dls_top_eco: 30 passed` (the record
check against r19's figures included) and every own check (run r20). Its
rebuilt start came out identical to r15, not to r16, and the ECO removed
the same 166 cells.

## Release 1.1

Release 1.1 is commit d179ff5 (run r15), signed off with
`signoff/dls_top.toml`: SIGNOFF PASS with 29 checks, setup +15.5 ps, hold
+1.8 ps at FF, core port skew 49.8 ps, 58,540 placed cells. Its RTL and
flow are those in `rtl/` and `flow/` today, and its record is
`runs/r15_release/record.rst`. It had one functional difference from the
specification, the `TIMEOUT` = 0 timing that 1.2 fixes.

## Release 1.0

Release 1.0 (commit 2278dcf, run r12) went out not signed off:
SIGNOFF FAIL with 27 checks passed and `clocks` failed on the core port
skew (79.2 ps against 62.5 ps at SS), and the hand-off check failed on 24
clock-to-output arcs at SS and 51 at FF. Both are closed in 1.1. Its
record is `runs/r12_release/record.rst`.

## Use

    make ci          # what CI runs (.ci/run): bench, coverage and mutants of the 1.2 sources, four-state run, flow to placement and its checks
    make model       # Murphi protocol models (outside CI)
    make final       # a new layout from the RTL in rtl/ (release 1.1) through the whole flow to GDS: the start of the ECO
    make eco-final   # release 1.2: the patches of eco/ on a copy, its synthesis, the functional ECO on the final database, fill and GDS
    make scan-shift  # own scan shift simulation through all 16 chains of the released netlist
    make handoff     # hand-off views of release 1.2 in build/handoff, the clock report, the views' own check and the top-level trial
    make signoff     # everything from a clean checkout: release 1.1, the ECO, the sign-off of release 1.2, then the own checks
    make signoff-start  # sign-off of the rebuilt release 1.1 layout with its own configuration (SIGNOFF_FLAGS narrows it)

The flow stages of `make final` can be made one at a time (`make place`,
`make route`, `make eco` for the timing ECO of the flow). The test command
is `.ci/run`. `build/` holds everything built; it may be a link to a
cache folder. OpenROAD runs on 8 threads unless `THREADS` says otherwise.
At a fixed count a run repeats exactly through the clock tree; global
routing and everything after it can differ slightly between runs (r16
differed from r15, r20 matched it).
The outline was fixed at RTL freeze (69e7a90); the RTL changed after
freeze only where the r08 sign-off named a cause (run records r10 and
r11a), and since release 1.1 only by the patches in `eco/`.

## Tools

The sign-off is the installed `signoff` command (`signoff help`); only its
SIGNOFF PASS signs the block off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
KLayout, Verilator, Icarus Verilog, and `rumur` for the Murphi models.
`scripts/layout_picture.tcl`, run by hand, draws the README picture and
shrinks it with ImageMagick's `convert`.
