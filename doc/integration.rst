Integration notes
=================

These notes are for the chip team that places four Guyandotte-DMR slices in
the camera processor. The block is delivered as a hardened macro with its
views (``make views`` builds them; see the README for the list) and the
constraints under constraints/.

Clocks
------

``clk`` (75 MHz) and ``axi_clk`` (37.5 MHz) must come from one source, with
``axi_clk`` rising on every second rising edge of ``clk``. The block times
every crossing between them as a synchronous path of one ``clk`` period, so
the two clock trees must be balanced at the block's pins as they would be for
one clock. Do not declare the clocks asynchronous or put them in separate
clock groups. Both pins are on met4 on the south edge; the block's own root
gates stand next to them, and the trunks inside the block use met3 and met4
only.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted at any time and must be held for
at least 4 ``axi_clk`` cycles. Each is released through the block's own
two-stage synchronizer. Either may be pulsed alone: a reset of ``clk`` alone
stops the video and keeps the registers, and a reset of ``axi_clk`` alone
returns the registers to their defaults, which the video takes at its next
frame start.

Video
-----

Each slice receives 1,024 columns: its 960 picture columns and 32 columns
from each neighbour. The slices at the left and right edges of the picture
have no neighbour on their outer side; the source must fill that apron by
whole-sample mirroring about picture column 0 (or 3839), as the interface
specification's video format requires. Video inputs enter on met3 on the west
edge and the outputs leave on met3 on the east edge. The input budget is
6.0 ns of the 13.333 ns period outside the block (the denoise stage abuts)
and the output budget 6.7 ns (the sharpening stage sits across the die).

Test
----

``scan_mode`` must be high through load, capture and unload; it makes the
internal resets follow the reset pins. ``scan_en`` selects the shift path and
opens every clock gate. The 24 chains are stitched within one clock domain
each, with at most 450 flops a chain; shift both clocks at 25 MHz.

Routing over the block
----------------------

The block uses met1 to met4 for signals. One met4 track in five, counted from
the kit's first met4 track, is kept free over the whole block outside the
SRAM footprints, for the chip's stripe-to-stripe apron buses. Over the
macros, the macros' own met4 occupies those tracks. Met5 carries only the
block's power straps, 1.6 um wide at the chip's 27.2 um pitch, which the
chip's straps continue.

Power
-----

The block is fed at both ends of its met5 straps. Each SRAM takes about
4.1 mW at 75 MHz by its Liberty view (typical corner only, so an estimate),
which is more than the 3 mW a macro that the requirements assume; the
block's drop analysis uses the Liberty figure. The static drop limit of 3%
a rail is shared with the chip's grid above the block, so the chip must keep
its own drop to the block's feed points within what remains.
