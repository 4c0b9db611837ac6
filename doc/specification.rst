Guyandotte-DMR specification
============================

Guyandotte-DMR removes moire from one 1,024-column stripe of a 3840x2160p60
luma plane. The camera processor carries four slices. Each slice receives 960
picture columns plus a 32-column apron from each neighbour, filters the stripe
in an undecimated wavelet domain, and returns the central 960 columns three
lines later. The block takes two 10-bit samples a clock on sky130hd. Release
2.0 is designed for 90 MHz, which gives 180 Msample/s against the 166.1
Msample/s that the camera head's 3840x2160 mode at 72 frames/s needs a
slice, and the same layout is also sold as a 75 MHz grade, which gives 150
Msample/s against the 138.4 Msample/s that a 3840x2160p60 line needs within
its 7.4 us.

The ports, the frame format and the register map are in the interface
specification. This document gives the algorithm with
every word width, the pipeline, the memories, clocks and resets, and the
physical plan.

Terms
-----

==================  =============================================================
term                meaning
==================  =============================================================
pair                two horizontally adjacent samples, carried in one cycle
lane                lane 0 is the even column of a pair, lane 1 the odd one
column ``c``        ``c = 2p + l`` for pair ``p`` (0 to 511) and lane ``l``
step                one pair entering the line buffers: an input pair or a
                    virtual pair of the end-of-frame replay
step line ``n``     the line of a frame to which a step belongs (0, 1, ...)
``H``               the number of input lines of the frame
output row ``m``    the output line ``m = n - 3``, produced during step line ``n``
``W``               ``CLS_WINDOW``, the classifier window in samples
==================  =============================================================

Algorithm
---------

The analysis is an a-trous transform with the lowpass ``h = [1 2 1]/4`` and the
highpass ``g = delta - h``, applied separably. All arithmetic is on integers
with the scale factors below, so the model and the RTL agree bit for bit.
Because ``h + g = delta``, the input equals the level-2 lowpass plus the six
detail subbands exactly, and the filter is transparent when every threshold
is zero.

Vertical taps and mirroring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

During step line ``n`` the line buffers deliver, for every column, the live
sample ``x(n)`` and the stored samples ``x(n-1)`` to ``x(n-4)``, together with
the live level-1 lowpass ``LL1(n-1)`` and the stored ``LL1(n-3)`` and
``LL1(n-5)``. Frame edges are mirrored whole-sample at each level
(``x(-1) = x(1)``, ``x(H) = x(H-2)``, ``LL1(-2) = LL1(2)``, ``LL1(-1) = LL1(1)``,
``LL1(H) = LL1(H-2)``, ``LL1(H+1) = LL1(H-3)``). Mirroring replaces one tap by
another tap of the same column:

==================  ====================  ====================================  =================================
computation         row                   taps (newest, middle, oldest)         substitution
==================  ====================  ====================================  =================================
``LL1`` live        ``r = n - 1``         ``x(n)``, ``x(n-1)``, ``x(n-2)``      ``n = 1``: oldest := newest;
                                                                                ``n = H``: newest := oldest
level-1 details     ``m = n - 3``         ``x(n-2)``, ``x(n-3)``, ``x(n-4)``    ``n = 3``: oldest := newest;
                                                                                ``n = H + 2``: newest := oldest
level 2             ``m = n - 3``         ``LL1(n-1)``, ``LL1(n-3)``,           ``n = 3``: oldest := newest;
                                          ``LL1(n-5)``                          ``n = 4``: oldest := middle;
                                                                                ``n = H + 1``: newest := middle;
                                                                                ``n = H + 2``: newest := oldest
==================  ====================  ====================================  =================================

A frame must have at least 8 lines. For shorter frames (the SHORT_FRAME
status) the substitutions above still apply in the order of the table, and
the output keeps its format, but its data is not specified.

Columns are never mirrored. The 32-column aprons cover every horizontal
window, and the windows that reach past pair 0 or pair 511 only feed cropped
columns. At the outer slices of the picture the source must fill the outer
apron by whole-sample mirroring about picture column 0 (or 3839), as the
interface specification says.

Level 1
~~~~~~~

With the vertical taps ``a`` (newest), ``b`` (middle) and ``c`` (oldest) of a
column, after substitution:

==========  ==============================  ========================
signal      definition                      width
==========  ==============================  ========================
``VL``      ``a + 2b + c`` (live row)        12 bits unsigned
``DL``      ``a + 2b + c`` (row ``m``)       12 bits unsigned
``DH``      ``2b - a - c`` (row ``m``)       12 bits signed
==========  ==============================  ========================

The horizontal filters take the column and its two neighbours ``c - 1`` and
``c + 1``. For lane 0 of pair ``p`` these are lane 1 of pair ``p - 1`` and
lane 1 of pair ``p``; for lane 1 they are lane 0 of pairs ``p`` and ``p + 1``.

==========  ===================================================  ========================
subband     definition (scale 16)                                width
==========  ===================================================  ========================
``LL1``     ``VL(c-1) + 2 VL(c) + VL(c+1)``                      14 bits unsigned
``LH1``     ``2 DL(c) - DL(c-1) - DL(c+1)``                      14 bits signed
``HL1``     ``DH(c-1) + 2 DH(c) + DH(c+1)``                      14 bits signed
``HH1``     ``2 DH(c) - DH(c-1) - DH(c+1)``                      14 bits signed
==========  ===================================================  ========================

``LH`` is lowpass vertically and highpass horizontally, so it responds to
vertical stripes. ``HL`` responds to horizontal stripes and ``HH`` to
diagonal ones. The level-1 details have magnitudes of at most 8,184.

Level 2
~~~~~~~

Level 2 filters ``LL1`` with the same kernels dilated by two, vertically on
rows ``m + 2``, ``m`` and ``m - 2`` and horizontally on columns ``c - 2``,
``c`` and ``c + 2``, which are the same lane of pairs ``p - 1``, ``p`` and
``p + 1``. With the taps ``a`` = ``LL1(n-1)``, ``b`` = ``LL1(n-3)`` and
``c`` = ``LL1(n-5)`` after substitution:

==========  ===================================================  ========================
signal      definition                                           width
==========  ===================================================  ========================
``V2L``     ``a + 2b + c``                                       16 bits unsigned
``V2H``     ``2b - a - c``                                       16 bits signed
``LL2``     ``V2L(c-2) + 2 V2L(c) + V2L(c+2)`` (scale 256)       18 bits unsigned
``LH2``     ``2 V2L(c) - V2L(c-2) - V2L(c+2)``                   18 bits signed
``HL2``     ``V2H(c-2) + 2 V2H(c) + V2H(c+2)``                   18 bits signed
``HH2``     ``2 V2H(c) - V2H(c-2) - V2H(c+2)``                   18 bits signed
==========  ===================================================  ========================

``LL2 + LH2 + HL2 + HH2 = 16 LL1(m)`` and ``16 LL1(m) + 16 (LH1 + HL1 + HH1)
= 256 x(m)``, which is the identity that the reconstruction uses.

Classifier
~~~~~~~~~~

A coefficient correlation cannot tell moire from a periodic texture, because
for a single sinusoid the level-1 and level-2 coefficients are in phase. The
classifier therefore compares the energy of each orientation across the two
scales, and across orientations, in a short horizontal window. A moire beat
lies near the Nyquist frequency, where the level-1 detail is strong and the
level-2 detail is nearly zero, because the level-1 lowpass has already
removed that frequency. Textures and edges have comparable energy at both
scales.

Magnitude compression. Each detail magnitude is first brought to scale 256
(``a = 16 |d1|`` for level 1, ``a = |d2|`` for level 2, 17 bits unsigned)
and compressed to a leading-one position ``e = floor(log2 a)`` (0 to 16) and
a 3-bit mantissa ``f = floor(8 a / 2^e) - 8``. The compressed value used by
the window is ``q = (8 + f) * 2^e`` (20 bits), and ``q = 0`` for ``a = 0``.

Window energy. For lane ``l`` of pair ``p`` (column ``c``), orientation
``o`` (LH, HL, HH) and level ``k`` (1, 2)::

    E_k,o(c) = sum over i = -W/2 .. W/2-1 of  w(i) * q_k,o(c + i)
    w(i) = 2 for -W/4 <= i < W/4, else 1

``W`` is 4, 8, 12 or 16, so that ``W/4`` is a whole number of pairs. The
window spans both lanes, pairs ``p - W/4`` to ``p + W/4``. ``E`` is 25
bits unsigned at ``W = 16``.

Log conversion. ``L(E) = 0`` for ``E = 0``. Otherwise, with
``t = floor(log2 E)`` and ``u = floor(8 E / 2^t) - 8``,
``L(E) = 8 (t - 2) + u``. ``L`` is 8 bits unsigned, in eighths of an octave.

Score. For each lane and orientation ``o``, with ``R_o`` the sum of ``E_1``
over the other two orientations::

    A_o = L(E_1,o) - L(E_2,o) - 8
    B_o = L(R_o) - L(E_1,o) - 16
    score_o = clamp(4 A_o - 4 max(B_o, 0), 0, 255)

``A_o`` rises as the finer scale dominates; an orientation is penalised by
``B_o`` once the other two orientations hold more than four times its level-1
energy, because shrinking it would then remove little moire and some detail.
The constants 8, 16 and 4 are the parameters ``SCALE_OFFSET``,
``ORIENT_OFFSET`` and ``SCORE_SHIFT`` (a shift of 2) of the classifier.

Classifier acceptance
~~~~~~~~~~~~~~~~~~~~~

``make model-check`` holds the score to the bounds below on three synthetic
images of 16 lines (tests/cases/moire_in.hex, texture_in.hex and
edge_in.hex). The moire image holds beats at 0.47 cycles a sample as
vertical, horizontal and diagonal stripes, each amplitude modulated from 0 to
150 codes over a ramp. The texture image holds vertical stripes of period 4
and 5 columns, horizontal stripes of period 4 lines and a woven fabric of
two oblique gratings, each 150 codes. The edge image holds steps of 400 codes
that are vertical, horizontal, at 45 degrees and at two columns a line. Each
region leaves out the first and last three rows of the frame, whose windows
reach mirrored lines. A beat region keeps the columns where its envelope is
at least a quarter of its peak. The shrinkage bounds use the threshold set
``t1`` of the test cases, which is ``T_LH1`` 2048, ``T_HL1`` 1792, ``T_HH1``
1536, ``T_LH2`` 512, ``T_HL2`` 384 and ``T_HH2`` 256.

=========================================  ===========================  ====================
quantity                                   regions                      bound
=========================================  ===========================  ====================
mean score of the beat's own orientation   each beat                    at least 192
95th percentile score, every orientation   each texture and edge        at most 48
mean ``abs(y - x)`` with ``t1``            each beat                    at least 32 codes
residual beat with ``t1``                  each beat                    at most 0.25
mean ``abs(y - x)`` with ``t1``            each texture and edge        at most 4 codes
largest ``abs(y - x)`` with ``t1``         each texture and edge        64 codes at ``W = 4``,
                                                                        32 codes otherwise
=========================================  ===========================  ====================

The residual beat is the mean distance of the output from the ramp under the
beat, divided by that of the input. The model measures the following.

=========================================  =======  =======  =======  =======
quantity                                   W = 4    W = 8    W = 12   W = 16
=========================================  =======  =======  =======  =======
lowest beat mean score                     244.9    248.1    248.1    248.0
highest texture or edge 95th percentile    37       36       28       16
lowest beat mean change (codes)            46.0     46.0     46.0     46.0
highest residual beat                      0.11     0.11     0.11     0.11
highest texture or edge mean error         2.4      1.9      1.6      1.1
largest texture or edge error (codes)      56       27       19       12
=========================================  =======  =======  =======  =======

Every texture and edge region has a 95th percentile score of 0 in every
orientation except two. The fabric reaches 4, and the edge at two columns a
line reaches 37, because its level-2 energy spreads beyond a short window.
That is also why its largest error falls as ``W`` grows. Two limits of the
method lie outside these bounds. A single sinusoid at 0.4 cycles a sample or
more scores as a beat whatever its source (a texture of period 3 scores 32,
one of period 2.5 about 120). At the top and bottom of a frame, mirroring
folds a periodic pattern across the frame edge, so with ``t1`` the horizontal
stripes and the fabric change by up to 43 codes in the first and last rows.

Shrinkage
~~~~~~~~~

Each detail is soft-thresholded with its subband's threshold register
``T`` (12 bits, in sixteenths of a code) scaled by the score of its lane and
orientation::

    t1 = floor(T_k,o * score_o / 256)              level 1, scale 16
    t2 = 16 * floor(T_k,o * score_o / 256)         level 2, scale 256
    d' = sign(d) * max(|d| - t, 0)

The shrunk details keep the widths of the originals.

Reconstruction
~~~~~~~~~~~~~~

For each column of output row ``m``::

    S = LL2 + LH2' + HL2' + HH2' + 16 (LH1' + HL1' + HH1')     22 bits signed
    y = clamp(floor((S + 128) / 256), 0, 1023)

With every threshold at zero ``S = 256 x(m)`` and ``y = x(m)`` exactly. The
output carries pairs 16 to 495 of each row (columns 32 to 991).

Bypass
~~~~~~

In a bypass frame ``y = x(m)``, taken from the stored ``x(n-3)``, through a
delay that equals the filtered path, so that the output timing of bypass and
filtered frames is the same.

Moire statistic
~~~~~~~~~~~~~~~

Added in release 1.1. A lane of an output pair is a moire sample when its
score, the largest of its three orientation scores, is at least 128 (bit 7
of that score is set). MOIRE_COUNT (doc/interface.rst) counts the moire
samples of each output frame. In a bypass frame no sample is a moire sample.

Reference model
~~~~~~~~~~~~~~~

model/dmr_model.py computes every signal above for a whole frame, bit for bit,
and the output frame for any register setting. ``make model-check`` runs its
checks on the images in tests/cases/.

Frame control
-------------

Frames and steps
~~~~~~~~~~~~~~~~

The input register samples ``vin_valid`` and the three flags on every ``clk``
edge, and ``vin_data`` on the edges where ``vin_valid`` is high, since the data
of a pair is read only when its valid bit is set. A
frame starts with a valid pair that has ``vin_sof`` while the block waits for
a frame; that pair is pair 0 of line 0, and the shadow registers load on its
edge if a load is armed (see Registers and commit). The block then counts
pairs: every accepted pair is one step, pair numbers run 0 to 511 and wrap
into the next line. Lines are framed by this count alone; ``vin_eol`` and
``vin_sof`` inside a frame are only checked, and each error sets a status
bit (doc/interface.rst).

The frame ends with the pair that has ``vin_eof``; ``H`` is then the number
of the line that holds it plus one. If that pair is not pair 511, the block
completes the line with virtual pairs of value 0, one a clock. The replay
then produces three virtual lines (``n = H, H + 1, H + 2``) of 512 steps a
line, one a clock, with value 0 as the live input. Each virtual line starts
``P`` clocks after the start of the previous line, where ``P`` is the last
measured distance between the pair-0 steps of two lines of the frame (520 if
the frame has one line), and never sooner than 8 clocks after the previous
line's last step. ``P`` is measured on input lines only and does not change
during the replay. ``P`` saturates at 65,535. While the padding, the replay and
the 64-clock drain after it run, input pairs are ignored; a ``vin_sof`` among
them sets VBLANK_SHORT and its frame is ignored, because a shadow load would
change the mode of pairs still in flight.
The drain counts from the edge at which the line buffers take the last replay
step, so at the ports a sof is refused when it reaches the input register 65
clocks or fewer after the cycle that carries the last replay step, and
accepted from 66 clocks on. Between replay lines the block leaves 7 idle
clocks, one fewer than an input line needs to avoid HBLANK_SHORT; the check
applies to input lines only. After the replay the block waits for the next ``vin_sof``.

A frame that starts while the shadow HOLD bit is set (after its load at this
sof) is not processed: its pairs are ignored up to and including the one with
``vin_eof``, no step and no output occur, and the clock gates stay closed.

Steps and tags
~~~~~~~~~~~~~~

Each step carries its value and a tag that travels with it through the whole
pipeline. The tag holds the pair number and the line conditions below, so no
unit needs a line counter of its own.

==============  =========================================
tag field       true when
==============  =========================================
``pair``        pair number, 9 bits
``ll1_top``     ``n = 1``
``ll1_bottom``  ``n = H``
``top0``        ``n = 3`` (output row 0)
``top1``        ``n = 4``
``bottom1``     ``n = H + 1`` (output row ``H - 2``)
``bottom0``     ``n = H + 2`` (output row ``H - 1``)
``out_row``     ``3 <= n <= H + 2``
==============  =========================================

Line numbers saturate at 4,095.

Pipeline and latency
--------------------

Streams
~~~~~~~

The datapath is a chain of valid-qualified streams. A stream element is a
valid bit, a tag and data. A pipeline register loads when its input valid is
set and keeps its value otherwise. Valid bits, and the tags in the
lookahead shift registers, are reset, so no stale tag can raise an output
after a reset. The horizontal windows are shift
registers that shift when their input is valid, so a window stage emits the
result for a column when the element ``k`` pairs to its right arrives (``k``
is the stage's lookahead). Gaps in ``vin_valid`` are allowed anywhere in a
line, and move every later element of the line by the same number of clocks.

=========================  =====================================  ==========
stage                      emits column ``j`` when step arrives    lookahead
=========================  =====================================  ==========
line buffer taps           ``j``                                  0
level-1 horizontal         ``j + 1``                              1
level-2 horizontal         ``j + 2``                              1
classifier window          ``j + 2 + W/4``                        ``W/4``
=========================  =====================================  ==========

The total lookahead is ``K = 2 + W/4`` pairs. Every later unit adds a fixed
number of clocks. The latency of pair ``p`` of output row ``m`` is measured
from the input edge of pair ``p`` of line ``m`` plus three line periods to the
output edge of that pair; for lines without gaps it is ``K`` plus the fixed
pipeline depth and must be at most 48 clocks for every ``W``. Because the
columns that a line's windows read beyond pair 511 are cropped, the last
``K`` columns of each line leave the windows during the next line's first
steps and are discarded there.

Unit latencies (clocks from input valid to output valid, lookahead excluded)
are localparams in dmr_pkg:

.. list-table::
   :header-rows: 1

   * - stage
     - clocks
   * - input register to step, step to taps
     - 2
   * - ``ANALYSIS_CYCLES`` (taps to subbands, through the L cascade)
     - 5
   * - ``CLASSIFIER_CYCLES``
     - 5
   * - ``SHRINK_CYCLES``
     - 2
   * - ``RECON_CYCLES`` and the output register
     - 2

With ``W = 16`` the lookahead ``K`` is 6 pairs, and the testbench measures a
fixed latency of 22 clocks beyond three line periods at both grades.

Delay rings
~~~~~~~~~~~

Two delays in ``u_recon`` carry data that no stage reads on the way: the
alignment delay, which holds the subbands (228 bits a pair) while the
classifier scores them, and the timing delay, which holds the bypass samples
(``x(n-3)``, 20 bits) and their four output flags while the filtered path
runs, in bypass frames too. Each delays an element by a number of valid
steps (the lookahead) and then by a number of clocks (the unit latencies).
From release 1.2 each is a ring of registers. A write pointer steps with
every input element and writes one entry, and a read pointer steps with the
end of the valid chain and selects the entry that leaves. Each entry stands
behind a clock gate of its own, so only the entry being written sees a clock
edge, where a shift register clocks and moves every stage for every element.
The gate is the entry's only write enable, so the entries are plain
flip-flops without an enable multiplexer.

=========  ================================  =======  ==============
ring       depth                             entries  bits an entry
=========  ================================  =======  ==============
alignment  ``W/4`` + ``CLASSIFIER_CYCLES``   9        228
timing     ``K`` + the 13 unit latencies     19       20 and 4 flags
=========  ================================  =======  ==============

The depth is the largest number of elements in flight. An element is read
when the element written ``D1`` steps after it (the lookahead) has run the
``D2`` clocks of the valid chain, and at most one write falls in each of
those clocks, so ``D1 + D2`` entries are live at once. A write to the entry
that is read in the same clock is allowed, because the reader takes the old
value on that edge. Gaps only lower the count. An assertion in each ring fires
if a write would overwrite an entry not yet read.

Both pointers are reset asynchronously with the core reset, the read pointer
``D1`` entries behind the write pointer. The first ``D1`` reads after a reset
fall on entries that no write has reached since it. In the alignment ring
their subbands meet scores whose tags the reset has cleared (the tags stay in
their reset shift line, outside the ring), and in the timing ring their flags
are reset with the entry, so no output takes them. The timing ring's entry
gates are also open while the core reset is low, so that the flags see a
clock edge where the reset is low from the start. Each flag register
therefore also takes a clock edge on the edge where the core reset ends. The
reset must still hold the flags at that edge, or they would take the flags
of the unreset tag, so the layout must meet removal at these registers (the
sign-off's removal check). The valid chains stay
shift registers. The shrinkage takes the aligned stream only with the
score's valid, which comes in exactly the cycles of ``al_valid``; between
elements ``al_*`` show the entry that the read pointer names.

Line buffers and memories
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight sky130_sram_2kbyte_1rw1r_32x512_8 macros hold one line each, a pair a
word. The Y cascade (``u_y0`` to ``u_y3``) holds ``x(n-1)`` to ``x(n-4)`` in 20
bits of each word; the L cascade (``u_l0`` to ``u_l3``) holds ``LL1(n-2)`` to
``LL1(n-5)`` in 28 bits (lane 0 in the low half). Port 0 writes with all mask
bits set; port 1 reads.

Each cascade runs on its own input stream (the step stream for Y, the live
``LL1`` stream for L). For an element of pair ``j``:

#. On the edge where the element is valid (the step edge), every macro of
   the cascade reads word ``j + 2`` (mod 512) and the element is copied into
   the cascade's live register.
#. On the next edge every capture register loads its macro's ``dout1``; every
   write register loads its capture register; every macro writes word ``j``,
   macro 0 with the live register and macro ``k`` with the write register of
   macro ``k - 1``; and the taps of column ``j`` (the live register and every
   write register) are presented to the analysis.

The read-ahead of 2 equals the number of registers between a read and the
write that stores the same word in the next macro (capture and write), so
all taps of a column come from one read and no line is shifted. A macro is
never read and written at one address in one cycle (the addresses differ by
3). Because pair numbers run on without a break across line ends, words 0
and 1 of the next line are read at pairs 510 and 511 of the current one, so
no prefetch is needed in blanking, and the capture and write registers hold
their values through any gap. The SRAM's read data arrives after the falling
edge, so each capture register stands beside its macro's ``dout1`` edge and
feeds only its write register.

A macro is selected only in a cycle in which it reads or writes. In bypass
frames only ``u_y0`` to ``u_y2`` run; ``u_y3`` and the L cascade are idle.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` and ``axi_clk`` come from one source, and ``axi_clk`` rises with
every second rising edge of ``clk``. One layout serves two grades:

=========  ==================  ==================  ==========================  ==========================
grade      ``clk``             ``axi_clk``         sustained rate              bench workload
=========  ==================  ==================  ==========================  ==========================
90 MHz     11.111 ns           22.222 ns           180 Msample/s               177.2 Msample/s
75 MHz     13.333 ns           26.666 ns           150 Msample/s               147.7 Msample/s
=========  ==================  ==================  ==========================  ==========================

The 90 MHz grade is the design target, and the flow builds and repairs the
layout at its period. The sustained rate is two samples a ``clk`` cycle, and
the bench's workload, which has gaps between lines and frames, measures a
little less. The latency is 22 clocks at both grades.

The two clocks are timed together with no clock groups, so every crossing is
a synchronous path with one ``clk`` period. No crossing needs a
synchronizer. Both clocks enter on the south edge. ``clk`` is assumed to
have a 50% duty cycle, because an SRAM read is launched on the falling edge
and captured on the next rising edge, so any duty-cycle error comes out of
its half period.

Every clocked path to an ``s_axi_*`` output starts at an ``axi_clk``
register, and every ``s_axi_*`` input ends at one. The ready outputs come
from ``u_regs.core_open``, an ``axi_clk`` copy of ``u_ctrl.core_ready``,
because a ``clk`` register that changes on the mid ``clk`` edge leaves the
pins half an ``axi_clk`` period less the 10.7 ns output budget and the setup
uncertainty, which is 0.011 ns at 90 MHz.

Root clock gates (dmr_clock_gate on sky130_fd_sc_hd__sdlclkp_4, test enable on
``scan_en``) stand beside the clock pin. Each gate's enable is a register in
``u_ctrl``. Every root gate is also open while the core reset is low, so that
the registers behind it see clock edges during the reset. From release 2.0,
two more root gates serve the classifier's windows alone; they are listed
after the table.

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - open during
   * - ``u_gate_ylb``
     - ``u_y0`` to ``u_y2`` with their macros, cascade control
     - every active frame
   * - ``u_gate_llb``
     - ``u_y3`` and the L cascade with their macros
     - filtered frames
   * - ``u_gate_ana``
     - analysis
     - filtered frames
   * - ``u_gate_cls``
     - classifier
     - filtered frames
   * - ``u_gate_shr``
     - shrinkage
     - filtered frames
   * - ``u_gate_rec``
     - alignment delays and the reconstruction sum
     - filtered frames
   * - ``u_gate_out``
     - bypass and timing delay, output stage
     - every active frame

From release 2.0, the window registers of ``u_classifier`` are not behind
``u_gate_cls`` but behind two root gates of their own, whose enables are
``u_gate_cls``'s enable and the windows' own load enables together:

==================  ===============================================  ====================================
gate                registers behind it                              open for
==================  ===============================================  ====================================
``u_gate_col``      the window columns of all six windows            ``u_gate_cls`` open and ``sb_valid``
``u_gate_sum``      the windows' partial sums                        ``u_gate_cls`` open and the
                                                                     classifier's ``window_valid``
==================  ===============================================  ====================================

These registers have no enable of their own, so synthesis gives them plain
flip-flops in place of flip-flops with an enable multiplexer. Both gates open
on exactly the edges where the registers loaded before. They have no reset,
and both valids are low while the core reset is, so these two gates stay shut
during the reset.

From release 1.1, ``u_moire`` (the MOIRE_COUNT counters) sits behind
``u_gate_out`` and a gate of its own, which opens for a moire sample, the
take of a frame's count and the core reset.

A frame is active from the edge that accepts its sof to 64 clocks after its
last replay step. The input register, the frame control, the register
shadows and the whole ``axi_clk`` domain are not behind a root gate.

Behind and beside the root gates, groups of registers that load seldom stand
behind gates of their own (dmr_clock_gate, test enable on ``scan_en``). Synthesis
infers almost none of these, because it keeps every register as written for
the sign-off's register comparison, so they are instantiated in the RTL.

==========================  ======================================  ===================
gate                        registers behind it                     open for
==========================  ======================================  ===================
``u_ctrl.u_gate_shadow``    bypass, hold and threshold shadows      an armed sof
``u_ctrl.u_gate_step``      step tag and data                       each step
``u_ctrl.u_gate_count``     FRAME_COUNT and LINE_COUNT              a frame's last pair
``u_ctrl.u_gate_position``  line count and measured period          a line's first or last pair
``u_ctrl.u_gate_status``    status bits and clear edges             an event or a clear
``u_regs.u_gate_live``      live registers                          a register write
``u_regs.u_gate_commit``    committed bank and commit flag          a commit
``u_recon.g_*_entry``       one entry of a delay ring               a write of it
``u_linebuf.u_*.u_gate_*``  one port of a line store macro          an access of it
==========================  ======================================  ===================

From release 2.0, each line store (``dmr_sram``) gates its macro's clocks:
``u_gate_write`` passes ``clk0`` on the edges that write (``csb0`` low) and
``u_gate_read`` passes ``clk1`` on the edges that read (``csb1`` low). The
macro's Liberty view gives every clock edge the same energy whether the port
is selected or not.

The gates of ``u_ctrl`` and ``u_regs`` are also open while their domain's reset
is low, for the resets behind them. Synthesis also gates ``u_ctrl.in_data``,
which loads only with ``vin_valid``. The gates change no function: every
register behind the root gates and the gates of ``u_ctrl`` and ``u_regs``
keeps its own enable and loads only with a valid input, and the pipeline has
drained 64 clocks after the last step. The ring entries and the window
registers have no enable of their own; their gate is their load enable (Delay
rings).

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Each is asserted asynchronously and released through a two-stage
synchronizer (dmr_reset_sync) of its own clock. Each reset must be held for at
least 4 ``axi_clk`` cycles (8 ``clk`` cycles). Registers that launch a signal
into the other domain (the register bank, commit, the clear requests, the
status bits, the core-ready flag) are reset synchronously on their own clock
edge, so an asynchronous reset never changes a signal inside the other
domain's setup window. Datapath valid bits are reset asynchronously.

``u_regs.core_open`` is the one register that the other domain's reset
clears asynchronously. The core reset clears it at once only in the first
``clk`` cycle of an ``axi_clk`` cycle, which ``first_half`` marks from an
``axi_clk`` toggle register and its ``clk`` copy. The ready outputs then
fall a whole ``clk`` period before the next ``axi_clk`` edge, so they are low
from the mid ``clk`` edge and a master held to the 10.7 ns output budget sees
them low. A core reset that begins in the second ``clk`` cycle is too close
to the handshake edge for the master to see a change, so it reaches
``core_open`` through its D input on that edge instead, and the port and the
master agree on the handshake. The clear is released on a ``clk`` edge and
is timed as recovery and removal against ``axi_clk``.

The register port's reset holds the toggle register at 0 on each of its
edges, the last one included, and sets the copy to 1 at once, so
``first_half`` is also true in the first ``clk`` cycle after the edge on
which that reset ends, where the port can already be open. The copy is the
one ``clk`` register that the register port's reset reaches asynchronously.
It can go metastable where that reset begins, but ``first_half`` then only
clears ``core_open``, which the same reset keeps from the ports and which is
reloaded on every ``axi_clk`` edge before the reset ends.

============================  ==================================================
event                         effect
============================  ==================================================
``rst_n`` low, alone          Video stops at once: no pair is accepted and
                              ``vout_valid`` is low. Frame control, shadows and
                              status return to their defaults. The AXI port
                              closes: ``awready``, ``wready`` and ``arready``
                              fall at once where ``rst_n`` is asserted in the
                              first ``clk`` cycle of an ``axi_clk`` cycle
                              (``axi_clk`` high), and on the next ``axi_clk``
                              edge where it is asserted in the second, so a
                              handshake on that edge is still accepted and
                              answered. A response that is already valid stays
                              valid. After release the block waits for a sof,
                              and a shadow load is armed, so the next frame
                              runs with the committed registers.
``rst_n`` released            The core reset ends on the second ``clk`` edge
                              after ``rst_n`` rises. Where that edge coincides
                              with an ``axi_clk`` edge A(k), the first
                              handshake can be taken on A(k+2); where it is
                              the mid edge after A(k), on A(k+3). Both are one
                              ``axi_clk`` edge later than in release 1.4. The
                              first pair taken is the one sampled on the third
                              ``clk`` edge after ``rst_n`` rises.
``axi_rst_n`` low, alone      Every ready and valid output of the AXI port is
                              low. The registers and the committed bank return
                              to their defaults on the first ``axi_clk`` edge
                              of the reset, and from the next ``clk`` edge a
                              shadow load is armed in the ``clk`` domain, so the
                              defaults reach the core at its next sof. A sof
                              accepted on or before that first edge still loads
                              the bank committed before the reset. A sof
                              accepted on a later edge, up to the third
                              ``axi_clk`` edge after ``axi_rst_n`` rises, loads
                              the defaults. Video continues.
both                          Both of the above.
============================  ==================================================

In ``scan_mode`` the internal resets follow the ``rst_n`` and ``axi_rst_n``
pins directly, so a synchronizer flop loaded by a scan pattern cannot clear
the pattern at capture.

Registers and commit
~~~~~~~~~~~~~~~~~~~~

Software writes the live registers in the ``axi_clk`` domain. A write of 1 to
COMMIT copies every live register into the committed bank on the same
``axi_clk`` edge and toggles the commit flag. The ``clk`` domain arms a shadow
load when it sees the commit flag change, after its own reset, or while the
``axi_clk`` domain is in reset. At the edge that accepts a sof, an armed load
copies the committed bank into the shadow registers, which the datapath uses
for the whole frame. A set of registers that was written but not committed
never reaches the core.

Status bits are sticky levels in the ``clk`` domain. A write-one-to-clear
request is held for one ``axi_clk`` cycle and acts on exactly one ``clk``
edge (its rising edge is detected); an event in the same ``clk`` cycle wins
over the clear.

From release 1.4 the ``clk`` domain also records a commit that no shadow
load has taken yet (``commit_pending``), and STATUS bit 7, COMMIT_APPLIED, is
set at the sof that loads it (doc/interface.rst, COMMIT_APPLIED). The record
compares the commit flag with a copy of its own (``commit_mark``), which no
reset clears, because frame control's copy (``commit_seen``) is cleared by
``rst_n`` while the flag is not. The record is dropped by ``rst_n`` and while
the core sees the register port's reset. The bit, its clear edge and the
record run on the free clock, so the gate of the status group is unchanged.

Scan
~~~~

In the ``scan`` mode both clocks shift at 25 MHz (40 ns). ``scan_en`` opens
every clock gate and selects the shift path; ``scan_mode`` is high through
load, capture and unload. The chains are stitched after placement, each
within one branch of the clock tree (a root gate, or the branch buffer of a
clock without one), so that no shift path crosses the skew between two
branches, with at most 450 flops a chain (the limit is 500).
The RTL declares ``scan_in`` and ``scan_out`` 24 bits wide and ties the
outputs low; the scan stage rewires them.

Physical plan
-------------

The block is flat. ``CLS_WINDOW`` is 16: synthesis at every allowed window
gave 18,154 cells at 4, 19,733 at 8, 21,394 at 12 and 22,498 at 16
(before scan, clock tree and repair), so no window comes near the 34,000
cells of the first estimate, and the planned size is corrected to about
22,500 cells. The widest window is also the one that separates texture from
moire best (Classifier acceptance). The die is a rectangle of about 1.5:1,
set at the first synthesis so that the standard cells (unpadded, taps included) fill 46% of
the core less the macros and their 10 um halos. Three macros stand in a north
row with ``dout1`` facing down, three in a south row facing up, and one at the
middle of each of the west and east edges, with channels between them, thin
outer write strips and wide capture strips; doc/floorplan.rst gives the
figures.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The three rules are derived from the installed kit by flow/rules.tcl and
checked on the routed DEF:

#. Clock trunks, from each clock pin through its port buffer to the root
   clock gates, are routed on met3 and met4 only.
#. Pin-dense cells (four or more signal pins, which takes in scan flops,
   muxes and four-input complex gates) get one site of padding on each side.
#. One met4 track in five, counted from the kit's first met4 track, stays
   free over the whole die outside the SRAM footprints. Met5 carries only
   power straps. The macros' own met4 and their pin-access stubs on reserved
   tracks cannot meet the rule and are reported as separate classes.

Power
~~~~~

Met1 rails, upright met4 straps placed between reserved tracks, and
horizontal met5 straps of 1.6 um at a 27.2 um pitch, which cross the SRAMs'
met4 supply bars. The static drop limit is 3% on each rail. Each macro's
power is taken from its Liberty view (about 4.1 mW at 75 MHz and 4.9 mW at
90 MHz), which exceeds the 3 mW a macro that the requirements assume.

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells, so that a change found after
the base layers are made can be made by rewiring in metal. The spares stand
in islands, placed by the spare stage after placement (flow/spares.tcl), and
every island has the same mix and one tie cell (``conb_1``).

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - use in a change
   * - ``inv_2``
     - 2
     - a polarity fix, or a NAND or NOR turned into AND or OR
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - any two-input function, with the inverters
   * - ``a21oi_2``
     - 1
     - a qualifier added to an existing enable or select term in one level
   * - ``xor2_2``
     - 1
     - a bit inverted under control, a comparator or parity bit
   * - ``mux2_2``
     - 1
     - a hold or load select in front of a register, or a bypass
   * - ``buf_4``
     - 1
     - a signal carried across the 250 um between a register and its island
   * - ``sdfrtp_1``
     - 2
     - new register bits, of the type that the design's reset registers use
   * - ``sdlclkp_1``
     - 1
     - the design's clock gate, so that new bits get a gate of their own

The buffer's load is that of 250 um of met3, the most capacitive routing
layer in the platform's layer values (0.215 fF/um, 54 fF), and a few pins,
about 70 fF. At ss it drives that with a
0.32 ns transition and 0.57 ns of delay, against 0.54 ns of transition for
``buf_2``.

Every spare input is on its own island's tie. The flip-flops and the clock
gate hang on the low output, so each flip-flop is held in reset with its
clock low and the gate stays shut. The logic cells hang on the high output,
which shares the load. Outputs are left open. The spares have no clock from
the tree and join no scan chain, and the tie nets are routed on met1 and met2
only, so that a change cuts a tie in those layers. Placement, the clock tree,
timing repair and the router leave every spare where the spare stage put it
and keep its size. Like every other cell, the spares keep the three
manufacturability rules, padding included.

Spare cells make up 1% to 3% of the standard cells (taps, fill, decap and
tie cells not counted), and every register of the standard-cell area lies
within 250 um, Manhattan and centre to centre, of an island's centre.
doc/floorplan.rst derives the island pitch, and ``make check-spares`` holds
the spares to this section.

SRAM timing margin
~~~~~~~~~~~~~~~~~~

The SRAM has a typical Liberty view only. Both corners take it with its cell
delays derated by 10% on each side, and that derate is the rule for timing
closure. On the routed block of release 1.0, with the sign-off parasitics,
the read paths keep positive setup slack at ss until the SRAM's late derate
reaches 8.1, a clock-to-output delay of about 3.3 ns against the view's
0.41 ns. At ff no lower early derate, down to zero delay, makes a read path
fail hold, because read data is launched on the falling edge. Paths into the
macros do not depend on the delay derate and keep 6.63 ns of setup slack at
ss and 0.14 ns of hold slack at ff against the view's setup and hold times.
These are estimates from the typical-only view (run record "SRAM derate
margins"). A read has half a ``clk`` period, so at 90 MHz it loses 1.111 ns
of that slack and keeps about 1.63 ns, also an estimate, which ``make
sram-derate`` measures on the 90 MHz sign-off run.

RTL freeze
----------

The RTL was frozen at commit 806714f, after the idle-power check called for
the last change (runs/idle-power.rst). The outline, pins and macro places
were frozen with it. A later RTL change needs a reason from a sign-off
report, a review row or a failing test, written in its commit and in a run
record under runs/.

One change followed the freeze. ``timing_valid`` and ``align_valid`` in
``u_recon`` became packed vectors, because the sign-off's register-by-register
comparison with the RTL numbered the elements of these unpacked arrays in the
opposite order to synthesis and paired each register with the wrong one
(runs/rtl-pairing.rst). The function is unchanged.

Release 1.1 changed the released design by an ECO on its routed database
(commit cb37a2d). Its RTL change (the moire statistic, ``u_moire``, the hit
bits of ``u_shrink`` and ``u_recon`` and the new ID) stood as a patch beside
release 1.0's RTL.

Release 1.2 folds that change into the RTL and is implemented anew with the
same outline, macros and pins, with power recovered (runs/power-recovery.rst).
Its RTL changes are the timing and alignment rings of ``u_recon`` (Delay
rings), the gates of ``u_ctrl`` and ``u_regs`` (Clocks), the input data
register's enable (Frames and steps) and the analysis taps held at zero in
bypass frames. Each answers the power breakdown of release 1.1 or a row of
the power plan's review (doc/design_review.rst, R28 to R35).

Release 1.3 keeps release 1.2's RTL and adds the spare cells (Spare cells)
in the layout alone.

Release 1.4 adds COMMIT_APPLIED and the ID 0x444D5203 by a metal-only ECO
on release 1.3's routed database, with 24 of its spare cells. It rebuilds
from its own commit, 9cd30f8, where its RTL change stands as a patch beside
release 1.3's RTL.

Release 2.0 folds release 1.4's change into the RTL and is implemented anew
at 90 MHz with the same outline, macros and pins. Its one other RTL change
is the register port's ``core_open`` and ``first_half`` (Resets), which
moves the edge on which the ready outputs rise after a core reset and the
edge on which they fall for a reset in the second ``clk`` cycle of an
``axi_clk`` cycle (interface specification, AXI4-Lite behaviour).

Unit interfaces
---------------

Every stream below follows one rule: its valid, tag and data are present
during a cycle, and the receiver takes them on the edge that ends that cycle.
Tags use ``dmr_pkg::tag_t``. Lane 0 is always the low half of a packed pair.
Arrays are packed as ``[lane][orientation]`` with lane 0 and orientation LH
(0), HL (1), HH (2) at the low end.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - data
   * - step
     - ``u_ctrl`` to ``u_linebuf``
     - ``step_data[19:0]`` (the pair, 0 when virtual), ``step_valid``, ``step_tag``
   * - ytap
     - ``u_linebuf`` to ``u_analysis`` and ``u_recon``
     - ``ytap_x0`` to ``ytap_x4`` (20 bits each: ``x(n)`` to ``x(n-4)`` of the same column), ``ytap_valid``, ``ytap_tag``
   * - ll1
     - ``u_analysis`` to ``u_linebuf``
     - ``ll1_data[27:0]`` (``LL1`` of row ``n - 1``, two lanes of 14 bits), ``ll1_valid``, ``ll1_tag``
   * - ltap
     - ``u_linebuf`` to ``u_analysis``
     - ``ltap_w0``, ``ltap_w2``, ``ltap_w4`` (28 bits each: ``LL1(n-1)``, ``LL1(n-3)``, ``LL1(n-5)``), ``ltap_valid``, ``ltap_tag``
   * - sb
     - ``u_analysis`` to ``u_classifier`` and ``u_recon``
     - ``sb_ll2[1:0][17:0]``, ``sb_d1[1:0][2:0][13:0]``, ``sb_d2[1:0][2:0][17:0]``, ``sb_valid``, ``sb_tag``: all subbands of one column pair of output row ``m``, emitted at step ``j + 2``
   * - score
     - ``u_classifier`` to ``u_shrink``
     - ``cls_score[1:0][2:0][7:0]``, ``cls_valid``, ``cls_tag``, emitted at step ``j + 2 + W/4``
   * - aligned
     - ``u_recon`` to ``u_shrink``
     - the sb stream of the same column, delayed to the score stream's cycle (``al_`` prefix)
   * - shrunk
     - ``u_shrink`` to ``u_recon``
     - ``sh_ll2``, ``sh_d1``, ``sh_d2`` of the shrunk details, ``sh_valid``, ``sh_tag``, and from release 1.1 ``sh_hit[1:0]``, the moire sample bit of each lane
   * - hit (release 1.1)
     - ``u_recon`` to ``u_moire``
     - ``vout_hit[1:0]``, the moire sample bits of the pair on the outputs (0 in bypass frames), with ``vout_valid`` and ``vout_eof``

The unit latencies ``ANALYSIS_CYCLES`` (ytap valid to the sb valid that it
causes), ``CLASSIFIER_CYCLES`` (sb to score), ``SHRINK_CYCLES`` (aligned to
shrunk) and ``RECON_CYCLES`` (shrunk to the output register's input) are
localparams in dmr_pkg. The timing delay in ``u_recon`` takes the ytap
stream's ``x(n-3)`` and tag, shifts them ``K`` steps, delays them by the sum
of the four latencies and feeds the output register, which takes
``vout_valid``, the flags and, in bypass frames, the data from it. In
filtered frames the data comes from the reconstruction sum, which must be
valid in the same cycle.

