Channel mouths after legalisation
=================================

With the die sized for the scan cells, the floorplan check failed on the
keep-outs of the placed design::

    check_floorplan: keep-outs    FAIL 0 cells in macro halos, fullest of 8 channel mouths 48.1% against 30%

Global placement kept the partial blockages: the north mouth of the
north-west channel held 7 write registers (``sedfxtp_1``) after it. The
blockages must end before legalisation, which will not have a fixed tap
under a blockage, and legalisation then moved the write registers that the
thin north write strip could not hold into the mouth, 36 of them. Halving
the blockages' density for global placement left 46.8%, so it was dropped,
and leaving out ``improve_placement`` left the 36 registers where they were
and cost 0.22 ns of setup slack at placement.

Placement now lays hard blockages over the middle of each mouth, all but
``mouth_density`` of its width, row by row between the taps, and legalises
again. They stay through the clock tree stage and end where the routing
stage fills the rows.

.. list-table::
   :header-rows: 1

   * - figure
     - blockages end after global placement
     - mouths cleared after legalisation
   * - fullest channel mouth
     - 48.1%
     - 10.7%
   * - centre density with padding
     - 56.9%
     - 56.9%
   * - setup slack after routing, flow extraction
     - +0.22 ns
     - +0.20 ns
   * - router violations
     - 0
     - 0
