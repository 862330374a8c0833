Run 28: clean make signoff of release 1.4
=========================================

A ``make signoff`` in a fresh clone of commit 1e73422 with an empty build
folder and an empty home folder, 8 threads, with the locked files beside
it: release 1.1 from synthesis to GDS, ECO 1 on its final database, the
speed grade and the spare-cell base from synthesis to GDS, ECO 2 on the
base's final database, the sign-off command at all five levels, and the own
checks and views of each. It took 110.6 minutes. All five levels were built
in the first 11 minutes, and every final DEF came out bit for bit as in the
working checkout: release 1.1's, release 1.2's and the speed grade's as in
run 25, the base's as in run 26 and ECO 2's as in run 27.

The sign-off command passed every level, its lock check included::

    SIGNOFF PASS saponite_r2c: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS saponite_r2c_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saponite_r2c_1200b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco2: 31 passed; not applicable: antenna, levels, faults
    signoff: 46 passed, 7 open, 0 failed

The mutant check caught 26 of 30 at every level. At the three released
levels it printed that nothing fails under their pending rows, which stay
for the reason given there, since other runs caught 25.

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
views_check        passed       passed       passed       open (model)  open (model)
=================  ===========  ===========  ===========  ============  ============

===================  ============  ============  ============  ============  ============
Figure               1.1           1.2           1.3           1.4 base      1.4 ECO 2
===================  ============  ============  ============  ============  ============
Period               889 ps        889 ps        833 ps        833 ps        833 ps
Setup at SS          +22.1 ps      +16.2 ps      +15.5 ps      +10.3 ps      +11.8 ps
Hold at FF           +6.7 ps       +6.7 ps       +15.8 ps      +15.1 ps      +15.1 ps
Synthesized cells    55,733        55,587        55,803        55,927        56,399
Power at sign-off    79.39 mW      79.39 mW      84.85 mW      85.27 mW      85.28 mW
===================  ============  ============  ============  ============  ============

Every figure repeats runs 25, 26 and 27, and the record check compared each
level with its row in runs/signoff.csv (16 of 16 items). The base's and
ECO 2's clock slew read 134.5 ps at SS, the spare check's furthest cell
22.0 um, and ECO 2's frozen check kept all six items with no cell added,
removed, moved or resized and 146 nets rerouted.

CI (``.ci/run``, the test command) passed all 6 steps in a fresh clone of
commit 85212ee with an empty home folder in 14.3 minutes at 8 threads,
while a sign-off run of the base ran beside it, and again in a fresh clone
of commit 5fae711, which differs from the release commit only in
signoff/pending, in 12.7 minutes with nothing beside it. Its function
checks ran the five levels side by side in 458 s, with the mutant check
catching 26 of 30 at each.
