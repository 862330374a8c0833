Run 34: clean make signoff with the power check judged item by item
===================================================================

A ``make signoff`` in a fresh clone with an empty home folder, 8 threads,
with the locked files beside it. A first attempt at commit 72d4652 began
with an empty build folder, built all six layouts from synthesis to GDS
(release 1.1, ECO 1, the speed grade, the base, ECO 2 and the derivative,
about 16 minutes) and gave SIGNOFF FAIL at release 1.1 on the mutant check
alone (25 of 30 caught against 26, mutant 13 undecided). It was stopped
during ECO 1's sign-off, the mutant check's rows were put back into
signoff/pending (commit c629fed), and ``make signoff`` was run again at
c629fed in the same build folder, where every stage found its inputs
unchanged and kept its result. That second call took 196.0 minutes
(CI ran beside it for 24 of them) and ended with exit 0::

    SIGNOFF OPEN saponite_r2c (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN saponite_r2c_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN saponite_r2c_1200 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    SIGNOFF OPEN saponite_r2c_1200b (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    SIGNOFF OPEN saponite_r2c_eco2 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    SIGNOFF OPEN saponite_r2c_c6 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    signoff: 69 passed, 6 open, 0 failed

The mutant check caught 25 of 30 over all modules at each of the five
released levels (survivors 7, 12, 13, 24 and 29) and 22 of 30 at the
derivative (the seven survivors of run 32 and mutant 13). Every other
check of the sign-off command passed at every level. The setup and hold
slack, cell counts, areas and throughput of each level are those of runs
25 to 32 (the command's figures lines), and the final DEFs have these
checksums (md5), the derivative's equal to run 32's::

    a0c4297cffae295f5a27ac2f54b2554e  saponite_r2c
    869898cb6b2d2758aaa2d2f49903a171  saponite_r2c_eco1
    d5563af3f143e725ca548ee5277d1fc6  saponite_r2c_1200
    ada9bc87950d5013ec37c3996201d30d  saponite_r2c_1200b
    a0818a6aec0f945684213ab80359d62f  saponite_r2c_eco2
    4d4b27d6ee2eaeba9a4442837a07008f  saponite_r2c_c6

Mutant 13
---------

Mutant 13 holds a bit at zero in the running OR of ingress's slot
selection, which no output shows while the slot selects are one-hot. The
command's proof of it runs as ``prlimit --cpu=20 yosys-abc ...``; its log
stayed empty at every level of this run, and the verdict was "0 others
proved equivalent". ``signoff run --only mutants`` at release 1.1 with an
output folder of its own gave the same 25 of 30. CI of commit dd0cae2,
beside this run, caught 26 of 30 at the spare-cell base (mutant 13 proved) and 25 at
the other released levels, so the proof ends in time in some runs only,
as in runs 18 to 28. The rows of signoff/pending turn the check's failure
into OPEN; ``make select_proof`` and ``make c6_select_proof`` (commits
dd0cae2 and 3f9b78d, run on this build afterwards) proved the one-hot
selects on release 1.1's and the derivative's sources and caught both of
their cases. Those two own checks are not in this run's count.

Power check
-----------

Each level's power report, before and after the change of commit 72d4652,
read on this run's power data: the old check (commit db82b38) on a copy
of each level's activity and power figures, the new one as the run gave
it. The figures are the same in both; only the verdict lines differ. The
table rows of each level (share of full-load power, limit, simulated
pins)::

    level               workload  total mW  share  limit  simulated
    saponite_r2c        partial     12.449  54.3%    45%    100.00%
                        idle         1.053   4.6%    15%    100.00%
    saponite_r2c_eco1   partial     12.458  54.3%    45%    100.00%
                        idle         1.056   4.6%    15%    100.00%
    saponite_r2c_1200   partial     13.373  54.3%    45%    100.00%
                        idle         1.183   4.8%    15%    100.00%
    saponite_r2c_1200b  partial     13.751  54.8%    45%    100.00%
                        idle         1.618   6.5%    15%    100.00%
    saponite_r2c_eco2   partial     13.758  54.9%    45%    100.00%
                        idle         1.619   6.5%    15%    100.00%
    saponite_r2c_c6     partial     11.800  55.8%    45%    100.00%
                        idle         1.289   6.1%    15%    100.00%

Full load simulated 100.00% of the pins at every level. Before, release
1.1's report ended with one verdict line and exit status 1, which the
sign-off's map of every power target to ``partial_power`` counted as
open::

    power: FAIL partial at 54.3% of full-load power, limit 45%

After, the same data gives an item each, and exit status 0 with
``partial_power`` written to the open items::

    power: ok    workload has activity from the simulation on 100.00% of the pins, floor 95%
    power: OPEN  partial at 54.3% of full-load power, limit 45% (pending: partial_power)
    power: ok    partial has activity from the simulation on 100.00% of the pins, floor 95%
    power: ok    idle at 4.6% of full-load power, limit 15%
    power: ok    idle has activity from the simulation on 100.00% of the pins, floor 95%
    power: ok    workload split adds up to 22.9404 mW against the total of 22.9410 mW
    power: ok    partial split adds up to 12.4493 mW against the total of 12.4494 mW
    power: ok    idle split adds up to 1.0534 mW against the total of 1.0534 mW
    power: OPEN, 1 item(s) open and listed

The other five levels read the same way with their own figures above: one
FAIL line for partial load before, and OPEN for partial load with ok for
idle and every floor after. The IR report passed at every level.

With a trial idle limit of 4%, below release 1.1's 4.6% and given on the
command line only (``make own_checks CHECKS=power IDLE_POWER_LIMIT=4``,
commit 72d4652, on a rebuild of release 1.1 in the working checkout with
the same DEF), the level fails::

    power: FAIL  idle at 4.6% of full-load power, limit 4%
    power: FAIL, 1 item(s) failed and 1 open
    signoff: power failed
    signoff: 0 passed, 0 open, 1 failed

and without it the same call gives ``signoff: power open, listed as
partial_power`` and ``0 passed, 1 open, 0 failed``. The old check with the
same trial limit printed FAIL for both partial load and idle and exited
1, which the old sign-off counted as open.

Own checks
----------

Every own check passed at every level but ``power``, open at each level on
``partial_power`` alone: 69 passed, 6 open, 0 failed, the same counts as
run 33 but now each open check open on its listed item only.

Not run here: the CI command on the last commit, which ran afterwards in
a fresh clone of its own (the README gives its result).
