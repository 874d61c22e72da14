Dual-layer stream synchronizer: implementation plan
===================================================

``dls_top`` sits between the two video decoders of an HDR TV SoC and its
composer. The base-layer decoder writes 4K 10-bit pictures and the
enhancement-layer decoder writes 1080p residual pictures to DRAM, and each
posts a descriptor when a picture is done. We keep the descriptors, pick
the next base picture in presentation order, find its enhancement partner
by order count, fetch both pictures line by line over AXI4, and send two
base pixels with their co-sited residuals per beat to the composer. The
composer metadata of a picture is replayed at its frame start, and each
picture slot goes back to its decoder once its data has been read.

The block is one flat level in ASAP7, RVT and LVT cells only, with twelve
SRAM macros and about 50,000 placed cells. Everything seen at the ports and
registers is in the interface document; the unit connections are in
*Units and their connections*. Since the block is flat, its timing is
already flat: the sign-off timing of ``dls_top`` covers every path, and
there is no lower level whose budgets would need to add up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Logic
   * - core
     - ``core_clk``
     - 1.25 ns, setup uncertainty 40 ps
     - 10 ns
     - everything but the two below
   * - fabric
     - ``fab_clk``
     - 2.0 ns, setup uncertainty 60 ps
     - 10 ns
     - AHB-Lite slave and registers, crossing-bus stages

The clocks are asynchronous. Hold uncertainty is 8 ps everywhere. SDC clock
names equal the port names, and the two modes are ``func`` and ``shift``.

Each domain has its own active-low reset pin. We pass it through a
two-flop synchronizer on both edges, without an asynchronous clear, and
every other flop with a reset uses the synchronizer's output as a
synchronous reset. No ASAP7 scan flop has an asynchronous reset, and we
want full scan. Synchronizing the assertion too means a ready or valid
output to a neighbour that is still running only ever changes from a clock
edge, so a decoder never sees ready fall inside its setup window. The cost
is two or three cycles before the reset acts, which the minimum reset
lengths in the interface document include. In test mode the synchronizer
is bypassed and the tester drives the internal reset directly.

The crossings between the domains are the register configuration (fabric
to core, a request and acknowledge handshake whose data is held stable
while it crosses), the status snapshot (core to fabric, the same scheme),
and each domain's view of the other's reset. All use ``dls_sync``.

Scan uses 16 chains, 0 to 13 on ``core_clk`` and 14 and 15 on
``fab_clk``, so no chain mixes clocks and the chains are nearly equal in
length. At ``SLOTS`` = 10 there are 9,464 core and 1,371 fabric scan
flops, so a core chain holds 676 flops and a fabric chain 685 or 686 (the
first layout's 12 core and 4 fabric chains had up to 789). The chains of
one clock differ by at most one flop, and the longest chain may be at most
2% above the mean of all 16. The scan ports stand in the RTL with outputs
tied low and are stitched in the layout. The reset synchronizer flops stay
out of the chains, and no chain ends on a synchronizer's first stage.

The chains are first stitched after placement, in placement order. Once
the clock trees are built, each clock's flops are cut into chains again
and ordered by the leaf nets of the tree. A shift hop between two flops of
one leaf has 20 to 50 ps of hold at the fast corner, typically 28 ps. A
hop to another leaf loses the later capture clock and the derate on the
branches that the two leaves do not share. In the tree stage of r08 such
hops were 11% of all hops but carried 521 of the 549 buffers between one
scan flop and the next. We therefore split each leaf into clusters, in
which every flop lies within 8 um of another, deal the clusters to the
chains from west to east, and order each chain cluster by cluster and
then flop by flop. A hop is charged its length, 3 um more when it changes
leaf, and 4 um for every ps of skew beyond 12 ps, so a chain seldom steps
to a leaf that is clocked later. The final order is written to
``scan_chain_N.txt`` in the results, which the scan shift simulation and
the floorplan check read.

Clock gates (``dls_clock_gate``, the kit's ICG with its test enable on
``scan_en``) sit on the slot tables, the outstanding-burst table, the
fetch's data registers, the entries of the line-buffer write queues, the
aligner's word registers and the register file. A write queue entry takes
its 264 bits through its own gate, so the push decode drives two gate
enables per queue instead of the hold muxes of every entry bit.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Role
   * - descriptor ingest
     - ``dls_ingest``
     - descriptor links, framing and checks, plane words into the two slot
       RAMs, slot-RAM reads for the fetch
   * - pairing control
     - ``dls_pairing``
     - slot tables, one-cycle next-picture search per layer, partner
       match, stall, timeout, repeat, drop, slot return queue
   * - line fetch
     - ``dls_fetch``
     - line addresses, AXI4 AR issue with up to 32 outstanding bursts,
       R-data steering and line-buffer writes
   * - line buffers
     - ``dls_linebuf``
     - the eight line-buffer SRAMs, their write queues and read priority
   * - aligner
     - ``dls_aligner``
     - line sequencing, word capture, sample select, beat assembly and
       output skid
   * - metadata store
     - ``dls_meta``
     - metadata packets into two SRAMs, replay at frame start
   * - register file
     - ``dls_regs``
     - AHB-Lite slave, registers and their crossings to the core
   * - crossing bus
     - ``dls_xbus``
     - the neighbour's 576-bit bus, two ``fab_clk`` stages

Pairing pipeline
~~~~~~~~~~~~~~~~

Each layer's slot table holds, per slot, its state, the 32-bit signed order
count, the 4-bit sequence number and the flags, all in flops. The order
of every pair of slots is kept in a register, ``SLOTS * (SLOTS - 1) / 2``
bits per layer, and renewed when a descriptor is written by comparing it
with each other slot. The search ANDs each slot's order bits into a
one-hot winner,
and registers the winner's index, order count and sequence with the
layer's count of waiting pictures, all from one table state and within
one core cycle. The partner match of the base winner against every
enhancement slot is registered in the next cycle, and the release decision
in the cycle after that.

A descriptor completed in cycle T is seen by the search from T+1. A
decision uses a search result only if no descriptor was written to that
layer's table after the search read it; otherwise the search simply
repeats. Descriptors take three beats, so a usable result is never more
than two cycles away. The enhancement search finds the oldest waiting
enhancement picture, which the standing drop rule compares with the last
released base picture every cycle. Drops therefore go out oldest first,
one per cycle at most.

Sequence numbers replace the single epoch bit of the first plan. Both
decoders number the coded sequences of a programme alike, so a layer that
starts a sequence late still pairs by the common number, and a picture
left behind in an older sequence is dropped as soon as the base layer has
moved past it. A layer never waits on more than two sequences, which keeps
the modulo-16 order total.

Line fetch and line start
~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch reads the plane words of a picture from the slot RAMs as soon as
the picture is released and keeps two sets in flops, the current picture's
and the next one's. The next picture's first lines are therefore fetched
into buffer room as it frees, ahead of its frame start. Bursts are INCR,
up to 16 beats, issued per stream only once their room in the line buffer
is reserved, so R data always has a place and ``axi_rready`` drops only
when a write queue is full. Per stream a 256-bit byte rotator and a carry
register steer the data so every line starts on a pair boundary. Each byte
lane of the rotator has its own copy of the line offset and the stream,
from which it takes its rotation selects and carry mask, and
the burst table keeps each stream's head burst information in a register
of its own, so the R side reads it through one 4:1 mux.

A line start is the later of the cycle after the previous line's last beat
is accepted and the cycle in which the line's first data is present in all
streams. From there the first beat takes at most 7 cycles: address (1),
SRAM read (1), word capture (1), sample select (1), beat assembly (1) and
the output flop (1), six in all, with one to spare.

Memories
--------

All twelve memories are kit macros, single port, one access per cycle, with
read data the cycle after a read and unknown after a cycle without
``ce_in``.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - slot RAM, one per layer
     - ``fakeram_32x46``
     - 2
     - 16 slots by 2 planes; 40-bit base byte address and 6-bit pitch in
       256-byte units
   * - base luma
     - ``fakeram_256x128``
     - 2
     - one 512-word ring, even words in one macro, odd in the other
   * - base chroma
     - ``fakeram_256x128``
     - 2
     - the same, refetched for every base line
   * - residual luma
     - ``fakeram_256x128``
     - 2
     - two whole enhancement lines (240 words each at 4K), even words in
       one macro and odd in the other, each line read for two base lines
   * - residual chroma
     - ``fakeram_256x128``
     - 2
     - two whole enhancement chroma lines, interleaved by word the same
       way, each line read for four base lines
   * - metadata
     - ``fakeram_256x64``
     - 2
     - 16 pictures by 32 words, indexed by base slot

Every stream is spread over its two macros by word. The 256-bit pair that
the fetch writes goes to both macros at one address in the same cycle, and
a stream drains one pair per cycle while neither of its macros is being
read. A residual stream therefore keeps up with the shared write bus just
as a base stream does. A 128-bit word holds four beats of base samples or
eight of residual samples, and consecutive words of a line alternate
between the two macros. At full rate each base macro is read once every
eight beats and each residual macro once every 16. The read has priority
at every macro, and writes wait in a two-pair queue per stream, from which
each macro takes its own word.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

4K at 120 Hz with CTA-861 blanking (4400 by 2250 total) is a 1,188 MHz
pixel clock, or 594 million beats per second of two pixels. At 800 MHz
that is 0.743 beats per core cycle, so a sustained 0.75 covers it, with
the active picture (0.622) well inside. Per beat the fetch needs 4 bytes
of base luma, 4 of base chroma (each chroma line is read twice), 2 bytes
of residual luma every other base line and 2 of residual chroma every
fourth, about 9.5 bytes in all. At 0.75 beats per cycle that is 7.1 bytes
per cycle, against 32 for one AXI beat per cycle.

DRAM latency
~~~~~~~~~~~~

A base ring holds 256 pairs (8 KB) and a 4K base line is 240 pairs, read
at one pair every eight beats. The first burst of line n+1 can be issued
once 16 pairs are free, which is before line n starts, and each later
burst of line n+1 finds its room while line n is still being read. A burst
therefore has about one line time (1,920 cycles at full rate) between
issue and use. We state 1,500 cycles of DRAM latency as covered, leaving
room for the burst grain and the write queues. A residual line buffer is
refilled two (luma) or four (chroma) base lines ahead of its use, so the
residual streams are never the limit.

Search
~~~~~~

Each comparator is a 36-bit compare of sequence and order count. The
sequence order is modulo 16, so the comparator first maps the two sequence
numbers to an older or newer flag and then compares the order counts as
signed numbers. The first design compared every pair of slots in the
search cycle itself, 120 comparators per layer at ``SLOTS`` = 16 and 45 at
10. At 10 slots its path from a slot's order count to the registered winner
missed 800 MHz by 12 ps after routing (run r08), so the pair order moved
into registers. A written descriptor is compared with each other slot in
both directions, ``2 * SLOTS`` comparators per layer, and the search cycle
holds only the AND of the order bits and the winner's selection.

Cells and area
~~~~~~~~~~~~~~

The first estimate was 240 comparators of about 100 cells, about 10,000
flops (1,152 of them in the crossing bus) and 6,000 cells of byte rotators,
near 46,000 cells after synthesis and 55,000 placed with the clock tree,
hold buffers and repair. ``SLOTS`` is set from the first placed count so
that the placed design comes nearest 50,000 cells. The slot RAMs and the
metadata store keep their 16 entries whatever ``SLOTS`` is.

The first synthesis at ``SLOTS`` = 16 gave 80,027 cells and 85,254 placed
(run r01). The two searches alone came to about 37,000 cells, since each of
the 240 comparators with its share of the one-hot selection took about 150
cells rather than 100. At ``SLOTS`` = 10 the searches have 90 comparators,
and the block came to 58,582 cells synthesized and 61,443 placed before the
clock tree (run r02). We therefore set ``SLOTS`` = 10, the lowest accepted
value and the one nearest 50,000.

The planned size is corrected to the measured one: 58,480 placed cells
after routing (run r12), taps, fill and macros aside. The first estimate of
about 50,000 left out the hold buffers that the input budgets and the scan
chains need and underestimated the fetch. After the r08 sign-off the
searches lost their pairwise comparators and the write queues their hold
muxes (see *Search* and *Clocks, resets and modes*), which took about
12,000 cells out of r08's 70,839. The count by unit comes from
``scripts/size_by_unit.tcl`` on the final layout, which gives a numbered
gate the unit of the first register or macro that its output reaches.

.. list-table:: Placed cells by unit (r08 and r12)
   :header-rows: 1

   * - Unit
     - r08
     - r12
   * - R data steering (rotators, carry, skid)
     - 7,942
     - 10,081
   * - fetch control (plane words, streams, AR)
     - 6,571
     - 6,526
   * - hold buffers
     - 6,012
     - 6,149
   * - line-buffer write queues
     - 10,020
     - 6,062
   * - repair buffers
     - 7,386
     - 4,789
   * - aligner
     - 4,368
     - 4,374
   * - searches (both layers)
     - 12,450
     - 3,967
   * - pairing control and slot tables
     - 3,943
     - 3,927
   * - outstanding-burst table
     - 1,983
     - 2,383
   * - metadata
     - 2,124
     - 2,133
   * - port buffers
     - 1,878
     - 1,878
   * - crossing bus
     - 1,731
     - 1,729
   * - ingest
     - 1,401
     - 1,409
   * - register file
     - 1,245
     - 1,239
   * - clock tree
     - 1,080
     - 1,131
   * - other (logic that reaches only ports, resets)
     - 705
     - 703
   * - placed cells
     - 70,839
     - 58,480

Neither figure is padded or cut: ``SLOTS`` stays at 10 and every unit
keeps its function. The same outline, fixed at RTL freeze for 52% of that
scan netlist, holds the smaller netlist at 48.8% at floorplan.

Floorplan
---------

The outline is a 1.25:1 rectangle, long side west to east, sized for 52%
utilization of standard cells and macros over the core. The macros take
12,777 um\ :sup:`2` (eight 256x128 at 1,404 um\ :sup:`2`, two 256x64 at
702, two 32x46 at 68). With about 7,300 um\ :sup:`2` of cells the core is
38,600 um\ :sup:`2`, about 220 by 176 um. The outline is fixed at RTL
freeze from the real netlist. The RTL was frozen at commit 69e7a90. Its
scan netlist has 8,638.5 um\ :sup:`2` of cells, which with the macros fill
51.9% of a core of 227.556 by 181.170 um, so the die is fixed at 231.876 by
185.490 um with the core 2.16 um inside it.

Data flows north to south. The eight 256x128 macros (16.72 by 84 um, pins
on the left edge on M4) stand in one row across the middle, as four
mirrored pairs whose pin edges face a shared channel of 12 um. Each pair
is one stream, and base luma and base chroma take the two eastern pairs,
nearest the aligner. The pairs stand back to back 1 um apart, since the M5
straps run over the macros. With an 8 um column and a 2 um halo at each
end of the row, the row is 4 x (2 x 16.72 + 12) + 3 x 1 + 2 x 10 = 204.8 um
wide, which fits the 220 um width with 7 um to spare at each side.

North of the row sit the AXI pins and the line fetch, whose 256-bit write
bus runs east to west. Each stream's write queue sits in the north band
above its channel's mouth, leaving the channel for the pins' escape and
the vertical wires. South of the row sit the aligner (centre-east, with
its output flops at the east edge), the metadata pair (south-east, near
``meta_out_``), and the ingest with its two slot RAMs, the pairing control
and the register file (south-west and centre, under the decoder and AHB
pins). Each channel holds its stream's word-capture register and sample
select at its south mouth, so only about 112 selected bits per beat travel
to the aligner, not eight 128-bit buses.

The crossing bus enters the west edge at mid-height, and its first stage
sits in the column at the west end of the macro row. It crosses over the
row on M6, which the macros leave free (their obstructions stop at M4), to
its second stage in the east column. The bus therefore uses M6 tracks over
the SRAMs and none in the channels, where the read and write buses meet.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Interfaces
   * - north
     - ``axi_``
   * - south
     - ``dec_bl_``, ``dec_el_``, ``dec_free_``, ``meta_in_``, ``ahb_``,
       clocks, resets, scan and ``test_mode``
   * - east
     - ``pix_``, ``meta_out_``, ``xbus_out``
   * - west
     - ``xbus_in``

Power and clock structure
-------------------------

Signals route on M1 to M7. The main grid is M8 (horizontal) and M9
(vertical) straps. The cell rails on M1 and M2 reach M8 through a sparse
M5 strap layer and via stacks, and the SRAMs' M4 supply pins are strapped
on M5 over each macro. Static IR drop at the slow corner, with 3 mW per
256x128, 1.5 mW per 256x64 and 0.4 mW per 32x46 macro, must stay within 3%
per rail.

The core tree is built from ``core_clk`` on the south edge, with the SRAM
clock pins on the register tree rather than a separate macro tree, and
clock wires estimated at 51 ohm/um and 0.145 fF/um. That is the
platform's estimate, and the extraction of the routed trees agrees with it
(49.8 ohm/um and 0.150 fF/um in r31), because every leaf needs a via stack
down from M4 and M5. The macros' inputs need 50 ps of hold (55 ps
with the derate for a typical-only view). We meet it by clocking each SRAM
about 60 ps ahead of the registers that drive it, from an earlier node of
the same tree, and not with thousands of delay buffers. The read path can
give that time, because the SRAM then launches its data earlier. The
fabric tree spans the two bus columns and the register file.

The tree builder hangs the 88 clock gates on the root's tree and gives each
gate's registers a tree of their own. It balances the two only by its own
estimate, and in run r06 the registers behind the fetch's steering gates
were clocked about 90 ps before the free registers once the layout was
extracted. That cost setup on every path into them and hold on every path
out of them. After the tree is built we therefore measure, for every gate,
the mean clock arrival of its registers against that of the free registers
of its clock, and put small delay buffers in front of the gate's clock pin
until the two agree within 10 ps. The global-route stage repeats this on
its own parasitics, because the routed layers make the top of the tree,
with its long wires, faster than the placement estimate does. A gate
whose registers come late is left alone, since only a faster tree could
help it.

The SDC sets no slew limit on clock paths, so the tree is held to the
Liberty limits, which the sign-off checks with every other net.

Cells and threshold voltages
----------------------------

A build step prepares a run-time copy of the platform with RVT and LVT
cells only. RVT is listed first, so flops, clock buffers, ties, taps and
fill are RVT, and LVT is used where timing needs it. After closure, cells
with enough slack go back to RVT so that at least 30% of the placed cells
are RVT. Our own script counts SLVT cells (which must be none) and the
RVT share.

Verification
------------

The interface document and a reference model came before the RTL, and the
slot ownership and pairing protocol is model-checked in Murphi (see
*Protocol model check*). The top-level testbench was written from the
interface document alone, separately from the RTL, and checks
every beat, return and register against the reference model. Its workload
run streams paired pictures at the full 4K line width with a modelled
DRAM latency and random AXI stalls, and prints the sustained rate.
Assertions in the RTL check the one-cycle search and the seven-cycle line
start. The design review table lists the test or run that covers each
finding.

The sign-off command checks the bench on the netlists, equivalence, the
crossings, timing and the layout. It does not trace scan chains, so our
own simulation shifts a random pattern through all 16 chains of the final
netlist in Icarus, with the kit's cell models, and compares what comes out
of every chain with what went in, its length and its inversions (``make
scan-shift``). A short four-state run of the RTL checks that no control
output is unknown after reset, and our own scripts count the SLVT and RVT
cells and hold the layout to the floorplan. ``make signoff`` runs all of
them after the sign-off command and fails if any of them fails.

Test plan
~~~~~~~~~

The testbench has twelve runs, each named by its plusargs, which is as
many as sign-off takes. A run is one test or several, each with its own
seed (``+test=random,random +seed=11,12``) and with both resets between
them. A test is a series of phases, and every phase ends with the
reference model's checks of the pictures, returns and headers it saw and
a read of the counters, ``ERRORS`` and ``STATUS``.

.. list-table::
   :header-rows: 1

   * - Run
     - What its phases cover
   * - ``test=workload``
     - paired pictures at the full 4K line width with 100 to 400 cycles of
       DRAM latency, and the sustained rate
   * - ``test=gop``
     - IBBP and hierarchical-B base GOPs against other enhancement GOPs,
       both decoders three pictures ahead, returns held back, a full return
       queue
   * - ``test=partner``
     - late and missing partners, partners around a release, around the
       timeout and during the fetch's plane-word reads, the first picture
       after a reset without a partner, the timeout window at ``TIMEOUT``
       0, 1 and 2
   * - ``test=latency``
     - 1,500 cycles of DRAM latency with unaligned line starts
   * - ``test=metadata``
     - metadata before, after and with its descriptor, packets arriving
       during full-rate replays, replay stalls, a failed packet for a
       waiting picture
   * - ``test=registers``
     - register access, defaults and errors, status and writes in a core
       reset, writes around the fabric release
   * - ``test=core_reset``
     - each reset alone in a stream, core resets on descriptor and packet
       beats, accesses as each reset ends
   * - ``test=resets``
     - both resets together, and resets in each cycle of the configuration
       and status transfers
   * - ``test=sequences``
     - three 12-picture sequences in every slot, a third sequence held back,
       late and left-behind enhancement pictures, the end of a closed
       sequence
   * - ``test=errors``
     - refused descriptors, bad packets, AXI error responses,
       ``CTRL.ENH_ENABLE`` = 0
   * - ``test=random,random``, two seeds
     - random sizes, GOPs, stalls and metadata, with a core reset or both
       resets in about two phases of five
   * - ``test=config_capture,picture_size,replay_start``
     - a base picture completing in each cycle around the ``CTRL`` write
       that enables the block, at depths 1, 3 and 8 and with ``TIMEOUT``
       written in the same burst; pictures released around a fabric reset
       and around back-to-back ``CTRL`` and ``PIC_SIZE`` writes, each
       checked for the size of its release; a composer that takes no
       frame start before the picture's 32 replay words, and the bound of
       4 cycles on the first replay word

Resets
^^^^^^

The resets that the bench applies during a run are held for their minimum
length (16 core or 16 fabric cycles). Only the opening reset of most runs
and one core reset of ``test=registers`` are longer. Through every reset the
bench checks that each ready output is low from the edge at which the
internal reset can have asserted, that each valid output is low one edge
later, that the first ``dec_free_`` words are the two return-all words, base
first, and that descriptor and metadata ready stay low until the return-all
word of their layer is accepted. After it, every picture, return and
counter is checked against the model again.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run and phase
   * - Core reset alone in mid-traffic
     - ``test=core_reset`` "core reset in a stream", "core reset as a
       picture ends" and "core reset, 32 bursts, all slots"
   * - Fabric reset alone in mid-traffic
     - ``test=core_reset`` "fabric reset in a stream", while the pictures
       released before it are fetched and sent on ``pix_``
   * - Access in the first cycle after the core reset ends
     - ``test=core_reset`` "access as a core reset ends" (a descriptor and
       a metadata header offered from the first edge after the pin rises
       and held until the return-all words) and "register access as a core
       reset ends" (a ``STATUS`` read at each fabric edge from 0 to 7 after
       the pin rises, each followed by a ``PIC_SIZE`` write whose size the
       next picture must have)
   * - Access in the first cycle after the fabric reset ends
     - ``test=registers`` "writes around the fabric release" (a write at
       each fabric edge from one before to six after the pin rises, ERROR
       up to the second edge and OKAY from the fourth) and
       ``test=core_reset`` "access as a fabric reset ends"
   * - Minimum length, each reset alone
     - all core resets of ``test=core_reset``, ``test=resets`` "core reset
       across a write" and "core reset across a status transfer"; the
       fabric resets of ``test=registers``, ``test=resets`` "fabric reset
       across a status transfer" and the even steps of "fabric reset across
       a write"
   * - Minimum length, both together
     - ``test=resets`` "both resets, round 0" to "round 2" (random
       overlap), the odd steps of "fabric reset across a write", and
       ``test=random``
   * - From a random start state
     - the opening of ``test=resets`` (both resets overlapping) and of
       ``test=core_reset`` (the fabric reset, then the core reset). Both
       runs start in test mode with the reset pins high and drive random
       values on every input for 400 to 800 cycles, with no check and no
       RTL assertion active, before the resets at their minimum length
   * - In each cycle of a transfer between the clocks
     - ``test=resets`` "core reset across a write" (the core reset starts at
       each of 12 core cycles of a ``PIC_SIZE`` write's crossing) and
       "fabric reset across a write" (8 fabric cycles), "core reset across
       a status transfer" (24 core cycles) and "fabric reset across a
       status transfer" (16 fabric cycles)

In the RTL simulation every flop starts at 0, and no layer is live before
the first reset, so the random inputs reach only part of the state (the
register file and what the AXI read data can reach). The gate-level runs of
the sign-off start every run from three random states and from all ones,
which makes the opening of these two runs a full random start.

The status snapshot crosses to the fabric continuously, so a sweep needs a
fixed starting phase. Each step of the two status sweeps first applies a
reset of the same domain, which restarts the handshake, and the reset under
test then comes one cycle later than in the step before. Each sweep covers
more than two transfers. A handshake that did not recover would leave the
counters and ``STATUS`` behind the model, which the step reads.

Return order
^^^^^^^^^^^^

Returns go out in the order they are decided, but the interface gives no
time from the event that allows a return to its decision. The bench
therefore checks only what needs no such time. Every return must follow
the port events that allow it, which are the last base read beat and the
last replay word for a base slot, the pairing that replaced an enhancement
picture as the held one and the last residual read beats of its users, and
a release that explains a drop. Two returns decided by one rule must also
keep the order that the rule fixes. The fetch reports last base read beats
in picture order, so base slots of pictures without metadata are freed in
release order, and enhancement slots are freed in the order in which their
pictures became the held one. A return that meets another of its kind in
one cycle may go out a little later, so a pair is not judged when a base
return with metadata (or, for enhancement slots, a drop) went out between
the cause of the first and the word that overtook it. The order between
different rules, and the rule that a base return goes first when both are
decided in one cycle, are not checked, because the decision cycle cannot be
seen at the ports.

End of a closed sequence
^^^^^^^^^^^^^^^^^^^^^^^^

``test=sequences`` phase "end of a closed sequence" is the counterexample of
model check M-2. With reorder depth 1 and ``TIMEOUT`` 300, base pictures
with ``poc`` 0, 1 and 2 (the last with ``eos``) and enhancement pictures with
``poc`` 0, 1 and 3 are sent, then nothing more. Base 0 and 1 must be paired,
base 2 must go out at its timeout with enhancement 1 repeated, enhancement 3
must be returned with the drop flag once base 2 is released, and ``DROPS``
must count one more. The phase is the last of its run, because the case
needs nothing to arrive after it. The reference model drops every waiting
enhancement picture of a closed sequence at the sequence's last release.
One that completes after that release may be dropped at once or left for
the next sequence, since the rule covers only pictures that wait.

Timeout window
^^^^^^^^^^^^^^

``test=partner`` ends with phase "timeout window", which drives the example
of *Partner match* in the interface document (model check P-2) and can also
be run alone with ``+test=timeout_window``. Each case starts from a core
reset, so the fetch is idle and no enhancement picture is held. With reorder
depth 0, base ``poc`` 0 of a new sequence completes in cycle 0 and its
partner in cycle ``TIMEOUT`` + 1 or ``TIMEOUT`` + 2, for ``TIMEOUT`` 0, 1
and 2. The timeout expires in cycle ``TIMEOUT`` + 5, so these are the last
cycle that is paired and the first that is not. In the first case the two
must be paired and ``ZEROS`` and ``DROPS`` must stay at 0. In the second,
base 0 must go out with zero residuals, enhancement 0 must come back on
``dec_free_`` with the drop flag, and both counters must read 1. Every error
names the case's ``TIMEOUT`` and partner cycle, and the phase ends with a
pass or FAIL line. On release 1.1, which treated ``TIMEOUT`` = 0 as 1, the
case with the partner in cycle 2 failed. Phase "partner while plane words
are read", and the reference model wherever nothing holds a release back,
count a pairing as too late from the same window.

Mutants that survive
^^^^^^^^^^^^^^^^^^^^

The sign-off's mutant draw left four survivors before the phases described
here were added. We wrote a test for the one that changes what the ports
show. For the other three we found no input that shows them. The draw of
runs r15 and r19, the same on both RTLs, also left the sequence compare
of reason 4. Our reasons follow. They are reasoning, not a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or reason
   * - ``u_ingest.link_empty_only`` stuck at 0, so a chroma word may enter
       a skid buffer that still holds the luma word
     - ``test=partner`` phase "partner while plane words are read"
   * - ``u_ingest.last_seq_valid`` set by reset instead of cleared
     - reason 1
   * - ``u_pairing.timer_stop`` with its term for another picture coming
       first never true (``dec_found_q`` stuck at 0 there)
     - reason 2
   * - ``u_pairing.timer_slot`` loaded in every cycle, not only when the
       timer starts
     - reason 3
   * - ``u_pairing.last_seq_waiting`` with bit 3 of the last written base
       descriptor's sequence inverted where it is compared with the last
       released sequence
     - reason 4

The skid buffer mutant lets a luma word wait for the slot RAM behind a
fetch read while its chroma word is already accepted, so the descriptor
reaches the table up to two cycles late. The phase sends each base picture
while the fetch reads the previous picture's plane words, and its partner
``TIMEOUT`` - 1, ``TIMEOUT``, ``TIMEOUT`` + 2 or ``TIMEOUT`` + 3 cycles after
it. The last two are within three cycles of the expiry of a timeout with
nothing in the way (``TIMEOUT`` + 5 cycles after the base picture's last
beat). A late enhancement descriptor then shows as
a timeout that should not happen, and a late base descriptor as a pairing
with a partner that came too late. The drawn mutant sits on the base link.

Reason 1. The flag lets a header of the last accepted sequence through
without waiting for the ingest to drain. With the mutant it is set from the
reset on, with whatever sequence was taken last before the reset. The flag
is looked at only in the cycle after a header has waited at the port.
Before the first header after a reset, that header can only have waited
behind the restart beat, which leaves the skid buffer in the cycle after it
is taken. So whenever the flag is looked at, the ingest has already
drained, and since the layer holds no sequence the port opens for any
header anyway. We therefore expect the reset value to change no output.

Reason 2. The term stops the timer when another picture comes first and
cannot go out at once. A base picture leaves the table only when it is
released, and every release stops the timer. The picture whose timer kept
running can therefore be first again only after the newer picture has been
released, when the timer has stopped anyway, and a newer picture that waits
for its partner restarts the timer because its slot differs. The count of
the old picture is never used for another one.

Reason 3. With the mutant, ``timer_slot`` follows the decision stage's slot
one cycle late, which differs from the design only after the first picture changes
without the timer stopping or restarting. The first picture changes only
after a descriptor write or a release. A release stops the timer. After a
descriptor write the new winner reaches the decision stage three cycles
later, when its result is fresh (base descriptors are at least three cycles
apart and no release can come in between), and in that cycle the register
still holds the old slot, so the timer stops or restarts as in the design.
This holds for every ``TIMEOUT`` but 0, where release 1.2 loads the
register from the search in every cycle by design.

Reason 4. The compare tells whether the base descriptor written in the
cycle before belongs to the sequence of the last released base picture.
The search does not show that descriptor yet, and without the compare a
closed sequence would count as finished while one of its pictures is on its
way into the table. With the mutant it matches a descriptor whose sequence
is eight from the last released one, and misses one of the same sequence.

A descriptor eight sequences away does not occur. Sequences take
consecutive numbers, and a layer waits on at most two of them, because a
header of a third waits at the port (interface document, *Descriptor
links*). The base layer can therefore open the sequence three past the
last released one only after every picture of the sequence just after that
one has been released, and those releases move the last released sequence
on. So a new base descriptor is at most two sequences past the last
released one. A late descriptor comes from the newest sequence that its
decoder has opened, because a decoder finishes a sequence before it numbers
the next, so it is not eight behind either. A core reset between
programmes stops the drop rule until the first release after it, so no
sequence from before the reset is compared. Were such a descriptor to
arrive all the same, the mutant would only delay the drop of an enhancement
picture of a finished sequence, by one cycle in a simulation with the
mutant planted, and *Dropping* gives no cycle for that drop.

A finished sequence's own number comes back only from a decoder that
reuses it, which breaks the rule at the end of *Dropping*. There the mutant
drops an enhancement picture whose last beat came one cycle before that of
the first base picture, and the design pairs it. ``test=sequences`` phase
"slow arrivals, number reused" reuses a number, but each of its enhancement
pictures completes in the same cycle as its base picture, where the two
agree.

Functional ECO of release 1.2
-----------------------------

This section describes release 1.2 as it was built, from its commit
e069b9f. Since release 1.3 the change is part of ``rtl/``, ``tb/`` and
``model/``, and the ECO's patches, scripts and configuration
(``eco/``, ``signoff/dls_top_eco.toml``) are no longer on the main line.

Release 1.1 is signed off, and release 1.2 changes one decision of the
pairing control: with ``TIMEOUT`` = 0 the base picture now times out in
the first cycle in which it may be released, as the interface document
gives it, where 1.1 waited one cycle more (review R-7). We put the change
into the routed layout of 1.1 instead of laying the block out again, so
that the placement, the clock trees and every untouched wire stay as they
were signed off.

The RTL and the flow scripts of 1.1 stay as they are in ``rtl/`` and
``flow/``, so ``make final`` still rebuilds the 1.1 database, which is the
start of the ECO. The rebuild equals the layout of r15 through the clock
tree, but global routing does not repeat exactly, so its wires and a few
cells of the flow's timing ECO differ (run r16). The ECO therefore works
on the rebuilt database and is checked against it, never against a copy
of r15's. The change to the RTL and to the testbench is a patch in
``eco/``, and ``make`` applies it to a copy in ``build/eco/src``, which
the sign-off configuration of 1.2 (``signoff/dls_top_eco.toml``) reads.

In the RTL the change is local to two registers. While ``TIMEOUT`` is 0,
``timer_expired`` is held at 1 and ``timer_slot`` is loaded every cycle
with the base search's first slot, which is the slot that the decision
stage sees one cycle later. The decision then finds the timer expired for
its own picture in the first cycle in which the picture may go out. For
every other ``TIMEOUT`` both registers behave as before, so no other
decision moves. Keeping the change inside the next state of these two
registers keeps the layout patch small, since every other register keeps
its logic.

No tool computes a functional patch, so the ECO is a script. The new RTL
is synthesized as in the flow. ``eco/cone.tcl`` reads that netlist and
walks back from the D pins of the two registers to registers and ports,
which gives their fan-in cones. ``eco/functional_eco.tcl`` then works on
the final database of 1.1:

1. The cone cells are created under new names and wired to the start
   database's nets, found by the register that drives each cone input.
   Register names are compared without the suffix that synthesis gives
   for the flop's kind. A port is taken behind its input buffer.
2. The two registers take their D pins from the new cones, and every gate
   that is left without a load is removed, back to the registers.
3. The new cells start at the mean place of the pins that they connect
   to and are legalized with every start cell locked. Fill is taken out
   first and put back in the final stage. Filler names follow row and
   site, so the fill of every gap the ECO did not touch comes back as it
   was.
4. Timing is taken on extracted parasitics, with the new nets estimated
   from their placement. Slew, load and setup repair run with every start
   cell held, so no start cell is resized or moved. Hold repair, which
   only inserts delay buffers, runs afterwards.
5. Only the wires of the touched nets are destroyed: new nets, nets whose
   pins changed, and nets of new cells. Incremental global routing and
   detailed routing then route them. A net that loses its pin access next
   to a new cell (DRT-1231) loses its wire too, and the router runs again.

Sign-off of 1.2 adds a ``[frozen]`` table that compares the final layout
with the rebuilt start. It keeps the ports, the pin shapes and order, the
outline, the placement of every start cell, the clock trees and the
supply layers M8 and M9, and it lists the cells that the ECO removes. The
patch adds no flop, so the scan chains are those of 1.1.

Speed grade of 1,000 MHz
------------------------

Release 1.3 adds a faster grade of the same block for 4K panels above
120 Hz. The 800 MHz grade covers 4K at 120 Hz: 1,188 Mpixel/s with
blanking on a 4400 x 2250 raster is 792 MHz at 0.75 sustained beats of
two pixels. At 1,000 MHz the block gives 1,500 Mpixel/s, so 4K at 144 Hz
on the same raster (1,425.6 Mpixel/s, 950 MHz) with 5% to spare.

Only the core clock changes. The function is that of release 1.2, with
``SLOTS`` = 10, the twelve macros, the outline, the pin sides and order,
the floorplan, the 16 scan chains and both modes. The flow builds one
layout with the 1,000 MHz constraints, and that layout is signed off at
both grades (``signoff/dls_top_g1000.toml`` and ``signoff/dls_top.toml``).
Release 1.2 stays the 800 MHz release, with less LVT.

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 1,000 MHz grade
   * - SDC of the functional mode
     - ``constraints/func.sdc``
     - ``constraints/func_g1000.sdc``
   * - ``core_clk``
     - 1.25 ns, setup uncertainty 40 ps, hold 8 ps
     - 1.0 ns, setup uncertainty 40 ps, hold 8 ps
   * - ``fab_clk``, scan shift
     - 2.0 ns (60 ps); 10 ns
     - the same
   * - Port budgets
     - AXI 500, decoder and metadata input 625, composer and replay 440,
       AHB 1,000, crossing bus 1,100 ps; scan ports 625 ps (core chains)
       and 1,000 ps (fabric chains)
     - the same picoseconds
   * - Core time left after budget and setup uncertainty
     - AXI 710, decoder 585, composer 770 ps
     - AXI 460, decoder 335, composer 520 ps
   * - Macro power for IR
     - 3, 1.5 and 0.4 mW
     - 3.75, 1.875 and 0.5 mW
   * - Core port registers' spread (5% of the period)
     - 62.5 ps
     - 50 ps

Both grade files set ``core_period`` and source ``functional.sdc``, and
``flow/config.mk`` reads ABC's period from the grade's file, so the period
is written once per grade. ``FUNC_SDC`` names the file that the flow
uses.

Power grid
~~~~~~~~~~

With 25% more current the grid of release 1.2 would have dropped about
3.1% on VDD. We traced r19's worst drop back to the M9 straps with the
kit's resistances and the segment currents of its IR analysis. The worst
node is the ``el`` slot RAM (15.5 mV at 800 MHz): a 32x46 macro is
11.2 um tall, so one M8 strap of each rail crosses it, and its whole
current (4.3 mA) came down three M5 to M8 stacks per rail. Of the
15.5 mV, 6.7 mV was in those stacks, 3.9 mV in the M5 straps over the
macro and 4.2 mV in the M8 strap beside it. The worst standard cell, a
clock buffer at (182, 88) um, lost 8.8 mV, most of it in the M1 and M2
rails, so the core grid is not the limit.

The slot RAMs therefore get a macro grid of their own with M5 straps at
1.08 um instead of 2.16 um, which gives five stacks on VDD and six on VSS
per macro with the same six rows of cuts as everywhere else. The
256x128 and 256x64 grids and the core grid are unchanged. On r19's layout
at 1.25 times its power, our estimate (``flow/ir_estimate.tcl``, which
reads 2.47% and 2.31% where sign-off read 2.46% and 2.30% on r19) gives
3.09% (VDD) and 2.89% (VSS) on the old grid and 2.25% and 1.91% on the
new one, for 30 more M5 straps of about 10.5 um in the south-west corner.
The grid was changed before the first 1.0 ns placement. The flow runs the
estimate on the global-routed layout at the grade's power and stops
before detailed routing if a rail is over 3%. On the first 1.0 ns layout
(r22) it read 2.24% and 1.90%.

Timing at 1.0 ns
~~~~~~~~~~~~~~~~

At 1.0 ns the paths that bind start at the ports: after its budget and
the setup uncertainty, a decoder input has 335 ps, an AXI input 460 ps
and a composer input 520 ps. Synthesis sees no arrival times at the
ports, so it puts a late input anywhere in the next-state logic. The RTL
therefore computes such logic for both values of the late input, and the
input selects at the end. Each select is a one-bit module,
``dls_late_select``, with ``keep_hierarchy``, which Yosys does not
flatten, so ABC maps the logic on either side of it apart; ``keep`` on
the two results and the select does not hold that structure, since ABC
folds the port into the logic behind it. The selects serve the return
queue's whole next state for ``dec_free_ready``, the ingest ports'
position, discard flag and last header sequence, and both skids' count
and ready for the take. None changes a cycle at the ports, so the
next-picture search stays one cycle and line start to first beat stays
within 7 cycles. A select that receives a constant keeps it as a tie
cell's load, and the route repair stage gives every tie load a cell of
its own.

The steering's clock gates are a special case. A gate is clocked about
260 ps before the registers' mean and needs 79 ps of setup, so its enable
is due long before a register's data would be, and ``axi_rvalid`` leaves
it no time. The wide registers therefore clock whenever they could take a
beat (ready high, and the stage free or moving), and a register loaded
without a beat is never read, since its valid flag stays low. This costs
some clock power while the R channel is idle with ready high.

The flow closes the rest on the routed layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Timing steps
   * - Global route (``flow/global_route.tcl``)
     - clock gates balanced against the free registers within 10 ps, early
       groups of port registers delayed, setup repair to 15 ps and hold
       repair to 10 ps on the global routes' parasitics
   * - Timing ECO (``flow/eco.tcl``), on the detailed routes' extraction
     - port registers balanced within 40 ps (core) and 80 ps (fabric),
       late groups moved to an earlier tree net; a clock gate whose enable
       or one of whose registers' D inputs misses setup gets delay buffers
       in front of its clock pin when every path from its registers keeps
       the slack (``flow/gate_enables.tcl``); setup repair to 15 ps, hold
       repair to 5 ps; LVT cells with slack to spare back to RVT
       (``flow/vt_recovery.tcl``); the changed nets routed again
   * - Route repair (``flow/route_repair.tcl``), on the ECO's extraction
     - the gate step once more; a delay buffer at each hold endpoint under
       2 ps, while setup keeps 15 ps; tree buffers taken from late gates
       with port registers behind them; a tie cell for each tie load; the
       router's leftover violations routed again
   * - Hold fix (``flow/hold_fix.tcl``), on a fresh extraction
     - a delay buffer at each hold endpoint under 4 ps, up to 6 ps, while
       setup keeps 15 ps; the 2 ps beyond the route repair's margin cover
       the difference between the flow's extraction and sign-off's on the
       crossing bus inputs (about 1.9 ps)
   * - Final (``flow/final.tcl``)
     - the RVT swaps applied, fill, the final extraction and reports

The tree stage balances each gate on the placement estimate; the route
repair takes back the delay buffers of a gate with port registers behind
it whose registers come more than 40 ps (core) or 50 ps (fabric) after
their clock's mean on extraction, if its enable has the slack. A gate
without port registers keeps them, since its registers' setup may need
them. The return to RVT takes back a swap whose loads' slew rises above
288 ps at SS, under the 320 ps limit.

The release layout (run r36) signs off at both grades with setup
+4.5 ps at 1.0 ns and +213.8 ps at 1.25 ns, and hold +2.1 ps at FF. The
closest hold paths are crossing bus inputs, which read about 2 ps less at
sign-off than on the flow's extraction, and the closest setup paths run
from ``u_fetch.grant`` to a fetch table entry's clock gate and registers
(+4.5 and +5.8 ps).

Clock tree at 50 ps
~~~~~~~~~~~~~~~~~~~

Sign-off holds each register on a core port path within 5% of the period
of the mean clock arrival of all core registers, 50 ps at 1.0 ns. The
port registers would otherwise spread over about 70 ps, from the last
register of a scan chain that reaches a ``scan_out`` pin early to the
fetch's beat and skid registers late. The flow therefore balances the
port registers themselves, found through the timing graph from every
budgeted port (scan ports included), twice. After global routing, groups
of port registers more than 30 ps early get delay buffers. The timing ECO
stage repeats this on extracted parasitics with a 40 ps window, since
extraction moves the metadata unit's registers about 20 ps earlier than
the global-route estimate, and there it also moves late groups to an
earlier tree net, on a leaf buffer of their own if they share one. Late
moves at global route stop OpenROAD's parasitics estimate (EST-0104), so
the global route stage makes none.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is spent by the repairs where a path needs it. After the timing ECO,
every LVT cell outside the clock tree whose worst setup slack at SS is
above 60 ps, then above 30 ps, goes back to RVT, and the swaps on any path
that falls below 10 ps, or that raise a load's slew above 288 ps, are
taken back (``flow/vt_recovery.tcl``). The two flavours share their
layout, so the swaps need no routing, and the final stage applies them to
the routed database. In the release layout (run r36) it swapped
2,445 cells, which left 99.0% of the 61,697 placed cells RVT (release 1.2:
95.4%). Leakage of the standard cells at the typical corner
(``scripts/leakage_tt.tcl``) is 9.54 uW, against 10.79 uW in release
1.2; the SRAM views add 1,550 uW.

Repeatability
~~~~~~~~~~~~~

OpenROAD's detailed router (``drt``) does not always repeat. In the
incremental pin access that runs while incremental global routing is
open, after repair moves or adds cells, the access points of their
neighbours are recomputed in some runs and not in others; the global
route stage's output then differs by a route guide, and detailed routing
diverges from there. Global routing alone and the full ``pin_access``
repeat. No setting that makes it repeat was tested. Builds from empty
folders at one thread count have agreed in most cases and not in all,
so a layout counts as the release only when a build from a clean
checkout in one command made it and was signed off. The release layout
(run r36) was built that way on 6 threads, and its stage reports up to
the route repair equal those of r35, which had come from build folders
carried over from earlier runs. Another build of the same flow inputs up
to the route repair from an empty folder (r34e) differed from global
route on, in its route guides, and in timing from the timing ECO on.
Database bytes (``.odb``) of the global route and later stages differ
between builds whose netlist, DEF and GDS agree; the cause of the byte
difference was not looked into.
