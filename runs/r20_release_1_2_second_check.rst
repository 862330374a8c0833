Run 20: second clean make signoff of release 1.2
================================================

A ``make signoff`` of commit a91d365, which adds only records and notes to
release 1.2's commit f5d408f, in a fresh clone with an empty build folder
and an empty home folder, at 8 threads. It took 46.5 minutes and repeated
run 19's verdicts and every figure of the README's tables.

================================  ==============  ==================
Figure                            saponite_r2c    saponite_r2c_eco1
================================  ==============  ==================
Verdict of the sign-off command   SIGNOFF PASS    SIGNOFF PASS
Mutants caught, all modules       26 of 30        26 of 30
Setup at SS                       +22.1 ps        +16.2 ps
Hold at FF                        +6.7 ps         +6.7 ps
Synthesized cells                 55,733          55,587
Partial-load power                54.3%           54.3%
Idle power                        4.6%            4.6%
SLVT share                        2.74%           2.75%
Liberty models against block      within 2.6 ps   within 2.6 ps
================================  ==============  ==================

The steps counted 18 passed, 2 open (the partial-load power of each
level) and 0 failed. The mutant check caught 26 of 30 at both levels in
this run, as in run 19; its rows stay open because other runs caught 25.
Only the figures above were kept from this run, since its reports were
not kept with the checkout.
