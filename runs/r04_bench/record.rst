r04: mutants and coverage of the testbench
==========================================

``signoff run signoff/dls_top.toml --only mutants -j 4`` and ``--only
coverage`` on the RTL of commit 69e7a90 with the testbench of commit
c86cbfe.

The first mutant run (on the testbench of eabbe4c) caught 26 of 30 mutants
over all modules and 17 of 20 in control logic, which passes the bars, and
left seven survivors. Four directed cases were added to existing runs:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Case added
   * - return queue ``count[4]`` stuck at 0
     - ``test=gop`` "full return queue": every slot of both layers posted
       with ``dec_free_ready`` low for 5,000 cycles
   * - ``peek_fits[1]`` stuck at 0 in the ingest
     - ``test=sequences``: descriptors of the two held sequences must still
       be accepted while a third waits
   * - ``seq_closed`` set instead of cleared
     - ``test=sequences`` "slow arrivals, number reused": sequences 13, 18
       and 34, the last two equal modulo 16
   * - (metadata framing, for coverage)
     - ``test=errors`` "packet two beats late"

After them the draws catch 29 of 30 and 17 of 20. Four survivors remain.
For each we argued, without a simulation or proof, that no input shows a
difference at the ports:

- ``last_seq_valid`` reset value inverted (ingest): it matters only before
  the first header after a core reset, when the tables are empty and the
  restart beat must come first.
- ``link_empty_only`` stuck at 0 (ingest): it delays a descriptor by one
  cycle only when a chroma word meets a fetch read of the slot RAM, and the
  specification states no descriptor latency to check it against.
- ``timer_stop`` losing its match term (pairing): a release stops the timer
  anyway before the timed picture can be first again.
- ``timer_slot`` loaded every cycle (pairing): the decision slot changes only
  in a fresh decision cycle, which restarts the timer as the design does.

Coverage: 99.85% of lines (1,294 of 1,296) and 98.94% of branches (560 of
566). Not reached: the timeout timer saturating at 2^24 cycles, the
aligner's line-wait counter saturating at 7, a non-restart beat arriving
while the ingest or the metadata store waits for the restart beat, one arm
of the residual-done test in the pairing, and the ``test_mode`` arm of the
reset synchronizer.
