Run 12: scan port cells kept, ECO in both modes
===============================================

The layout of commit 8da2474's flow and the ECO stage of commit 0c8cbcd,
from the detailed route on, 8 threads. The scan port buffers and gates
are dont_touch with their supplies connected, and the ECO stage judges
timing with each mode's case analysis, holds 300 ps of slew, repeats its
round up to three times, and runs a second pass in scan shift. Earlier
attempts of this run showed two faults of the stage itself: with the
case analysis lifted for the whole functional pass it mended scan input
paths as functional misses, and it started each new attempt from the
previous attempt's edits, because it writes over the routed database.
The stage now lifts the case analysis only for slew, capacitance and
fanout, and starts every time from the detailed route's own database.

The ECO stage's report::

    func        before setup_ps 18.5 hold_ps 12.3 ... slew 33
                after round 1 setup_ps 18.5 hold_ps 12.3 ... slew 0
    scan_shift  before setup_ps 384.4 hold_ps -60.8 ...
                after round 1 setup_ps 384.5 hold_ps 12.3 ...

The sign-off command passed port buffers, electrical and clocks, and
failed three items::

    FAIL  slack        39 of 42 items passed
            fail hold/scan_shift/SS: -0.068756 ns (at least 0), scan_in[6] to g_column[4].u_column.write_pointer[2]$_SDFFE_PP0P_/SI; 12 of 31904 endpoints miss
    FAIL  mutants      1 of 2 items passed
    FAIL  record       9 of 16 items passed

The scan shift pass had read its constraints before the extracted routes,
and those constraints count port delays from the register whose clock
arrives nearest the mean, chosen when they are read. On the extracted
tree that choice gave the scan input paths about 70 ps they do not have.
Read after the extraction, the pass saw -64.6 ps on this database and
mended it to +12.3 ps. The mutant check is listed as open (signoff/pending)
and the recorded figures were run 9's. The run was stopped during its own
checks once the cause was known.
