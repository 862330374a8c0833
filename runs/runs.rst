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
===  =======  ==================  =========  =======  =========  =========  ===  ==========================

(a) Ideal clocks and no wire load; placement repair closes it.
(b) Before the clock tree and hold repair.
(c) Density overflow at the end of global placement; not routed.
(d) The sign-off command's figures, extracted, at SS for setup and FF for hold.
(e) Global-route cell edges over the router's 25% reserve, none over the
    real track count.
(f) Inferred clock gates in a separate checkout, stage reports only, not
    adopted.

Each run has its record in this folder under its number and title. Runs
5 to 7 are analyses without a flow run of their own, so they have no row:
run 5 splits run 3's power by unit and class, run 6 writes and reads back
the hand-off views of run 3, and run 7 corrects the throughput count.
