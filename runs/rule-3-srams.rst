Rule 3 at the SRAMs
===================

The block holds eight sky130_sram_2kbyte_1rw1r_32x512_8 macros of 683.1 x
416.54 um in three columns. Rule 3 keeps one met4 track in five free across
the whole outline. On this die that gives 491 reserved tracks, 4.6 um apart,
from the kit's first met4 track at x = 0.46 um to x = 2254.46 um. Two classes
of the routed rule check lie on those tracks at the macros and stay listed in
signoff/pending as misses of rule 3:

.. list-table::
   :header-rows: 1

   * - class
     - row in signoff/pending
     - figure in the frozen build
   * - macro: reserved tracks inside a macro outline
     - ``rule-3-macro-metal``
     - 1,184 crossings
   * - stub: routed shapes at macro met4 pins on or beside a reserved track
     - ``rule-3-pin-stubs``
     - 518 shapes at 208 pins

This record shows why no layout inside the frozen outline clears either
class. Figures are from the frozen build in build/base (``eco/eco.def``)
unless a row says otherwise. The rule check prints for that DEF::

    check_rules: rule 3, stub 518 shapes at 208 macro pins on reserved tracks and inside the macros
    check_rules: rule 3, macro 1184 reserved track crossings inside the macro outlines
    check_rules: rule 3, 47 of 491 reserved tracks clear of the macros from the south edge to the north edge
    check_rules: OPEN rule 3 (stub, macro classes listed in signoff/pending), rules 1 and 2 held

Macro columns and free tracks
-----------------------------

The core is 2237.90 x 1490.56 um (548 rows, the frozen width of 2236.06 um
plus the east column's offset of four sites) in a die of 2258.14 x 1512.32
um. The macros are upright (R0, MX, MY or R180), because their met4 supply
bars must cross the horizontal met5 straps (doc/floorplan.rst, Macros).

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - four macros stacked
     - 1,666.16 um, more than the core height of 1,490.56 um
   * - three macros stacked
     - 1,249.62 um, leaving 240.94 um for the two write strips and the two
       capture strips
   * - macros over any one x position
     - three at most
   * - x width covered by eight footprints
     - at least 3 x 683.1 = 2,049.3 um (91.6% of the core width)
   * - die width outside the footprints
     - 208.8 um, room for about 45 reserved tracks

The bound on the covered width holds for any arrangement, staggered or not.
Footprints that overlap in x at most three deep can be sorted into three
sets whose members do not overlap in x, and one of the sets must take three
of the eight macros. The frozen floorplan meets the bound exactly, with
columns at x = 10.12, 787.52 and 1564.92 um.

A reserved track is free when no macro outline comes within 0.45 um of it
(half of met4's minimum width of 0.3 um plus its spacing of 0.3 um) and no
macro met4 crosses it. The following tracks run free from the south edge to
the north edge, and they are the ones that the chip's apron buses can use:

.. list-table::
   :header-rows: 1

   * - x range of the tracks (um)
     - tracks
     - place
   * - 0.46 to 9.66
     - 3
     - west margin
   * - 695.06 to 787.06
     - 21
     - west channel
   * - 1472.46 to 1564.46
     - 21
     - east channel
   * - 2249.86 to 2254.46
     - 2
     - east margin
   * - total
     - 47 of 491
     -

Turned macros
-------------

Turned by 90 degrees (R90, R270 or either mirrored), a macro is 416.54 um
wide and 683.1 um tall. Two then fit in the core's height (1,366.2 of
1,490.56 um), and four columns cover 4 x 416.54 = 1,666.16 um of x. The free
tracks are counted as above, with every macro outline kept 0.45 um clear of
a free track. With the west column at x = 10.12 um and the others at 617.32,
1224.52 and 1828.04 um (channels of 190.66, 190.66 and 186.98 um, all on the
site grid), 131 tracks run free: 3 in the west margin, 42, 42 and 41 in the
three channels and 3 in the east margin. The other site offsets of the three
columns east of the first give 128 to 131. Each turned macro spans 90
reserved tracks there (90 or 91 at other offsets). Its met4 signal pins move
to its east and west edges, within 1.06 um of the edge, and at these column
positions none of them comes within 0.45 um of a reserved track.

The turned floorplan fails at the grid. The macro's met4 supply bars, 1.74
um wide, then run east to west beside the met5 straps, at the same heights
in every turned orientation. At each end of the macro a vssd1 and a vccd1
bar lie 3.40 um apart (centre to centre), and a vssd1 bar lies 675.24 um
from the vccd1 bar at the far end. The grid script draws the met5 straps 1.6
um wide every 27.2 um, with each VGND strap 13.6 um from the VPWR straps on
either side (VPWR at y = 10.88 um and VGND at 24.48 um, modulo 27.2 um, in
the routed DEF). A bar meets a strap only where their centres lie within
1.67 um, so a vccd1 bar under a VPWR strap and a vssd1 bar under a VGND
strap must lie 13.6 um apart, modulo 27.2 um, to within 3.34 um. The two
kinds of pair lie 3.40 and 22.44 um apart modulo 27.2 um, which misses by
10.2 and 8.84 um. At every y position one supply of each macro would
therefore stay unconnected. Rule 3 holds met5 to the chip's pitch, and the
abstract blocks met4 over the whole outline, so no other metal can join the
bars.

.. list-table::
   :header-rows: 1

   * - figure
     - upright (frozen floorplan)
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
   * - macro class (reserved tracks inside the outlines)
     - 1,184
     - 720
   * - macro met4 pins within 0.45 um of a reserved track
     - 208, of which 124 are wired
     - none
   * - supplies of each macro joined to the met5 straps
     - both
     - one at most

Basis of the 1,184 crossings
----------------------------

The rule check counts the reserved tracks whose x lies inside a macro
outline, 148 for each macro. The kit's abstract blocks met4 over 281,064 um2
of the 284,538 um2 outline in one unbroken x range (0.62 to 682.48 um), so
the figure rests on the LEF obstruction, which matches the outline. The
macro's GDS draws much less met4 (layer 71/20, the drawing layer of the
kit's layer map). It has no met4 pin layer (71/16), because its pins are
drawn on 71/20 with labels on 71/5.

.. list-table::
   :header-rows: 1

   * - basis
     - crossings
     - per macro
   * - outline (the rule check's macro class)
     - 1,184
     - 148
   * - outline plus the spacing rule
     - 1,184
     - 148
   * - LEF met4, pins and obstructions
     - 1,184
     - 148
   * - drawn met4 in the GDS
     - 772
     - 100 unmirrored in x (R0, MX), 93 mirrored (MY, R180)

The drawn met4 covers 6,879 um2 (2.4% of the outline) in 485 separate x
ranges of supply bars, straps and pin stubs, and 174 of the gaps between
them are wide enough for a track. Even so, each macro's drawn met4 crosses
93 or more reserved tracks, so no placement clears the macro class. Of the
491 reserved tracks, 170 clear the drawn met4 of every macro. The 123 beyond
the free 47 pass over a macro where its GDS has no met4, but the kit's
abstract blocks them, so the router and a chip-level abstract treat them as
taken. They are not counted as free.

Stub class
----------

Each macro has 107 met4 signal pins of 0.38 um width, 72 on its bottom edge
and 35 on its top edge. The 32 dout0 pins, which the design does not read,
and the unread dout1 bits (12 on a Y macro, 4 on an L macro) are never
wired. A pin that comes within
0.45 um of a reserved track takes the track there, because a wire on the
track could not pass it. Its access wire then lies on the reserved track
inside the access gap of 4 um. Each pin therefore excludes an x window of
1.28 um, more than a quarter of the 4.6 um step, and the pin pitch does not
follow that step.

The attempts so far, from runs/reserved-pin-access.rst and the floorplan
script:

.. list-table::
   :header-rows: 1

   * - attempt
     - pins on reserved tracks
     - stub shapes
     - router violations
   * - pins counted when they overlap a track, access gap 4 um
     - 92
     - 326
     - 80 to 96
   * - the same with an access gap of 10 um
     - 92
     - not recorded
     - 96, then 89 after ``finish_route``, about 50 after routing 55 nets again
   * - pins counted within the spacing rule, access gap 4 um (frozen build)
     - 208 (west column 78, east 78, middle pair 52)
     - 518
     - 0

The floorplan script tries ten x offsets for each column, 0 to 4.14 um in
steps of one 0.46 um site. The west column moves with the core's left edge,
the east column with the core's width, and the middle pair about the centre.
The frozen build took no offset for the west column (x = 10.12 um), four
sites for the east column and the middle pair's position at x = 787.52 um.
Every macro then sits 0.46 um past a reserved track and has 26 pins on
reserved tracks.

To see whether any other x offset would help, flow/macro_met4.py sweeps a
macro over one reserved-track step on the 5 nm manufacturing grid, mirrored
and unmirrored in x:

.. list-table::
   :header-rows: 1

   * - offsets tried
     - fewest pins on reserved tracks
     - most
   * - 920 on the 5 nm grid, unmirrored
     - 23 (at 1.650 um)
     - 39
   * - 920 on the 5 nm grid, mirrored
     - 23 (at 0.210 um)
     - 39
   * - 10 on the 0.46 um site grid, either way
     - 26
     - 38

No offset takes a macro below 23 pins, so eight upright macros keep at
least 184 pins on reserved tracks. The frozen build's 208 pins are the
least that the site grid allows.

Grid vias on the SRAM supply bars
---------------------------------

Each macro has four upright met4 supply bars, 1.74 um wide, with a VGND and
a VPWR bar near each side edge. Met3 rings inside the macro join the bars of
each supply. The met5 straps cross every bar, and in the frozen build the
grid put a via4 on each crossing. The via's met4 enclosure is as wide as the
bar, so on a bar within 0.45 um of a reserved track it lies on the track. At
every x offset one VGND bar of each macro lies there, which gave 15 vias per
macro and 120 of the 518 stub shapes.

The grid script now removes the via4s from every SRAM supply bar that lies
on a reserved track or within met4's spacing rule of one, once the grid is
built. It stops with an error if a macro would keep no via4 on VPWR or on
VGND. In this floorplan it removes the 120 VGND vias and no others, and each
macro takes VGND through its other bar.

The rule check now reports the stub class as signal shapes and grid shapes,
and it counts only the wired pins. A pin whose net reaches no other pin or
port gets no wire. Of the 208 pins on reserved tracks, 84 are such pins: 72
dout0 pins, which the design never reads, and 12 dout1 pins of unread bits
(above bit 19 on the Y macros and above bit 27 on the L macros). The class
total and its row in signoff/pending are compared as before. The rule check
prints for the new build::

    check_rules: rule 3, stub 406 shapes, 406 signal shapes at 124 wired macro pins on reserved tracks and 0 grid shapes
    check_rules: OPEN rule 3 (stub, macro classes listed in signoff/pending), rules 1 and 2 held

and the drop analysis of the sign-off gives::

    PASS  grid         7 of 7 items passed, 21 s
    PASS  ir           2 of 2 items passed, 145 s
    drop/VGND  0.37283 % (at most 3), 6.71 mV at u_linebuf.u_l1.u_macro (1906.47, 754.99)
    drop/VPWR  0.25156 % (at most 3), 4.53 mV at clkbuf_2_1_0__1225_ (1095.72, 497.76)

.. list-table::
   :header-rows: 1

   * - figure
     - frozen build (build/base)
     - vias removed (build/h-pdn)
   * - stub shapes, signal
     - 398
     - 406
   * - stub shapes, grid
     - 120
     - 0
   * - stub class total
     - 518
     - 406
   * - wired pins on reserved tracks
     - 124
     - 124
   * - static IR drop, VPWR
     - 0.25% (4.46 mV)
     - 0.25% (4.53 mV)
   * - static IR drop, VGND
     - 0.24% (4.24 mV)
     - 0.37% (6.71 mV)
   * - router DRC violations
     - 0
     - 0
   * - worst setup slack, route stage (estimate)
     - 0.15 ns
     - 0.18 ns
   * - worst hold slack, route stage (estimate)
     - 0.12 ns
     - 0.12 ns

The VGND drop rises at the macros, which now draw their ground current
through one bar, and stays far below the limit of 3%. The grid change moves
global placement a little (legalized HPWL 1,766,882 um against 1,768,714
um), so the routes at the pins change. That accounts for the eight extra
signal shapes. Per-pin counts moved in both directions. A rerun of the
frozen grid through the same stages (in build/h-pdn/control) gave 398 signal
shapes, 120 grid shapes and a setup slack of 0.15 ns again, exactly as the
frozen build did.

The build was made with::

    cp -a build/base build/h-pdn
    make route BUILD=build/h-pdn THREADS=6 -o build/h-pdn/synth/dmr_top.v
    make eco BUILD=build/h-pdn THREADS=6 -o build/h-pdn/synth/dmr_top.v
    signoff run signoff/dmr.toml -D build=build/h-pdn --only grid,ir --out build/h-pdn/signoff-ir

The feed points did not change, and the grid stage's power_sources.toml
matches signoff/dmr.power.toml. The IR drop of the frozen build comes from
the sign-off run in build/base-signoff on the same eco.def. The slack
figures are the route stage's own, from the SRAM's typical-only view, and
no timing sign-off, DRC or LVS ran on the new build. The grid script was
seen to stop with ``pdn: u_linebuf.u_l0.u_macro keeps no VPWR via off the
reserved tracks`` when every bar was taken as lying on a reserved track.

Pin access from the far side or another mirror
----------------------------------------------

Two more attempts were laid out and routed on copies of the frozen build.
Both kept the outline and the macro orientations.

First, five ways of changing how the router enters the pins were tried on
the frozen clock-tree database, each with a copy of the routing stage:

.. list-table::
   :header-rows: 1

   * - trial
     - stub shapes
     - router violations
   * - frozen routing stage, repeated
     - 518
     - 0
   * - via-in-pin layers set to met4 for the macro pins
     - 518
     - 0
   * - track blockage run to 0.4 um from the macro edge where a pin has
       room beside the track's spacing zone
     - 508
     - 25 (met4 spacing to the blockage)
   * - the same, with the router spreading wires off the tracks
     - 504
     - 25
   * - via3 drawn at each pin's end before detailed routing
     - 520 (the router replaced the drawn vias)
     - 0
   * - the 124 macro nets limited to met1 to met3
     - 532
     - 0

Second, the floorplan moved each macro column by 0 to 4.6 um in 10 nm steps
and chose the shift with the fewest supply bars and then the fewest wired
pins near reserved tracks. A count on the macro's LEF had shown that the
other mirror of each macro gains at most three wired pins at the site
offsets and none on the 5 nm grid, so the mirrors stayed. The shifts chosen
were +1.03 um (west), -3.25 um (east) and +0.03 um (middle).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen build
     - shifted columns
   * - wired pins on or near reserved tracks (west, east, middle)
     - 124 (42, 51, 31)
     - 114 (39, 45, 30)
   * - stub shapes
     - 518
     - 507
   * - router violations
     - 0
     - 0
   * - worst setup slack after routing (flow estimate)
     - +0.15 ns
     - -0.17 ns
   * - worst hold slack after routing (flow estimate)
     - +0.12 ns
     - +0.09 ns

The shifted columns cut 11 shapes and lost 0.32 ns of setup slack on the
``core_ready`` to ``s_axi_arready`` output budget, which had 0.069 ns at
global route in the frozen build, so the change was not kept. The router
enters every such pin the same way: a met4 wire from inside the pin to a
via3 about 0.2 um outside the macro edge, a met4 piece inside the pin and a
small patch, three or four shapes a pin. It does not move onto the part of a
pin that lies outside the track's spacing zone, and a via3 cannot sit wholly
inside the pin, because its met3 would come within 0.295 um of the macro's
own met3 at y = 0.62 um, under the 0.3 um rule. The pins stand on a 0.68 um
grid that does not repeat with the 4.6 um track step, so no offset or mirror
takes more than about a tenth of the wired pins off the tracks.

The one change kept is the grid's (previous section), which removed the 120
grid shapes. The class stood at 406 signal shapes at the 124 wired pins on
that build, and at 397 on the release build (runs/release-1.0.rst), where
the packed timing delay and the port buffers moved placement a little.

Stub class in two parts
-----------------------

The rule check used to hold the stub class to its total, so grid shapes
that came back could pass unseen wherever the signal shapes fell by as
many. It now reads the row ``rule-3-pin-stubs`` as "397 signal shapes and 0
grid shapes" and holds each part to its own figure. On the release build's
routed DEF it prints::

    check_rules: rule 3, stub class signal part 397 open, row rule-3-pin-stubs in signoff/pending lists 397
    check_rules: rule 3, stub class grid part 0 held, row rule-3-pin-stubs in signoff/pending lists 0
    check_rules: OPEN rule 3 (stub, macro classes listed in signoff/pending), rules 1 and 2 held

The other lines and the exit status (0) are as before, and the planted
wire of ``make check-rules-planted`` still fails the check in the flow class
on the release build. The new target ``make check-rules-planted-via``
copies the routed DEF and puts one VGND via4 back on the vssd1 bar of
``u_linebuf.u_l0.u_macro`` at x = 2244.92 to 2246.66 um, which lies on the
reserved track at x = 2245.26 um. The planted via is a copy of the grid's
kept via on the macro's other vssd1 bar (``via5_6_1740_1600_1_1_1600_1600``
at y = 1466.08 um), moved across to the blocked bar. The check then exits 1
with::

    check_rules: FAIL rule 3 (stub class grid part 1 above the 0 of rule-3-pin-stubs), OPEN rule 3 (stub, macro classes listed in signoff/pending), rules 1 and 2 held

On the same planted DEF, with the row raised to 398 signal shapes as if the
signal shapes had fallen by one, the check as it was before exited 0 with
``stub class 398 open``, and the check now exits 1 in the grid part. With
the row in its old wording the check now exits 1 (``row rule-3-pin-stubs in
signoff/pending does not begin with its figures``).

How the figures were made
-------------------------

The rule check ran on the frozen build's routed DEF as the ``eco`` target
runs it, with ``CHECK_DEF=build/base/eco/eco.def``. It exits 0 with the
final line above. The planted case ran as::

    make -o build/base/eco/eco.odb check-rules-planted BUILD=build/base PLANTED=build/h-rules/planted THREADS=2

It adds one met4 wire on the reserved track at x = 1127.46 um, from y =
746.16 to 766.16 um in the datapath, and the check then exits 1 with
``check_rules: FAIL rule 3 (flow class 1), OPEN rule 3 (stub, macro classes
listed in signoff/pending), rules 1 and 2 held``. The macro and pin figures
come from::

    $PYTHON_EXE flow/macro_met4.py \
        --gds $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
        --lef $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        --tech-lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
        --def build/base/eco/eco.def \
        --tracks $PDK_ROOT/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info

The script stops with ``macro_met4: FAIL`` when the cell, the met4 shapes,
the abstract or the placed macros are missing. It was seen to fail on a
wrong cell name, on another macro's GDS and on a layer (81/20) that the GDS
lacks. It repeats the check's count of 208 pins and 1,184 crossings on the
same DEF.

The planted via ran as::

    make -o build/flow/eco/eco.odb check-rules-planted-via PLANTED_VIA=build/h-findings/planted-via THREADS=4

The turned figures are arithmetic on the kit's abstract (the vccd1 and
vssd1 met4 port rectangles and the met4 signal pins), on the grid script's
strap width, pitch and offset, and on the strap positions in the release
build's routed DEF. The free tracks and crossings follow the rule check's
own rules. The turned floorplan and placements off the site grid were not
laid out or routed. The swept offsets count pins only and say nothing about
routing. No sign-off ran for this record.
