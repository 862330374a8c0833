Run 7: throughput figure above 1000
===================================

The full-load run printed ``FIGURE throughput_permille 1014`` on the RTL
of commit feaa028, so it took fewer cycles than the ideal count that the
specification gives as a bound. The count charged the front end one cycle
for every record with bytes in a beat. The record-start loop instead takes
a second step in a beat only for a header that starts after byte 0 and
ends inside the beat. A header cut by the end of its beat is read in the
next beat's first step, together with that beat's bytes. At ``FIELDS`` 8
the 18-byte header adds a cycle only when it starts at byte 1 to 14, so
the old count overstated ingress by 341 cycles in this run.

A per-beat trace of the run (seed 1, a temporary print in a scratch copy
of the testbench) confirmed this. The stream stalls exactly two beats
after each beat with an extra step, because of the skid entry. This holds
for every beat but one, which shows a 4-cycle almost-full stall. Over the
run, the corrected count gives 238 extra cycles against 242 stalled.

The count is now one cycle per beat plus one for each header that starts
after byte 0 and ends in the beat, in the specification (Throughput) and
in the reference model. Both the ingress count and the write beats are
lower bounds of the measured window, so the figure cannot exceed 1000,
and the workload run now fails if it does. At full load, ingress and
egress are balanced at 9.44 cycles a record.

=======  ==============  ===========  =====  ========  ======
Count    Ingress cycles  Write beats  Ideal  Measured  Figure
=======  ==============  ===========  =====  ========  ======
Before   5,911           5,597        5,911  5,829     1014
After    5,570           5,597        5,597  5,829     960
=======  ==============  ===========  =====  ========  ======

The limit of 950 is met with 10 permille to spare, and egress now sets
the ideal, so every write beat that egress loses costs throughput
directly. The sign-off command's bench check gave 16 of 16 with
``bench_throughput_permille=960``. Not rerun with the new count:
coverage, mutants, and the gate-level and power runs.
