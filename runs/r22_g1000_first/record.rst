r22: first 1,000 MHz layout, through global route
=================================================

The main line at b7eaef6: the RTL of release 1.2, the 1,000 MHz
constraints (``constraints/func_g1000.sdc``), the re-planned grid with the
slot RAM macro grid, and port registers balanced after global routing.
Built to global route with ``THREADS=6`` in an empty build folder.

Before it, release 1.2's routed layout (r19) was timed at 1.0 ns on its
own extraction in an STA session of ours: WNS -230.1 ps, TNS -94.6 ns,
963 failing endpoints, led by the fetch table (378 endpoints, -230.1 ps,
``head_stream`` into ``head_info_q``) and then the line streams, the
return queue behind ``dec_free_ready``, the ingest skids and the aligner's
skid behind ``pix_ready``. That layout was repaired for 1.25 ns only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Core WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
   * - placement (ideal clocks)
     - 50,625
     - +1.2
     - 0
     - 0
     - not timed
   * - clock tree and repair
     - 55,993
     - -76.0
     - -840.7
     - 23
     - +11.2 / +3.2
   * - global route and repair
     - 57,670
     - -71.0
     - -1,065.7
     - 55
     - +17.9 / +7.8

Global routing left no overflow. The core tree's insertion at SS was
498 ps on average, with 86 ps between its earliest and latest sink after
the tree. After the port balance the core port registers lay from 21.9 ps
before to 31.2 ps after the mean of all core registers (estimate).

Our IR estimate on the global-routed layout at 1,000 MHz power (cells
15.1 mW, macros 68.8 mW) reads 2.24% on VDD and 1.90% on VSS, both at the
``el`` slot RAM.

``signoff run signoff/dls_top_g1000.toml --early`` on the placed database
passed lock, placement, exceptions, constrained and sdc (21 of 21 items,
the scan port budgets of 625 ps among them). The same run of
``dls_top.toml`` passed too.

Paths by class
--------------

At placement every class met timing (``place_classes.txt``). At global
route (``gr_classes.txt``) the failing classes were all port inputs and the
fetch table:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - Worst path
   * - ``dec_free_ready``
     - 20
     - -78.0
     - to ``u_pairing.u_return.count[4]``
   * - ``dec_el_valid``
     - 4
     - -61.2
     - to ``u_ingest.u_el_skid.ready_q``
   * - ``dec_bl_valid``
     - 3
     - -59.0
     - to ``u_ingest.u_bl_skid.ready_q``
   * - ``axi_rvalid``
     - 2
     - -34.1
     - to the clock gate enable of ``u_fetch.u_steer.u_beat_gate``
   * - fetch table
     - 19
     - -11.3
     - ``u_fetch.u_steer.head_stream[0]`` to ``u_fetch.u_table.head[2]``
   * - ``dec_bl_data``
     - 18
     - -10.8
     - to ``u_ingest.u_bl_skid.entry[0][6]``
   * - ``dec_bl_restart``
     - 4
     - -6.5
     - to ``u_ingest.last_seq_q[2]``

``pix_ready`` kept +5.3 ps, the pairing search +15.7 ps, the aligner
+26.8 ps and the SRAM writes +4.6 ps. No SRAM read path and no crossing
came within 100 ps of failing.

Diagnosis
---------

The three port inputs drive logic before their first flop, as the plan
expected. Their budgets leave 335 ps (``dec_*``) and 460 ps (AXI) after
the budget and the setup uncertainty, but synthesis puts the late input
deep into the next-state logic, since it sees no arrival time at the
ports: ``dec_free_ready`` passed eight cells to the return queue's count,
``dec_el_valid`` nine to the skid's ready register. ``axi_rvalid`` feeds
the enable of the steering's clock gate, which is clocked at 303 ps, about
260 ps before the registers' mean, and needs 79 ps of setup, so the
enable is due long before a register's data would be. These paths named
the RTL changes of r23 and r24.
