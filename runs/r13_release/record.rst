r13: release attempt with clock leaves re-tapped at the tree
============================================================

A clean clone of commit 0dc3b41, built and signed off with
``make signoff THREADS=12`` into an empty build folder. Against r12 it
changes two things. Leaves whose registers were more than 35 ps off the
core clock's mean by the placement estimate were moved onto other nets of
the tree (``flow/clock_leaves.tcl``), and every output port buffer was
moved beside its pin after global placement.

Cause
-----

r12 missed the core port skew limit by 17 ps. Its worst port register,
``u_linebuf.u_rc_queue.commit``, and the fetch's write valid and beat
registers sat on four leaves at the far end of one BUFx24 of the register
tree. That buffer drove ten leaves from 9 um to 110 um away, and the far
leaves saw 240 ps of input slew and 80 ps of wire (extracted, SS):

::

   clkbuf_4_7__f_core_clk_regs/Y (BUFx24)    10 loads  56.8 fF   465.9
   clkbuf_leaf_46_core_clk_regs/A            slew 242.6 ps  +80.2  546.1
   clkbuf_leaf_46_core_clk_regs/Y (BUFx12f)                  +67.7  613.8

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - core sink spread after the tree, SS estimate
     - 135.7 ps
     - 104.2 ps
   * - latest core port register, sign-off SS
     - +79.2 ps (``u_rc_queue.commit``)
     - +36 ps (OpenSTA on the sign-off SPEF)
   * - earliest core port register, sign-off SS
     - within the limit
     - -74.6 ps (``u_ingest.bl_desc_poc[24]``), 8 of 1,330 over
   * - setup WNS, SS (sign-off)
     - +17.1 ps
     - +16.2 ps
   * - hold WNS, FF (sign-off)
     - +5.3 ps
     - +1.8 ps
   * - clock-pin slew, TT (sign-off)
     - 37.1 ps
     - 40.2 ps
   * - placed cells
     - 58,480
     - 58,511

The tree step kept 43 leaf moves in four rounds; the worst leaf came from
69 ps to 45 ps off by the estimate. The late side was fixed, but
sign-off found the early side over: ``SIGNOFF FAIL``, 28 checks passed,
``clocks`` failed on ``port_skew/func/SS/core_clk`` (74.6 ps against
62.5). Every other check passed, and so did the scan shift (16 chains,
245 s), the four-state run, ``check_vt`` (RVT 95.5%, SLVT 0) and
``check_floorplan``.

The estimate is the weak point. At the tree the free registers' mean was
484 ps by the placement estimate. At global route the same tree read
556 ps, the gates were 50 to 68 ps early again (140 balance buffers), and
leaves that the tree step had put within 45 ps were up to 99 ps off
(r14). Balancing leaves therefore has to be checked on routed parasitics.

Stage times at 12 threads: synthesis 64 s, placement 86 s + 100 s, tree
416 s + 103 s, global route 1,133 s, detailed route 730 s (13.1 GB, 0
violations), ECO 660 s (16.4 GB, 53 cells, 108 nets), final 224 s.
Global route left 0 overflow, with ``core_clk`` hold at SS -9.3 ps on 5
endpoints, the worst a scan input that repair did not mend. Extracted
before the ECO, one endpoint read -29.7 ps, and the ECO brought hold at SS
to +11.3 ps.
