Run 25: clean make signoff of release 1.3
=========================================

A ``make signoff`` in a fresh clone of commit cd32e7a with an empty build
folder and an empty home folder, 8 threads: release 1.1 from synthesis to
GDS, ECO 1 on its final database, the speed grade from synthesis to GDS,
the sign-off command at all three levels, and the own checks and views of
each. It took 71.9 minutes, with CI running beside it for 12. All three
final DEFs came out bit for bit as in the working checkout (release 1.1's
and release 1.2's as in run 19, the speed grade's as in run 24).

The sign-off command passed every level::

    SIGNOFF PASS saponite_r2c: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS saponite_r2c_1200: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: 27 passed, 3 open, 0 failed

The lock check was not applicable in the clone, which has no locked copy
beside it. The mutant checks caught 26 of 30 at every level and printed
that nothing failed under their pending rows, which stay for the reason
given there.

=================  ======================  ======================  ======================
Own check          saponite_r2c            saponite_r2c_eco1       saponite_r2c_1200
=================  ======================  ======================  ======================
scan_flush         passed                  passed                  passed
four_state         passed                  passed                  passed
gate_checks        passed, 12 runs         not run at this level   not run at this level
gate_mutants       passed, all 6 caught    not run at this level   not run at this level
check_floorplan    passed                  passed                  passed
power              open (partial_power),   open (partial_power),   open (partial_power),
                   54.3%                   54.3%                   54.3%
sram_selects       passed                  passed                  passed
slvt               passed, 2.74%           passed, 2.75%           passed, 6.20%
clock_slew         no limit at this level  no limit at this level  passed, 124.6 ps at SS
views_check        passed, 2.6 ps          passed, 2.6 ps          passed, 1.5 ps
=================  ======================  ======================  ======================

===========================  ==============  ==================  ==================
Figure                       saponite_r2c    saponite_r2c_eco1   saponite_r2c_1200
===========================  ==============  ==================  ==================
Period                       889 ps          889 ps              833 ps
Setup at SS                  +22.1 ps        +16.2 ps            +15.5 ps
Hold at FF                   +6.7 ps         +6.7 ps             +15.8 ps
Synthesized cells            55,733          55,587              55,803
Power at sign-off            79.39 mW        79.39 mW            84.85 mW
===========================  ==============  ==================  ==================

CI (``.ci/run``, the test command) passed all 6 steps in a fresh clone of
the same commit with an empty home folder in 12.2 minutes at 8 threads,
beside this run, with the speed grade's function checks and its early
check on its synthesized netlist among them.
