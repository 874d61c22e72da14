r17: the timeout window on the RTL of releases 1.1 and 1.2
==========================================================

The bench patch of release 1.2 (``eco/timeout_window_bench.patch``) adds
phase "timeout window" at the end of ``test=partner``. It drives the
example of the interface document's *Partner match* section (model check
P-2): reorder depth 0, fetch idle, base ``poc`` 0 with its last beat in
cycle 0, and the partner's last beat in cycle ``TIMEOUT`` + 1 (paired)
or ``TIMEOUT`` + 2 (base out with zero residuals, partner returned with
the drop flag, ``ZEROS`` and ``DROPS`` at 1), for ``TIMEOUT`` 0, 1 and
2. The patch also takes back the one-cycle allowance that the partner
phase and the reference model had kept for the 1.1 RTL.

On the RTL of release 1.1
-------------------------

The patched bench and model with ``rtl/`` as it is, by
``signoff run --only design,bench`` on a configuration with the two runs
``+test=timeout_window +seed=3`` and ``+test=partner +seed=3``:

::

   ERROR cycle 1298: B#2(slot 8 seq 12 poc 0) paired with E#3(slot 6 seq 12 poc 0) completed in cycle 1215, at most three cycles before the timeout from cycle 1214 expired
   ERROR timeout window, TIMEOUT 0, partner in cycle 2: B#2(slot 8 seq 12 poc 0) went out paired with E#3(slot 6 seq 12 poc 0), expected zero residuals at the timeout
   ERROR timeout window, TIMEOUT 0, partner in cycle 2: E#3(slot 6 seq 12 poc 0) was not returned with the drop flag
   ERROR timeout window, TIMEOUT 0, partner in cycle 2: ZEROS reads 0 and DROPS 0, expected 1 and 1
     timeout window                     FAIL, 5 of 6 cases as specified
   BENCH FAIL 4 errors

``test=partner`` failed with 18 errors, 14 from the partner phase at
``TIMEOUT`` = 0 (partner two cycles after its base picture, now counted as
too late) and 4 from the same timeout window. Every case at ``TIMEOUT`` 1
and 2 passed on the 1.1 RTL.

On the RTL of release 1.2
-------------------------

With ``eco/timeout_zero_rtl.patch`` as well,
``signoff run signoff/dls_top_eco.toml --only lock,design,bench,coverage,mutants -j 4``:

::

   PASS  bench        16 of 16 items passed, 725 s
   PASS  coverage     3 of 3 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 1270 s
     timeout window                     pass, 6 of 6 cases as specified

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (1.1)
     - r17 (1.2 RTL)
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - beats per kilocycle
     - 1000
     - 1000
   * - coverage, lines / branches
     - 99.85% / 99.12%
     - 99.85% (1,317 of 1,319) / 99.13% (567 of 572)
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The draw is the same in both, and so are its three survivors: 4 (reset
value of ``u_ingest.last_seq_valid``, reason 1 of the test plan), 25
(sequence compare of ``u_pairing.last_seq_waiting``, reason 4) and 108 of
the control draw (``dec_found_q`` stuck at 0 in ``u_pairing.timer_stop``,
reason 2). Survivors 25 and 108 were also planted by hand in a copy of the
1.2 RTL, and all 12 runs passed with either. The four-state run passed on
the 1.2 RTL.
