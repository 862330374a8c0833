Runs
====

Each row is one run of the flow from a commit. Slack is at SS in mode
``func`` (ps). Area is the core area with the utilization of cells and
macros in brackets. A record of each run follows the table.

===  =======  ==================  =========  =======  =========  =========  ===  ==========================
Run  Commit   Stage reached       WNS        TNS      Hold       Overflow   DRC  Area (um2)
===  =======  ==================  =========  =======  =========  =========  ===  ==========================
1    861c424  synthesis           -202 (a)   -64,636                             24,046 of cells and macros
2    861c424  detailed placement  +5.8       0        -10.8 (b)  0.099 (c)       46,312 (56.4%)
3    e3ed7ef  GDS, sign-off       +22.4 (d)  0        +10.2 (d)  608 (e)    0    46,312 (57%)
4    a8ad48c  GDS, trial (f)      +21.5      0        +12.8                      46,312 (59%)
8    cfeaeb4  GDS, sign-off       +20.3 (d)  0        +11.5 (d)  18, 7 (g)  0    45,854 (58%)
9    918fa14  GDS, sign-off       +29.1 (d)  0        +12.0 (d)  4, 2 (g)   0    45,854 (57%)
10   e3a08e3  GDS, sign-off (h)   +11.5      0        +12.9      4, 1 (g)        45,854
11   4340693  GDS, sign-off (h)   +13.9      0        +13.2      2, 1 (g)   0    45,854
12   0c8cbcd  GDS, sign-off       +25.4 (d)  0        -68.8 (i)  4, 2 (g)   0    45,854
13   e788362  GDS, sign-off       +23.1 (d)  0        +12.3 (d)  4, 2 (g)   0    45,854 (57%)
14   31b451c  GDS, sign-off (j)   +23.1 (d)  0        +12.3 (d)  4, 2 (g)   0    45,854 (57%)
15   9c07c7c  GDS (k)             +14.5      0        +12.3      4, 0 (l)        45,854
16   c840810  GDS, sign-off       +22.1 (d)  0        +6.7 (d)   1, 0 (l)   0    45,854 (57%)
17   f7947d3  GDS, sign-off (m)   +22.1 (d)  0        +6.7 (d)   1, 0 (l)   0    45,854 (57%)
18   579cf61  ECO, sign-off (n)   +16.2 (d)  0        +6.7 (d)              0    45,854 (57%)
19   f5d408f  GDS, sign-off (o)   +16.2 (d)  0        +6.7 (d)   1, 0 (l)   0    45,854 (57%)
20   a91d365  GDS, sign-off (p)   +16.2 (d)  0        +6.7 (d)              0    45,854 (57%)
21   (w)      clock tree (q)      +3.1       0        (r)                        45,854
22   (w)      GDS, timing (s)     +28.8 (d)  0        +12.3 (d)                  45,854
23   (w)      routed ECO (u)      +13.3      0        +16.5                      45,854
24   7125651  GDS, sign-off (v)   +15.5 (d)  0        +15.8 (d)  6 (t)      0    45,854 (58%)
25   cd32e7a  GDS, sign-off (x)   +15.5 (d)  0        +15.8 (d)  6 (t)      0    45,854 (58%)
26   (y)      GDS, sign-off (z)   +10.3 (d)  0        +15.1 (d)  13 (t)     0    45,854 (58%)
27   (y)      ECO, sign-off (aa)  +11.8 (d)  0        +15.1 (d)             0    45,854 (58%)
28   1e73422  GDS, sign-off (ab)  +11.8 (d)  0        +15.1 (d)  13 (t)     0    45,854 (58%)
30   3963515  GDS, sign-off (ac)  +11.8 (d)  0        +15.1 (d)  13 (t)     0    45,854 (58%)
31   (ad)     global route (ae)   +11.2      0        +14.0      6 (t)           35,406 (59%)
32   88e5748  GDS, sign-off (af)  +14.1 (d)  0        +14.9 (d)  6 (t)      0    35,406 (60%)
33   4c3c7da  GDS, sign-off (ag)  +14.1 (d)  0        +14.9 (d)  6 (t)      0    35,406 (60%)
34   c629fed  GDS, sign-off (ah)  +14.1 (d)  0        +14.9 (d)  6 (t)      0    35,406 (60%)
===  =======  ==================  =========  =======  =========  =========  ===  ==========================

(a) Ideal clocks and no wire load; placement repair closes it.
(b) Before the clock tree and hold repair.
(c) Density overflow at the end of global placement; not routed.
(d) The sign-off command's figures, extracted, at SS for setup and FF for hold.
(e) Global-route cell edges over the router's 25% reserve, none over the
    real track count.
(f) Inferred clock gates in a separate checkout, stage reports only, not
    adopted.
(g) Edges over the router's reserve after the first global route, and
    after repair at that stage.
(h) Stopped once the sign-off failures that the next run fixes were known;
    the slack is the ECO stage's after its repairs.
(i) Hold in scan_shift at SS, on the paths from the scan inputs through
    their AND gates; functional hold at FF was met.
(j) Clean make signoff of release 1.0 in a fresh clone.
(k) Clean builds to GDS of e34a57a and 9c07c7c, to find the lost ECO
    edits; the slack is the ECO stage's.
(l) Edges over the router's reserve after the first global route, and at
    the end of the global route stage. In runs 13 and 14 the second
    figure of (g) was that of the routed stage's incremental route after
    its hold repair; the global route stage itself had ended with none
    (run 16's record).
(m) Clean make signoff of release 1.1 in a fresh clone; SIGNOFF PASS.
(n) ECO 1 on run 17's database, level ``saponite_r2c_eco1``, with its
    whole sign-off recorded; the ECO routes only its touched nets.
(o) Clean make signoff of release 1.2 in a fresh clone, both levels;
    SIGNOFF PASS at each. The slack is the ECO level's; release 1.1's
    repeated run 17's figures.
(p) Second clean make signoff of release 1.2, both levels; SIGNOFF PASS
    at each, every figure as in run 19.
(q) Speed grade trial: release 1.2's netlist placed and clocked at 833 ps;
    slack at SS after the tree's repair, estimated wires.
(r) Hold was not judged in the trial.
(s) Speed grade, level ``saponite_r2c_1200``, at 833 ps; the sign-off
    command's timing checks only.
(t) Overflow as the router reports it at the end of the global route
    stage, in edges one track over; release 1.1 ends that stage with 1 in
    the same report.
(u) Stopped by the ECO stage on eight clock pins over the new clock slew
    limit; slack of the routed design before the ECO, at the flow's
    extraction.
(v) Speed grade, whole sign-off of the level, and both released levels
    rebuilt to their run 19 DEFs from the same constraints.
(w) Uncommitted changes on a91d365 that led to commits 8c87c3b to
    7125651; each record gives the settings that differed.
(x) Clean make signoff of release 1.3 in a fresh clone, all three
    levels; SIGNOFF PASS at each. The slack is the speed grade's; the
    released levels repeated run 19's figures.
(y) Commits 0549be1 to the release 1.4 commit, with the trials of each
    record in the working checkout on top of 0549be1.
(z) Spare-cell base, level ``saponite_r2c_1200b``, at 833 ps, with its
    whole sign-off recorded; the trials of the tree stage are in the
    record.
(aa) ECO 2 on run 26's database, level ``saponite_r2c_eco2``, metal only;
     the ECO routes its touched nets and six neighbours.
(ab) Clean make signoff of release 1.4 in a fresh clone, all five levels;
     SIGNOFF PASS at each. The slack is ECO 2's; the other levels repeated
     runs 25 and 26.
(ac) Clean make signoff of release 1.4.1 in a fresh clone, all five
     levels; SIGNOFF PASS at each, with only partial-load power open. The
     layouts are run 28's bit for bit; the slack is ECO 2's.
(ad) The working checkout on commits 6a5e65d to d28c5ad, with each
     trial's settings given in its record.
(ae) Six-column derivative, level ``saponite_r2c_c6``, at 889 ps: five
     trials to global route, the last one's figures given.
(af) Six-column derivative to GDS and its whole sign-off, SIGNOFF OPEN
     with its mutant check listed; the area is its own frozen core.
(ag) Clean make signoff of release 1.5 in a fresh clone, all six levels;
     SIGNOFF PASS at the five released levels and OPEN at the derivative
     on its listed mutant check. The released layouts are run 28's bit for
     bit; the slack and area are the derivative's.
(ah) Clean make signoff of commit c629fed, all six levels, with the
     layouts built from an empty build folder by a first attempt at
     72d4652 whose layout inputs are the same; SIGNOFF OPEN at every level
     on its listed mutant check, and every power check open on the
     partial-load budget alone. The slack and area are the derivative's.

Each run has its record in this folder under its number and title. Runs
5 to 7 and 29 are analyses without a flow run of their own, so they have
no row: run 5 splits run 3's power by unit and class, run 6 writes and
reads back the hand-off views of run 3, run 7 corrects the throughput
count, and run 29 finds why the base's timing model was optimistic and
writes every level's views again with the correction.
