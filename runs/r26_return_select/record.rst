r26: return queue selecting on dec_free_ready, stopped at global route
=====================================================================

The third attempt at 1,000 MHz: r25's flow inputs with the return queue's
next head and count made for ``dec_free_ready`` high and for low, the port
selecting at the end, and ``keep`` on the four results and the select
(commit 0f1bdb6). Built to global route with ``THREADS=5``. The locked
bench at 1.0 ns passes all 16 items, coverage 99.85% of lines and 99.32%
of branches, mutants 28 of 30 and 18 of 20, and the four-state run
passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Core WNS (ps)
     - TNS (ps)
     - Failing
   * - placement
     - 50,649
     - met
     - 0
     - 0
   * - clock tree and repair
     - 56,461
     - -39.3
     - -625.3
     - 34

The global route stage stopped in the port register balance::

   port skew: round 0 core_clk latest u_fetch.u_steer.beat_last$_DFF_P_/CLK at 639.1 ps (+49.0 own mean, +49.5 all)
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 133 EST-0104

This was the first run in which a late group of port registers had to
move; r22 to r25 moved none at this stage. The step splits a late group
onto a buffer of its own and reconnects that buffer's input by database
edits, and the parasitics estimator then refuses its state. The step
was tested on r16's layout with four such moves and passed there. It is
not mended in this session.

The RTL change did not keep its structure through synthesis. After the
tree the path from ``dec_free_ready`` to ``u_pairing.u_return.count[1]``
still passes six cells after the input buffer, among them an XNOR of the
count's adder (placement estimate, -34 ps), so ``keep`` on the results
and the select did not stop synthesis from folding the port into the
adder, as it did not in r24. A structure that synthesis keeps (a register
or a module boundary that is not flattened) is the next step for these
port paths.
