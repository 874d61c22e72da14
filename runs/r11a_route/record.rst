r11a: the new RTL through detailed routing
==========================================

The RTL of a5bbae0 (the r10 timing changes and the end-of-programme drop)
with the flow of 5ec2314: setup repaired to 30 ps after the tree and to
15 ps at global route, the old 12 and 4 scan chains, no leaf splitting and
the kit's M6 and M7 estimate. 8 OpenROAD threads, run to judge the
margins and the routability of the smaller netlist before the release run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Placed cells
     - ``core_clk`` setup WNS, SS (ps)
     - Hold WNS SS / FF (ps)
   * - placement (ideal clocks)
     - 166 s
     - 50,768
     - +7.1
     -
   * - tree and repair
     - 443 s + 157 s
     - 55,985
     - +31.9
     - +8.3 / +4.8
   * - global route and repair
     - 1,196 s
     - 57,633
     - +10.7
     - +17.4 / +8.8
   * - detailed route
     - 1,809 s, 12.4 GB
     - 57,633
     - not timed
     - not timed

The tree stage reached its 30 ps goal with 4,035 hold buffers (r08:
6,012 at the end). Global route had no overflow, and its repair stopped
at +10.7 ps, short of the 15 ps it aimed at, with 5,317 hold buffers.
Detailed routing ended with 0 violations and 0 antenna violations in
30 minutes, against 27 minutes for r08's 70,839 cells. The database was
not extracted, since the release run (r11) followed with the same RTL.
The overflow after the global-route repair printed here was not a
measurement: that route printed no congestion table, which the flow read
as 0 until commit 2b74809.
