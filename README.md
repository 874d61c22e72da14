# dls_top: dual-layer stream synchronizer

`dls_top` is the dual-layer stream synchronizer and reference buffer manager
of an HDR TV decoder SoC. It sits between the base-layer (4K, 10-bit) and
enhancement-layer (1080p) decoders and the composer: it keeps the decoders'
picture descriptors, releases base pictures in presentation order, pairs each
with its enhancement picture by order count, fetches both over AXI4 and sends
two base pixels with their co-sited residuals per beat to the composer. It
also stores and replays composer metadata and returns picture slots to the
decoders. The block is flat in ASAP7 with RVT and LVT cells only, with
twelve SRAM macros. The main line builds one layout with the 1,000 MHz
constraints, and that layout is checked at both speed grades, 1,000 MHz
(`signoff/dls_top_g1000.toml`) and 800 MHz (`signoff/dls_top.toml`).
Release 1.5 is signed off at both, from a clean checkout of its commit in
one command. Its RTL is that of release 1.4, which mends three faults of
release 1.3 at the ports.

![Placed cells and SRAMs of run r36](doc/layout_small.png)

The picture shows the placed cells of run r36, the layout of release 1.5,
in grey, without wires and fill. The eight line-buffer SRAMs stand in the
row across the middle, with the slot RAMs in the south-west corner and the
metadata pair in the south-east. It is drawn by
`scripts/layout_picture.tcl`.

The specification is in `doc/`: the plan (`doc/plan.rst`, with the
section *Speed grade of 1,000 MHz*), the ports and registers
(`doc/interface.rst`), the unit connections (`doc/units.rst`), integration
notes, the design review table, the protocol model check and the release
notes. Run records are in `runs/`.

## Release 1.5

Release 1.5 is the main line at be8ad05 (flow inputs, bench and
pending list of 2f4617d), the layout of run r36. Its RTL and bench are
those of release 1.4: each release decision acts on one capture of the
configuration registers, a released picture keeps the `PIC_SIZE` of its
release, and the metadata replay starts once the frame-start beat is
valid on `pix_`, taken or not (review R-8 to R-10, each with its test).
The flow differs from release 1.4's only in the hold fix stage, which
now tops up every endpoint under 4 ps of hold at FF, where it took those
under 2 ps, since sign-off reads the crossing bus inputs about 2 ps below
the flow's own extraction.

Run r36 is a clean clone of 2f4617d with an empty build folder, where one
command, `make signoff THREADS=6 SIGNOFF_THREADS=7
SIGNOFF_FLAGS=--record`, built the layout on 6 threads and signed it off
at both grades on 7 threads each:

    SIGNOFF PASS dls_top_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dls_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11182 flops, 263 s
    fourstate: PASS    check_vt: passed (RVT 99.0%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

It renewed `runs/signoff.csv`. Then `signoff run --release` on the same
build gave, for each configuration:

    SIGNOFF PASS dls_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing is sign-off's, at SS with 5% OCV and the setup uncertainty, unless
the row says otherwise.

| Target | Required | 800 MHz grade (`dls_top`, r36) | 1,000 MHz grade (`dls_top_g1000`, r36) |
|---|---|---|---|
| core clock setup, SS | 1.25 ns / 1.0 ns, 40 ps uncertainty | +213.8 ps | +4.5 ps (estimate, see below) |
| hold, FF | 8 ps uncertainty | +2.1 ps (estimate) | +2.1 ps (estimate) |
| sign-off | SIGNOFF PASS | PASS, 28 checks; 29 under `--release` | PASS, 28 checks; 29 under `--release` |
| core port registers | within 5% of the period | 35.8 ps at SS (limit 62.5) | 35.8 ps at SS (limit 50) |
| clock pin slew, TT | at most 60 ps | 52.8 ps | the same layout |
| static IR drop, SS | at most 3% per rail | VDD 1.79%, VSS 1.52% at 68.0 mW | VDD 2.22%, VSS 1.89% at 83.5 mW |
| SLVT instances; RVT share | 0; at least 30% | 0; 99.0% of 61,697 placed cells | the same layout |
| leakage at TT, standard cells | reported beside release 1.2 | 9.54 uW (release 1.2: 10.79 uW) | the same layout |
| sustained output | at least 0.75 beats per cycle | 1.000 | 1.000 |
| mutants; coverage | 85% and 70%; 90% | 26 of 30, 18 of 20; 99.85% lines, 99.31% branches (bench at 1.25 ns) | 27 of 30, 18 of 20; the same coverage (bench at 1.0 ns) |
| outline, pins, pin order | those of release 1.2 | unchanged; the floorplan writes the same pin order file as release 1.2's | the same |
| hand-off views | agree with the layout | `make handoff` (r36): own check PASS, 7 damaged views refused by it and 1 by the top trial, top trial at both grades | the same |

The SRAMs have one Liberty view each, typical (0.7 V, 25 C), which the
flow and sign-off read for both SS and FF, with twice the cells' derate
and 10% on their setup and hold times. Margins of paths that end or start
at an SRAM rest on that view and are estimates: the SRAM writes
(address, data and enables), the SRAM reads, and hold at FF, which rests
on the SRAMs' 50 ps input hold, met by clocking them about 70 ps early.
The setup figure at 1.0 ns and both hold figures are therefore
estimates. The plan's section *Speed grade of 1,000 MHz* gives the flow
that closes timing at 1.0 ns.

Open, and left as they stand:

- Hold at FF passes by 2.1 ps at sign-off, at both grades, on crossing
  bus inputs (`xbus_in`). On those inputs sign-off reads about 2 ps less
  than the flow's own extraction (1.9 to 2.5 ps in r35, r36b and r36).
  The hold fix stage's margin of 4 ps covers that difference; its cause
  was not found.
- Mutants that the bench does not catch (the mutants check passes at
  both grades): 4 and 26 (reasons 1 and 4 of the test plan), 109
  (`dec_found_q` stuck at 0 in the timer's stop, reason 2), 10 and 92,
  and at 1.25 ns also 23. Mutant 10 sticks bit 1 of the return queue's
  pointer wrap (`sum - DEPTH`) at 0, which is always 0 there, since a
  pointer of at most 19 advances by at most 2 and the difference is 0
  or 1. Mutant 92 sticks the enhancement port's take select at 1 for bit 0
  of its last sequence, and mutant 23 at 0 for its last-sequence valid
  flag. Both act only through the check that lets a header of the
  sequence taken last in at once, and the bench sees no other outcome
  from them; at 1.0 ns it catches 23. Reasoning, not proof.
- Weakness of the bench at 1.0 ns (review DR-18): its random-start
  core resets draw their offset after a clock edge as up to 1.24 ns, so
  at 1.0 ns a draw of 1.00 ns or more gives a reset one cycle longer than
  its minimum. In the twelve runs 1 of the 8 drawn offsets does so
  (`test=random`, seed 11, 1.07 ns, 17 edges low); none does at 1.25 ns
  (run r21). The bench was not changed for it.
- Rebuilds are not always exact. OpenROAD's detailed router recomputes
  the pin access points of cells next to those that repair moves during
  incremental global routing in some runs and not in others (global route
  stage, tool `drt`). r36 gave r35's stage reports up to the route
  repair, while r34e, a build of the same flow inputs from an empty
  folder, differs from global route on. A second clean build of the
  release commit was not made. No setting that makes the router repeat
  was tested.
- Database bytes (`.odb`) of the global route and later stages differ
  between builds whose netlist, DEF and GDS agree. The cause of the byte
  difference was not looked into.
- Moving a late group of port registers onto an earlier tree net stops
  OpenROAD's parasitics estimate (EST-0104) at global route, and
  `repair_tie_fanout` and cells removed through the database do the same
  to the next timing query. The flow avoids them: there are no late moves
  at global route, and the route repair splits tie cells and takes the
  late gates' buffers out after its last query, whose effect on hold the
  hold fix stage measures.
- For a stream that reuses a finished sequence number, which the
  interface forbids, the outcome is not specified, and the reference model
  reports such a stream wrongly. No test covers it.
- Flat timing of a top with the block was not run.

## Earlier releases

- Release 1.4, commit 0137c45 (flow inputs, bench and pending list of
  b939183), run r35: signed off at both grades (SIGNOFF PASS with 28
  checks; setup +4.4 ps at 1.0 ns and +213.9 ps at 1.25 ns, hold +0.2 ps
  at FF), with the RTL of release 1.5. Its build folder carried the
  stages up to the route repair over from runs r33 and r34, so the layout
  was not made from a clean checkout in one command, and `--release` was
  not run on it. r36 gave the same stage reports up to the route repair; the
  empty-folder build r34e of the same flow inputs differs from global
  route on.
- Release 1.3, commit 86d401f (flow inputs, bench and pending list of
  5da9c81), run r28: signed off at both grades (SIGNOFF PASS with 28
  checks, 29 under `--release`; setup +10.0 ps at 1.0 ns and +251.6 ps at
  1.25 ns, hold +2.3 ps at FF). Run r30 rebuilt it twice from empty build
  folders in one command each, with r28's netlist, DEF and GDS. Its RTL
  has the three faults at the ports that release 1.4 mends (review R-8
  to R-10).
- Release 1.2, commit e069b9f, run r19: signed off at 800 MHz (SIGNOFF PASS
  with 30 checks under `--release`). It rebuilds from its own commit with
  `make signoff` in a clean checkout, and its sign-off holds for that
  commit's bench and limits; beside the present lock its `lock` check
  fails, since its bench is release 1.1's with the ECO patch applied to a
  copy.
- Release 1.1, commit d179ff5, run r15: signed off at 800 MHz.
  `eco/` keeps the functional ECO that turned its layout into release 1.2
  (patches, scripts and sign-off configuration, unchanged). They run only
  at commit e069b9f, where `eco/eco_sources.sh` and `eco/dls_top_eco.toml`
  stand as `scripts/eco_sources.sh` and `signoff/dls_top_eco.toml`; the
  main line's build and CI do not use them.
- Release 1.0, commit 2278dcf, run r12: not signed off (core port skew).

The release notes (`doc/release_notes.rst`) give each release's figures,
and `runs/` the attempts at 1,000 MHz (r22 to r29) and the layouts of
the mended RTL (r31 to r36).

## Use

    make ci          # what CI runs (.ci/run): bench, coverage and mutants at 1.0 ns, four-state run, flow to placement and its checks, early sign-off of both grades
    make model       # Murphi protocol models (outside CI)
    make final       # the layout from rtl/ with the 1,000 MHz constraints, through the whole flow to GDS
    make signoff     # everything from a clean checkout: the layout, the sign-off at both grades, then the own checks
    make scan-shift  # own scan shift simulation through all 16 chains of the final netlist
    make leakage     # leakage at the typical corner of the final layout
    make handoff     # hand-off views in build/handoff, the clock report, the views' own check and the top-level trial at both grades

The flow stages can be made one at a time (`make place`, `make route`,
`make eco` for the timing ECO of the flow). The test command is
`.ci/run`. `build/` holds everything built; it may be a link to a cache
folder. OpenROAD runs on 8 threads unless `THREADS` says otherwise, and
`make signoff` runs each grade's sign-off on half of them unless
`SIGNOFF_THREADS` says otherwise. A build repeats exactly only at one
thread count; release 1.5 was built on 6.
`FUNC_SDC` names the grade's SDC that the flow builds for
(`constraints/func_g1000.sdc` by default).

## Tools

The sign-off is the installed `signoff` command (`signoff help`); only its
SIGNOFF PASS signs the block off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
KLayout, Verilator, Icarus Verilog, and `rumur` for the Murphi models.
`scripts/layout_picture.tcl`, run by hand, draws the README picture and
shrinks it with ImageMagick's `convert`.
