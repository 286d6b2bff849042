=========================================================
Run 009: SRAM pin registers at their pins, pin-edge phase
=========================================================

Run 008 traced its antenna diodes and long SRAM paths to pin registers
that lay far from their macros. This run held the 828 SRAM pin and
capture registers just outside each macro edge, in front of their pins,
during global placement, from the RTL of run 007, at eight threads. Three
variants were judged at global routing, each from its own placement or
clock-tree database.

The floorplan check gave, on the placed database:

::

   PASS pin_register_distance  828 pins, mean 14 um, worst 17 um (g_memory\[0\].u_sram.addr0_q\[2\]$_DFF_P_
        at g_memory\[0\].u_sram.g_2kbyte.u_macro/addr0[2]), against 100 um

against a mean of 359 um and a worst case of 1,496 um on run 007's
placement.

With the pin edges 1.0 um past a line of the 6.9 um routing grid, as
before, the first full route left 74 of overflow (49 with met2 at 0.15),
nearly all of it in the grid row along the top edge of plane1 and plane2:

::

   V 1 2 883.2000 441.6000 net:g_memory\[8\].u_sram.din0_q\[0\] net:net119
   V 0 1 1152.3000 441.6000 net:g_memory\[8\].u_sram.dout0\[24\]

The SRAM pins reach 1.06 um into the macro, and its met1, met2 and met4
obstructions start 0.62 um in. An edge 1.0 um past the grid line puts
0.38 um of obstruction into the edge row, which left it one or two
vertical tracks in each cell, against 15 to 19 beside the macro. With the
phase at 0.6 um the row holds no obstruction and still holds the pins'
centres. That removed the south-tier overflow, and the remaining 94 sat
where the FFT pocket, the resampler pocket and ring1 meet (x = 1,500 to
1,600 um in the north band), mostly horizontal, at a cell density of 38
to 42% like the rest of the band. With met1 at 0.20 and met3 and met4 at
0 the route converged.

The figures of the three variants are given in the next table. Slack and
slew are taken after repair and antenna diodes, with global-route
parasitics.

==================================  ==============  ==============  ===============
Figure                              Pins at macros  No pin regs     Pins at macros
                                    0.30/0.25/.05   0.30/0.25/.05   0.20/0.25/0/0
==================================  ==============  ==============  ===============
Setup WNS after the tree (ss)       +0.05 ns        +0.03 ns        +0.05 ns
First full route overflow           94              0               0
Routing demand                      544,622         470,478         476,641
Setup WNS after repair (ss)         --              -0.026 ns       +0.050 ns
Antenna diodes                      --              6,534           8,282
Setup WNS with diodes (ss)          --              -0.12 ns        -0.09 ns
Setup TNS with diodes (ss)          --              -0.42 ns        -0.12 ns
Hold WNS (ff)                       --              +0.08 ns        +0.10 ns
Worst slew with diodes              --              2.30 ns         1.41 ns
==================================  ==============  ==============  ===============

The diodes are not caused by distance. The SRAM input pins carry a gate
area of 0.06 um2 in the antenna view, so a met3 side area ratio of 400
allows about 14 um of wire, and nearly every net into a macro needs
several diodes wherever its register stands. The third variant is kept:
it meets the pin-register target and leaves the smallest slews and
negative slack, which the repair on extracted parasitics after detailed
routing takes on.
