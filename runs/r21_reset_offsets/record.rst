r21: core reset offsets of the bench at 1.0 ns
==============================================

The locked bench draws the offset of a core reset from its clock edge as
up to 1.24 ns (``random_range(1, 124)`` or ``random_range(0, 124)``
hundredths; the three rounds of ``test=resets`` up to 1.00 ns). At a
1.0 ns period an offset above 1.00 ns falls after the next edge, and the
pulse is then low for ``CORE_RESET_CYCLES`` + 1 edges.

``scripts/reset_offsets.sh [PERIOD_NS]`` builds the bench with
``scripts/reset_offsets_monitor.sv`` bound into ``dls_tb`` (Verilator
5.046, ``--binary --timing``, the files of ``design.json``, the cell and
macro models of ``tb/fourstate``) and runs the twelve plusargs entries
with ``+period_ns`` last. The monitor times each fall of ``core_pin``
from the last rising edge of ``core_clk`` and counts the rising edges
strictly inside the low time. A fall on an edge counts as "on edge".

::

   scripts/reset_offsets.sh          # 1.0 ns
   scripts/reset_offsets.sh 1.25     # control

Same draws as sign-off
----------------------

The bench binary that ``signoff run signoff/dls_top.toml --only
design,bench`` built was run with the same plusargs and ``+period_ns=1.0``
and ``1.25``. With the monitor's lines and the probe's ``SIGNOFF`` lines
left out, all 24 logs are the same as the monitored runs, and so are the
``+verbose`` logs of ``core_reset``, ``resets`` and both ``random`` runs
at 1.0 ns. The monitor calls no random function.

Result
------

Pulses are calls of the bench's ``core_reset_pulse``; hooked resets
(5 in ``core_reset``) are not among them. "Drawn" is the
number of those pulses whose offset is random, by the bench's code and the
measured phase; the others fall half a cycle after their edge, or 0.4 ns
after it (one in ``core_reset``). "Longer" is a pulse low for 17 edges.

.. list-table:: 1.0 ns
   :header-rows: 1

   * - Run
     - Pulses
     - Drawn
     - On the edge (1.00)
     - Past the edge
     - Longer
   * - test=workload,seed=1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - test=gop,seed=2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - test=partner,seed=3
     - 7
     - 0
     - 0
     - 0
     - 0
   * - test=latency,seed=4
     - 0
     - 0
     - 0
     - 0
     - 0
   * - test=metadata,seed=5
     - 0
     - 0
     - 0
     - 0
     - 0
   * - test=registers,seed=6
     - 1 (64 cycles)
     - 0
     - 0
     - 0
     - 0
   * - test=core_reset,seed=7
     - 12
     - 1 (0.61)
     - 0
     - 0
     - 0
   * - test=resets,seed=8
     - 68
     - 4 (0.94, 0.45, 0.65, 0.72)
     - 0
     - 0
     - 0
   * - test=sequences,seed=9
     - 0
     - 0
     - 0
     - 0
     - 0
   * - test=errors,seed=10
     - 0
     - 0
     - 0
     - 0
     - 0
   * - test=random,seed=11
     - 1
     - 1 (1.07)
     - 0
     - 1
     - 1
   * - test=random,seed=12
     - 2
     - 2 (0.30, 0.02)
     - 0
     - 0
     - 0
   * - total
     - 91
     - 8
     - 0
     - 1
     - 1

At 1.25 ns the same runs make 93 pulses with 10 drawn offsets (0.54, 0.79,
0.08 and 0.98 in ``resets``; 1.15 in ``core_reset``; 0.10, 1.18, 0.97 and
0.90 in ``random`` seed 11; 1.23 in seed 12). None is on or past the edge,
and every pulse of 16 cycles is low for 16 edges. The draws differ from
those at 1.0 ns because the traffic between resets takes random numbers
too.

The one pulse past the edge falls 70 ps after an edge in ``test=random``
seed 11 (a draw of 1.07 ns) and is low for 17.0 ns and 17 edges.

Meaning
-------

At 1.0 ns one of the eight drawn core reset offsets passes the next edge,
and that reset is held for 17 edges instead of the minimum of 16; no draw
lands on the edge. The run still passes, since the bench counts edges. So
the 1,000 MHz runs test the minimum reset length with seven drawn pulses,
not eight, besides the 0.4 ns pulse and 81 pulses at half a cycle; the
pulse in seed 11 tests a reset of 17 cycles. The count holds for these
seeds only: a draw of exactly 1.00 would fall on the edge, where the order
of the two events in the same time step decides the length.
