r01: first synthesis and placement at SLOTS = 16
================================================

The first ORFS synthesis of the whole RTL at the planned ``SLOTS`` = 16 gave
80,027 cells (``synth_stat.txt`` here, from ``make synth``). Synthesized alone
with the same libraries, the pairing control was about 41,000 cells, and each
of its two searches about 18,400: 120 comparators of a 4-bit modulo sequence
order and a 32-bit order count, with the one-hot selection behind them. The
plan had counted about 100 cells a comparator and 46,000 cells for the whole
block.

The same netlist was placed through our own stages: 85,254 placed cells at
54.9% utilization, core WNS -155 ps at SS. The worst path was the reset
synchronizer's output reaching the AND gates of the ready outputs at the end
of a reset tree of about 9,000 loads.

Decision: ``SLOTS`` = 10, the lowest accepted value, since even there the
placed count is above 50,000 (r02). The slot RAMs and the metadata store keep
16 entries. The reset gates of the port outputs got their own copy of the
reset inverter in the placement stage.
