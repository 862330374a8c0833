Run 3: first full pass to GDS and the whole sign-off
====================================================

The RTL of commit feaa028 taken from synthesis to GDS (``make gds``, 8
threads) with the layout scripts of commit e3ed7ef, then the whole
sign-off (``signoff run``, 8 cores, 19 minutes) and the project's own
checks. The layout is unchanged from commit e3ed7ef to a8ad48c, which
only add checks. This run reached SIGNOFF FAIL on one item, the missing
record of the figures (``record``: the first run has no row in the
figures file to compare with), and passed every other check of the
sign-off command. A second whole run with ``--record`` on the same
layout wrote the figures file and ended with SIGNOFF PASS (29 checks
passed; frozen, antenna, levels, faults and record not applicable).
The sign-off command's IR check read 0.96% (6.7 mV) at the full-load
workload's 96.6 mW, of which 59.9 mW are the macros' estimates.

``make signoff`` from a clean checkout of commit 56be8b2 (empty build
folder, 8 threads, 25.7 minutes) rebuilt the same layout to the last
digit of the stage reports (setup +14.0 ps at SS, hold +10.8 ps at FF),
and ended::

  SIGNOFF PASS saponite_r2c: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff: power open, listed as partial_power
  signoff: 7 passed, 1 open, 0 failed

What the back end needed
------------------------

Four faults of the first back-end runs decided the present scripts:

- With the macros' clock pins on their leaf nets, hold repair added
  13,901 buffers, 10,550 of them in chains before macro inputs, and the
  macros' clock pins had 197 ps of slew. Each macro now hangs on its own
  copy of its input registers' leaf buffer, driven one level above that
  leaf, so the macro sees the clock one buffer before its registers, and
  hold repair may use the kit's delay cells. Hold cells fell to 3,806.
- Detailed routing left 38 markers, 32 of them between back-to-back
  macros whose obstructions stood 14 nm apart against the 72 nm that wide
  metal needs, and 6 at the lowest pin of each row A macro. The column
  macros now stand two sites further apart and row B 2.16 um lower; the
  outline is unchanged. Markers: 0.
- After extraction, hold at the macro inputs read -30 ps at FF. Timing is
  now repaired once more on the extracted routes after detailed routing.
- The die centre lies in the mouth of a column channel, the most crowded
  place of the global route, so the eleven root clock gates stand in a
  row under the middle of column 6 instead.

Stages
------

=======  ===========  =====  ==============  ==========  ===  ===================
Stage    Setup (SS)   TNS    Hold SS / FF    Overflow    DRC  Design area, util.
=======  ===========  =====  ==============  ==========  ===  ===================
cts      +21.2        0      +24.3 / +10.2                    26,394 um2, 57%
groute   +11.8        0      +24.2 / +10.1   608 (a)          26,619 um2, 57%
route    +14.0        0      +26.5 / +10.8               0    26,619 um2, 57%
=======  ===========  =====  ==============  ==========  ===  ===================

(a) Global-route cell edges over the router's 25% reserve; none is over
its real track count, and detailed routing closes with no marker. The
edges lie where east-west traffic (read data and the beat) passes under
columns 5 and 6 and past the inward pin edges of columns 1, 5, 2 and 6.
Less reserve on the upper layers only hid the demand, and a lower
placement density and fences for the macro registers did not help.

The worst setup path runs from ``u_ingress.step_fields[1]`` through the
parser's prefix-sum adders to ``u_parser.stage_prefix[111]`` (about 720
ps of logic in 30 cells); next come the record-start loop's
``u_ingress.record_beats`` registers at +23 to +28 ps. Both are limited
by logic depth. Hold is closest on scan paths between chain neighbours
on different leaves, held at the 10 ps margin.

Clock tree: the core clock arrives at 357 ps mean at SS (315 to 381), the
port registers within 19 ps of the mean, clock-pin slew at most 49 ps at
SS. Cells grew from 9,155 um2 after synthesis to 11,230 um2, with the scan
swap, the tree and 3,806 hold cells. SLVT is 3.1% of the cells.

Sign-off
--------

Excerpt of the whole run::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for saponite_r2c
  figures: synth_cells=59917 die_area_um2=48241 core_area_um2=46312
    cell_area_um2=11230 power_mw=96.603 setup_slack_ns=0.02239
    hold_slack_ns=0.010217 bench_throughput_permille=1014

The sign-off command's DRC ran the flow's deck on 101 of the die's 504
windows and judges only the rules that stock blocks do not break. The
macros are black boxes in DRC and LVS. Timing and power paths through
the macros rest on their typical-only Liberty and are estimates.

Own checks
----------

==============================  =================================  ========
Check                           Figure                             Result
==============================  =================================  ========
Scan flush, 16 chains           every chain returns its pattern    pass
Four-state reset, netlist, RTL  no control output unknown          pass (b)
Floorplan and scan              core chains of 1,059 flops         open
Idle power                      1.66 mW, 4.0% of full load         pass
Partial-load power              28.31 mW, 68.8% of full load       open
Full-load power, cells          41.17 mW at TT                     
IR drop, full load (estimate)   0.99% VDD, 0.92% VSS               pass
SRAM selects, three workloads   no select without an access        pass
SLVT share                      3.1% of 70,908 cells               pass
==============================  =================================  ========

(b) After the fix of commit feaa028. Before it, ``m_axi_awlen`` and
``m_axi_wlast`` were unknown after reset, because their registers loaded
only with a burst or a beat.

The partial load misses its budget because the egress and front-end
clock gates stay open for the whole job: at partial load egress draws 95%
and the parser 88% of their full-load power, and the clock tree 80%.
Finer gating of their enable-loaded registers, or gating egress on its
own pending work, is the next step; it is listed as open. The IR figures
of the project's own check rest on the macro estimates of the
specification.
