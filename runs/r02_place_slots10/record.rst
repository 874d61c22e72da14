r02: placement at SLOTS = 10
============================

``make ci-flow`` from a clean build folder, 6 OpenROAD threads, on the RTL
with ``SLOTS`` = 10 (working tree between commits f5fc74b and d53ac89; the
residual line-buffer change of fab51d8 came later and adds about 1,700
cells). Run time 10 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 103 s
     - 58,582 cells, 7,450 um2 of standard cells
   * - scan flop swap
     - 8 s
     - 10,835 flops to SDFH, the four reset-synchronizer flops kept plain
   * - floorplan
     - 7 s
     - die 231.2 x 185.0 um, 51.9% utilization of the scan netlist
   * - power grid
     - 83 s
     - check_power_grid clean on VDD and VSS
   * - global placement
     - 141 s
     - timing-driven
   * - detailed placement
     - 175 s
     - 61,443 placed cells, 54.2% utilization

Placed timing at SS with 5% OCV and the setup uncertainty, ideal clocks
(``summary.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - TNS
     - Worst path
   * - ``core_clk``
     - +1.0 ps
     - 0
     - ``u_fetch.u_steer.shift_fine[0]`` to ``lb_wr_data[151]``
   * - ``fab_clk``
     - +331 ps
     - 0
     - ``ahb_haddr`` to ``u_regs.ahb_hrdata[3]``

The worst core path is the fine byte rotator's select, which fans out to
every bit of the 256-bit beat; repair buffered it as a chain of 22 buffers
(about 850 ps). It meets, but leaves nothing for the clock tree. The next
worst is the enhancement search at +3.2 ps.

``check-floorplan`` passed every item and ``check-vt`` found no SLVT cell and
92.4% RVT. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL
with lock, placement, sdc, constrained and exceptions passing.

The placed count is 61,443 against the plan's 50,000, at the lowest accepted
``SLOTS``. Hold, the clock tree and routing were not run.

.. image:: layout.png

.. image:: density.png
