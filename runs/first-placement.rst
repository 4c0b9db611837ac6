First placement
===============

The first placement of the full block (commit f9b4270, ``CLS_WINDOW`` 8,
19,733 cells from synthesis) was run with ``make place`` on the designed
floorplan: the Y cascade in the west half, the L cascade in the east half,
the west and east macros in the middle row, 60 um channels and capture strips
facing the datapath in the centre.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2194.66 x 1452.48 um (1.51:1)
   * - utilization, cells and taps over the core less macros and halos
     - 45.7%
   * - centre region density with padding
     - 55.9% (bound 60%)
   * - north, south region density with padding
     - 45.0%, 40.9%
   * - channel mouths
     - at most 24.8%
   * - setup slack, ideal clocks, slow corner
     - -0.11 ns
   * - hold slack
     - +0.27 ns
   * - global-route overflow
     - 0 (2.2% of the die above 100% before repair)
   * - met4 macro pins on reserved tracks, best x offsets
     - 92

Placement met the bound of 5% of the period (-0.67 ns) for the trial netlist at the slow
corner with scan flops swapped in, clock gates and OCV. The clock tree was
not built, so hold and skew are not judged here. The latest path runs
through the level-2 horizontal adder (``u_analysis.u_level2``, a 16-bit
three-operand sum in one stage) and the ``clk`` register that gates the AXI
ready outputs. The floorplan check was seen to fail on a copy with the west
macro turned R90 and ``vin_valid`` moved to the north edge, and the rule
check on a DEF with a met4 wire on a reserved track and on one with two
padded cells abutted.
