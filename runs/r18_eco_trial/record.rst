r18: functional ECO trials on the database of r15
=================================================

The first runs of the functional ECO of release 1.2 (``eco/cone.tcl``,
``eco/functional_eco.tcl``, ``eco/final.tcl``), by hand at 4 threads, on
the final database of r15 (release 1.1) and the netlist of the patched
RTL. They decided how the stage takes its parasitics and where it repairs
hold. The release run r19 then repeated the stage on the rebuilt start of
r16.

The cones of ``u_pairing.timer_expired`` and the four bits of
``u_pairing.timer_slot`` in the new netlist hold 275 cells and end at 80
nets: register outputs of the timer, the decision stage, the base search,
the return queue and ``u_regs.cfg_timeout``, the core reset synchronizer,
and the ports ``core_rst_n`` and ``test_mode`` of the reset bypass. Once
the two registers took their D pins from the copies, 166 cells of the start
had no load left and were removed: 164 gates of synthesis and two repair
buffers.

Failures on the way
-------------------

The order of the steps came from three failures, each in the first minutes
of a run.

1. With the global-route estimate started ahead of the patch, as in the
   timing ECO of the flow, ``estimate_parasitics -global_routing`` after
   the patch stopped with ``[ERROR EST-0005] Run global_route before
   estimating parasitics for global routing.`` The nets that the script
   creates with odb have no global route for the estimator.
2. With the estimate set up before the patch, the first repair stopped
   with ``[ERROR EST-0104] inconsistent parasitics state``. The estimator
   still held the nets that odb had changed and deleted. The stage now
   estimates every net from placement after the patch, then reads the
   extraction over it, so only the new nets keep the placement estimate.
3. With every start cell set dont-touch for all of the repair, hold repair
   stopped with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
   'u_regs.cfg_width\[8\]$_SDFF_PN1_/QN'`` (``RSZ-3015 ... no loads
   specified``) on an endpoint of the start with 1.8 ps at FF. The
   resizer cannot buffer ahead of a held load. Slew, load and setup repair
   now run with the start cells held, and hold repair, which only inserts
   buffers, runs after they are freed. The stage stops if any start cell
   changed master or place.

Result
------

::

   functional_eco: 275 cells copied, 166 removed
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   functional_eco: 276 cells added, 0 start cells changed, 413 nets touched
   [INFO DRT-0199]   Number of violations = 469.    (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (fourth pass)

The new cells were legalized with at most 2.2 um of displacement, the
incremental global route had no overflow, and detailed routing ended clean
in 1,345 s at 4 threads (peak 15.4 GB). The router changed the wires of 19
nets that the stage had not touched. One hold buffer went onto the start
path with 1.8 ps at FF, whose margin is now 3.8 ps.

.. list-table:: Flow figures on extracted parasitics (ps)
   :header-rows: 1

   * - Figure
     - r15 final
     - r17 after the ECO
   * - core setup WNS, SS
     - +15.5
     - +15.5
   * - core hold WNS, SS / FF
     - +10.6 / +1.8
     - +10.6 / +3.8
   * - fabric setup / hold WNS, SS
     - +315 / +5.5
     - +314.1 / +5.5
   * - placed cells
     - 58,540
     - 58,650
   * - slew and load misses, SS and FF
     - 0
     - 0

On this layout ``signoff run --only frozen`` with the ``[frozen]`` table
of release 1.2 (start r15) passed: ports, pins, pin order, outline,
placement and clock trees unchanged, the 166 removed cells listed, and
``cells_added`` 276, ``cells_removed`` 166, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 597. A second run of the check that
held every layer tells which ones the ECO changed (nets with a changed
shape or via on the layer): M1 587, M2 597, M3 583, M4 362, M5 94, M6 15,
and none on M7, M8 and M9. The configuration of release 1.2 holds M8 and
M9, the supply grid. ``equiv``, ``structure`` and
``crossings`` passed on it as well, equivalence against the synthesized
netlist of the 1.2 RTL. The scan shift through all 16 chains of the new
netlist passed (11,134 flops, 311 s). The fill of the final
stage placed 562,093 fillers against 562,423 in r15, and the placement
item of the frozen check found no change beyond the 166 listed cells.

The picture shows the placed cells in grey and the cells of the patch in
green, south of the line-buffer row where the pairing control sits.

.. image:: patch.png
