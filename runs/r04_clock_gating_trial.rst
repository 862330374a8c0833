Run 4: trial of inferred clock gates for the partial load
=========================================================

A trial on commit a8ad48c in a separate checkout, not adopted. The
partial load draws 68.8% of full-load standard-cell power (run 3)
against 45%, because the egress and front-end clock gates stay open for
the whole job while most of their wide registers load only on an
enable. Synthesis was told to infer clock gates on the enable-loaded
register banks of egress, ingress and the parser, below the eleven gates
of the architecture, and the design was taken to GDS and measured with
``make power``.

Two things beyond the synthesis setting were needed. Synthesis ties the
test enable of an inferred gate low, and the scan check then stops,
because every gate must take ``scan_en``; the trial rewrote the pin in
the written netlist. The clock-tree hook expects exactly the eleven
architectural gates and had to select them by name. A third variant
(gates on banks of 8 to 64 bits) stopped at the floorplan's scan check,
most likely because repair had buffered ``scan_en`` in front of a gate,
which shows that the rewrite is fragile.

==========================  ==============  =============  ==============
Figure                      Run 3           Banks of 8+    Banks of 32-256
==========================  ==============  =============  ==============
Inferred gates                              683            35
Full load (mW, TT)          41.17           38.06          37.01
Partial load (mW, ratio)    28.31 (68.8%)   22.66 (59.5%)  21.59 (58.3%)
Idle (mW, ratio)            1.66 (4.0%)     1.78 (4.7%)    1.68 (4.5%)
Setup / hold at SS (ps)     +14.0 / +26.5   +27.4 / +29.3  +21.5 / +31.3
Hold at FF (ps)             +10.8           +12.1          +12.8
Hold buffers                3,806           7,573          5,874
Cells after synthesis       59,917          53,241         52,206
==========================  ==============  =============  ==============

The figures are the flow's stage reports and the project's power check,
not the sign-off command's. With the banks of 32 to 256 bits, the placed
netlist was proved equal to the RTL, the scan flush passed and no SRAM
was selected without an access; the testbench on the netlist and the
sign-off command were not run.

The best ratio, 58.3%, still misses 45%. Splitting its power by instance
shows about 2.9 mW that runs at full rate whatever the load: the clock
tree from the unit gates down to the inferred gates (1.0 mW), the root
tree (0.7 mW) and job control (0.8 mW). At one beat every two cycles the
gated registers still run at 62 to 69% and the logic at 55% of their
full-load power, so gating registers alone cannot reach the budget. The
next attempt has to stop the egress and front-end clocks between beats
(egress gated on its own pending work, the front end's pin registers on
the free clock with the rest gated by a valid beat), which changes the
frozen RTL and needs the review that an architecture change gets.
