Floorplan and power grid
========================

The block is flat, with the eight line-buffer macros around a central
datapath. The figures below come from the flow of commit 6efb7df (``make
place`` and the later stages at ``CLS_WINDOW`` 16), as the floorplan, power
grid and clock-tree scripts print them.

Die and rows
------------

The floorplan script sizes the core from the synthesized cell area (scan
flops counted at their scan size, taps included) so that the standard cells
fill 46% of the core less the macros and their 10 um halos. It then sets the
aspect ratio to 1.5:1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells and taps
     - 422,662 um2 (12,681 taps)
   * - core area free of macros and halos
     - 925,522 um2
   * - utilization
     - 45.7%
   * - core
     - 2240.66 x 1496.00 um, 550 rows
   * - die
     - 2262.74 x 1517.76 um (1.49:1)

The outline is frozen at RTL freeze, together with the pins and the macro
places.

Macros
------

The macros stand in three columns. The west column holds the Y cascade's
``u_y0`` (south), ``u_y1`` (middle) and ``u_y2`` (north), the east column the L
cascade's ``u_l2`` (south), ``u_l1`` (middle) and ``u_l0`` (north), and the
middle column ``u_y3`` (north) and ``u_l3`` (south) above and below the
datapath. The Y cascade therefore runs up the west side into the north row,
next to the video input on the west edge, and the L cascade runs down the east
side into the south row. Every macro is unrotated or mirrored (R0, MX, MY,
R180), because its supply bars are upright met4 that the horizontal met5
straps must cross.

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
     - 94.8 and 97.2 um
     - capture registers beside each ``dout1`` edge, and datapath
   * - channels between the columns
     - 94.3 and 98.9 um
     - datapath and the south-north buses
   * - centre
     - between the west and east macros
     - analysis, classifier, shrinkage and reconstruction

Each macro's x position modulo 4.6 um (five met4 tracks) is chosen to put
the fewest met4 signal pins on reserved tracks. At the best offsets 208
macro pins still lie on reserved tracks (78 in the west column, 78 in the
east, 52 in the middle pair); they can only be reached on met4, so their
access stubs are listed as a miss of rule 3 (signoff/pending).

Density
-------

The region densities count the one-site padding of the pin-dense cells, which
applies to 15,284 cells of 268 masters. The central region must stay under
60%.

.. list-table::
   :header-rows: 1

   * - region
     - density with padding
   * - centre and channels
     - 56.9%
   * - north strips
     - 47.3%
   * - south strips
     - 45.2%
   * - fullest channel mouth
     - 9.6% (partial blockages of 30% during global placement)

Pins
----

The video inputs are on met3 on the west edge beside ``u_y1``, the video
outputs on met3 on the east edge beside ``u_l1``. The AXI4-Lite port, scan
ports and resets are on met2 on the south edge, and ``clk`` and ``axi_clk``
on met4 on the south edge, at x = 738.3 um and 1520.3 um. Each clock pin
drives a port buffer placed beside it; the ``clk`` trunk goes from there to
the seven root gates, which stand next to the pin, and to a branch buffer
that takes the ungated registers.

Clock tree
----------

The branches below the root gates are built separately and then balanced.
The mean arrivals of the branches lie between 3.248 ns (``u_gate_ylb``, 166
clock pins) and 3.416 ns (``u_gate_ana``, 866 pins) at the slow corner; 9
cells were added to balance them.

Power grid
----------

Met1 rails follow the rows. Upright met4 straps, 1.6 um wide every 27.6 um,
stand between reserved tracks (the grid script stops if a supply shape lands
on one). Horizontal met5 straps, 1.6 um wide every 27.2 um, follow the chip's
grid and cross the SRAMs' met4 supply bars, where they join them. The block
is fed at both ends of every met5 strap, where the chip's straps continue
(110 feed points on each of VPWR and VGND); signoff/dmr.power.toml lists
them for the drop analysis.
