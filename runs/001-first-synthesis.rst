=========================================
Run 001: first synthesis and column count
=========================================

The first synthesis of the whole design counted the cells of each unit at
four and at two resampler columns, to choose ``RESAMPLER_COLUMNS`` within
2 to 4 so that the total comes nearest the planned 37,000 cells.

The run used the flow's maps (sky130hd at ss_100C_1v60, Booth multipliers,
Kogge-Stone carry chains, the delay-oriented ABC script at 12,500 ps),
once flat as the flow synthesizes and once with the hierarchy kept, for
the count by unit. Scan replacement, placement and repair were not part of
it, so the counts hold no repair buffers.

The totals are given in the next table.

=======  ===========  ==================  ====================
Columns  Flat cells   Hierarchical cells  Block cycles (bench)
=======  ===========  ==================  ====================
4        49,932       63,458              78,761
2        44,902       58,009              91,049
=======  ===========  ==================  ====================

The hierarchical count by unit at two columns is given in the next table
(Yosys ``stat``, cells).

==================  ======
Unit                Cells
==================  ======
fft_engine          15,423
resampler           10,593
peak_engine          7,575
magnitude            6,653
packet_encoder       3,310
load_bus             2,069
acq_sequencer        1,571
register_file        1,414
packet_decoder       1,108
twiddle_rom            987
memory wrappers      5,014
other                2,292
==================  ======

Both column counts exceed the estimate, which the specification calls an
estimate. Two columns come nearest to it, and the block still finishes in
91,049 of its 102,400 cycles (workload run), so ``RESAMPLER_COLUMNS`` is 2.
The FFT engine's four 16 x 16 multipliers and the magnitude unit's squares
are the largest single parts. The locked size bar is 74,000 cells.

Not checked in this run: timing, which the placement runs judge.
