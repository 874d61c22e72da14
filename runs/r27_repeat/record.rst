r27: two builds of the 1.3 flow inputs from empty build folders
===============================================================

Two clean clones, each with an empty build folder, built the same flow
inputs with ``THREADS=6`` side by side: r25 (``/work`` clone ``rel13``)
and this twin. Both started at a857a7a and were stopped at the same
points when the timing ECO stage needed its two fixes (6ca2eb6, the
legalizer's grid before the port balance, and 50c99bb, the route repair
stage). Each then continued with ``make`` in its own folder, which redid
only the stages whose inputs had changed, so each final layout is that of
50c99bb's flow inputs (the RTL, constraints and flow of the main line).

.. list-table:: MD5 of each stage's output
   :header-rows: 1

   * - File
     - r25
     - r27
   * - ``1_synth.v``
     - d8e79a91a4405f921a87d3822288aa14
     - equal
   * - ``3_2_place.odb``
     - 7332068b907310ba62df9855073fb3c3
     - equal
   * - ``4_2_cts_repair.odb``
     - 52e375c98a990a2a48552cd81e638c49
     - equal
   * - ``5_1_global_route.odb``
     - 5997a159625a2e2f06dc1aae5ba556b8
     - differs (4f71c1a6e1e2c4f64c87ef80610c401e)
   * - ``5_2_detail_route.odb``
     - fa14c362afd21d1db32fea1413644b64
     - equal
   * - ``5_3_eco.odb``
     - c53ec71ce962bd76a6de0d1050663383
     - differs (090cf1e9c028cf63f3583639f3d40f98)
   * - ``6_1_final.v`` (final netlist)
     - 262ffe973d27a804d05ad161bf30ebb3
     - equal
   * - ``6_1_final.def``
     - b69921397957c0dd81beaeb451bb1e96
     - equal

Every earlier stage (scan, floorplan, grid, global placement, chains,
tree) was equal too. The final netlist and the final DEF are equal, so
the two builds gave the same layout. Some databases differ in their bytes
where the next stage's output is equal again (global route, and the ECO
stages); the contents that we compared are the netlist and the DEF, not
the database bytes. With ``optimize_mirroring`` gone, the placement
database is now equal as well (it differed between r15 and r16).

This does not show that every build repeats. The difference between r15
and r16 came from the detailed router's incremental pin access during the
global route stage, which split five 12-thread runs three to two (plan,
*Repeatability*); these two 6-thread builds happened to agree.
