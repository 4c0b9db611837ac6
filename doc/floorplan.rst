Floorplan and power grid
========================

The block is flat, with the eight line-buffer macros around a central
datapath. The figures below come from the release build (run release-1.0,
commit dcd5946, ``CLS_WINDOW`` 16), as the floorplan, power grid, clock-tree
and floorplan-check scripts print them. The outline and the macro places were
frozen at the RTL freeze (commit 806714f) and have not moved since.

Die and rows
------------

The floorplan script sized the core from the synthesized cell area (flops
counted at their scan size, taps included) so that the standard cells fill
46% of the core less the macros and their 10 um halos, at an aspect ratio of
1.5:1. Counting the flops at their unscanned size left placement 1,627
tracks short of routing capacity (runs/scan-insertion.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells and taps
     - 416,728 um2 (12,438 taps, flops at their scan size)
   * - core area free of macros and halos
     - 906,466 um2
   * - utilization
     - 46.0%
   * - core
     - 2236.06 x 1490.56 um before the macro offsets, 548 rows
   * - die
     - 2258.14 x 1512.32 um (1.49:1)

The outline was frozen at the RTL freeze: flow/settings.tcl holds the core
width and row count, so a later netlist moves no edge, pin or macro.
``make check-floorplan`` held the utilization to the starting 46% within one
point until release 1.4. Release 2.0's window and SRAM port gates took about
24,000 um2 of cells out of the same outline (43.3% in the first build with
them), so from then on the check holds the utilization, with and without the
spares, to at most 47% and prints the starting target beside it. With the
target set to 42% in a scratch copy of flow/settings.tcl, both items failed
on that build (43.3% and 44.0% against at most 43%).

Macros
------

The macros stand in three columns. The west column holds the Y cascade's
``u_y0`` (south), ``u_y1`` (middle) and ``u_y2`` (north), the east column the L
cascade's ``u_l2`` (south), ``u_l1`` (middle) and ``u_l0`` (north), and the
middle column ``u_y3`` (north) and ``u_l3`` (south) above and below the
datapath. The Y cascade therefore runs up the west side into the north row,
next to the video input on the west edge, and the L cascade runs down the east
side into the south row. Every macro is unrotated or mirrored (R0, MX, MY,
R180), so that its upright met4 supply bars cross the horizontal met5 straps.

.. list-table::
   :header-rows: 1

   * - strip
     - size
     - use
   * - outer write strips, north and south
     - 27.2 um
     - write buses of the outer macros. 14 um of rows remain beyond the halo,
       since the tap step drops shorter row areas.
   * - capture strips, above and below the middle row
     - 92.1 and 94.4 um
     - capture registers beside each ``dout1`` edge, and datapath
   * - channels between the columns
     - 94.3 um each
     - datapath and the south-north buses
   * - centre
     - between the west and east macros
     - analysis, classifier, shrinkage and reconstruction

Each macro's x position modulo 4.6 um (five met4 tracks) is chosen to put
the fewest met4 signal pins on reserved tracks. At the best offsets 208
macro pins still lie on reserved tracks (78 in the west column, 78 in the
east, 52 in the middle pair), and 124 of them are wired (the others are
unread dout bits). They can only be reached on met4, so their access wires
are listed as a miss of rule 3 (tb/pending, runs/rule-3-srams.rst).

The picture shows met4 alone in the capture strip between ``u_l1`` (below)
and ``u_l0`` (above) in the east column, from x = 1641 to 1866 um. Standard
cells are not drawn. The white upright lines, 4.6 um apart, are the reserved
tracks, and the cyan on them is the flow's routing blockage. The blockage
stops at the macro outlines, and 4 um short of them where a connected macro
pin lies on or beside the track. Each white box marks an access wire that
lies on a reserved track, with its net in red: nine into the ``wmask0[0]``
and ``din0`` pins on the top edge of ``u_l1`` and two into the ``dout1[4]``
and ``dout1[8]`` pins on the bottom edge of ``u_l0``. The grey upright wires
are the other met4 signal wires, all between the reserved tracks, and the
grey horizontal lines are the macro edges and their 10 um halos. The short
grey marks along the edges are the macros' met4 pins.

.. image:: channel.png
   :width: 100%

Turned by 90 degrees, two macros would fit in a column and four columns
would free more reserved tracks, but no turned macro can join both of its
supplies to the grid. Its supply bars (1.74 um wide) would run east to west
beside the met5 straps (1.6 um wide every 27.2 um, with each VGND strap 13.6
um from the VPWR straps on either side). A bar meets a strap only where
their centres lie within 1.67 um, so a vccd1 and a vssd1 bar would have to
lie 13.6 um apart, modulo 27.2 um, to within 3.34 um. In the kit's abstract
they lie 3.40 um apart at each end of the macro and 675.24 um apart across
it (22.44 um modulo 27.2 um), which misses by 10.2 and 8.84 um, so one
supply of every turned macro would stay unconnected. Rule 3 keeps met5 at
the chip's pitch, so the straps cannot move. You can weigh the trade in the
table below (run record "Rule 3 at the SRAMs", section Turned macros).

.. list-table::
   :header-rows: 1

   * - figure
     - upright (this floorplan)
     - turned by 90 degrees (not laid out)
   * - columns
     - 3, of 3, 2 and 3 macros
     - 4, of 2 macros each
   * - x covered by the macros
     - 2,049.3 um
     - 1,666.16 um
   * - reserved tracks free from the south edge to the north edge
     - 47 of 491
     - 131 of 491
   * - reserved-track crossings inside the macro outlines
     - 1,184
     - 720
   * - supplies of each macro joined to the met5 straps
     - both
     - one at most

Density
-------

The region densities count the one-site padding of the pin-dense cells, which
applies to 16,911 cells of 268 masters in the placed block of release 1.3,
the spares among them. The central region must stay under 60%. The figures
are those of ``make check-floorplan`` on the release 1.3 build
(runs/release-1.3.rst), with release 1.2's beside them.

.. list-table::
   :header-rows: 1

   * - region
     - release 1.3, with the spares
     - release 1.2
   * - centre and channels
     - 59.2%
     - 58.5%
   * - north strips
     - 47.1%
     - 45.6%
   * - south strips
     - 44.2%
     - 42.7%
   * - fullest channel mouth
     - 8.4%
     - 7.7% (partial blockages of 30% during global placement, cleared
       after legalisation)

The outer write strip under the south-east macro also gets a partial
blockage of 30%. It lies beside the register port's pins and can be entered
only at its ends; without the blockage the placer filled it with the moire
counter and the register bank, and 206 nets had to enter it across 185
tracks, which global routing could not finish (runs/power-recovery.rst).

Spare islands
-------------

The spare islands (specification, Spare cells) stand on a lattice that is
square in Manhattan distance. Rows of islands lie ``spare_radius`` apart, the
islands of a row lie twice that apart, and every other row is shifted by
``spare_radius``. The diamonds of that radius around the lattice points tile
the plane, so every point of the core lies within ``spare_radius`` of a point.
Two allowances come off the 250 um limit. The spare stage takes the island's
cells from the free rows around the point and keeps an island only if its
centre lies within 25 um of the point in Manhattan distance
(``spare_search``). The registers still move in the clock tree and repair
stages after the islands are placed, by up to 27.4 um in the release
build, for which 30 um are kept (``spare_drift``). The radius is
therefore 250 - 25 - 30 = 195 um: rows of islands 195 um apart, and islands
390 um apart along a row.

Most lattice points fall on a macro or its halo and get no island. Registers
beside the macros that no lattice island reaches within 220 um (the limit
less the drift allowance) get a fill-in island in the free rows nearest the
farthest of them, one at a time, until every register is reached. The spare
stage keeps two free sites between a spare and any other padded cell, and a
one-site blockage on each side of every spare keeps the later legalisation
steps out of the site beside it until fill. Later steps may put a cell one
site from a spare, which still keeps rule 2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lattice points
     - 63
   * - islands on lattice points
     - 23, at most 19.9 um from their points
   * - fill-in islands
     - 20
   * - spare cells
     - 559, 1.53% of the 36,584 standard cells of the routed block
   * - farthest register from an island
     - 217.1 um (``u_shrink.sh_ll2[27]``, island 10)
   * - utilization with the spare and tie cells
     - 46.1% (6,940 um2 of spare and tie cells)
   * - central region density with padding
     - 59.2%

The figures come from the release 1.3 build (runs/release-1.3.rst). The
picture shows each island as a hatched box, widened by 15 um so that it can
be seen at this scale.

.. image:: spares.png
   :width: 100%

Pins
----

Release 1.2 places every signal pin at the layer, centre and shape of
doc/pins.csv, the pin table of release 1.1, so that it replaces release 1.1
in place; ``make check-pins`` holds the routed DEF to that table. The video inputs are on met3 on the west edge beside ``u_y1``, the video
outputs on met3 on the east edge beside ``u_l1``. The AXI4-Lite port, scan
ports and resets are on met2 on the south edge, and ``clk`` and ``axi_clk``
on met4 on the south edge, at x = 738.3 um and 1515.7 um. Each clock pin
drives a port buffer placed beside it; the ``clk`` trunk goes from there to
the root gates (seven until release 1.4, nine from release 2.0), which
stand next to the pin, and to a branch buffer that takes the ungated
registers.

Clock tree
----------

The branches below the root gates are built without useful skew and then
balanced by buffers and delay cells at the roots of the early branches
(runs/clock-tree-balance.rst). Releases 1.3 and 1.4 buffered every clock
wire longer than 600 um after the tree was built, since one 1.3 mm wire
between the first two buffers of a gated branch broke the slew limit
(runs/spare-cells.rst). Release 2.0 builds the tree with a distance of
1,400 um between buffers and no buffering after it, sizes up a tree buffer
that drives over 800 um of wire, and leaves alone a branch whose last
register is already within 0.1 ns of the latest (runs/speed-90.rst).
From the build with the window gates, a leaf net whose registers arrive more
than 0.3 ns ahead of their clock's mean gets a clkbuf_4 at its driver, and
delay cells ahead of it, unless its last register is near the tree's last
(runs/speed-90.rst, Power at 90 MHz).
In release 1.3 the mean arrivals of the nine branches lie between 4.201 ns
(``u_gate_rec``, 2,087 clock pins) and 4.342 ns (``u_gate_llb``, 321 pins)
at the slow corner with placement parasitics; 18 cells were added to
balance them (release 1.2: 3.521 to 3.653 ns, 7 cells). The gates of the delay rings
and of the ``u_ctrl`` and ``u_regs`` groups stand inside these branches
(specification, Clocks), and the moire counter hangs on the ``u_gate_out``
branch through its own gate, built by the normal placement and tree. doc/integration.rst gives the insertion
delays of the routed block at each corner.

Power grid
----------

Met1 rails follow the rows. Upright met4 straps, 1.6 um wide every 27.6 um,
stand between reserved tracks (the grid script stops if a supply shape lands
on one). Horizontal met5 straps, 1.6 um wide every 27.2 um, follow the chip's
grid and cross the SRAMs' met4 supply bars, where they join them. A bar
that lies within met4's spacing rule of a reserved track gets no via, since
the via's met4 would lie on the track. That leaves out one VGND bar of each
macro, which takes its ground through the other VGND bar and its own met3
rings. The block
is fed at both ends of every met5 strap, where the chip's straps continue
(108 feed points on VPWR and 110 on VGND); signoff/dmr.power.toml lists them
for the drop analysis, and ``make power-sources`` writes it from the grid
stage.
