Run 9: held slot select and egress state, density band, gate enables
====================================================================

The layout of commit 918fa14, with the fixes that run 8 called for,
from synthesis to GDS and a whole ``make signoff``, 8 threads. Three
changes were judged before routing.

Power at placement
------------------

A per-instance split of run 8's placement, full load against partial
load, found three groups that ran at the cycle rate, not the beat rate:
the 128 ``window_current`` flops clocked in every cycle of a job
(0.358 and 0.265 mW), the lane selection that moved twice a beat onto a
slot still holding the beat of four beats before (its AO and OA cells at
73 to 106% of their full-load power), and egress's per-source burst state
clocked in every cycle for all nine sources (0.384 and 0.386 mW). The
fix puts ``window_current`` and the burst state behind bank gates, holds
the lane selection on its slot until a beat lands, and loads each
source's written-row copy only when the count moves (20 bank gates).

==================  =============  =============
Cells at TT (mW)    Before         After
==================  =============  =============
Full load           20.62          20.39
Partial load        11.57 (56.1%)  10.78 (52.9%)
Idle                0.58 (2.8%)    0.50 (2.4%)
==================  =============  =============

Congestion at global route
--------------------------

Run 8 left 18 gcell edges over the router's reserve after the first
global route and 7 after repair, at the lower pin corners of the row B
macros and the mouths of the channels below them, where the wires from
the macros' lowest pins turn into the strip that the placer had packed
like the rest. Four global-route trials held a band below the row B
macros to a lower density during global placement (the band is removed
before legalization, which would otherwise count the taps under it as
misplaced):

================================  ==========  ==============  ===========
Trial                             RTL         Edges over      Setup at SS
================================  ==========  ==============  ===========
none (run 8)                      run 8       18, then 7      +22.0 ps
10 um at 40%, all of row B        run 8       7, then 1       +6.3 ps
6 um at 55%, all of row B         run 8       7, then 6       +10.6 ps
8 um at 45%, columns 5 and 6      run 8       14, then 9      +9.5 ps
none                              this run    31, then 22     +14.1 ps
10 um at 40%, all of row B        this run    4, then 2       +11.2 ps
================================  ==========  ==============  ===========

The last row was taken. The two edges left are in channel 0/1 beside
column 5's pin edge and in the strip at x 102 um, one track over each,
with free tracks on every edge.

Gate test enables and the four-state check
------------------------------------------

Run 8's slew misses at the gates' SE pins came from buffers and inverter
pairs that placement repair had strung on ``scan_en`` and that no repair
sizes, because both modes hold it constant. After the clock tree, the
gates' SE pins now go back on the port net, the 10 cells of the old tree
go, and the 108 gates get 18 buffers, one for each 40 um square. The
four-state failure came from ``awlen_q`` and ``wlast_q`` behind the egress
unit gate, whose enable register is set only at the third edge after
reset. Both now run on the free clock.

ECO stage
---------

The new ECO stage read the extracted routes and found nothing to mend
(setup +20.9 ps at SS, hold +12.2 ps at FF, no slew, capacitance or
fanout violation), so the routed database was kept. Forced with a hold
threshold of 15 ps on a copy, it took the repair path, routed the touched
nets again with no DRC violation, and failed with one item left, as it
must when the threshold lies above the repair margin.

Sign-off
--------

At TT on the routed design, partial load drew 54.6% of full-load cell
power (12.66 of 23.20 mW) and idle 4.7% (1.10 mW), against 57.3% and 5.2%
in run 8. The sign-off command measured setup +29.1 ps at SS and hold
+12.0 ps at FF, and failed four items::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 18 pins over; worst g_column[3].u_column.macro_write_data[49]$_DFF_P_/SE 0.3301 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.054027 ns (at most 0.04445), g_column[4].u_column.write_pointer[2]$_SDFFE_PP0P_/CLK at 0.4546, mean 0.4006
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  record       10 of 16 items passed

The slew misses sat on a leaf of the scan enable tree, which the ECO
stage had not judged because both modes hold ``scan_en`` constant. The
port register over the skew allowance was a scan chain's last flop,
which drove ``scan_out``. The five mutant survivors change only clock gate
enables or an operand that a one-hot select holds at zero, and the
command's proof of each stopped at its time limit. The recorded figures
were still run 3's. The scan flush passed on all 16 chains, the
four-state check passed on the netlist and the RTL, no macro was selected
without an access, and SLVT was 3.6% of the cells. Runs 10 to 12 take the
fixes.
