Run 33: clean make signoff of release 1.5
=========================================

A ``make signoff`` in a fresh clone of commit 4c3c7da with an empty build
folder and an empty home folder, 8 threads, with the locked files beside
it: release 1.1 from synthesis to GDS, ECO 1 on its final database, the
speed grade, the spare-cell base and the six-column derivative from
synthesis to GDS, ECO 2 on the base's final database, the sign-off command
at all six levels, and the own checks and views of each. It took 159.0
minutes and ended with exit 0::

    SIGNOFF PASS saponite_r2c: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS saponite_r2c_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saponite_r2c_1200b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saponite_r2c_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN saponite_r2c_c6 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    signoff: 69 passed, 6 open, 0 failed

The five released final DEFs came out bit for bit as in runs 28 and 30
(the same checksums), although the shared scripts that they run now take
the derivative's settings, and the derivative's final DEF is run 32's.
The six open own checks are partial-load power at each level
(``partial_power``), and the derivative's sign-off is open only on its
mutant check (23 of 30, ``saponite_r2c_c6:mutants``). The record check
compared each level with its row in runs/signoff.csv and passed at all
six.

=================  ===========  ===========  ===========  ============  ============  ============
Own check          1.1          1.2          1.3          1.4 base      1.4 ECO 2     1.5 c6
=================  ===========  ===========  ===========  ============  ============  ============
scan_flush         passed       passed       passed       passed        passed        passed
four_state         passed       passed       passed       passed        passed        passed
gate_checks        passed, 12   passed, 12   passed, 12   passed, 12    passed, 13    passed, 13
gate_mutants       6 of 6       6 of 6       6 of 6       6 of 6        14 of 14      16 of 16
check_floorplan    passed       passed       passed       passed        passed        passed
check_spares       -            -            -            passed,       passed,       passed,
                                                          22.0 um       22.0 um       17.1 um
saturation         -            -            -            -             passed        passed
power              open         open         open         open          open          open
                   (54.3%)      (54.3%)      (54.3%)      (54.8%)       (54.9%)       (55.8%)
sram_selects       passed       passed       passed       passed        passed        passed
slvt               passed       passed       passed       passed        passed        passed
clock_slew         -            -            passed       passed        passed        passed,
                                                                                      104.3 ps
views              passed       passed       passed       passed        passed        passed
views_check        passed,      passed,      passed,      passed,       passed,       passed,
                   2.61 ps      2.62 ps      1.47 ps      1.92 ps       1.92 ps       1.09 ps
=================  ===========  ===========  ===========  ============  ============  ============

The gate checks and gating mutants ran at every level for the first time,
each on its own sources, ECO 2's and the derivative's with the thirteenth
run on the saturation bench.

===================  ===========  ===========  ===========  ============  ============  ============
Figure               1.1          1.2          1.3          1.4 base      1.4 ECO 2     1.5 c6
===================  ===========  ===========  ===========  ============  ============  ============
Period               889 ps       889 ps       833 ps       833 ps        833 ps        889 ps
Setup at SS          +22.1 ps     +16.2 ps     +15.5 ps     +10.3 ps      +11.8 ps      +14.1 ps
Hold at FF           +6.7 ps      +6.7 ps      +15.8 ps     +15.1 ps      +15.1 ps      +14.9 ps
Synthesized cells    55,733       55,587       55,803       55,927        56,399        46,448
Mutants caught       26 of 30     26 of 30     26 of 30     26 of 30      26 of 30      23 of 30
===================  ===========  ===========  ===========  ============  ============  ============

Every figure repeats runs 30 and 32. Not run here: the CI command, which
ran afterwards in a fresh clone of its own (the README gives its result).
