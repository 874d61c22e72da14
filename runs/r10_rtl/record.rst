r10: RTL changes at the causes of r08's setup misses, judged at placement
=========================================================================

The r08 sign-off left 41 core endpoints below 0 ps at SS. We timed its
extracted database again (OpenSTA on ``6_1_final.odb`` with its SPEF, the
``func`` constraints and propagated clocks) and grouped every core
endpoint within 40 ps by start and end register:

.. list-table:: r08, extracted, SS
   :header-rows: 1

   * - Worst (ps)
     - Endpoints
     - Path
   * - -33.4
     - 37
     - ``u_fetch.u_steer.lb_wr_stream`` to a base queue's ``entry_data``
   * - -21.4
     - 8
     - ``u_fetch.u_steer.head_stream`` to ``u_fetch.set_received``
   * - -14.8
     - 4
     - ``head_stream`` to a stream's ``offset_read``
   * - -12.4
     - 17
     - ``u_pairing`` base ``key`` to ``u_base_search.first_key_q``
   * - -6.1
     - 8
     - ``shift_stream`` to ``lb_wr_data``
   * - -4.1
     - 24
     - enhancement ``key`` to ``u_enh_search.first_key_q``
   * - -3.4
     - 9
     - ``dec_free_ready`` to the return queue's ``count`` and ``head``
   * - -1.3
     - 22
     - ``shift_fine`` to ``lb_wr_data`` and the carry registers
   * - +1.9 to +28
     - 80
     - ``grant`` to the fetch streams, ``head_stream`` to the table
       head and the shift registers, the base and chroma queues

Each group is a fan-out or a deep select that placement cannot shorten:
the queue's write enable drives 528 hold muxes, the head info passed the
head pointer and two 32-entry muxes, the search compared 45 pairs of
36-bit keys in its one cycle, and one select register drove all 256 bits
of the rotator. The RTL changes are in the commit that cites this run:
clock gates per queue entry, per-stream head info with a successor copy
per table entry, pair order kept in registers, a late pop select, and
line offset and stream copies per rotator byte lane, with both rotation
steps and the carry mask in the last stage.

Placement and tree
------------------

Three placements with the r08 flow, 8 threads, judged with ideal clocks
at placement and with the tree's estimate afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed cells
     - Setup WNS before / after repair (ps)
     - Worst path after repair
   * - r10a
     - queue gates, lane copies of the fine select, head info register
     - 59,087
     - -51 / +2.2
     - base search winner, table head info, ``shift_mask``
   * - r10b
     - as r10a, and pair order in registers, late pop select
     - 49,559
     - -1,009 / -118.7
     - ``head_stream`` to ``shift_data``: 20 ``load_slew`` buffers in a
       chain on the coarse rotation select
   * - r10c
     - as r10b, and per-lane line offsets with both rotation steps in the
       last stage, successor info per table entry
     - 50,566
     - -123 / +2.9
     - the table's link enables (``entry_next``)

The r10b chain is the repair's way of buffering a 256-load select: each
buffer drives nine loads and the next buffer. After the select moved into
per-lane registers, r10c's repair met timing at placement, and the search
change took about 9,500 cells out (its 90 comparators became 40).

From r10c's placement, the tree and its repair (``scan_chains``, ``cts``,
``cts_repair`` of the r08 flow, run outside make on a copy):

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - r08
     - r10c
   * - placed cells
     - 68,724
     - 56,785
   * - ``core_clk`` setup WNS, SS (ps)
     - 0.0
     - +3.2
   * - hold WNS SS / FF (ps)
     - +5.5 / +5.0
     - +7.3 / -0.2 (1 endpoint)
   * - hold buffers
     - (6,012 at the end)
     - 4,941
   * - ``core_clk`` sink spread, SS (ps)
     - 55.7
     - 96.6

The worst setup paths after the tree run from ``head_stream`` into the
table's head pointers (+3.2 ps) and from ``grant`` into a table entry's
clock gate (+4.5 ps). The link enables no longer wait for ``head_done``
(the change came after r10c and was benched, not placed). The setup repair
of the tree stage aimed at 0 ps; the flow now aims at 30 ps there and
15 ps at global route, since r08 lost 19 ps from the tree to global route
and 14 ps more to extraction. The wider sink spread comes from the eight
new queue-entry gates with 264 registers each and was not looked into
here.

Every RTL step passed the bench (lock, design, bench: 1,000 beats per
kilocycle, 123,780 cycles, the same as before). Coverage and mutants ran
on the r10c RTL: both pass, with three control survivors (ingest
``last_seq_valid`` reset value, ``link_empty_only``, pairing
``timer_stop``).
