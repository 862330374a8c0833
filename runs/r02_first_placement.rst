Run 2: first placement
======================

The trial netlist of run 1 placed on the designed floorplan, from commit
861c424 (``make place``, 8 threads): floorplan sized by script, macros
placed by instance query, pins from the order file, the M1 to M9 grid,
scan flops swapped in, 16 chains stitched by location, timing-driven
global placement and detailed placement. The whole run took 43 s.

Floorplan
---------

The script sizes the core from the netlist: 9,153 um2 of cells and
15,258 um2 of macros at 52.71% give a die of 275.724 x 174.960 um and a
core of 271.404 x 170.640 um (46,312 um2), ratio 1.59. The core height
is a multiple of 2.16 um so that macros flush with the north edge have
their M4 pins on track, which costs the 0.6% against 1.6:1. After
placement with the scan flops the utilization is 56.4%.

Timing
------

Placed timing at SS in ``func`` with ideal clocks, placement parasitics,
5% derates, the 10% macro derate and 27 ps uncertainty:

==============  ========
Figure          Value
==============  ========
Setup WNS       +5.8 ps
Setup TNS       0
Hold WNS        -10.8 ps
==============  ========

The hold misses are at the 256x128 write-data pins and wait for the
hold repair after the clock tree. The worst setup paths all end in the
parser's running column byte counts (``u_parser.column_bytes``), which
add each slice's count to a 32-bit total after the prefix sum of the
field lengths::

  u_parser.stage_prefix[16] -> ... 20 levels ... -> u_parser.column_bytes[67]
  arrival 822.5 ps, required 828.3 ps, slack 5.8 ps

One full adder on that path (an RVT FAx1 driving 4.8 fF) takes 194 ps
with a 229 ps output slew. Repair at placement only fixes slew and
capacitance; timing repair after the clock tree is expected to resize
it. The register port paths have about 400 ps to spare, and the
resets' bounded paths 389 ps.

Congestion and scan
-------------------

Global placement ends with a density overflow of 0.099. The 15 core
chains hold 1,058 or 1,059 flip-flops, and the lite chain 89 (the two
asynchronous flops of each reset synchronizer stay out of the chains).
Run 1 explains why the 800-flop limit is missed.
