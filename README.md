# dls_top: dual-layer stream synchronizer

`dls_top` is the dual-layer stream synchronizer and reference buffer manager
of an HDR TV decoder SoC. It sits between the base-layer (4K, 10-bit) and
enhancement-layer (1080p) decoders and the composer: it keeps the decoders'
picture descriptors, releases base pictures in presentation order, pairs each
with its enhancement picture by order count, fetches both over AXI4 and sends
two base pixels with their co-sited residuals per beat to the composer. It
also stores and replays composer metadata and returns picture slots to the
decoders. The block is flat in ASAP7 with RVT and LVT cells only, with
twelve SRAM macros. Release 1.2 is signed off with an 800 MHz core clock;
the main line builds the layout for a 1,000 MHz grade and times the same
layout at both grades.

![Placed cells and SRAMs of run r25](doc/layout_small.png)

The picture shows the placed cells of run r25, the 1,000 MHz layout, in
grey, without wires and fill. The eight line-buffer SRAMs stand in the row across the middle, with
the slot RAMs in the south-west corner and the metadata pair in the
south-east. It is drawn by `scripts/layout_picture.tcl`.

The specification is in `doc/`: the plan (`doc/plan.rst`, with the
section *Speed grade of 1,000 MHz*), the ports and registers
(`doc/interface.rst`), the unit connections (`doc/units.rst`), integration
notes, the design review table, the protocol model check and the release
notes. Run records are in `runs/`.

## Targets and results

r25 is the layout of the main line (flow inputs of 50c99bb), built from
an empty build folder with the 1,000 MHz constraints and signed off with
both grades' configurations (`make signoff THREADS=12`); r22 to r26 are
the 1,000 MHz attempts (`runs/README.rst`). Timing is sign-off's, at SS
with 5% OCV and the setup uncertainty, unless the row says otherwise.

| Target | Required | 800 MHz grade (`dls_top`, r25) | 1,000 MHz grade (`dls_top_g1000`, r25) |
|---|---|---|---|
| core clock setup, SS | 1.25 ns / 1.0 ns, 40 ps uncertainty | met | -66.6 ps, 26 endpoints (`dec_free_ready` to the return queue's count) |
| hold, FF | 8 ps uncertainty | -5.6 ps, 4 scan input paths | -5.6 ps, the same 4 paths |
| every other check (27 passed: DRC, LVS, routing, equivalence, IR, clocks, bench, gatesim, mutants and the rest) | sign-off | pass (clocks: core port registers within 62.5 ps, clock slew at TT within 60 ps) | pass (clocks within 50 ps) |
| SLVT instances; RVT share | 0; at least 30% | 0; 97.7% (58,389 placed cells) | the same layout |
| leakage at TT, standard cells | reported beside release 1.2 | 9.77 uW (release 1.2: 10.79 uW) | the same layout |
| static IR drop | at most 3% per rail | VDD 1.79%, VSS 1.56% at 67.8 mW (release 1.2: 2.46%, 2.30%) | VDD 2.22%, VSS 1.95% at 83.3 mW |
| core port registers | within 5% of the period | 38.9 ps early to 30.1 ps late (flow extraction); `clocks` passes | the same; `clocks` passes against 50 ps |
| sustained output | at least 0.75 beats per cycle | 1.000 | 1.000 (bench at 1.0 ns, r24) |
| mutants; coverage | 85% and 70%; 90% | bench at 1.25 ns in r25's sign-off | 28 of 30, 18 of 20; 99.85% lines, 99.31% branches (r24) |
| outline, pins, pin order | those of release 1.2 | unchanged; the floorplan writes the same pin order file as release 1.2's | the same |
| hand-off views | agree with the layout | `make handoff`: own check PASS, 9 damaged views refused, top trial at both grades | the same |

## Status

Neither grade is signed off on the 1.0 ns layout, and no release 1.3 is
made; release 1.2 (r19) remains the signed-off 800 MHz release. The whole
sign-off of r25 failed only `slack` at both grades (27 checks passed in
each), which `tb/pending` lists
with figures and causes: setup at 1.0 ns by 66.6 ps, and hold at FF by
5.6 ps on four scan input paths, which also fails the 800 MHz grade.
Three attempts missed 1.0 ns: the 1.2 RTL on the re-planned grid (r22,
-71.0 ps at global route), the fetch table's copies of the beat's stream
and the port inputs selecting at the end (r23 to r25: -85.8 ps at global
route, -66.6 ps at sign-off), and the return queue selecting on
`dec_free_ready` (r26, stopped at global route). What limits it is the
logic behind the late port inputs `dec_free_ready`, `dec_bl_valid`,
`dec_el_valid` and the restart bits, which synthesis folds into the
next-state adders despite `keep` (plan, *Speed grade of 1,000 MHz*).

Open, and left as they stand:

- 1,000 MHz is not reached. After r25's timing ECO the worst setup path
  is `dec_free_ready` to the return queue's count (-66.6 ps at sign-off),
  then `dec_bl_restart` to the ingest's port position (-13.1 ps in the
  flow's extraction). Hold at FF misses by 5.6 ps on four scan input
  paths, at both grades. `keep` on the intermediate results does not stop synthesis
  from folding these late inputs into the next-state adders (r24, r26);
  the next step is a structure that synthesis keeps, such as a separate
  register or a module that is not flattened.
- The port register balance after global routing stops with EST-0104
  when a late group has to move onto an earlier net (r26); r22 to r25
  needed no such move.
- Three mutants of the control draw and two of the whole draw survive at
  1.0 ns (the locked bench): 25 and 28 (the former mutants 25 and 4,
  reasons 4 and 1 of the test plan), 107 (the former 108, reason 2) and
  109 (`timer_start` stuck at 1 as the condition that loads `timer_slot`).
  Mutant 109 differs only if the decision stage's slot moves away and
  back while the timer runs without a stop, which the bench does not
  drive; reasoning, not proof.
- Weakness of the locked bench at 1.0 ns (review DR-18): its random-start
  core resets draw their offset after a clock edge as up to 1.24 ns, so
  at 1.0 ns a draw of 1.00 ns or more gives a reset one cycle longer than
  its minimum. In the twelve runs 1 of the 8 drawn offsets does so
  (`test=random`, seed 11, 1.07 ns, 17 edges low); none does at 1.25 ns
  (run r21). The bench is not changed for it.
- Rebuilds are not always exact. OpenROAD's detailed router recomputes
  the pin access points of cells next to those that repair moves during
  incremental global routing in some runs and not in others (global route
  stage, tool `drt`); three builds of release 1.1 gave two results. No
  setting that makes it repeat was tested.
- For a stream that reuses a finished sequence number, which the
  interface forbids, the outcome is not specified, and the reference model
  reports such a stream wrongly. No test covers it.
- Flat timing of a top with the block was not run.


## Earlier releases

- Release 1.2, commit e069b9f, run r19: signed off at 800 MHz (SIGNOFF PASS
  with 30 checks under `--release`). It rebuilds from its own commit with
  `make signoff` in a clean checkout, and its sign-off holds for that
  commit's bench and limits; beside the lock of 1.3 its `lock` check
  fails, since its bench is release 1.1's with the ECO patch applied to a
  copy.
- Release 1.1, commit d179ff5, run r15: signed off at 800 MHz.
- Release 1.0, commit 2278dcf, run r12: not signed off (core port skew).

The release notes (`doc/release_notes.rst`) give each release's figures.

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
folder. OpenROAD runs on 8 threads unless `THREADS` says otherwise.
`FUNC_SDC` names the grade's SDC that the flow builds for
(`constraints/func_g1000.sdc` by default).

## Tools

The sign-off is the installed `signoff` command (`signoff help`); only its
SIGNOFF PASS signs the block off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
KLayout, Verilator, Icarus Verilog, and `rumur` for the Murphi models.
`scripts/layout_picture.tcl`, run by hand, draws the README picture and
shrinks it with ImageMagick's `convert`.
