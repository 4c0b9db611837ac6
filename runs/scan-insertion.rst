Scan insertion and the die size
===============================

The scan stage swaps all 7,864 flip-flops for their scan twins after the
floorplan (7,257 ``edfxtp_1`` become ``sedfxtp_1``) and stitches 24 chains
by location after global placement. The first placement with scan ran on the
die that the floorplan had sized from the synthesized cells alone
(``CLS_WINDOW`` 16, commit 01ecb6a and the flow changes of this record).

The scan twins are larger (``sedfxtp_1`` 13.34 um against 11.04 um for
``edfxtp_1``) and all of them are padded, so the placer filled 57.2% of the
free area against a target density of 0.60 and had no room left at the
channel mouths. Global routing at the end of placement then read::

    [INFO GRT-9038] Overflow: 1627 tracks on 1624 gcell edges, 1624 edges short of tracks.
    [INFO GRT-9011] Tightest area (772.8, 1035.0) (800.4, 1062.6) um: 206% of what detailed routing can fill; 6.2% of the die is above 100%.
    check_floorplan: density      FAIL central region 64.9%, limit 60%

The floorplan now counts each flip-flop at the area of its scan twin when it
sizes the core, so that the standard cells that the block really carries fill
46% of the core less the macros and their halos. The die grew from
2226.86 x 1490.56 um to 2263.66 x 1515.04 um. The floorplan check reads the
utilization from the scan stage's DEF for the same reason.

.. list-table::
   :header-rows: 1

   * - figure
     - die from synthesized cells
     - die from scan cells
   * - die
     - 2226.86 x 1490.56 um
     - 2263.66 x 1515.04 um
   * - utilization, scan cells and taps, floorplan check
     - not measured
     - 45.9%
   * - movable area over free area at global placement
     - 57.2%
     - 50.4%
   * - centre density with padding
     - 64.9%
     - 57.6%
   * - global-route overflow after placement
     - 1,627 tracks
     - 2 tracks
   * - die area above 100% of routing capacity
     - 6.2%
     - 1.8%

The scan ports (``scan_in``, ``scan_out``) each got a port buffer, and
``scan_en`` got a buffer tree of about 400 buffers once the flow left it free
of case analysis (the sign-off's modes still hold it). The chain check of
``make check-floorplan`` was rewritten to search each net's buffers for the
next scan data pin, to hold every chain to one clock, and to fail when a
synchronizer's first stage drives anything but its second stage; it was seen
to fail on a copy of the placed DEF with one scan data pin moved onto the
first stage of ``u_rst_sync``.
