Run 32: layout and sign-off of the six-column derivative
========================================================

The derivative went from its own synthesis (46,448 cells, ten read-ahead
slots) to GDS on the frozen outline of run 31, at 8 threads, then through
the sign-off command and every own check of the level. Three builds
decided it.

=====  ==========================  ==============  ==============  ===============================
Build  Change                      Setup, flow     Hold, flow      Outcome
=====  ==========================  ==============  ==============  ===============================
a      run 31's settings           +2.0 ps         +15.1 ps        GDS; gates at y = 22.14 um
b      gates under row B (K3)      +0.9 ps         +15.1 ps        GDS; sign-off +14.1 / +14.9 ps
c      frozen cell area passed     +0.9 ps         +15.1 ps        GDS, the same DEF as b
       to the flow
=====  ==========================  ==============  ==============  ===============================

Build a placed the nine unit clock gates in the third row under the
256x64, at y = 22.14 um in the south band, because the tree script took
the lowest macro of any kind. The review's row K3 showed it, and build b
takes the lowest column macro instead, which puts the gates at y = 54.0 um
under column 4. The tree stood 207.2 ps behind the lite tree, and the
pin-fed gates led their registers by at most 158.2 ps.

Sign-off
--------

The sign-off command passed every check of build b but the mutant check,
and the record check, which had no row yet::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    figures: ... setup_slack_ns=0.014073 hold_slack_ns=0.01493 ...
    SIGNOFF FAIL saponite_r2c_c6 (not signed off): 28 passed; failed: mutants, record

The mutant row was entered in signoff/pending with its cause (the
verification notes, Six-column bench), and a second run with
``--record`` on build c wrote the level's row of runs/signoff.csv::

    SIGNOFF OPEN saponite_r2c_c6 (not signed off): 28 passed; open: mutants

Sign-off read setup 13.2 ps better than the flow's extraction (+14.1
against +0.9 ps), where the spare-cell base read 0.5 ps worse. Hold at FF
was +14.9 ps, against the flow's 14 ps margin.

Own checks
----------

=================  =========================================================
Check              Result
=================  =========================================================
check_floorplan    passed on build c; build b failed it, because the flow's
                   layout settings gave the released frozen cell area
                   (9,155 um2) over the level's, so build c passes 7,369 um2
                   on the flow's command line
check_spares       passed, furthest cell 17.1 um from an island, reach 22 um
scan_flush         passed, 16 chains, 865 or 866 core flops and 115 lite
four_state         passed
gate_checks        passed, 13 of 13 runs
gate_mutants       passed, 16 of 16 caught
saturation         failed first on ECO 2's models, which lack the 256x64,
                   then passed on the derivative's sources
power              partial load 55.8% against 45% (open), idle 6.1%
sram_selects       passed, no select without an access
slvt               passed, 2.25%
clock_slew         passed, worst 104.3 ps at SS
views              failed first: the views script filled ``MACRO_KINDS``
                   into the model's constraints as three words; it now
                   fills a setting of several words as one list
views_check        passed, models within 1.09 ps of the block
=================  =========================================================

Not run in this record: the released levels, which run 33 rebuilds with
the scripts that this run changed.
