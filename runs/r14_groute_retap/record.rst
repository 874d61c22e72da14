r14: leaves re-tapped again at global route (stopped)
=====================================================

An experiment on r13's database from the tree repair on, at 4 threads:
the leaf re-tap of ``flow/clock_leaves.tcl`` was run a second time inside
the global-route stage, after the gate balance, with the global-route
parasitics as the estimate.

On those parasitics the worst core leaf was 99.7 ps off the clock's mean
(r13's tree step had left 45 ps by the placement estimate), and most
leaves were early. The first round kept 16 moves and put 26 back, the
second kept 11 and put 17 back, and the third kept 2 and put 19 back,
with the worst leaf still 92.7 ps off. The stage then stopped with
``[ERROR EST-0104] inconsistent parasitics state`` after 537 s. A second
start, in which a net keeps at least one load, stopped the same way.

Moving a leaf's input pin between nets with ``odb`` inside the
incremental global route is not kept. The early leaves are instead delayed
with ``insert_buffer``, as the gate balance already does at that stage
(``delay_early_leaves`` in ``flow/clock_balance.tcl``). On r13's
global-route database with the placement estimate that added 182 buffers
and brought the core sink spread from 127 ps to 70 ps; the flow's own
result is r15.
