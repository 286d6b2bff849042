==============================================================
Run 022: the span fix spliced into the routed base
==============================================================

This run is the first pass of release 1.3's ECO stage, made step by step
on run 021's final base database (``build/flow/final/kohat_acq.odb``,
the same bytes as runs 020 and 021), at four to six threads, while the
stage's scripts were written. It is a development run: it did not start
from an empty build folder, and it ended before the fixed level was
routed clean.

Patch and splice
================

The RTL change is ``eco/kohat_acq_fix.patch``, applied to a copy of the
sources by ``make fix-src``. A fresh synthesis of the copy with the frozen
script (``make fix-synth``, 1 min 49 s) keeps every register name of the
base but for these: ``odd_position[15]`` is gone (the span compare at 258
no longer reads it), and 59 registers are new (``u_span_rule``, the
peak engine's JUDGE state ``state[11]``, and the four upper flags
``arrival_words[18]``, ``[82]``, ``[146]`` and ``[210]``). Two of its
first drafts were changed on the way, each for a cause that this run
showed:

- The one-hot recoding orders the states by their codes read from the
  least significant bit. With JUDGE at code 11 it took bit 10 and moved
  ADJUST to bit 11, so the splice had to rename a base flop. JUDGE now
  has code 15 and the older states keep their flops.
- Synthesis dropped the divider's constant remainder bit, and the
  command's rtl check then failed on 17 registers of ``span_rule``, as it
  did on the Booth products before the RTL freeze. The bit is no longer a
  register.

``make fix-patch-netlist`` synthesizes the spliced logic alone with an
area script (ripple carries, full adders): ``eco/span_patch.sv`` (the
module and the glue at its cut points) gives 495 cells, 59 of them
flops, and ``eco/constant_patch.sv`` (the identification word and the
scale bound, whose nets were found by function) 8 cells. ``make
fix-splice`` (98 s) writes them into the base by name and removes what
the cuts leave without loads:

=====================  =====
Change against start   Cells
=====================  =====
added                  518
removed                17
resized                24
moved                  0
total (bound 800)      559
=====================  =====

The 24 resized cells are the scale flops whose reset value changes
(``sdfrbp_1`` to ``sdfstp_1``). The peak engine's twelve state flops take
the fresh synthesis's next-state logic: 29 gates copied and 40 of its
nets found in the base by function, 33 of them exhaustively, 7 on
155,648 random patterns and then by the command's proof. New flops hang
on 21 leaves of the peak engine's gated clock, at most four a leaf, and
the chains are 805, 805, 805, 804, 804, 804, 804 and 804 flops long.

The command on the spliced database
===================================

``make fix-splice-check`` runs ``signoff run signoff/kohat_acq_fix.toml
--only equiv,rtl`` on the spliced database. On the first splice, whose
state flops kept the base's logic behind the glue's muxes, equiv found
12 of 6,437 registers different (the state flops, which differ only
outside the one-hot states) and rtl 17 (the remainder bits above). After
both changes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          7 of 7 items passed, 564 s

equiv compares every one of the 6,437 registers and leaves no point
unproved. rtl leaves 184 of 19,917 register points to 64 random runs of
20,000 cycles, the same FFT and magnitude products as in the base, and
one new one, ``u_span_rule.divisor[14]``.

Placement and route of the new cells
====================================

``flow/scripts/fix_route.tcl`` places the new cells with every other
cell held, and routes again only the nets whose pins changed against the
base's net list (``fix_signatures.tcl``), by the procedure of the I/O
revision and the repair stage (``route_eco.tcl``). Four attempts were
made; each detailed route pass took 30 to 60 minutes at four threads.

========  ==============================================  ======  ==========================================
Attempt   Placement of the new cells                      Nets    Detailed route
========  ==============================================  ======  ==========================================
a         mean place of the cells on their nets           908     5,167 violations at the first pass, 67
                                                                  after 30 iterations, 99 after the second
                                                                  retry; stopped
b         median, and a cell that drives a register's     944     40 after 30 iterations, all on
          data pin on that register                               ``even_position[23]``; stopped
c         b, with the base's global-route layer           989     38, all on ``even_position[23]``; stopped
          adjustments
d         c, then the global placer on the new cells      989     stopped in its third iteration (2,206
          with every old cell fixed                               violations) on DRT-1231, a pin without
                                                                  an access point
e         d, with a site of padding on either side of     989     stopped on the same pin after its second
          each new cell, and a retry after DRT-1231               iteration (2,260 violations); its retry
                                                                  was running when this record was written
========  ==============================================  ======  ==========================================

In attempts a to c the remaining violations lie on two or three long
nets. In a, 41 were on ``_01958_``, the old data net of the port register
``pkt_out_data[0]``, which the identification word's glue now reads from
the crowded rows by the north-west port registers, and 26 on
``even_position[23]``. Anchoring each data-pin driver on its register
(b) cleared the first. The second is the span rule's read of bit 23 of
the even cell's position, whose register stands at (1,594, 1,140) um,
about a millimetre from the candidate registers that the rest of the
rule reads; the median put the reading cell by the latter, and the route
crossed the work0 macro:

.. code-block:: text

   violation type: Short
     srcs: inst:g_memory\[4\].u_sram.g_1kbyte.u_macro net:u_peak_engine.even_position\[23\]
     bbox = (975.3600, 693.0750) - (975.5000, 717.6700) on Layer met2

The global placer, run on the 518 new cells from the median starts with
every old cell fixed, took the design's half-perimeter wire from 2,872,607
um (attempt b, legalized) to 2,823,215 um. Its route stopped on a pin of
an old flop beside a new cell:

.. code-block:: text

   [ERROR DRT-1231] Pin result_overrun$_DFFE_PN0P_/RESET_B does not have access point

The placement of attempt e is shown below: the new cells (magenta) stand
in the south band's west part, beside the peak engine's registers
(green).

.. image:: 022-span-fix-placement.png

Attempt e pads every new cell by a site on either side before it is
legalized (2,823,475 um of wire after legalization) and, should the
route stop on DRT-1231 again, takes the wires off that pin's nets and
routes again, up to three times. It stopped on the same pin, so the padding
did not help. The register stands at (824.8, 818.7) um, by the new cells,
and its reset net (net15652) gained no new cell; the cause was not found
in this run.

Not done
========

The fixed level has no routed database yet, so its repair stage, fill,
GDS, views, sign-off and own checks, and the I/O revision made on it,
have not run. The scan shift simulation has not run on the new chains.
