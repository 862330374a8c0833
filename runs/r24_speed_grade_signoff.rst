Run 24: speed grade layout and sign-off
=======================================

The speed grade ran from synthesis to GDS with the settings of run 23 and
each macro's clock buffer taken as a BUFx4 (``MACRO_CLOCK_BUFFER``), at 8
threads in 3.3 minutes. The tree stage met its targets, and the ECO stage
on the routed design mended the data slews and passed::

    [INFO FLW-0761] Core tree 271.5 ps behind the lite tree, target 200 to 300 ps.
    [INFO FLW-0763] Gate u_egress.g_slot[0].u_gate_slot.u_icg leads its 261 registers by 155.2 ps, limit 160 ps.
    [INFO FLW-0780] Routed design in func before the ECO: setup_ps 16.5 hold_ps 16.4 ... slew 24 ...
    [INFO FLW-0782] Routed design in func after ECO round 1: setup_ps 16.5 hold_ps 16.4 ... slew 0 ...

The whole sign-off of the level passed every check that it judged but
the record, because the level had no row in runs/signoff.csv yet::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for saponite_r2c_1200: run once with --record, and commit it
    figures: bench_throughput_permille=960 synth_cells=55803 cell_area_um2=11049 power_mw=84.851
             period_ns=0.833 setup_slack_ns=0.015537 hold_slack_ns=0.015836 max_delays_ns=0.416

A second whole run with ``--record`` wrote the level's row, which is
committed with this record, and passed every check that it judged::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saponite_r2c_1200: 30 passed; not applicable: antenna, levels, faults, record

Both runs took about 21 minutes at 8 threads, and both mutant checks
caught 26 of 30 over all modules and 18 of 20 in control logic, with
mutant 13 proved equivalent.

Timing
------

The worst setup path at SS runs from ``m_axi_bvalid`` to
``u_egress.b_error_q`` (+15.5 ps), and the next from ``m_axi_wready``
through ``w_take`` to the gate of read-ahead slot 7 (+22.2 ps), a gate
enable from a pin, 155.2 ps behind its registers' clock. The worst hold
path at sign-off's extraction is at FF, from
``g_column[2].u_column.macro_write_data[220]`` to
``g_column[2].u_column.open_row[254]`` (+15.8 ps), against +16.4 ps at
the flow's own extraction. At sign-off the core tree's mean arrival stands
244.8 ps behind the lite tree's at SS (424.6 against 179.8 ps), and the
port registers spread over 61.5 ps.

Placed and clocked, the paths between the clocks and the enables from
pins read as follows (``make classes``)::

    3_place, ideal clocks, with the target offset at its worst end:
    lite_clk   87.5  register read crossing  u_regs.access_address[2] -> u_regs.core_read_data[19]  (287.5 with the offset)
    core_clk  298.7  core_clk to lite_clk    u_core_reset_sync.output_stage[1] -> u_regs.write_response  (-1.3 with the offset)
    195.6  m_axi_wready -> u_egress.g_slot[7].u_gate_slot.u_icg/ENA  (35.6 less a lead of 160 ps)

    4_cts, built trees:
    lite_clk    4.5  register read crossing  u_regs.access_address[6] -> u_regs.core_read_data[1]
    core_clk   87.4  core_clk to lite_clk    u_regs.acknowledge -> u_regs.write_ready
    6.1  m_axi_wready -> u_egress.g_slot[7].u_gate_slot.u_icg/ENA

The worst path of each class after the tree and its repair, against the
trial of release 1.2's own netlist (run 21), both at estimated wires:

===========================  ===============  ===============
Class                        Trial (run 21)   Speed grade
===========================  ===============  ===============
Register read crossing       +4.2 ps          +4.5 ps
Gate enable from a pin       +8.1 ps          +6.1 ps
Other lite to core crossing  +5.6 ps          +6.7 ps
Other (parser prefix sum)    +6.3 ps          +8.8 ps
Port                         +3.1 ps          +9.9 ps
Gate enable from a register  +18.3 ps         +24.8 ps
Parser per-column output     +63.6 ps         +69.1 ps
Core to lite crossing        +130.5 ps        +87.4 ps
Macro read                   +64.3 ps         +102.6 ps
===========================  ===============  ===============

The record-start loop was not among the 2,000 worst core endpoints in
either. At sign-off's extraction no path had less than the +15.5 ps of
the port path above.

Before the tree the core reset's path into the lite half reads 1.3 ps
short at the far end of the target offset, with the reset synchronizer's
output still unbuffered across the die; once the tree and its repair are
in, the worst core to lite path has +87.4 ps, and +157.9 ps at sign-off
in run 22.

Own checks
----------

=================  ==============================================================
Check              Result
=================  ==============================================================
scan_flush         passed, 15 core chains of 974 or 975 and 89 lite flops
four_state         passed, netlist and RTL
check_floorplan    passed, starting utilization 51.83%
slvt               passed, 6.20%
clock_slew         passed, worst 124.6 ps at SS, 105.3 at TT, 98.2 at FF
power              open (partial_power): 13.37 of 24.64 mW, 54.3%; idle 4.8%
ir                 passed, 1.35% at 1.25 times full load (estimate)
sram_selects       passed
views_check        passed, largest model difference 1.5 ps
=================  ==============================================================

Leakage at TT is 0.061 mW at full load and 0.079 mW at idle. The
activity runs used the bench at 833 ps, and the window of each holds whole
833 ps cycles.

Released levels
---------------

Both released levels were rebuilt from the same constraints, whose period
and clock slew limit now come from the level's settings. Release 1.1's and
release 1.2's final DEFs came out bit for bit as in run 19, and every
hand-off view but the GDS, whose only difference is its time stamps,
equals run 19's byte for byte.
