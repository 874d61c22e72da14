r24: port inputs that select at the end, through global route
=============================================================

r23's flow inputs (with the copies of the beat's stream) and the RTL
change of commit 003cd08 for the port paths that r22 named: in the return
queue the pop and the two results it selects are kept apart through
synthesis, the ingest makes the next port position, count and ready for a
take and for none, and the steering's clock gates leave ``axi_rvalid``
out of their enables. Built to global route with ``THREADS=6``. The
locked bench at 1.0 ns passes all 16 items, coverage 99.85% of lines and
99.31% of branches, mutants 28 of 30 and 18 of 20 (``signoff run
signoff/dls_top_g1000.toml --only design,bench,coverage,mutants``), and
the four-state run passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Core WNS (ps)
     - TNS (ps)
     - Failing
     - Hold SS / FF (ps)
   * - placement
     - 50,444
     - +0.7
     - 0
     - 0
     - not timed
   * - clock tree and repair
     - 55,603
     - -33.2
     - -767.6
     - 39
     - +4.2 / -26.1
   * - global route and repair
     - 58,084
     - -85.8
     - -2,169.8
     - 79
     - -19.9 / -42.6

What the changes did, at global route against r22 and r23:

- ``axi_rvalid`` no longer reaches a clock gate. Its worst path now ends
  at the steering's ``skid_valid`` with +160 ps after the tree.
- ``dec_free_ready`` to the return queue's count: -57.0 ps (13 failing),
  against -78.0 (r22) and -110.7 (r23). Synthesis kept the pop apart, but
  the pop took four cells after the port and the count's next state four
  more, behind the synchronous reset.
- ``dec_el_valid`` and ``dec_bl_valid`` now end at the skids' count
  registers, -64.2 and -48.8 ps, against -61.2 and -59.0 to the ready
  registers in r22. Hold repair had put two delay buffers on each valid
  input ahead of its branches (65 ps), since the input's minimum delay is
  0 and some of its loads are a gate away.
- New leaders: ``dec_bl_restart`` to ``last_seq_q`` -81.2 ps, and the fetch
  table's successor read from the head pointers to ``head_info_q``
  -85.8 ps, the path that the one-hot head entry leaves.

Hold at FF ended at -42.6 ps on 24 endpoints after the stage. Hold repair
had reported -5.8 ps against its 10 ps margin and could not repair all
checks (RSZ-0064), on the skid entry registers that take the decoder data
ports directly; the rest appeared after the last placement and the end of
incremental routing. The core port registers spread from 49.1 ps early to
38.3 ps late by the estimate, wider than r22's 21.9 and 31.2.

Between r22, r23 and r24 the same port paths moved by 20 to 45 ps with
small netlist changes, and the fetch table's worst path moved from the
beat's stream to the head pointers. At 1.0 ns the block is short by
about 50 to 90 ps at global route on the port inputs and the fetch table
together, with no single path to remove.
