Run 10: scan outputs gated, ECO on the scan enable tree
=======================================================

The layout of commit e3a08e3, from placement to GDS, and the sign-off
command, 8 threads. It took run 9's fixes for the two sign-off failures
that did not concern power: the scan outputs gated with ``scan_en`` and
the ECO stage judging the scan enable tree with its case analysis lifted.

The ECO stage found 16 slew violations on the scan enable tree and mended
them on 3 nets::

    before setup_ps 11.5 hold_ps 12.9 setup_missed 0 hold_missed 0 slew 16 capacitance 0 fanout 0
    touched nets 3
    after setup_ps 11.5 hold_ps 12.9 setup_missed 0 hold_missed 0 slew 0 capacitance 0 fanout 0

The global route left 4 edges over the router's reserve after the first
pass and 1 after repair. The sign-off command still failed three items,
and the run was stopped before its mutant and DRC checks and the own
checks::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 13 pins over; worst scan_enable_leaf471/A 0.3515 ns (at most 0.32)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.069313 ns (at most 0.04445), g_column[4].u_column.write_pointer[2]$_SDFFE_PP0P_/CLK at 0.4615, mean 0.3922

The slew misses lie at the inputs of the scan enable tree's leaf buffers,
which the Liberty gives no limit, so the timer counted none; the ECO
stage now holds every pin to the kit's 320 ps, as sign-off does. The new
AND drove its scan_out port directly; a port buffer now follows it. The
port skew came from the other end of the same chain: its first flop,
reached from ``scan_in`` through its SI pin, is a port register too. The
scan inputs now pass a port buffer and an AND with ``scan_en``, so in
functional mode no chain end is a port register. Run 11 takes all three.
