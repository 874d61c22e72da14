r29: r25's layout with the hold top-up of the route repair stage
================================================================

A copy of r25's build folder with the flow inputs of 92e243e, ``make
final THREADS=4``, which redid the route repair stage and the final
stage only, then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The
RTL, the placement, the tree and the timing ECO are r25's.

The route repair stage read the timing ECO's own extraction and found
seven endpoints under 2 ps of hold at FF, four of them the scan input
paths that failed r25's sign-off. Each got one BUFx2 at its pin.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold FF before (extraction)
     - After, by estimate
     - Setup SS after, by estimate
   * - ``u_aligner.u_lane_bc.samples[11]`` SI
     - -7.2 ps
     - +12.3 ps
     - +10.3 ps
   * - ``u_ingest.u_bl_skid.entry[0][44]`` SI
     - -2.1 ps
     - +18.3 ps
     - +5.5 ps
   * - ``u_fetch.pic_height[2]`` SI
     - -1.3 ps
     - +14.9 ps
     - +11.2 ps
   * - ``u_aligner.u_lane_bc.samples[19]`` SI
     - -0.6 ps
     - +16.1 ps
     - +729.7 ps
   * - three D pins
     - +1.2 to +1.4 ps
     - +13.3 to +14.3 ps
     - over 140 ps

The stage then routed the seven new nets and r25's 49 marker nets with 0
router violations. This first version rerouted only the new nets; the old
nets, which now end at the buffers, kept their wires and were left to the
router, which is mended in 0f8372d. On the final stage's extraction hold
is +2.6 ps at FF and +6.3 ps at SS, and setup -66.8 ps at SS (26
endpoints), as in r25.

Sign-off
--------

Both grades' runs passed every hold item at FF in both modes. ``slack``
failed at both grades all the same, on the pending rows for the hold
misses of r25, which no longer fail (``nothing fails under the pending
row``); at 1,000 MHz it also failed setup at -66.6 ps (26 endpoints),
which is the open row. The other 26 checks passed at each grade; ``lock``
was not judged, since no lock stood beside that clone. Our scan shift
(16 chains, 11,142 flops), four-state, ``check_vt`` (97.7% RVT) and
``check_floorplan`` runs passed. The pending rows for hold were removed
for r28 (5da9c81).
