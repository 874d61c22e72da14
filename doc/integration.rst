Integration notes
=================

These notes are for the SoC team that places ``dls_top``. The ports and
registers are specified in the interface document; the notes below say
what the surrounding logic must do for the block to work.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/handoff``: GDS, the final netlist, the SDC of both modes, LEF,
Liberty at the slow and fast corners, SPEF and the pin order. The pin
order file lists each pin with its edge, layer and position.

Clocks and resets
-----------------

- ``core_clk`` (800 MHz) and ``fab_clk`` (500 MHz) are asynchronous to
  each other. Both must run while their reset is asserted, since the
  resets are synchronized on both edges.
- Hold each reset low for at least its minimum length (interface
  document, *Clocks, resets and modes*). The pins may change at any time;
  no timing is required on them.
- The AXI4 interconnect port that this block masters must be reset by
  ``core_rst_n``. AXI has one reset per interface, and a core reset alone
  would otherwise leave outstanding bursts in the interconnect whose data
  would arrive after the reset and be taken as new data.
- ``test_mode`` and ``scan_en`` are tied to 0 in functional operation.

Decoders
--------

- Each decoder numbers coded sequences modulo 16, in the same way for
  both layers (for example from the programme's IDR count), and puts the
  number in every descriptor.
- After a core reset the block sends a return-all word for each layer on
  ``dec_free_``. A decoder must then treat all its slots as free, abandon
  any descriptor it was sending, and send a restart beat before its next
  descriptor. The metadata sender does the same on ``meta_in_`` after the
  base layer's return-all word.
- A decoder must not reuse a slot before the block returns it.
- Both layers end a programme in the same sequence, with ``eos`` set on
  the base layer's last picture, and the two layers stay within seven
  sequences of each other, so the modulo-16 order holds across them.
- Order and pairing are guaranteed for base streams that respect the
  programmed reorder depth.

Composer
--------

The composer may hold ``pix_ready`` or ``meta_out_ready`` low for any
time. A long hold on ``meta_out_ready`` delays the return of the base slot
of the picture being replayed, which can stall the base decoder.

Software
--------

- Program ``PIC_SIZE``, ``TIMEOUT`` and ``CTRL.REORDER_DEPTH``, then set
  ``CTRL.ENABLE``. ``PIC_SIZE`` applies from the next picture released.
- After a fabric reset the block stops releasing pictures once the
  default ``CTRL.ENABLE`` = 0 reaches the core; software must enable it
  again.
- A transfer started while the fabric reset is asserted receives an ERROR
  response.

Physical
--------

- Signals use M1 to M7. Power straps are on M8 (horizontal) and M9
  (vertical); the parent grid connects to the M9 straps.
- The crossing bus enters at mid-height on the west edge and leaves on
  the east edge, and crosses the block on M6 over the SRAM row.
