Run 31: trial placements of the six-column derivative
=====================================================

The derivative's first netlists went through floorplan, placement, clock
tree and global route at 889 ps with scan flops, clock gates, derates and
uncertainty in, at 8 threads, in the level's own results folder. Five
trials each changed what the one before had shown.

=====  ==================================  ==============================================
Trial  Netlist and settings                Outcome
=====  ==================================  ==============================================
a      45,339 cells (eight read-ahead      Floorplan stopped: the pin script put the 142
       slots), die 241.92 x 151.2 um       west pins below the lowest macro of the die,
                                           the 256x64 at 20.9 um
b      as a, west pins at 0.3 um below     Placed; worst setup +41.9 ps with ideal
       the lowest macro of the west half   clocks (classes below)
c      as b, 2.16 um margins, spare        Placement stopped: no room for an island
       cover of 18 um                      within reach of 105.5, 100.2 um
d      as c, with the step back            Global route: +11.2 ps, 9 edges over the
                                           router's reserve, offset 234.5 ps
e      46,448 cells (ten slots), die       Global route: +11.2 ps, hold +20.2 / +14.0
       245.376 x 153.36 um, density        ps, 6 edges over the reserve, offset
       bands                               207.1 ps, leads up to 158.3 ps
=====  ==================================  ==============================================

Placement, trial b
------------------

``make c6_classes`` read the placed design at SS with ideal clocks and
estimated wires. Every endpoint met::

    41.9  other                      u_parser.stage_base[1] -> u_parser.g_output[3].bytes[31]
    48.7  record-start loop          u_ingress.record_start[1] -> u_ingress.record_beats[11]
    80.4  macro read                 g_column[5]...u_macro/rd_out[165] -> u_egress.channel_data[165]
   137.1  register read crossing     u_regs.access_address[11] -> u_regs.core_read_data[6]
   197.8  gate enable from a pin     m_axi_wready -> u_egress.g_slot[7].u_gate_slot.u_icg/ENA
   360.5  crossing core_clk to lite_clk u_regs.acknowledge -> u_regs.response_error

Against the stated tree offset, the register read crossing had
137.1 + 200 = 337.1 ps at the offset's lower end, and the core to lite
crossing 360.5 - 300 = 60.5 ps at its upper end. The worst gate enable
from a pin kept 37.8 ps after a lead of 160 ps. No path needed a change
to the RTL.

Spare islands, trial c
----------------------

With the islands placed to a cover of 18 um, the worst row point lay in
channel 1 at 105.5, 100.2 um, between column 1's hold band and column
4's, 23.5 um from the nearest island, and the island search found no
place. The free interval of that row ended at the band's edge,
102.46 um, which is off the site grid. The search clamps a place to the
end of the interval and then rounds it up to the grid, which put the
place 10 nm past the end, so every such interval was dropped. The base
was built with the same rounding and lost such places too. The fix steps
a place back one site when rounding takes it past the end, and only a
level that sets ``SPARE_STEP_BACK`` takes it, so the base's islands do not
move. With it, 57 islands covered every row within 16.9 um.

Global route, trials d and e
----------------------------

Trial d had no density bands. Its global route ended with 9 edges over
the router's reserve, all with free tracks, and the congestion map showed
the only warm strips along the pin edges of columns 4 and 5, where the
wires that come down the channels turn into the pins. Trial e took the
released bands (40% below row B and within 8 um of each column's pin
edge) for columns 3 to 5, and the netlist with ten read-ahead slots::

    slow  setup WNS     11.2 ps  TNS        0.0 ps  hold WNS     20.2 ps
    fast  setup WNS    242.1 ps  TNS        0.0 ps  hold WNS     14.0 ps
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (98.0, 67.3) (100.3, 69.5) um: 101% of what detailed routing can fill

The south band under the stream pins showed no edge over the reserve in
either trial. The core tree stood 207.1 ps behind the lite tree, inside
the 200 to 300 ps target, and the pin-fed gates led their registers by
at most 158.3 ps against 160 ps.

Outline
-------

Trial e's netlist held 7,220.0 um2 of cells and its placement 1,106
spare cells (148.6 um2) in 60 islands. With the 11,443.3 um2 of macros
that is 53.1% of the frozen core, 241.056 x 146.88 um, inside a die of
245.376 x 153.36 um (37,631 um2). The specification's Outline under the
derivative gives why the south margin is 4.32 um.

Not checked in this run: detailed routing and sign-off, which run 32
covers. The review of the derivative (rows K1 to K5) read trial e's
settings, and its row K3 moved the gates of trial e's tree in run 32.
