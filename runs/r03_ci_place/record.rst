r03: CI run on commit 4d39dca
=============================

``.ci/run`` on a clean clone of commit 4d39dca, with an empty home folder
and ``THREADS=4`` (the committed default is 6, so a CI run at 6 threads
may differ in the last picoseconds). It passed in about 25 minutes while
other jobs shared the machine: design, bench (12 runs) and mutants through
``signoff``, the four-state run, and the flow through detailed placement
with its checks and ``signoff run --early``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench
     - 12 of 12 runs pass, 1000 beats per 1000 cycles in the workload
   * - mutants
     - both draws passed the bars; 7 survivors listed below
   * - four-state run
     - 0 unknown control outputs, 64 of 64 beats
   * - synthesis
     - 59,742 cells
   * - placement
     - 62,672 cells, 54.3% utilization, die 231.9 x 185.5 um
   * - ``core_clk`` at SS
     - WNS -5.6 ps, TNS -10.4 ps, 5 endpoints
   * - ``fab_clk`` at SS
     - WNS +301 ps
   * - ``check-vt``
     - SLVT 0, RVT 90.7%
   * - ``check-floorplan``
     - every item passed
   * - ``signoff run --early``
     - lock not applicable, placement, sdc, constrained, exceptions pass

The worst core path (``worst_path.txt``) runs from the base-luma write
queue's registered ready to the enables of its 256-bit entry registers.
Repair chained buffers on this enable. At -5.6 ps it is well within the
5% (-62 ps) that the placement stage allows, but it will matter after the
clock tree: gating each queue entry's registers with a clock gate would
move this fan-out onto the clock tree.

``.ci/run`` on a clean clone of commit 019d3b9 at the default 6 threads,
with coverage added to the sign-off step, passed again in 21.5 minutes:
bench 12 of 12, coverage and both mutant draws passed, and the placement
gave the same 62,672 cells and -5.6 ps.

Mutant survivors of the first run (r04 answers three of them): the reset value of
``last_seq_valid`` in the ingest, the return queue holding 16 or more
entries, ``seq_closed`` set instead of cleared, ``peek_fits[1]`` and
``!port_discard_next`` in the ingest's header path, ``dec_found_q`` in the
pairing's timer stop, and ``timer_start`` as the condition of the timer's
slot.

.. image:: layout.png

.. image:: congestion.png
