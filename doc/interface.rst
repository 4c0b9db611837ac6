Guyandotte-DMR interface
========================

This document gives what is seen at the block's ports and registers, fully
enough to verify the block from. The algorithm is in the specification.
Release 2.0 is sold in two speed grades from one layout, 90 MHz and 75 MHz,
and both grades behave as given here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 90 MHz (11.111 ns) or 75 MHz (13.333 ns) by grade
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock at half the ``clk`` rate, 45 MHz (22.222 ns) or
       37.5 MHz (26.666 ns), rises with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``vin_valid``
     - in
     - 1
     - ``clk``
     - a pair is present
   * - ``vin_data``
     - in
     - 20
     - ``clk``
     - [9:0] even column, [19:10] odd column
   * - ``vin_sof``
     - in
     - 1
     - ``clk``
     - first pair of a frame
   * - ``vin_eol``
     - in
     - 1
     - ``clk``
     - last pair of a line
   * - ``vin_eof``
     - in
     - 1
     - ``clk``
     - last pair of a frame
   * - ``vout_valid``
     - out
     - 1
     - ``clk``
     - a pair is present
   * - ``vout_data``
     - out
     - 20
     - ``clk``
     - [9:0] even column, [19:10] odd column
   * - ``vout_sof``
     - out
     - 1
     - ``clk``
     - first pair of an output frame
   * - ``vout_eol``
     - out
     - 1
     - ``clk``
     - last pair of an output line
   * - ``vout_eof``
     - out
     - 1
     - ``clk``
     - last pair of an output frame
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 8
     - ``axi_clk``
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - write byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - always OKAY (0)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 8
     - ``axi_clk``
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, high through load, capture and unload
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs

In functional use ``scan_en`` and ``scan_mode`` are held low.

Video format
------------

A line is exactly 512 pairs (1,024 columns: 32 apron columns, 960 picture
columns, 32 apron columns). Pairs may come on consecutive clocks or with any
gaps in ``vin_valid``; there is no backpressure. The block needs no
horizontal blanking, but a source is expected to leave at least 8 clocks
between lines, at least 4 line periods between frames, and to send at least
8 lines a frame.

``vin_sof``, ``vin_eol`` and ``vin_eof`` are ignored in a cycle where
``vin_valid`` is low. A pair is accepted on the ``clk`` edge after the one on
which ``vin_valid`` is sampled high. A sof loads the shadows, and a pair sets
its status bits and the counts, on that edge.

The slices at the picture's left and right edges have no neighbour on their
outer side. The source must fill that outer apron by whole-sample mirroring
about the picture's edge column: input column ``31 - i`` of the left slice
carries picture column ``i + 1`` for ``i`` = 0 to 31, and the right slice
mirrors about picture column 3839 in the same way. A black or constant apron
changes the picture's border columns wherever a threshold is set.

The output carries pairs 16 to 495 of each row (480 pairs, columns 32 to 991)
in the same format. Output row ``m`` is centred on input line ``m`` and leaves
during input line ``m + 3``. After ``vin_eof`` the block replays three virtual
lines at the last measured line period to produce the last three rows, so an
output frame has as many lines as its input frame. ``vout_sof`` marks pair 16
of row 0, ``vout_eol`` pair 495 of every row, and ``vout_eof`` pair 495 of the
last row. ``vout_sof``, ``vout_eol`` and ``vout_eof`` are low while
``vout_valid`` is low.

Latency is fixed: pair ``p`` of row ``m`` leaves a fixed number of clocks
(at most 48) after pair ``p`` of input line ``m`` arrived plus three line
periods, for lines without gaps. Bypass and filtered frames have the same
latency.

Irregular input
---------------

====================================  ===================================================  ==============
case                                  behaviour                                            status bit
====================================  ===================================================  ==============
``vin_eol`` missing on pair 511, or   lines are framed by the pair count, so a short or    EOL_ERROR
set on another pair                   long line moves the rest of the frame's columns;
                                      the output keeps its format
``vin_eof`` on a pair other than 511  the line is completed with virtual pairs of 0, then  EOF_EARLY
                                      the replay runs
``vin_sof`` inside a frame            ignored; the pair is an ordinary pair                SOF_IN_FRAME
``vin_sof`` during the padding,       ignored, with the rest of its frame up to the next   VBLANK_SHORT
replay or drain of the previous       ``vin_sof`` that arrives while the block waits
frame
valid pairs without ``vin_sof``       ignored                                              IDLE_DATA
while the block waits for a frame
fewer than 8 clocks between pair      processed normally                                   HBLANK_SHORT
511 and the next pair 0
a frame of fewer than 8 lines         processed; output format kept, data unspecified      SHORT_FRAME
====================================  ===================================================  ==============

The pairs of a held frame are checked and set these bits as in a processed
frame.

A pair that carries both ``vin_sof`` and ``vin_eof`` starts a one-line frame
whose line ends early (EOF_EARLY).

Register map
------------

Addresses are byte addresses of 32-bit registers; bits 1:0 of the address
are ignored. Unlisted addresses read 0 and ignore writes. Bits that the
table does not list read 0 and ignore writes. Every response is OKAY. Writes honour ``s_axi_wstrb`` byte by byte.

=======  ===============  ======  ===========  ======================================================
offset   name             access  reset        bits
=======  ===============  ======  ===========  ======================================================
0x00     ID               R       0x444D5203   block identifier and version (0x444D5203 in releases 1.4
                                               and 2.0, 0x444D5202 in 1.2 and 1.3, 0x444D5201 in 1.0)
0x04     CTRL             RW      0            [0] BYPASS, [1] HOLD
0x08     COMMIT           W       0            [0] write 1 to commit the live registers; reads 0
0x0C     STATUS           R/W1C   0            [6:0] sticky error bits, [7] COMMIT_APPLIED (added in
                                               release 1.4), below
0x10     T_LH1            RW      0            [11:0] threshold of LH1, sixteenths of a code
0x14     T_HL1            RW      0            [11:0] threshold of HL1
0x18     T_HH1            RW      0            [11:0] threshold of HH1
0x1C     T_LH2            RW      0            [11:0] threshold of LH2
0x20     T_HL2            RW      0            [11:0] threshold of HL2
0x24     T_HH2            RW      0            [11:0] threshold of HH2
0x28     FRAME_COUNT      R       0            [15:0] frames completed since reset, wraps
0x2C     LINE_COUNT       R       0            [11:0] lines ``H`` of the last frame
0x30     CONFIG           R       ``W``        [4:0] CLS_WINDOW
0x34     MOIRE_COUNT      R       0            [21:0] moire samples of the last output frame (added in
                                               release 1.1)
=======  ===============  ======  ===========  ======================================================

Reads of CTRL and the thresholds return the live registers, not the
committed bank or the shadows. FRAME_COUNT and LINE_COUNT are updated when a
frame's eof is accepted (held frames count too). All registers of the
``clk`` domain (STATUS, FRAME_COUNT, LINE_COUNT, MOIRE_COUNT) reset with
``rst_n``; all others with ``axi_rst_n``.

Release 2.0 keeps release 1.4's register map, function and ID, so firmware
cannot tell the two releases apart and needs no change for either grade.

MOIRE_COUNT
~~~~~~~~~~~

Added in release 1.1. MOIRE_COUNT gives the number of output samples of the
last output frame (pairs 16 to 495 of every output row, both lanes) whose
classifier score, the largest of the lane's three orientation scores, is at
least 128. Firmware can read a whole frame's figure at any time while the
next frame is processed.

The count is taken on the ``clk`` edge that ends the cycle in which the
frame's ``vout_eof`` pair is on the output ports, so the ``vout_eof`` pair's own
samples are counted. From that edge until the next frame's ``vout_eof`` pair,
MOIRE_COUNT holds the frame's count. FRAME_COUNT and LINE_COUNT change
earlier, when the input eof is accepted, so all three describe the same frame
only from the take of a frame's count until the next frame's input eof.

==================================  =========================================================
frame or event                      MOIRE_COUNT afterwards
==================================  =========================================================
filtered frame                      its count, taken with its ``vout_eof`` pair
bypass frame                        0, taken with its ``vout_eof`` pair, since a bypass frame
                                    treats no sample as moire
held frame                          unchanged: a held frame has no output and no ``vout_eof``
frame refused (VBLANK_SHORT)        unchanged
frame of fewer than 8 lines         the count of its output samples whose scores reach 128;
                                    like the data, the scores of such a frame are not
                                    specified
``rst_n`` low, alone or with        0 from the first ``clk`` edge of the reset until the next
``axi_rst_n``                       ``vout_eof`` pair; a frame that the reset cuts off is
                                    never counted
``axi_rst_n`` low, alone            unchanged; video and counting go on, and the first read
                                    after the release returns the count of the last frame
                                    output, including one that ended during the reset
==================================  =========================================================

The field holds the 3,931,200 samples of a frame of 4,095 lines, the most
that LINE_COUNT reports. Frames of more than 4,093 lines are outside what the
pipeline's line numbers define, and their counts are not specified.

=====  ==============  ==================================================
bit    STATUS name     set when
=====  ==============  ==================================================
0      EOL_ERROR       ``vin_eol`` is missing on pair 511 or set elsewhere
1      EOF_EARLY       ``vin_eof`` comes on a pair other than 511
2      SOF_IN_FRAME    ``vin_sof`` comes inside a frame
3      VBLANK_SHORT    ``vin_sof`` comes during padding, replay or drain
4      IDLE_DATA       a valid pair without sof comes while waiting, drain included
5      HBLANK_SHORT    fewer than 8 clocks between pair 511 and pair 0
6      SHORT_FRAME     a frame ends with fewer than 8 lines
7      COMMIT_APPLIED  a sof loads the shadows from a committed bank
=====  ==============  ==================================================

Bits 0 to 6 report input errors, and bit 7 reports a commit. Every bit is
sticky, cleared by writing 1 to it (byte lane 0), and reset by ``rst_n``; an
event wins over a clear in the same ``clk`` cycle. Bits 31:8 read 0.

COMMIT_APPLIED
~~~~~~~~~~~~~~

Added in release 1.4. COMMIT_APPLIED tells firmware which frame first runs
with the settings that it committed. A COMMIT write makes a new committed
bank and marks it pending. The bit is set on the ``clk`` edge at which a
frame's sof loads the shadow registers while a commit is pending, and the
pending mark is then dropped. The frame that starts on that edge is the
first frame with the new settings, so firmware clears the bit, writes the
settings, writes COMMIT and waits for the bit. FRAME_COUNT read after the
bit is set counts that frame once its eof is accepted.

A commit is pending from the ``axi_clk`` edge of the COMMIT write (the edge
that toggles the commit flag, as in Requests that meet) until a sof loads
it. A sof accepted on the next ``clk`` edge already loads it. The pending
mark is dropped without setting the bit by ``rst_n``, and while the core sees
the register port's reset: from the ``clk`` edge after the first ``axi_clk``
edge at which ``axi_rst_n`` is low, to the third ``axi_clk`` edge after
``axi_rst_n`` rises. That reset returns the committed bank to its defaults
on its first ``axi_clk`` edge, so a sof accepted on that edge still loads the
committed bank and sets the bit if a commit is pending.

A write of 1 to bit 7 clears it on the ``clk`` edge after the write's
``axi_clk`` edge, unless a sof sets it on that edge. A bit set on a ``clk``
edge between two ``axi_clk`` edges is read on the next ``axi_clk`` edge.

=============================================  ============================================================
case                                           outcome
=============================================  ============================================================
COMMIT in mid-frame                            the frame goes on with its shadows; the next accepted sof
                                               loads the bank and sets the bit
two COMMITs before one sof                     the sof loads the second bank and sets the bit once
COMMIT with CTRL.HOLD set, then a sof          the sof loads the bank, the bit is set, and the frame is
                                               held
COMMIT while frames are held, then a sof       the sof of the next frame loads the bank and sets the bit,
                                               also where that frame is held again
COMMIT with CTRL.BYPASS set, then a sof        the sof loads the bank, the bit is set, and the frame
                                               passes unfiltered
COMMIT, then a sof that is refused             no load and no bit; the commit stays pending, and the next
(VBLANK_SHORT)                                 accepted sof loads it and sets the bit
``axi_rst_n`` low alone, then a sof            the sof loads the default bank and the bit stays clear; a
                                               commit pending at the reset is dropped. A COMMIT written
                                               after the release is pending as usual
``rst_n`` low alone, then a sof                the bit reads 0 from the first ``clk`` edge of the reset.
                                               The first sof after the release loads the committed bank,
                                               which is still the last one committed, but the bit stays
                                               clear, because the core reset drops the pending mark.
                                               Firmware that waits for the bit across a core reset
                                               writes COMMIT again after it
both resets together, then a sof               the bit reads 0; the sof loads the default bank and the bit
                                               stays clear
write of 1 to bit 7 in the ``clk`` cycle in    the event wins: the bit stays set. The clear acts on one
which a sof sets it                            ``clk`` edge only, as for the other bits
a sof with no commit pending                   no change to the bit, whether or not a load is armed (after
                                               a reset, or while the register port is in reset)
read of STATUS on the ``axi_clk`` edge at      the read returns the value before the edge; a read on the
which the bit is set                           next ``axi_clk`` edge returns 1
=============================================  ============================================================

AXI4-Lite behaviour
-------------------

Write address and write data are accepted independently and in either
order. ``awready`` is high when no address is held and no write response is
pending, and ``wready`` likewise for data. The write takes effect on the
``axi_clk`` edge on which the later of the two handshakes happens, and
``bvalid`` rises on that edge. ``arready`` is high when no read response is
pending; the read data is taken on the edge of the read address handshake
and ``rvalid`` rises on that edge.

The ready outputs are also low while the port is closed. It is closed while
``axi_rst_n`` is low, and from a core reset until the core is ready again.
In the rest of this section an ``axi_clk`` rising edge is called A(k). The
``clk`` edge that coincides with A(k) is the coincident edge, and the
``clk`` edge between A(k) and A(k+1) is the mid edge.

Core reset
~~~~~~~~~~

In release 2.0 the port opens and closes on an ``axi_clk`` register, so the
clock cycle in which ``rst_n`` is asserted decides when the ready outputs
fall:

====================================  ==========================================================
``rst_n`` asserted                    ``awready``, ``wready`` and ``arready``
====================================  ==========================================================
between A(k) and the mid edge, in     fall at once (asynchronously) and are low from the mid
the first ``clk`` cycle of the        edge on. No handshake is accepted on A(k+1)
``axi_clk`` cycle (``axi_clk`` high)
between the mid edge and A(k+1), in   fall on A(k+1). A handshake on A(k+1) is still accepted
the second ``clk`` cycle              and gets its response
(``axi_clk`` low)
====================================  ==========================================================

In the second case the handshakes of A(k+1), at most one write and one
read, are accepted while ``rst_n`` is already low. A write accepted on
A(k+1) takes effect, and a read accepted on A(k+1) returns the value that
the register held before the reset. Its ``bvalid`` or ``rvalid`` rises on A(k+1) and stays high until the
master takes it, because responses are held in the ``axi_clk`` domain. A
COMMIT accepted on A(k+1) reaches the core at the first sof after the core
reset, like any commit made before it, and does not set COMMIT_APPLIED.

The core reset ends on a ``clk`` edge, the second one after ``rst_n`` rises,
through the block's synchronizer. The ready outputs then rise one
``axi_clk`` edge later than in release 1.4:

==============================  ==============================  ==============================
core reset ends on              first handshake, release 2.0    first handshake, release 1.4
==============================  ==============================  ==============================
the coincident edge of A(k)     A(k+2)                          A(k+1)
the mid edge after A(k)         A(k+3)                          A(k+2)
==============================  ==============================  ==============================

Register port reset
~~~~~~~~~~~~~~~~~~~

``axi_rst_n`` low drops every ready and valid output of the port at once,
asynchronously, whatever the phase, as in release 1.4. A master that is not
reset with the port can take a handshake on a ready output that has already
fallen and then wait for a response that never comes, and a response that
it has not yet taken is lost. The AXI4-Lite master must therefore be reset
together with the port, by the same ``axi_rst_n``. After ``axi_rst_n``
rises, the port's reset ends on the second ``axi_clk`` edge, and the first
handshake can be taken on the third, unless the core is in reset.

Requests that meet
------------------

=================================================  ============================================================
case                                               outcome
=================================================  ============================================================
read and write handshakes of one register on one   the read returns the value before the write
``axi_clk`` edge
a write and COMMIT                                 a write that takes effect before the COMMIT write is
                                                   committed; a later one waits for the next COMMIT
COMMIT and the sof of a frame                      the bank changes on an ``axi_clk`` edge; the sof loads the
                                                   bank and commit flag present before its own ``clk`` edge, so a
                                                   commit whose edge comes first applies to that frame, and
                                                   one whose edge comes at or after it applies to the next frame
two COMMITs before a sof                           the second bank is loaded
a write-one-to-clear and a status event in the     the event wins: the bit stays set
same ``clk`` cycle
a write-one-to-clear and an event one ``clk``      the clear acts on one ``clk`` edge only, so an event in the
cycle later                                        next cycle sets the bit again and it stays set
``vin_sof`` during the end-of-frame replay         the replay completes; that frame is ignored (VBLANK_SHORT)
a request while ``axi_rst_n`` is low                not accepted; every ready and valid output is low
a request while ``rst_n`` is low                   not accepted, except on the first ``axi_clk`` edge after
                                                   ``rst_n`` is asserted between a mid edge and that ``axi_clk``
                                                   edge: a handshake there is accepted and gets its response
                                                   (Core reset)
CTRL.HOLD and CTRL.BYPASS both set                 HOLD wins: the frame is not processed
a read of MOIRE_COUNT on the ``axi_clk`` edge on     the read returns the previous frame's count; a read on the
which a frame's count is taken (added in 1.1)      next ``axi_clk`` edge returns the new one. A count taken on a
                                                   ``clk`` edge between two ``axi_clk`` edges is read on the next
                                                   ``axi_clk`` edge
``rst_n`` low in mid-frame (added in 1.1)          the frame is cut off and never counted; MOIRE_COUNT reads 0
                                                   after the release until the next frame's ``vout_eof`` pair,
                                                   also where the reset comes in the cycle of the ``vout_eof``
                                                   pair or just after it
COMMIT on the ``axi_clk`` edge of an accepted      that sof does not load the new bank and does not set
sof (added in 1.4)                                 COMMIT_APPLIED for it; the next accepted sof loads it and
                                                   sets the bit. A commit that was already pending is loaded
                                                   by that sof and sets the bit
a write of 1 to STATUS bit 7 and a sof that        the bit stays set (the event wins)
sets it, in the same ``clk`` cycle (added in 1.4)
=================================================  ============================================================
