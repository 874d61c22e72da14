r07: clock gates balanced, and the first sign-off findings on r06
===================================================================

Sign-off on the r06 layout
--------------------------

Before r07 we ran ``signoff run`` with every check but the bench groups
on a copy of the r06 database in which the clashing net had been renamed
(``port_reset_1_n``), so that the netlist-reading checks could run. It
is a preview of what the flow had to change, not a result of the
committed flow. Its lines:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 44 constant outputs not listed
         fail unread_input: 43 unread inputs not listed
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 132 crossings with no [[crossing]] entry
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 397 pins over; worst _093289_/B 0.3738 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.057196 ns, u_fetch.grant[1] to u_fetch.u_table.g_entry[11].u_gate.u_icg/ENA
         fail hold/func/SS: -0.045969 ns, axi_rvalid to u_fetch.u_steer.ready_q; 100 of 23113 endpoints miss
         fail hold/func/FF: -0.028284 ns; 681 of 23113 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.06386 ns (at most 0.0625), 2 of 1320 port registers over
         fail slew/func/TT: 180.57 ps (at most 60), u_fetch.g_set[1].g_word[0].plane_word[36]/CLK; 143 of 10839 pins over
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 243 of 'Max. vertical width of M6 : 640nm'
         fail rule/V7.M7.EN.1: 56 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   PASS  size, placement, macros, grid, routing, lvs, equiv, rtl, gatesim,
         parasitics, corners, power, ir (1.52%), sdc, constrained, exceptions

What each finding led to:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Change
   * - structure, crossings
     - the configuration listed no crossing and no reserved port bit
     - ``[[crossing]]`` and ``[[allow]]`` entries with reasons; both checks
       then passed on the same database (8 of 8, 7 of 7)
   * - setup at a fetch clock gate, hold into the fetch
     - gated registers up to 100 ps early after extraction (see below)
     - clock gates balanced after the tree and at global route
   * - hold from input ports
     - the sign-off takes the port budgets' reference pin on extracted
       parasitics; the flow took it before any parasitics were known
     - the global-route stage and the final stage read the SDC again on
       their parasitics
   * - data slew
     - the estimate passed pins that extraction puts over 320 ps
     - ``repair_design`` at global route with 20% margins
   * - clock-pin slew at TT
     - leaf buffers of the fetch's word gates 40 um from their registers
     - leaf buffers moved to their registers' centre after the tree
   * - M6.W.2, V7.M7.EN.1
     - M5 to M8 via stacks under the whole 1.6 um M8 strap leave 1.54 um
       tall M6 pads
     - at most six rows of cuts per stack (M6 pads 0.44 um)

Clock gate balance
------------------

The r06 database, timed with its own extraction, showed why the worst
paths ran through clock gates: the registers behind the fetch's steering
gates were clocked at 429 to 444 ps against 528 ps for the free
registers, and the gates' clock pins at 274 ps. The tree builder had put
the 88 gates on the root's tree and balanced it against the register tree
by estimate. ``flow/clock_balance.tcl`` now measures every gate's
registers against the free ones after the tree is built and puts BUFx2
delay buffers in front of the gate's clock pin.

On the r05 tree at placement parasitics, the first test added 99 buffers
in 48 s and left every gate between 20.5 ps early and 8.3 ps late. In r07
the tree stage added 69:

.. list-table::
   :header-rows: 1

   * - After the tree, SS
     - r05
     - r07
   * - ``core_clk`` sink spread
     - 107.2 ps
     - 56.5 ps
   * - ``core_clk`` insertion, mean
     - 507.1 ps
     - 523.7 ps
   * - setup WNS after repair
     - -10.3 ps
     - 0.0 ps
   * - hold WNS after repair, SS / FF
     - +5.0 / +4.8 ps
     - +5.5 / +4.7 ps
   * - hold buffers
     - 3,226
     - 4,717

Global route failed
-------------------

The global-route stage first stopped with a floating-point exception in
the legalizer (``dpl::Opendp::pointOffMacro``) when the balance inserted
its first buffer, since no legalizer grid existed yet in that session.
The stage now legalizes once before any insertion. The second try routed
with no overflow, but its hold repair stalled:

.. code-block:: text

   [INFO RSZ-0046] Found 1450 endpoints with hold violations.
          0 | ... | -80.516 | -14551.226 | u_fetch.u_table.g_entry[14].entry_info[3]/SI
        580 | ... | -52.870 |  -4397.637 | u_fetch.g_set[1].g_word[1].plane_word[2]/SI
        780 | ... | -52.870 |  -4397.637 | u_fetch.g_set[1].g_word[1].plane_word[2]/SI

The same path met hold by 9.2 ps at FF on the tree stage's database. The
cause was our second ``read_sdc``: it creates the clocks anew, and they
stay ideal until ``set_propagated_clock`` is given again, which the stage
did not do. We stopped the run there; the stage now propagates the
clocks after the second read. No routed database came out of r07.
