r09: timing ECO on the routed r08 database
==========================================

The ECO stage of commit e6c1087 (``flow/eco.tcl``, 8 threads) read the
detailed route of r08, extracted it, and on those parasitics balanced the
clock gates (3 buffers), repaired slew, setup with a 10 ps margin and hold
with a 6 ps margin, legalized only the new and resized cells, and then
routed the whole block again, globally and in detail (2,344 s, 16.7 GB).

An earlier form of the stage removed only the wires of the changed nets
and kept the rest. The detailed router then read the kept wires back as
new routes: its first pass ended with 2.8 million violations, and it
crashed (``checkConnectivity break`` on many nets, then signal 11). That
is why the stage rerouted everything.

.. code-block:: text

   repair_timing -setup:  final | ... |   10.164 | ... | u_pairing.u_base_search.first_key_q[11]/D
   repair_timing -hold:   final | ... | 46 buffers |    6.089 | u_regs.timeout_cycles[20]/D
   detailed route: 0 violations

.. list-table:: Extracted, before and after
   :header-rows: 1

   * - 
     - r08 (before)
     - r09 (after)
   * - ``core_clk`` setup WNS, SS
     - -33.4 ps
     - -41.2 ps
   * - ``core_clk`` hold WNS, SS / FF
     - +5.7 / -6.4 ps
     - +5.4 / -4.5 ps
   * - ``fab_clk`` hold WNS, SS / FF
     - +0.3 / +7.8 ps
     - -0.0 / +7.0 ps
   * - placed cells
     - 70,839
     - 70,903

Repair on the extracted parasitics met setup with 10 ps to spare, but the
new route moved every wire, and the worst setup path came out 8 ps worse
than before the ECO. A full reroute therefore undoes what the ECO repairs;
an ECO that holds its gains needs a router that keeps the untouched wires,
which this one did not do. The stage was taken out of the flow again, so
``make`` rebuilds the r08 database. No sign-off run was made on r09, and
its final stage was stopped.
