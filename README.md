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

![Placed cells and SRAMs of run r08](doc/layout_small.png)

The picture shows the placed cells of run r08 in grey, without wires and
fill. The eight line-buffer SRAMs stand in the row across the middle, with
the slot RAMs in the south-west corner and the metadata pair in the
south-east. It is drawn by `scripts/layout_picture.tcl`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit connections (`doc/units.rst`),
integration notes, the design review table and the protocol model check.
Run records are in `runs/`.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`). Timing is at
the SS corner with 5% OCV and the setup uncertainty, on parasitics
extracted from the routed layout, unless the row says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock setup, SS | 1.25 ns (800 MHz), 40 ps uncertainty | WNS -33.4 ps, 43 endpoints (open; sign-off) | r08 |
| fabric clock setup, SS | 2.0 ns (500 MHz), 60 ps uncertainty | WNS +281 ps | r08 |
| hold, SS and FF | 8 ps uncertainty | SS +5.7 ps; FF -6.4 ps at 2 endpoints (open) | r08 |
| port budgets | AXI 500, decoder and metadata input 625, composer and replay 440, AHB 1,000, crossing bus 1,100 ps | in the SDC, counted from the registers' mean clock arrival | r08 |
| SLVT instances | 0 | 0 | r08 |
| RVT share of cells | at least 30% | 91.2% of placed cells | r08 |
| static IR drop | at most 3% per rail | 2.46% (sign-off, SS, workload power) | r08 |
| sustained output | at least 0.75 beats per cycle | 1.000 (`bench_beats_per_kilocycle` 1000) | r08 |
| placed cells | about 50,000 | 70,839 after routing at SLOTS = 10 (open) | r08 |
| outline | 1.25:1 at 52% | 231.876 x 185.490 um, 51.9% of the frozen scan netlist | r08 |
| next-picture search | one core cycle | RTL assertion and bench check, all runs pass | r08 |
| line start to first beat | at most 7 core cycles | RTL assertion and bench check, all runs pass | r08 |
| testbench mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | r04 |
| testbench coverage | 90% of lines and branches | 99.85% of lines, 98.94% of branches | r04 |

## Status

The design is not signed off.

Closed, on the routed layout of run r08:

- The whole `signoff run` passes 25 checks, among them DRC, LVS, IR drop,
  equivalence, the RTL comparison, gate-level simulation, crossings and
  structure.
- The own checks of `make signoff` pass: the scan shift through all 16
  chains, the four-state run, the threshold-voltage count and the
  floorplan check.
- `make handoff` writes the views for chip integration (GDS, both
  netlists, SPEF, SDC of both modes, LEF, Liberty at SS and FF, pin order
  and the clock report), and our own check finds them consistent with
  each other and with the layout (`doc/integration.rst`).

Open:

- Setup at SS: -33.4 ps at 43 endpoints.
- Hold at FF: -6.4 ps at 2 endpoints.
- Clock-pin slew at the typical corner: 39 pins over 60 ps.
- Data slew: 18 pins over 320 ps at SS.
- The placed count, 70,839 cells against the planned 50,000, at the
  lowest accepted `SLOTS`.
- The end-of-programme drop rule found by the protocol model check (M-2).

Every sign-off miss stands in `signoff/pending` with its figure and cause,
and a re-run of the three failing groups on the same database with those
rows listed reports them OPEN. The two last rows are our own.

The RTL is frozen at 69e7a90. A timing ECO on the routed database (r09)
met setup on extracted parasitics, but it had to reroute the whole block,
which left setup at -41.2 ps, worse than r08. The flow therefore ends at
detailed routing, and `make` rebuilds the r08 layout.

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
