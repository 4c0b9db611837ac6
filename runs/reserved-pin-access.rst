SRAM pins beside the reserved tracks
====================================

The first detailed routes of the scan design ended with 80 to 96 router
violations, every one at an SRAM pin on the macro's top or bottom edge
(``route/drc.rpt``)::

    violation type: Short
        srcs: net:net10249 inst:u_linebuf.u_y0.u_macro
        bbox = (437.5750, 38.7000) - (437.8750, 38.8400) on Layer met3
    violation type: Metal Spacing
        srcs: net:u_linebuf.u_y0._042_ obstruction:
        bbox = (437.6100, 454.6200) - (437.6200, 454.6200) on Layer met4

The pins are met4 stubs 0.38 um wide. ``dout1[9]`` of ``u_y0`` lies 0.01 um
from the reserved track at x = 437.46 um, so a wire into it breaks the
spacing rule to the track's blockage, which ran right up to the macro because
the pin does not overlap the track. The router then reached such pins with a
via on the pin, whose met3 lands on the macro's own met3 at the edge.

A larger access gap (10 um in place of 4) left 96 violations,
``finish_route`` left 89, and routing the 55 nets again left about 50. The
rule script now counts a pin as taking a reserved track when it comes closer
to the track than met4's spacing rule, since a wire on the track could not
pass it either. Those pins get the access gap, the floorplan chooses the
macro offsets by the same count, and the rule check puts the wires into them
in the stub class.

.. list-table::
   :header-rows: 1

   * - figure
     - pins overlapping the track
     - pins within the spacing rule
   * - router violations after detailed routing
     - 80 to 96
     - 0
   * - macro pins on reserved tracks, three columns
     - 92
     - 208
   * - rule 3 stub shapes
     - 326
     - 504
   * - rule 3 flow shapes
     - 0
     - 0

The rule check counts a via now by its own enclosure on each layer, not by
its outline on both, which had put via3 enclosures on met4 tracks. It was
seen to fail again on the DEF with a met4 wire on a reserved track (flow
class 1). The stub and macro classes stay listed as misses of rule 3.
