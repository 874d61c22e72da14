r23: copies of the beat's stream for the fetch table
====================================================

r22's flow inputs with one RTL change: the steering stage loads two
one-hot copies of the beat's stream (``entry_select``, ``stream_select``)
for the outstanding-burst table, and the table selects its head entry by
AND-OR on them (commit 3263085). Built to global route with ``THREADS=6``
beside r22.

Before the change ``u_fetch.u_steer.head_stream`` (the 2-bit ``beat_id``)
had 92 and 68 loads behind seven and three buffers in the synthesized
netlist; after it ``beat_id`` keeps 51 and 63 (the steering side), and
each select bit has 5 or 7 loads. Both copies stay separate flops in the
netlist (``keep`` on their registers; without it synthesis merged them).
In a run of ``signoff/dls_top.toml`` (bench at 1.25 ns) the locked bench,
coverage and mutants pass as before (all
12 runs, 99.85% of lines, 99.13% of branches, 28 of 30 and 19 of 20
mutants).

.. list-table::
   :header-rows: 1

   * - Stage
     - r22 WNS / failing
     - r23 WNS / failing
   * - placement
     - +1.2 ps / 0
     - -17.7 ps / 3 (``dec_free_ready``)
   * - clock tree and repair
     - -76.0 ps / 23
     - -66.7 ps / 35
   * - global route and repair
     - -71.0 ps / 55
     - -98.6 ps / 43

The fetch table's own class at global route went from 19 failing
endpoints and -11.3 ps (``head_stream`` to ``head[2]``) to one endpoint at
-4.0 ps on another path (``grant_valid`` to ``spare[1]``); no path from
``head_stream`` fails any more. The design's worst slack moved the other
way because the port paths, which this change does not touch, came out
worse in this placement: ``dec_free_ready`` -110.7 ps, ``dec_el_valid``
-79.9 ps, ``axi_rvalid`` -80.6 ps into the beat clock gate. Between two
placements of nearly the same netlist these port paths moved by 20 to
45 ps, so they need a change of their own (r24).
