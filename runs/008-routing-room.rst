=====================================================
Run 008: routing room on met1 and met2, repair order
=====================================================

Run 007's full global route left 382 of overflow, 176 of it in grid cells
of no capacity over the macros, where detours of clock root nets and SRAM
pin nets crossed them. This run restarted from run 007's clock-tree
database with the layer adjustments lowered from 0.45, 0.35, 0.10 and
0.10 to 0.30, 0.25, 0.05 and 0.05 on met1 to met4, at eight threads, and
then repaired and routed again in three orders.

The first full route converged in 29 extra rounds:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            450920        186171           41.29%             0 /  0 /  0
   met2            407642        140344           34.43%             0 /  0 /  0
   met3            376763        118463           31.44%             0 /  0 /  0
   met4            235507         30982           13.16%             0 /  0 /  0
   Total          1470832        475960           32.36%             0 /  0 /  0

With routed parasitics the worst setup slack was -1.46 ns, in the FFT
engine's first multiply stage (``pipe_upper_bank[2]`` to
``partial_ii_low[20]``), whose launch clock arrived 0.69 ns after the
capture clock. The repairs then met three faults of the stage script,
each fixed in turn:

- ``repair_design`` stopped with DPL-0036 on three repeaters that it had
  put over a macro, beyond the legalizer's default reach of 100 rows.
  They are now legalized with a reach of 1,000 by 600 um and the repair
  repeated.
- The incremental route after repair stopped with GRT-0116. Incremental
  routes now allow overflow, and a fresh full route at the end, which
  still stops on any, gives the guides.
- Antenna repair after the fresh route put in 5,900 diodes, 4,271 in its
  first round, nearly all on nets into SRAM input pins, whose gate area
  of 0.06 um2 lets only a few micrometres of wire pass. The diodes loaded
  those nets to slews of 2 to 4 ns (1.0 ns limit).

The figures of the second order (repair, then fresh route, then diodes)
are given in the next table.

=============================  ==================  ==================
Figure                         After repair        After fresh route
=============================  ==================  ==================
Setup WNS (ss)                 +0.047 ns           -0.35 ns
Setup TNS (ss)                 0.00 ns             -12.03 ns
Hold WNS (ff)                  +0.10 ns            +0.06 ns
Overflow                       left by incremental 0
                               routes
Diodes                         none                5,900
Worst slew                     within limits       4.17 ns at work0 din0
=============================  ==================  ==================

The third order, diodes first, stopped with EST-0104 (parasitics not
renewed after the diodes), which the script now renews.

The cause of both the diodes and the long SRAM paths is the distance of
the SRAM pin registers from their pins: on run 007's placement 828 of
them lie 359 um from their pins on average and up to 1,496 um (the
floorplan check's new pin-register figure), against the plan's 100 um.
Run 009 places them at their pins. Detailed routing was not started.
