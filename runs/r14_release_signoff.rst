Run 14: clean make signoff of release 1.0
=========================================

A ``make signoff`` in a fresh clone of commit 31b451c with an empty
build folder, 8 threads, from synthesis to GDS, the sign-off command and
the own checks. It repeated run 13's figures to the last digit, so the
sign-off command's record check passed on all 16 of them::

    figures: bench_throughput_permille=960 synth_cells=55733 die_area_um2=47776 core_area_um2=45854
             cell_area_um2=10991 wire_length_um=6.9602e+05 power_mw=79.666 period_ns=0.889
             setup_slack_ns=0.023055 hold_slack_ns=0.012285 timed_endpoints=64576 ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wdata[15]
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL saponite_r2c (not signed off): 28 passed; failed: electrical

Slack passed in every mode and corner, as did clocks, DRC, LVS, routing,
IR, power, the gate-level simulations and coverage, and the mutant check
caught 26 of 30 this time (its proof of the one-hot case ended within its
limit). The lock check was not applicable, since the clone stands alone.

The ECO stage's functional pass found the bare port and 55 slew
violations on the scan enable tree and mended them in its own result::

    before setup_ps 14.5 hold_ps 12.3 ... slew 55 ... bare_ports 1
    after round 1 setup_ps 14.5 hold_ps 12.3 ... slew 0 ... bare_ports 0

Yet the routed database that the final stage read was byte for byte the
detailed route's copy, so none of those edits reached the layout. The
slew misses were below sign-off's 320 ps anyway, but the port buffer is
missing. Run afterwards on the same clone as three separate make calls (route,
eco, final), the stages kept the ECO's result: the routed database grew
from 173,275,584 to 175,396,156 bytes and the final stage's input took it.
The loss therefore happens only when one make call runs the stages in a
row, and its cause is not yet found; signoff/pending lists it.

The own checks then gave 8 passed, 2 open, 1 failed, the failure being
the sign-off command's:

===================  ==========================================================
Own check            Result
===================  ==========================================================
scan_flush           passed, 16 chains, every flop in order
four_state           passed, netlist and RTL
gate_checks          passed, 12 runs with the checker on 108 gates
gate_mutants         passed, all 6 gating mutants caught
check_floorplan      passed
power                open (partial_power): 12.61 of 23.25 mW, 54.2%; idle 4.4%
sram_selects         passed
slvt                 passed, 3.03%
views                passed, every view written
views_check          open (liberty_model): models up to 4.4 ps from the block
===================  ==========================================================

The run took 31.4 minutes. CI in a fresh clone of commit 3e552d2, at 4
threads, passed all 6 steps in about 9 minutes.
