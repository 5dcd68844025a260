.. ---------------------------------------------------------------------------
.. final_02_signoff.rst : sign-off of the frozen design with the list cleared
.. ---------------------------------------------------------------------------

==================================================
Run final_02: frozen design, sign-off with no rows
==================================================

1. Run
======

Run final_01 failed ir and record only on rows of the open list that had
been met before it ended. With the list removed (commit f0fbdab) the
sign-off command ran again, alone, on the same final DEF and GDS in
build/flow, without --record, so that the record check compares the run with
runs/signoff.csv::

   signoff run signoff/dtmb_fec.toml --out build/signoff/final2 -j 8

It took 56 minutes.

2. Result
=========

The design is signed off on the original kit::

   PASS  ir           2 of 2 items passed, 2601 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dtmb_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run final_01: setup slack +103.0 ps at SS, hold
slack +4.1 ps at FF, IR drop 1.49 % on VDD and 1.37 % on VSS, 0 router
violations, 0 DRC markers beyond the stock rules, 100 % of counted lines and
branches, 27 of 30 and 18 of 20 mutants, 24 of 24 gate-level runs, 112.8 mW
on the workload at TT and 33,942 cycles per codeword. The own checks of run
final_01 were made on this same database and passed.

3. Not checked
==============

As for run final_01: the DRC deck ran on the command's sample of 115 of 575
windows, ASAP7 has no antenna rules, and timing, power and IR drop through
the SRAM macros rest on typical-only views and are estimates.
