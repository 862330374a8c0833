Run 17: clean make signoff of release 1.1
=========================================

A ``make signoff`` in a fresh clone of commit f7947d3 with an empty
build folder, 8 threads, from synthesis to GDS, the sign-off command and
the own checks. It repeated run 16's figures to the last digit, and the
sign-off command passed every check that had something to judge::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_throughput_permille=960 synth_cells=55733 die_area_um2=47776 core_area_um2=45854
             cell_area_um2=10813 wire_length_um=7.13e+05 power_mw=79.393 period_ns=0.889
             setup_slack_ns=0.022105 hold_slack_ns=0.006744 timed_endpoints=64576 ...
    SIGNOFF PASS saponite_r2c: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The checks that were not applicable: the lock (the clone stands alone,
with no locked copy beside it), frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), levels (no hardened
block) and faults (no fault run is listed). In the working checkout,
where the locked limits stand beside it, the lock check alone passed
(2 of 2 items) on the same commit.

The own checks gave 10 passed, 1 open, 0 failed:

===================  ==========================================================
Own check            Result
===================  ==========================================================
scan_flush           passed, 16 chains, every flop in order
four_state           passed, netlist and RTL
gate_checks          passed, 12 runs with the checker on 108 gates
gate_mutants         passed, all 6 gating mutants caught
check_floorplan      passed
power                open (partial_power): 12.45 of 22.94 mW, 54.3%; idle 4.6%
sram_selects         passed
slvt                 passed, 2.74%
views                passed, every view written
views_check          passed, largest model difference 2.6 ps (``s_axil_rresp[1]``)
===================  ==========================================================

The run took 27.7 minutes; a trial of the mutant check ran beside it for
part of that time.

The mutant check
----------------

The mutant check caught 26 of 30 over all modules and 18 of 20 in
control logic, with the same survivors as in run 16 (7, 12, 24 and 29;
93 and 103 in control logic), all clock gate enables or their reset
terms. The testbench's gate checker catches each of them (``make
gate_mutants``). A trial beside this run gave the checker to the
sign-off command as an extra bench of the same top, so that the command
would count those catches itself. It did not build: the command runs the
benches against the RTL as read and flattened by synthesis, where the
checker's hierarchical names (``u_control.clear``, ``u_gate_front.enable``
and the rest) do not exist::

    ERROR mutants      0 of 1 items passed, 35 s
            error run: the bench does not build: %Error: tb/r2c_gate_checks.sv:74:37:
            Can't find definition of scope/variable: 'u_core_reset_sync'

The ``tool:`` row for the mutant check therefore stays in signoff/pending.
