Run 5: power of run 3 by unit and class
========================================

An analysis of the layout of run 3, not a flow run. The routed results
of run 3 (commit e3ed7ef) were copied aside, simulated again under the
three power workloads (``make power``, 4 threads) and their standard-cell
power split by unit and by class in the same timing session that gives
the totals. The placed database of the same run went through the new
``make power_place``. The totals are those of run 3 to the last digit::

  power: workload standard cells 41.173 mW (internal 23.989, switching 17.151, leakage 0.0333)
  power: partial standard cells 28.311 mW (internal 17.247, switching 11.029, leakage 0.0350)
  power: idle standard cells 1.661 mW (internal 1.183, switching 0.434, leakage 0.0440)
  power: FAIL partial at 68.8% of full-load power, limit 45%

The idle window held 3,096 cycles here against 3,000 in run 3, because
the testbench's idle test had changed in the checkout. The idle figure is
unchanged.

How the split is made
---------------------

Every instance gets a unit and a class. A name with a unit prefix gives
the unit (``u_ingress``, ``u_parser``, ``g_column[c].u_column``,
``u_offsets``, ``u_egress``, ``u_regs``, ``u_control`` and the two reset
synchronizers). The clock network is walked from both clock pins. Every
cell with one of the eleven unit gates below it, and the gates
themselves, is the clock tree above the gates. Every other clock cell
takes the unit that most of its registers belong to. Below a gate that
is the gated unit (ingress or parser under ``u_gate_front``), and on the
free clocks it is the unit that the branch clocks, so the clock column of
``regs``, ``control`` and ``reset_sync`` holds their free-clock branches.
Unnamed data cells take the unit of the nearest attributed cell in their
fan-out, and a gate's enable logic the unit that the gate clocks. Drivers
of output pins take the unit of their interface, and the few cells left
take the unit of their fan-in:

=================================  =======
Cells                              Count
=================================  =======
By name                            15,982
Clock tree above the gates         20
Clock tree below, by leaves        513
Output pin drivers                 391
Along the fan-out                  53,972
Along the fan-in                   24
Tie cells that drive nothing       16
=================================  =======

Registers are the sequential cells, logic all other cells (hold, repair
and scan-enable buffers included), and the classes hold internal and
switching power. Leakage of every cell is a class of its own. The split
must add up to the total within 0.1%, or ``make power`` fails.

Note that logic takes the unit of the register that it feeds. The
parser's logic that forms a column's slice and rotate amount is counted
in that column, which is why columns 0, 2 and 5 hold more logic than the
others.

Split at full load, partial load and idle
-----------------------------------------

Routed design at TT, mW. Full load:

============  ===========  ===========  =========  ======  =======  ======
Unit          Clock above  Clock below  Registers  Logic   Leakage  Total
============  ===========  ===========  =========  ======  =======  ======
ingress                    0.614        2.277      1.785   0.002    4.679
parser                     0.893        2.358      1.778   0.015    5.044
column 0                   0.326        0.937      1.584   0.001    2.848
column 1                   0.335        0.943      0.810   0.001    2.089
column 2                   0.313        0.901      1.814   0.002    3.030
column 3                   0.309        0.988      0.808   0.001    2.106
column 4                   0.336        0.925      0.832   0.001    2.094
column 5                   0.310        0.951      1.319   0.001    2.580
column 6                   0.318        0.930      0.978   0.001    2.227
column 7                   0.292        0.900      0.882   0.001    2.075
offsets                    0.250        0.459      0.047   0.000    0.757
egress                     1.954        5.330      2.701   0.005    9.991
regs                       0.142        0.111      0.011   0.001    0.264
control                    0.378        0.820      0.025   0.002    1.225
reset sync                 0.012        0.009      0.000   0.000    0.021
clock tree    0.144                                        0.000    0.144
all           0.144        6.780        18.840     15.375  0.033    41.173
============  ===========  ===========  =========  ======  =======  ======

Partial load:

============  ===========  ===========  =========  ======  =======  ======
Unit          Clock above  Clock below  Registers  Logic   Leakage  Total
============  ===========  ===========  =========  ======  =======  ======
ingress                    0.614        1.797      1.368   0.002    3.782
parser                     0.893        2.085      1.104   0.016    4.098
column 0                   0.411        1.125      1.166   0.001    2.704
column 1                   0.451        1.208      0.790   0.001    2.450
column 2                   0.371        1.010      1.218   0.002    2.600
column 3                   0.000        0.035      0.289   0.001    0.324
column 4                   0.000        0.035      0.292   0.001    0.328
column 5                   0.000        0.035      0.563   0.001    0.598
column 6                   0.000        0.035      0.352   0.001    0.387
column 7                   0.000        0.035      0.315   0.001    0.350
offsets                    0.147        0.268      0.015   0.000    0.431
egress                     1.954        5.060      1.571   0.006    8.591
regs                       0.142        0.111      0.009   0.001    0.263
control                    0.378        0.815      0.049   0.002    1.243
reset sync                 0.012        0.009      0.000   0.000    0.021
clock tree    0.140                                        0.000    0.140
all           0.140        5.373        13.662     9.101   0.035    28.311
============  ===========  ===========  =========  ======  =======  ======

In idle only ``regs`` (0.276), ``control`` (1.191), the reset
synchronizers (0.021) and the tree above the gates (0.133) draw more
than leakage, 1.661 mW in all. Every gated unit is at its leakage, below
0.03 mW.

Each unit against its full-load power:

============  =========  =======  ======
Unit          Full load  Partial  Idle
============  =========  =======  ======
ingress       4.679      80.8%    0.1%
parser        5.044      81.2%    0.4%
column 0      2.848      94.9%    0.0%
column 1      2.089      117.3%   0.1%
column 2      3.030      85.8%    0.1%
column 3      2.106      15.4%    0.0%
column 4      2.094      15.7%    0.0%
column 5      2.580      23.2%    0.1%
column 6      2.227      17.4%    0.1%
column 7      2.075      16.9%    0.1%
offsets       0.757      56.9%    0.0%
egress        9.991      86.0%    0.1%
regs          0.264      99.5%    104.2%
control       1.225      101.5%   97.2%
reset sync    0.021      100.0%   100.0%
clock tree    0.144      96.9%    92.2%
all           41.173     68.8%    4.0%
============  =========  =======  ======

The partial load moves 0.52 beats a cycle in and 0.52 write beats out,
against 0.96 and 0.97 at full load (the monitor's window lines), so power
that follows the work would draw about 54% of full load, in line with the
beat ratio of 0.55 in the specification's load rates (Clock gating and
power). The table shows
why the design draws 68.8% instead. The front-end and egress clocks below
the gates run exactly as at full load (0.614, 0.893 and 1.954 mW), because
their gates stay open for the whole job. Control and the register port
draw the same at every load. Columns 3 to 7 receive no bytes with FIELDS
= 3 and their gates stay closed, yet their logic draws 0.29 to 0.56 mW,
because the rotator of every column follows the parser's shared slice.
The three live columns draw 95 to 117% of full load, because each
receives a third of the bytes instead of an eighth. Run 3's record gave
egress 95% and the parser 88% of full load, from a split by another rule.
With the logic in front of each register counted in its unit they come
to 86% and 81%.

Budget for partial load
-----------------------

The sum below is 17.04 mW, 41.4% of run 3's full load, which leaves 3.6
points of the 45% for error. The measures are those of the two-level
clock gating, fixed power first.

================  =======  ======  =======  ==========================================
Unit              Partial  Budget  Of full  Measure
================  =======  ======  =======  ==========================================
ingress           3.782    2.20    47%      Each beat written once into a window slot;
                                            banks gated by the valid beat
parser            4.098    2.40    48%      Each stage's bank gated by the feeding
                                            stage's valid; no copies of the beat
columns 0 to 2    7.754    6.30    79%      Beat, masks and rotate captured only when
                                            the column receives bytes; bank gates
columns 3 to 7    1.987    0.25    2%       Gates closed for the whole job; capture
                                            only on bytes
offsets           0.431    0.35    46%      Bank gated by the parser's row valid
egress            8.591    4.50    45%      Unit gate on pending work; read-ahead
                                            bypassed when empty; bank gates
regs              0.263    0.27    102%     None (lite domain, fixed)
control           1.243    0.55    45%      Counters clocked on their events
reset sync        0.021    0.02    100%     None
clock tree        0.140    0.20    139%     None; more sinks on the ungated clock
all               28.311   17.04   41.4%
================  =======  ======  =======  ==========================================

The figures rest on the table as follows:

- Ingress copies every beat through ``input_data``, ``held_data`` and
  ``step_data``, and the parser through ``stage_data`` and
  ``slice_data``, five 256-bit banks whose clock runs for the whole job.
  One write into a window slot, on 54% of the cycles, removes most of
  these loads, and the clocks below (0.614 and 0.893 mW, unchanged at
  partial load) fall to about half with the banks gated by the valid
  beat.
- The live columns keep most of their power, because they do the work.
  The closed columns show what a column spends on slices that give it no
  bytes (0.29 to 0.56 mW of logic). A live column captures in 0.21 of
  the cycles against 0.52 slices (the specification's load rates), so
  three slices in five give it no bytes. Capturing only on bytes saves
  about 0.5 mW in each. For columns 3 to 7 it leaves only leakage and wiring.
- Egress holds eight 256-bit read-ahead slots (``slot_data``), 2,048 of
  its 3,477 flip-flops, behind 5.06 mW of registers at partial load.
  With the read-ahead bypassed when empty, a row goes straight to the W
  register while egress waits for rows, as it does at half the stream
  rate, and the slots load only on a reorder. Its unit gate will still be
  open in nearly every cycle, because a row or a response is nearly
  always pending, so its clock below (1.954 mW) falls where the bank
  gates close, with the arrival, write-data and W banks at the row rate.
- Control draws 1.19 mW in idle, from about 600 flip-flops on the free
  clock (the column base values and six 32-bit counters). Counters
  clocked on their events and configuration written only by the register
  port leave ``job_cycles`` and the job state, about 0.55 mW.
- The register port and reset synchronizers are already fixed power. The
  tree above the gates grows a little with the enable registers that the
  unit gates need on the ungated clock.

Note that the window slot, the read-ahead bypass and capture on bytes
lower full-load power as well. The budget is stated against run 3's
41.17 mW, and it still meets 45% if full load falls by up to 3.3 mW.
Beyond that, the partial figure must fall in proportion, so the ratio of
the new run decides.

Placement
---------

``make power_place`` writes the placed netlist from ``3_place.odb``,
simulates it under the same three workloads and reads the activity into
the placed design with estimated parasitics at TT and ideal clocks. With
propagated clocks, each unbuffered gate drives its whole unit and the
slew on those nets made the registers' internal power swell to 161 mW at
full load, so the clocks stay ideal.

============  =========  =======  ======  ======  =====
Design        Full load  Partial  Ratio   Idle    Ratio
============  =========  =======  ======  ======  =====
Placed        36.520     24.895   68.2%   1.060   2.9%
Routed        41.173     28.311   68.8%   1.661   4.0%
============  =========  =======  ======  ======  =====

Placed, the partial-load ratio of every unit lies within 3 points of the
routed one, except for the clock tree. There is no tree yet, so the 11 gates carry the
switching of their gated nets (2.73 mW at full load) as clock above the
gates, and the free-clock tree is missing, which lowers idle most. The
partial-load ratio of the placed design is therefore a good early
reading, and the idle ratio is low by about a quarter.

Reports and IR
--------------

``make power`` writes the power report (totals, the split of each
workload, the ratio of each unit and the macros' estimates) and the IR
report to the power folder, and fails on a missed budget, a split that
does not add up or a missing or unreadable figure. The macro estimates
take 5 mW for each 64x256 and 3 mW for each 256x128 at one access a
cycle, scaled by each macro's measured select rate: 10.04 mW at full
load, 5.29 at partial load, 0 in idle. For IR the full load keeps the
macros at one access a cycle, as in the specification, Power grid and IR.

==========  ====  ==========  ============  ==================  ==========
Workload    Rail  Drop (mV)   At 1.25x      Worst pin (um)      Unit
==========  ====  ==========  ============  ==================  ==========
full load   VDD   6.96        1.24%         83.00, 44.01        parser
full load   VSS   6.41        1.14%         79.22, 46.98        parser
partial     VDD   5.51        0.99%         184.90, 20.79       egress
partial     VSS   5.27        0.94%         184.90, 21.06       egress
idle        VDD   1.80        0.32%         235.22, 47.79       control
idle        VSS   1.96        0.35%         172.80, 76.14       clock tree
==========  ====  ==========  ============  ==================  ==========

Every drop is under the 3% limit at 1.25 times the workload's power. The
report lists the five worst cells of each rail. At full load most of
them are buffers of the front-end clock tree, over the parser and
ingress.

What was checked and what was not
---------------------------------

The sum check was seen to fail. A copy of this run's power figures with
the four egress lines taken out of the full-load split ended in
``power: FAIL workload split adds up to 31.1826 mW against the total of
41.1730 mW``, and one with a parser figure lowered by 0.078 mW (0.19%) in
``power: FAIL workload split adds up to 41.0955 mW against the total of
41.1730 mW``. The unchanged copy passed with the budgets set to 100%.

The budgets are an estimate from the split of run 3 and the measures'
expected effect. No RTL was changed and none of the budgets was
measured. The attribution along the fan-out is a rule, not the RTL's
hierarchy. A synthesis run that keeps the units (``make synth_units``)
would check it, and was not run.
