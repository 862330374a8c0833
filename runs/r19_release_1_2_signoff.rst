Run 19: clean make signoff of release 1.2
=========================================

A ``make signoff`` in a fresh clone of commit f5d408f with an empty build
folder, 8 threads: release 1.1 from synthesis to GDS, ECO 1 on its final
database, the sign-off command at both levels, and the own checks and
views of each. It took 46.1 minutes, with CI running beside it for nine.
Both layouts came out bit for bit as in the working checkout (the final
DEF of release 1.1 equal to run 17's, the ECO level's equal to run 18's).

The sign-off command passed both levels::

    PASS  mutants      2 of 2 items passed, 1109 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS saponite_r2c: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 35 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: cells_added=154 cells_removed=35 cells_resized=0 cells_moved=0 nets_rerouted=356
    SIGNOFF PASS saponite_r2c_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no locked copy
beside it; in the working checkout it passed at both levels (3 of 3
items). Both mutant checks caught 26 of 30 over all modules, mutant 13
being proved equivalent this time, and printed a note that nothing
failed under their pending rows. The rows stay, since the same check
caught 25 in other runs (run 18's record).

=========================  =====================================  =====================================
Own check                  saponite_r2c                           saponite_r2c_eco1
=========================  =====================================  =====================================
scan_flush                 passed, 16 chains, 974 or 975          passed, 16 chains, 974 to 976
four_state                 passed, netlist and RTL                passed, netlist and RTL
gate_checks                passed, 12 runs                        not run at this level
gate_mutants               passed, all 6 caught                   not run at this level
check_floorplan            passed                                 passed
power                      open (partial_power): 54.3%, idle      open (partial_power): 54.3%, idle
                           4.6%                                   4.6%
sram_selects               passed                                 passed
slvt                       passed, 2.74%                          passed, 2.75%
views                      passed                                 passed
views_check                passed, largest model difference       passed, largest model difference
                           2.6 ps                                 2.6 ps
=========================  =====================================  =====================================

The steps counted 18 passed, 2 open and 0 failed. ``make eco1_endpoints``
on the run's extraction repeated run 18's figures for the ECO's own
register pins::

    func: worst ECO setup 18.0 ps at u_control.irq_error$_SDFFE_PP0P_/D, worst ECO hold 22.5 ps at u_egress.g_source[3].last_row_q$_SDFF_PP0_/SI

==================================  ===============  ===============
Figure                              saponite_r2c     saponite_r2c_eco1
==================================  ===============  ===============
Setup at SS                         +22.1 ps         +16.2 ps
Hold at FF                          +6.7 ps          +6.7 ps
Synthesized cells                   55,733           55,587
Cell area                           10,813 um2       10,822 um2
Power at sign-off                   79.39 mW         79.39 mW
Cell power, full load, TT           22.94 mW         22.95 mW
Static drop at 1.25 x full load     1.50%            1.50%
==================================  ===============  ===============
