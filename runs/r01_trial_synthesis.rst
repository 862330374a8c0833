Run 1: trial synthesis
======================

The first synthesis of the whole design, at full size with eight columns
and ten macros, from commit 861c424 (``make synth`` and ``make
synth_units``, slow corner, 4 threads). Cells per unit come from the run
that keeps the seven units as modules, so they add up to a little more
than the flat netlist.

Cells against the plan
----------------------

==========================  ===========  ==========  ==============
Unit                        Plan         Cells       Flip-flops
==========================  ===========  ==========  ==============
Ingress and parser          8,000        12,081      2,404
Columns (8)                 28,000       29,840      8,552
Offsets                     3,000        1,735       809
Egress                      6,000        15,044      3,477
Registers and control       5,000        3,478       716
Top (synchronizers, gates)                46          8
Total                       50,000       62,224      15,966
Flat netlist                             59,506      15,966
==========================  ===========  ==========  ==============

The flat netlist is 19% above the plan, which the limit of 100,000 cells
allows. Egress is 2.5 times its estimate: its eight read-ahead rows and
the ninth in the read multiplexer register hold 2,304 flip-flops, and
matching each returning row to its W beat takes about 5,000 multiplexer
cells. The front end is 1.5 times its estimate, because the loop, the
step, the two parser stages and the output each hold a 256-bit beat.

COLUMNS stays at 8. The full-load workload has eight fields, and the
offsets row of the two 256x128 macros holds exactly eight 32-bit
offsets, so no other value keeps the function.

Threshold voltages: 32.5% LVT, 65.8% RVT and 1.7% SLVT in the flat
netlist, against the SLVT limit of 28%.

Scan chain length
-----------------

The core domain has 15,875 flip-flops (91 in the lite domain), so 15
balanced chains hold 1,058 each, against the plan's limit of 800. The
limit allows 12,000. Every unit holds its pipeline's 256-bit registers,
and the columns' four registers of 256 bits each (rotated data, open
row, macro write data, read data) are 8,192 alone. This miss is listed
in the pending items. Removing it would need a change of the
architecture, for example writing the macro straight from the merge,
which moves the write look-ahead by a cycle and saves 2,304 flops; that
change has not been made.

Slack after synthesis
---------------------

Synthesis reports -202 ps with ideal clocks and unbuffered wires, on the
path from the register port's address (launched by ``lite_clk``) through
the register decode to ``u_control.column_base_value``. Placement repair
closes it (run 2).
