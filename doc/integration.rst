Integration notes
=================

``dls_top`` is one hard block of 231.876 by 185.490 um in ASAP7, built
from RVT and LVT cells and twelve SRAM macros. Its signals use M1 to M7
and its supply grid M8 and M9. It runs on two asynchronous clocks, takes
picture descriptors from the two decoders, reads the pictures over AXI4
and streams paired pixels to the composer, and it carries a neighbour's
576-bit bus from its west edge to its east edge. These notes tell the SoC
team what the block needs from the chip around it and what it gives back.
The ports and registers are specified in the interface document, whose
rules are not repeated here.

Each figure names its run: r36 is the release run of version 1.5, built
from a clean checkout of its commit in one command, r28 that of version
1.3, r19 that of version 1.2, r15 that of version 1.1, and a few figures
that were not measured again come from the routed databases of runs r12
and r08. Release 1.2 changed one behaviour at the ports against 1.1: with
``TIMEOUT`` = 0 a base picture whose partner has not been seen goes out
alone in the first cycle in which it may be released, as the interface
document's example in *Partner match* gives it (release notes). The views
are rebuilt from the released layout that ``make`` holds.

The rules here and in the interface document are those of release 1.5.
Release 1.4 had the same RTL. Release 1.3 breaks three of the rules, which
that RTL mends (review R-8 to R-10). In release 1.3 the release decision
can combine a new ``CTRL.ENABLE`` with the old depth and timeout, a picture
can take the ``PIC_SIZE`` captured in the cycle after its release, and
the metadata replay waits until the frame-start beat is taken.

Speed grades
------------

The flow builds one layout, with the constraints of the 1,000 MHz grade,
and the same layout is signed off with those of both grades (release 1.5,
run r36). Release 1.2 (run r19) stays available as an 800 MHz release of
its own layout, with more LVT. Only the core clock
differs between the grades. Ports, pins and their order, the outline,
the supply straps and the view formats are those of release 1.2: the pin
order that the floorplan stage writes is the same file, byte for byte, as
that of release 1.2's floorplan stage (runs r15 and r20, from the flow of
e069b9f); r28's file has the same checksum as r20's, and r36's the same
as that of a floorplan stage run again from e069b9f (MD5 494a6aa4...).

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz grade
     - 1,000 MHz grade
   * - ``core_clk`` period in functional mode
     - 1.25 ns
     - 1.0 ns
   * - SDC of the functional mode in the hand-off
     - ``dls_top_func.sdc``
     - ``dls_top_func_g1000.sdc``
   * - DRAM latency that the line buffers hide (1,500 core cycles)
     - 1,875 ns
     - 1,500 ns
   * - Time that a ``TIMEOUT`` value of N waits
     - N x 1.25 ns
     - N x 1.0 ns, so 1.25 times the value for the same time
   * - Port budgets, ``fab_clk``, scan shift
     - as in the interface document
     - the same

The views that ``make handoff`` writes come from this layout, release
1.5 (run r36), which is signed off at both grades. Its sign-off runs
measured, at each grade's workload and period, the power and the static
drop below; the block's drop comes on top of the top grid's, which
therefore has the rest of the 3%. The layout has 99.0% RVT cells and
9.54 uW of standard-cell leakage at the typical corner, against 95.4% and
10.79 uW in release 1.2, which stays available as the 800 MHz release of
its own layout.

.. list-table:: Run r36, sign-off's power and IR solve (SS)
   :header-rows: 1

   * - Grade
     - Power
     - Drop inside the block, VDD and VSS
     - Left for the top's grid, VDD and VSS
   * - 800 MHz
     - 68.0 mW
     - 1.79% and 1.52%
     - 1.21% and 1.48%
   * - 1,000 MHz
     - 83.5 mW
     - 2.22% and 1.89%
     - 0.78% and 1.11%

Figures below without a run of their own are those of release 1.2 (run
r19), which were not measured again on r28 or r36.

The interconnect and memory system must return read data within 1,500
core cycles of the request for the line buffers to cover it, which is
20% less time at 1,000 MHz. Software that sets ``TIMEOUT`` for a given
time must scale it with the grade.

Clocks
------

``core_clk`` (800 or 1,000 MHz by grade, 100 MHz in scan shift) and
``fab_clk`` (500 MHz, 100 MHz in scan shift) are asynchronous to each
other. Both enter on the south edge. Both must run while their reset is
asserted, because the resets are synchronized on both edges.

The insertion delay below counts from an ideal edge at the clock pin, as
the Liberty views do, so the top's own driver and wire come on top. The
late arrival is the insertion delay. The early arrival is about 5% shorter,
because early timing takes the low end of each cell's input capacitance.
The SRAMs of the core tree are clocked ahead of the registers on purpose,
to meet their 50 ps input hold without delay buffers. That hold time, like
every SRAM timing figure, comes from the macros' single Liberty view,
which is typical (0.7 V, 25 C) and is read for both the SS and the FF
corner. Margins of the paths that end or start at an SRAM are therefore
estimates: setup of the SRAM writes (address, data and enables), which at
1.0 ns lie within a few picoseconds of the worst setup path, setup of the
SRAM reads, and hold at FF, which rests on the SRAMs' input hold and the
early SRAM clock.

.. list-table:: Clock arrival at the sinks, late timing, run r36 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Skew (spread)
     - SRAM clock pins, mean
   * - ``core_clk``
     - SS
     - 9,813
     - 381.4
     - 438.0
     - 564.7
     - 183.3
     - 365.3 (12 pins)
   * - ``core_clk``
     - FF
     - 9,813
     - 227.4
     - 255.0
     - 330.4
     - 103.0
     - 224.4 (12 pins)
   * - ``fab_clk``
     - SS
     - 1,373
     - 222.7
     - 263.6
     - 391.3
     - 168.6
     -
   * - ``fab_clk``
     - FF
     - 1,373
     - 128.9
     - 166.4
     - 211.1
     - 82.2
     -

The spread of both trees is wider than in r28 (132.4 and 81.7 ps at SS).
The latest core registers are those of the fetch table's entry 4, whose
clock gate the timing ECO clocked two buffers later, and the latest
fabric registers those behind the register file's copy gate (``live_copy``
and the counters' copies), which keeps the tree stage's delay buffers
since no port register stands behind it. Neither group is a port register.

Every port budget counts from the mean arrival at the registers, so the
top should clock its own interface registers at the block's mean arrival
plus its delay to our clock pin. The Liberty views give the clock pins
17.6 fF (``core_clk``) and 9.4 fF (``fab_clk``) at SS (r36; 18.8 and
9.2 fF in r28). Sign-off drives
every input, clocks included, with a ``BUFx2_ASAP7_75t_R``, which on that
load added about 95 ps to the ``core_clk`` insertion at SS in r12.

Resets
------

Each domain has an active-low reset pin that may change at any time. A
two-flop synchronizer in the domain passes both edges, so the internal
reset asserts and releases on the second or third rising clock edge after
the pin changes. No port accepts a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (20 ns)
     - Clears the slot tables, the return queue, the fetch, the line
       buffers' state, the aligner and the metadata complete bits, and
       also ``ERRORS`` and the counters. The other register values
       survive and are loaded into the core again. Every slot goes back
       to the decoders through the return-all words.
   * - ``fab_rst_n``
     - 16 ``fab_clk`` cycles (32 ns)
     - Returns every register to its default and clears ``ERRORS``. The
       core keeps streaming the pictures already released, then stops
       releasing until software sets ``CTRL.ENABLE`` again. The crossing
       bus has no reset and keeps passing data.

The resets may be asserted and released in any order, alone or together.
Both together give the same state as each alone, and the block is ready
once both internal resets have released and the return-all words have
been accepted. A reset shorter than its minimum is not supported.

The AXI4 interconnect port that this block masters must be reset by
``core_rst_n``. AXI has one reset per interface, and after a core reset
alone the interconnect would otherwise return beats of bursts issued
before it, which would be taken as new data.

``test_mode`` and ``scan_en`` must be tied to 0 in functional operation.
With ``test_mode`` at 1 both resets act from the pins, for the tester.

Decoders and metadata sender
----------------------------

After the internal core reset releases, the first two transfers on
``dec_free_`` are return-all words, the base layer's first. A return-all
word has ``all`` (bit 9) set, ``layer`` (bit 8) naming the layer and
``slot`` 0. Until a layer's return-all word has been accepted, that
layer's descriptor ready stays low, and ``meta_in_ready`` stays low until
the base layer's one has been accepted.

A decoder that sees the return-all word of its layer must treat all its
slots of that layer as free, abandon any descriptor it was in the middle
of, and send one restart beat (``dec_bl_restart`` or ``dec_el_restart``
at 1, data ignored) before its next descriptor. The metadata sender does
the same on ``meta_in_`` (``meta_in_restart``) after the base layer's
return-all word. After a core reset each of the three links accepts and
discards every beat up to and including the first restart beat.

In normal operation:

- Each decoder numbers coded sequences modulo 16 in the same way for both
  layers (for example from a count of IDR pictures), and puts the number
  in every descriptor. The count goes on across programmes: the first
  sequence of a new programme takes the number after the last sequence of
  the previous one. With the same number again, the block would take the
  new sequence for the finished one and could drop its first enhancement
  pictures.
- A decoder must not reuse a slot before the block returns it.
- Both layers end a programme in the same sequence, with ``eos`` set on
  the base layer's last picture, and the two layers stay within seven
  sequences of each other, so the modulo-16 order holds across them.
- Order and pairing are guaranteed for base streams that respect the
  programmed reorder depth, from 0 to 8 (SLOTS - 2). Larger depths are not
  supported: with 10 slots per layer, the block can then stop with every
  base slot waiting, or send pictures without their partners.

Composer
--------

The composer may hold ``pix_ready`` or ``meta_out_ready`` low for any
time. A picture's metadata replay starts once its frame-start beat is
valid on ``pix_``, so a composer that needs the metadata before the first
pixel can hold ``pix_ready`` low until it has taken the 32 words. A long
hold on ``meta_out_ready`` delays the return of the base slot of the
picture being replayed, which can stall the base decoder.

Software
--------

- Program ``PIC_SIZE``, ``TIMEOUT`` and ``CTRL.REORDER_DEPTH``, then set
  ``CTRL.ENABLE``. Written values reach the core in the order they were
  written, and each picture keeps the ``PIC_SIZE`` in force at its
  release.
- After a fabric reset the block stops releasing pictures once the
  default ``CTRL.ENABLE`` = 0 reaches the core, and software must enable
  it again.
- A transfer whose address phase falls while the fabric's internal reset
  is asserted receives the two-cycle ERROR response.

Port budgets
------------

The budgets below are the part of each clock period that the block leaves
to the outside, before the input reaches our pin and after the output
leaves it. They count from the mean clock arrival at our registers. The
minimum input and output delays are 0 ps, so an input may change as soon
as that mean arrival, and an output may change that soon too. Sign-off
assumes a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every
output.

.. list-table:: Budgets in functional mode (ps, input and output alike)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
   * - AXI4 read master
     - ``axi_*``
     - ``core_clk``
     - 500
   * - Descriptor links and slot return
     - ``dec_bl_*``, ``dec_el_*``, ``dec_free_*``
     - ``core_clk``
     - 625
   * - Metadata input
     - ``meta_in_*``
     - ``core_clk``
     - 625
   * - Composer stream
     - ``pix_*``
     - ``core_clk``
     - 440
   * - Metadata replay
     - ``meta_out_*``
     - ``core_clk``
     - 440
   * - AHB-Lite slave
     - ``ahb_*``
     - ``fab_clk``
     - 1,000
   * - Crossing bus
     - ``xbus_in``, ``xbus_out``
     - ``fab_clk``
     - 1,100
   * - Scan chains 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 625
   * - Scan chains 14 and 15
     - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``fab_clk``
     - 1,000

In scan shift mode the tester drives and strobes every port half a scan
period (5,000 ps) from its interface's clock. The reset pins have no
budget and may change at any time.

Pins
----

Every signal pin is a 0.024 by 0.192 um shape on the die edge, on M5 along
the north and south edges and on M4 along the east and west edges. Each
interface faces its neighbour. ``dls_top_pins.csv`` lists every port with
its side, layer and the position of its centre along the side, counted from
the south-west corner of the die. The table gives the groups in r15 and r19, placed
by the floorplan as in every run (r12's pin file is the same).

.. list-table:: Pins by side (positions in um)
   :header-rows: 1

   * - Side
     - Layer
     - Ports, in order
     - From
     - To
     - Pitch
   * - North
     - M5
     - ``axi_`` (324), address channel then data channel
     - 23.532
     - 194.076
     - 0.528
   * - South
     - M5
     - ``dec_bl_``, ``dec_el_``, ``dec_free_``, ``ahb_``, ``scan_in``,
       ``test_mode``, ``scan_en``, ``core_rst_n``, ``core_clk``,
       ``fab_clk``, ``fab_rst_n``, ``scan_out``, ``meta_in_`` (360)
     - 28.332
     - 148.956
     - 0.336
   * - East
     - M4
     - ``meta_out_`` (67), then ``pix_`` (98)
     - 4.140
     - 51.372
     - 0.288
   * - East
     - M4
     - ``xbus_out[575:0]``, bit 0 lowest
     - 68.652
     - 123.852
     - 0.096
   * - West
     - M4
     - ``xbus_in[575:0]``, bit 0 lowest
     - 68.652
     - 123.852
     - 0.096

Crossing bus
------------

``xbus_in[575:0]`` appears on ``xbus_out[575:0]`` exactly two ``fab_clk``
cycles later in every mode but scan shift. Both stages sit in this block
and neither has a reset. The first stage stands in a column at the west
end of the SRAM row and the second in a column at its east end, so the
bus keeps the same height on both edges and the neighbours' pins can face
it straight. Each side of the boundary has 1,100 ps of the 2,000 ps
period.

In r08 the bus crosses the middle of the block (x = 116 um) on 547 M6
tracks between y = 54.6 and 144.8 um, that is over the SRAM row (y = 54.3
to 138.3 um) and just north of it. They are 39% of the M6 tracks in that
band. The other 29 bits cross there on M4 and M2 near the row's north
edge. Most bits pass three repeater cells on their way, and the bus takes
110 mm of M6 in all. The SRAMs' obstructions stop at M4, so M6 over the
row is free for it, and the channels between the SRAM pairs, where the
read and write buses meet, are left alone.

Power
-----

The block's supply grid ends in two meshes of 1.6 um straps. M8 straps
run west to east, a VSS and a VDD strap 0.8 um apart in each pair, with a
pair every 10.8 um. M9 straps run south to north the same way, with a pair
every 21.6 um. Cell rails on M1 and M2 reach them through M5 straps and
via stacks, and each SRAM's M4 supply pins through M5 straps over the
macro.

.. list-table:: Supply straps (um from the south-west corner of the die)
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - Centres
     - Extent
   * - M9
     - VSS
     - 11
     - x = 7.56 + 21.6 k
     - y = 2.151 to 183.339
   * - M9
     - VDD
     - 11
     - x = 9.96 + 21.6 k
     - y = 2.151 to 183.339
   * - M8
     - VSS
     - 17
     - y = 4.86 + 10.8 k
     - x = 4.800 to 224.360 (the lowest from 3.180)
   * - M8
     - VDD
     - 17
     - y = 7.26 + 10.8 k
     - x = 4.992 to 226.760 (the lowest from 3.372)

The top connects to the M9 straps, which are the supply pins of the
database and the points at which sign-off feeds the block for its drop
analysis. The LEF also gives the M8 straps as pin shapes, so a top
router can land vias on them. The simplest connection runs the top's M9
mesh over the block at the same 21.6 um pitch and positions, so that each
top strap lies on a block strap of its own net. The top needs no M8 over
the block, since ours already run every 10.8 um.

In run r36 the static drop inside the block at SS (0.63 V), with ideal
supplies on the M9 straps, was 2.22% on VDD (14.0 mV) and 1.89% on VSS
(11.9 mV) at the 1,000 MHz workload's 83.5 mW, and 1.79% (11.3 mV) and
1.52% (9.6 mV) at the 800 MHz workload's 68.0 mW, the worst node at the
enhancement slot RAM in both. Release 1.2 (r19) read 2.46% and 2.30% at
67.4 mW; the slot RAMs' finer M5 grid made the difference. The
specification allows 3% per rail for the whole path, and the drops of
the levels add, so at 1,000 MHz the top's grid may drop at most 0.78%
(4.9 mV) on VDD and 1.11% (7.0 mV) on VSS up to our M9 straps, and at
800 MHz 1.21% (7.6 mV) and 1.48% (9.3 mV).

Keep-outs, fill and density
---------------------------

The LEF blocks M1 to M7 over the whole die, so the top routes no signal
across the block. The crossing bus is the way through. M8 and M9 over
the block carry our straps only, and the top may add straps of its own
there as described under *Power*. The block's rows stop 2.16 um inside
the die edge, and the top must leave room along each edge with pins to
reach them.

Every free site of every row holds a filler cell of the flavour beside
it, and taps stand every 25 um and at the row ends beside each SRAM. No
decap is placed, because its metal can break spacing to routed wires.
The kit's rule deck has no density rules, so no metal fill is drawn.
Sign-off's placement figures for r36 give a utilisation of 53.8% of the
core area (41,226 um2), with 9,195 um2 of cells and 12,777 um2 of SRAMs
(r28: 53.1%, r19: 53.2%).

Threshold voltages
------------------

The block uses no SLVT cell, since the product drops that mask. Flops,
clock buffers, ties and taps are RVT, filler cells take the flavour of
their neighbours, and LVT is used where timing needs it. The
specification asks for at least 30% RVT, for the SoC's standby leakage
budget. In r36, of 61,697 placed cells (taps and fill aside), 61,052
(99.0%) are RVT, 645 LVT and none SLVT, after the flow swapped 2,445 LVT
cells with slack back to RVT (release 1.3: 98.9% RVT; release 1.2:
95.4% RVT, 2,689 LVT).

Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/handoff`` and then checks them. On r36 the 13 sessions that
write, report and check the views took 681 s together at 2 threads,
beside the sign-off runs; the sessions of the damaged views are not
timed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dls_top.gds``
     - Layout with filler and tap cells. The SRAMs are empty cells, since
       the kit has no layout for them.
   * - ``dls_top.v``
     - Netlist for simulation and timing, without the physical-only cells
       (filler and tap).
   * - ``dls_top_lvs.v``
     - Netlist for the top's LVS, with every cell and the ``VDD`` and
       ``VSS`` ports and connections.
   * - ``dls_top.spef``
     - Parasitics of the routed layout. ASAP7 has one set of extraction
       rules, so this one extraction serves the slow and the fast corner.
       Read it once for each (``read_spef -corner``).
   * - ``dls_top_func_g1000.sdc``
     - Functional constraints of the 1,000 MHz grade as read on the final
       layout.
   * - ``dls_top_func.sdc``
     - Functional constraints of the 800 MHz grade as read on the final
       layout. They differ from the 1,000 MHz file only in the core period
       and in the bounds equal to it, on the crossings and on
       ``core_rst_n``.
   * - ``dls_top_shift.sdc``
     - Scan shift constraints, the same for both grades.
   * - ``dls_top.lef``
     - Abstract with the die size, every signal pin, M1 to M7 blocked and
       the supply pins on the M8 and M9 straps.
   * - ``dls_top_pins.csv``
     - Pin order (port, direction, side, layer, position of the centre).
   * - ``dls_top_ss.lib``, ``dls_top_ff.lib``
     - Timing views at SS (0.63 V, 100 C) and FF, each written in a
       session of its own. They serve both grades.
   * - ``dls_top_clocks_ss.rpt``, ``dls_top_clocks_ff.rpt``
     - Clock insertion delay and skew, as in the table under *Clocks*.
   * - ``dls_top_check.rpt``
     - Our check of the views, described below.
   * - ``dls_top_top_g1000_ss.rpt``, ``dls_top_top_g1000_ff.rpt``
     - The views as a macro in a small top with the 1,000 MHz SDC,
       described below.
   * - ``dls_top_top_ss.rpt``, ``dls_top_top_ff.rpt``
     - The same with the 800 MHz SDC.

The SDC files stand alone, without our constraint scripts. Each port
budget names as its reference the register clock pin whose arrival is
nearest the mean at both corners, chosen on this layout. That pin is a
leaf pin of our netlist, so a top that applies the file around the block
instance must put the instance path in front of it.

The Liberty views are written from the 1,000 MHz functional SDC, the grade
that the layout was built for, without its driving cells and derates.
Their arcs do not depend on the clock period, so the same views serve the
800 MHz grade with ``dls_top_func.sdc``. The top times its own drivers up
to our pins and applies its own derates, and a driving cell on a clock pin
would add its delay to every arc. Each data input has setup and hold arcs
to the clock that captures it (the reset pins setup arcs only), each
output a clock-to-output arc, and each clock pin its earliest and latest
insertion delay. The views give supplies as ``pg_pin`` groups with the
corner's voltage, as the kit's own views do. Two limits of the model
matter at the top:

- A clock-to-output arc is the latest arrival at its corner. The earliest
  comes up to 198.4 ps sooner at SS and 116.2 ps at FF (r36, on
  ``axi_arvalid``; 226.9 and 140.6 ps in r28, 257 and 153 ps in r19) on
  the ports whose reset gating adds a long late path (``axi_rready``,
  ``axi_arvalid``, ``dec_bl_ready`` and ``dec_el_ready`` in r28). Elsewhere it
  was up to 39 ps sooner at SS and 20 ps at FF in r15. A hold check at the
  receiving side must allow for this, or use the netlist and SPEF.
- A clock-to-output arc puts the outside load at the output buffer and
  leaves out the wire from the buffer to the pin. Every output buffer is
  placed beside its pin, so that wire is a few um long, and in r36 the
  arcs agree with our own timing within 0.86 ps at 10 fF.

How the views were checked
--------------------------

``make handoff`` runs our own check (``scripts/check_handoff.py``) on the
views it has just written. Two OpenROAD sessions, one for each corner,
read the final database with the hand-off SPEF. They write the layout's
outline, pins, supply straps and cell counts, and they time every port
themselves, with both clocks at one long period, propagated clocks, no
derates and the SDC's 10 fF on the outputs. The check then compares:

.. list-table::
   :header-rows: 1

   * - Item
     - Compared with
     - Result in r36
   * - ports, directions and bus widths of both netlists, the LEF, both
       Liberty views, every SDC file and the pin order
     - the layout's ports
     - 2,001 port bits and 23 buses agree in every view, and ``VDD``
       and ``VSS`` in the LVS netlist, the LEF and both Liberty views
   * - cells of both netlists
     - the layout's instances, physical-only cells left out of
       ``dls_top.v``
     - 61,709 instances in ``dls_top.v`` and 622,561 in
       ``dls_top_lvs.v``, as placed
   * - LEF size, pin shapes, supply pins and obstructions
     - the die, the pins, the supply shapes above M7 and the signal
       layers
     - 231.876 by 185.490 um, every pin shape equal, 34 straps on M8
       and 22 on M9, M1 to M7 blocked
   * - pin order
     - side, layer and centre of each pin
     - 741 east, 324 north, 360 south and 576 west, all equal
   * - SDC of each mode and grade
     - every input with a budget, a clock, a constant or a bound, every
       output with a budget
     - 1,111 inputs and 884 outputs with budgets in each mode
   * - setup and hold arcs at inputs
     - our own margins at the same corner, within 1 ps
     - within 1 ps at both corners
   * - clock-to-output arcs, read at the pin's capacitance plus 10 fF
     - our own latest arrival at the same corner, within 2 ps
     - within 0.86 ps at SS and 0.86 ps at FF; r12, whose output
       buffers stood up to 159 um from their pins, was up to 21.3 ps
       short and fails this check on 205 arcs at SS

The check also holds the two functional SDC files to the same commands
and values, except the ``core_clk`` clock and the bounds equal to its
period. A port budget that follows the period in one grade fails there.
Our own port timing does not depend on the period, since it gives both
clocks one long period, so it is run once for each corner on the
1,000 MHz file.

The check is seen to fail on bad input in every ``make handoff``. Each
file ``tests/cases/handoff_*.sed`` damages one view: a pin on the wrong
layer, a missing supply strap, a setup arc that no layout gives, a missing
output delay, a scan budget of half the core period in the 1,000 MHz SDC,
a bus one bit narrower in the netlist and a pin on the wrong side. The
recipe applies each to a copy, runs the check on it and stops unless the
check fails at the item that the case names. To run the check again on
built views, use ``python3 scripts/check_handoff.py build/handoff``, and
add a folder of replacement views as a second argument to try a damaged
one.

The views are then read the way an integrator reads them
(``scripts/handoff_top.tcl``, one session for each corner and grade). The
script takes the kit's LEFs and Liberty files, ``dls_top.lef``, the
corner's view and the grade's functional SDC, writes a top in which a kit
buffer drives or loads every block pin, links it and times it. It stops on
a pin that the LEF and the Liberty view disagree on, a block pin that is
not on its top port, an unconstrained endpoint, a block pin that has a
path in our own timing but no arc in the view, or a slack that is not a
number. In r36 it passed at both corners with 1,910 block pins timed for
setup and 1,908 for hold. The 89 pins without an arc are the 43 inputs
that nothing reads, the 44 outputs tied to a constant, ``scan_en`` and
``test_mode``. The slack it reports with the 800 MHz SDC (SS setup -170.2
ps at ``scan_out[11]``, -149.1 ps in r28 and -185.6 ps in r19) is not a
result, since the
budgets there count from the clock edge at the top port rather than from
our registers' mean arrival. The damaged view
``tests/cases/top_lib_pin_missing.sed`` (a pin group removed from the SS
view) must make it fail with the SDC of either grade, and is tried with
both in every ``make handoff``.

Sign-off covers the rest: its DRC and LVS compare the GDS with the
database, and its parasitics check found every loaded net annotated
(r19). Flat timing of a top with the block, with the top's own
parasitics, was not run.
