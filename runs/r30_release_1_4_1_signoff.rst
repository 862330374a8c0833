Run 30: clean make signoff of release 1.4.1
===========================================

A ``make signoff`` in a fresh clone of commit 3963515 with an empty build
folder and an empty home folder, 8 threads, with the locked files beside
it: release 1.1 from synthesis to GDS, ECO 1 on its final database, the
speed grade and the spare-cell base from synthesis to GDS, ECO 2 on the
base's final database, the sign-off command at all five levels, and the own
checks and views of each. It took 112.9 minutes and ended with exit 0. All
five final DEFs came out bit for bit as in run 28 (the same checksums).

The sign-off command passed every level, its lock and record checks
included::

    SIGNOFF PASS saponite_r2c: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS saponite_r2c_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saponite_r2c_1200b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco2: 31 passed; not applicable: antenna, levels, faults
    signoff: 48 passed, 5 open, 0 failed

signoff/pending held only ``partial_power``. The mutant check caught 26 of
30 at every level (survivors 7, 12, 24 and 29) with no pending row, and the
record check compared each level with its row in runs/signoff.csv (16 of
16 items at each).

=================  ===========  ===========  ===========  ============  ============
Own check          1.1          1.2          1.3          1.4 base      1.4 ECO 2
=================  ===========  ===========  ===========  ============  ============
scan_flush         passed       passed       passed       passed        passed
four_state         passed       passed       passed       passed        passed
gate_checks        passed       not run      not run      not run       not run
gate_mutants       passed       not run      not run      not run       not run
check_floorplan    passed       passed       passed       passed        passed
check_spares       -            -            -            passed,       passed,
                                                          22.0 um       22.0 um
saturation         -            -            -            -             passed, RTL
                                                                        and netlist
power              open         open         open         open          open
                   (partial)    (partial)    (partial)    (partial)     (partial)
sram_selects       passed       passed       passed       passed        passed
slvt               passed       passed       passed       passed        passed
clock_slew         -            -            passed       passed        passed
views              passed       passed       passed       passed        passed
views_check        passed,      passed,      passed,      passed,       passed,
                   2.61 ps      2.62 ps      1.47 ps      1.92 ps       1.92 ps
=================  ===========  ===========  ===========  ============  ============

The views check gives the largest difference between a model and the
routed block over all ports at SS. The corrections that the views script
added and every readback figure are those of run 29: on the base and ECO 2,
``m_axi_wready``'s setup tables gained 8.16 and 8.08 ps at SS, and
``s_axis_tvalid``'s hold table for a rising port 2.19 ps.

===================  ============  ============  ============  ============  ============
Figure               1.1           1.2           1.3           1.4 base      1.4 ECO 2
===================  ============  ============  ============  ============  ============
Period               889 ps        889 ps        833 ps        833 ps        833 ps
Setup at SS          +22.1 ps      +16.2 ps      +15.5 ps      +10.3 ps      +11.8 ps
Hold at FF           +6.7 ps       +6.7 ps       +15.8 ps      +15.1 ps      +15.1 ps
Synthesized cells    55,733        55,587        55,803        55,927        56,399
===================  ============  ============  ============  ============  ============

Every figure repeats runs 25 to 28.

CI (``.ci/run``, the test command) passed all 6 steps in a fresh clone of
the same commit with an empty home folder in 13.0 minutes at 8 threads,
after the sign-off had ended. Its function checks ran the five levels side
by side in 481 s, with the mutant check passing at each and no pending row.
