Integration notes
=================

Guyandotte-DMR is delivered as a hardened, flat block (``dmr_top``) of
2258.14 x 1512.32 um on sky130hd, routed on met1 to met4 with power straps on
met5. You place four of them in the camera processor, one per 1,024-column
stripe. These notes give what the chip needs from the block and what the
block needs from the chip, for release 2.0. Every figure names the run that
made it. Release 2.0 is not released (README, Status): ``make signoff``
passes both of its grades, and neither passes the release bars of the
mutation check. Its figures come from the clean-checkout build of commit
986cfab and are marked (build 986cfab). Figures of earlier releases name
their release.

Release 2.0
-----------

Release 2.0 is release 1.4's function closed at 90 MHz as well as at
75 MHz, from one routed database. Both grades are the same layout, the same
views and the same block, and differ only in the clocks that you give it:

=========  ===============  ===================  ==================================
grade      ``clk``          ``axi_clk``          constraints in the hand-off set
=========  ===============  ===================  ==================================
90 MHz     11.111 ns        22.222 ns            ``constraints/func_90mhz.sdc``
75 MHz     13.333 ns        26.666 ns            ``constraints/func_75mhz.sdc``
=========  ===============  ===================  ==================================

Release 2.0 keeps release 1.4's function: COMMIT_APPLIED, the ID
0x444D5203, the register map, the latency in clocks (22) and the video
behaviour. It also keeps the outline, the macros and every pin with its
layer, shape and position (``make check-pins``), so it replaces release 1.4
in place at either speed. Firmware needs no change, and cannot tell the two
releases apart. At the ports only the AXI4-Lite ready outputs around a core
reset behave differently (interface specification, AXI4-Lite behaviour):
where ``rst_n`` is asserted in the second ``clk`` cycle of an ``axi_clk``
cycle, the handshake on the next ``axi_clk`` edge is still accepted and
answered, and after ``rst_n`` is released the ready outputs rise one
``axi_clk`` edge later than in release 1.4.

Release 2.0 is a new implementation of the RTL in which release 1.4's change
now stands, so every layer of the GDS changes, and with it the netlist, the
parasitics, the timing views, the clock insertion delays and the spare
islands, and the abstract's obstructions of the signal layers may move. A
chip that is already taped out with release 1.4 therefore needs a whole
mask set to take release 2.0.
The pins, the outline, the reserved met4 tracks and the met5 straps stay, so
your placement and your routing over the block stay.

To take release 2.0 in place of release 1.4, replace the layout (GDS, DEF),
the abstract, the netlist, the parasitics and the timing views with those of
release 2.0's hand-off set, which ``make handoff`` builds. Time the chip
with the functional constraints of the grade that you build and with
``constraints/scan.sdc``. The block's own timing reports of each grade are
under ``timing/90mhz`` and ``timing/75mhz``. The views are one set for both
grades.

=================================  =================  =================  ================
figure                             2.0 at 90 MHz      2.0 at 75 MHz      release 1.4
=================================  =================  =================  ================
setup slack, func, ss              +0.412 ns          +2.490 ns          +0.654 ns
hold slack, ff                     +0.097 ns          +0.097 ns          +0.083 ns
standard-cell power, workload      59.011 mW          49.177 mW          48.569 mW
bypass frames                      6.647 mW, 11.3%    5.539 mW, 11.3%    5.145 mW, 10.6%
hold frames                        1.425 mW, 2.4%     1.187 mW, 2.4%     1.255 mW, 2.6%
power with the SRAMs (estimate)    95.627 mW          79.715 mW          79.76 mW
scan registers, longest chain      7,791, 432         as at 90 MHz       7,788, 332
=================================  =================  =================  ================

The standard-cell power figures come from ``make idle-power`` at the
typical corner, run at each grade's ``clk`` period on the same layout, and
the figure with the SRAMs from the sign-off run of each grade. Figures with
the SRAMs are estimates, because the macro has a typical view only.

Earlier releases
----------------

Release 1.4 added COMMIT_APPLIED and the ID 0x444D5203 by a metal-only
change on release 1.3's routed database, and release 1.3 added the spare
cells to release 1.2's RTL. Both were closed at 75 MHz only. Each rebuilds,
with its hand-off set, from its own commit (release 1.4 from 9cd30f8).

Views
-----

``make handoff`` builds release 2.0's whole set under
``build/flow/handoff-set`` from a build that ``make signoff`` has judged at
both grades, reads every view back, times it at both grades, and writes
``manifest.tsv`` with the commit and the SHA-256 of each file. The set's own
README.rst repeats this table.

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - use
   * - ``layout/dmr_top.odb``, ``layout/dmr_top.def``
     - none
     - routed database, for an ECO in the block's flow or for other tools
   * - ``layout/dmr_top.gds``
     - none
     - mask layout with the standard cells and SRAMs merged
   * - ``views/dmr_top.lef``
     - none
     - abstract for chip placement and routing; the reserved met4 tracks are
       left open in its obstructions
   * - ``views/dmr_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C
     - timing views, each written in a session with only its corner loaded
   * - ``views/dmr_top.v``
     - none
     - routed netlist with scan, for timing and gate-level simulation
   * - ``views/pins.csv``
     - none
     - every signal pin's edge, layer and position (doc/pins.csv holds the
       same table)
   * - ``parasitics/dmr_top_<corner>.spef``
     - ss, tt, ff
     - parasitics of the routed netlist, extracted by the 90 MHz sign-off
       run (the extraction does not depend on the grade)
   * - ``constraints/func_90mhz.sdc``, ``func_75mhz.sdc``, ``scan.sdc``
     - func at each grade, scan
     - the block's constraints, with the ``clk`` period of each grade
       written in. The port budgets use the sign-off command's SDC helper;
       ``timing/<grade>/<mode>/<corner>/effective.sdc`` has them resolved to a
       pin of this netlist.
   * - ``timing/90mhz/<mode>/<corner>/``, ``timing/75mhz/<mode>/<corner>/``
     - func and scan at ss and ff, each grade
     - each grade's sign-off setup, hold, slew, capacitance and fanout
       reports, and the flow timer's worst paths and clock skew at all three
       corners
   * - ``signoff_report_90mhz.json``, ``signoff_report_75mhz.json``
     - each grade
     - the sign-off command's report of each grade
   * - ``timing/clock_latency.csv``, ``timing/slack_summary.tsv``
     - each corner
     - clock insertion delays, and the worst slacks of each grade, mode and
       corner
   * - ``ir/VPWR.*``, ``ir/VGND.*``
     - tt
     - the 90 MHz sign-off run's static drop of each rail, with the voltage
       and current of every instance. The 90 MHz grade draws the most
       current, so its drop also bounds the 75 MHz grade's.
   * - ``rules/``
     - none
     - the rule script's lists for this kit (pin-dense masters, reserved
       met4 tracks, clock trunk nets) and the rule check of the routed DEF
   * - ``scan/chains.tsv``, ``scan/chain_order.tsv``
     - scan
     - each chain's ports, length and clock, and its registers in shift
       order
   * - ``spares/spares.csv``, ``spares/islands.csv``
     - none
     - every spare and tie cell with its cell, island and position, and
       each island's centre, held to the routed DEF by the spare check

Use the Liberty views for timing at the chip, and the sign-off reports for
the block's own figures. The flow's timer, which wrote the ``flow_*.rpt``
files, can read port slacks differently from the sign-off run, because its
port budgets may take another reference register of the clock tree. In the
release 2.0 build it matched the sign-off's worst hold slack within
0.001 ns and read up to 0.174 ns less functional setup slack than
the sign-off run, at tt (``timing/slack_summary.tsv``, build 986cfab).

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` at half
the rate of ``clk`` and rising on every second rising edge of ``clk``:
11.111 and 22.222 ns for the 90 MHz grade, 13.333 and 26.666 ns for the
75 MHz grade. The block times every crossing between them as a synchronous
path of one ``clk`` period, so do not declare them asynchronous or put them
in separate clock groups. Both pins are on met4 on the south edge (``clk``
at x = 738.30 um, ``axi_clk`` at 1515.70 um). Each drives a port buffer
beside it and a trunk on met3 and met4 to the root clock gates.

The block assumes a 50% duty cycle on ``clk``, and your clock must deliver
it at the pin. An SRAM read is launched on the falling edge of ``clk`` and
captured on the next rising edge, so it has the low half of the period, and
a high phase longer than half the period is taken straight from its setup
slack. At 90 MHz that slack is 2.814 ns at ss (build 986cfab; an estimate, on the
SRAM's typical-only view), and the duty-cycle error at the pin, counted in
time, must stay below it.

Insertion delay from each clock pin to the register and macro clock pins,
without OCV derates (build 986cfab, ``timing/clock_latency.csv``). The delays
do not depend on the grade:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` fewest, mean, most (ns)
     - ``axi_clk`` fewest, mean, most (ns)
     - mean of ``axi_clk`` less mean of ``clk`` (ns)
   * - ss 1.60 V 100 C
     - 3.174, 3.539, 3.874
     - 3.327, 3.423, 3.472
     - -0.116
   * - tt 1.80 V 25 C
     - 1.756, 1.942, 2.094
     - 1.861, 1.920, 1.944
     - -0.022
   * - ff 1.95 V -40 C
     - 1.157, 1.283, 1.382
     - 1.238, 1.277, 1.289
     - -0.006

The mean arrivals of the two trees inside the block lie within
0.116 ns of each other at every corner. Release 2.0's trees are new, so
their insertion delays differ from release 1.4's (a mean ``clk`` insertion
of 4.267 ns at ss). A
chip tree balanced to release 1.4 must take the new figures. Your tree
must deliver both clocks to the block's pins with the same insertion delay,
within the 0.4 ns setup and 50 ps hold uncertainty that the block's
constraints assume for skew and jitter together, and with ``axi_clk``
derived so that its rising edge coincides with a ``clk`` rising edge. A
skew between the pins adds directly to every ``clk``-to-``axi_clk`` path in
both directions.

Ports
-----

The block takes the part of each budget that the requirements leave inside,
counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge and layer
     - left outside the block
     - taken inside
   * - video input
     - ``vin_*``
     - west, met3
     - 6.0 ns input delay (the denoise stage abuts)
     - the rest of the ``clk`` period (11.111 or 13.333 ns) less 0.4 ns
       uncertainty
   * - video output
     - ``vout_*``
     - east, met3
     - 6.7 ns output delay (the sharpening stage sits across the die)
     - the rest of the period less 0.4 ns
   * - AXI4-Lite
     - ``s_axi_*``
     - south, met2
     - 10.7 ns input and output delay of the ``axi_clk`` period (22.222 or
       26.666 ns)
     - the rest of the period less 0.4 ns
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - south, met2
     - asynchronous assertion
     - a third of the ``clk`` period from the pin to the synchronizers'
       clear pins: 3.7 ns at 90 MHz, 4.4 ns at 75 MHz
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south, met2
     - 10 ns of the 40 ns shift period on each side
     - the rest of the shift period
   * - clocks
     - ``clk``, ``axi_clk``
     - south, met4
     - the chip's tree
     - the insertion delay above

Every port has a hold budget of 0 ns outside the block. doc/pins.csv
(generated by flow/pin_table.tcl from the routed DEF of release 1.0, which
every later release keeps, release 2.0 included) lists each of the 200 signal pins with its edge, layer and position.

Routing over the block
----------------------

Signals inside the block use met1 to met4. One met4 track in five, counted
from the kit's first met4 track at x = 0.46 um, is reserved for the chip's
stripe-to-stripe apron buses: 491 tracks 4.6 um apart. Outside the SRAM
outlines and away from their pin edges the block puts no shape on them. The eight SRAMs stand in three
columns whose outlines cover 2,049 um of the block's width, and over a macro
the kit's SRAM abstract blocks met4 across its whole outline. 47 reserved
tracks therefore run free from the south edge to the north edge
(runs/rule-3-srams.rst):

.. list-table::
   :header-rows: 1

   * - x of the tracks (um)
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

The other 444 tracks are free over the logic but stop at a macro. An apron
bus that crosses the block from south to north must use the 47 free tracks
or go round the block. Near the macros' top and bottom edges, the access
wires into the macros' met4 pins also lie on reserved tracks (see Open items).
Met5 carries only the block's power straps, 1.6 um wide at the chip's
27.2 um pitch.

Power
-----

The block's met5 straps run east to west across the whole block, 1.6 um wide
every 27.2 um, alternating VPWR and VGND, and your straps continue them. The
block is fed at both ends of every strap: 108 feed points on VPWR and 110 on
VGND at x = 11.12 and 2247.02 um (signoff/dmr.power.toml lists them). The
static drop inside the block at 90 MHz is 0.24% on VPWR and
0.36% on VGND (build 986cfab), so of the 3% limit a rail at least
2.64% remains for your grid up to the feed points, at either grade.
The analysis takes each SRAM at the power of its Liberty view, about
4.68 mW at 90 MHz (3.90 mW at 75 MHz, build 986cfab), which is more than the 3 mW a macro
that the requirements assume, and more than the 3.6 mW of the 90 MHz grade.
From release 2.0 each SRAM port's clock is gated with its select inside the
block. The view is typical only, so these figures are
estimates.

Test
----

The 24 scan chains each stay in one branch of one clock's tree and hold at
most 432 flops (build 986cfab; the limit is 500). ``scan/chains.tsv``
lists each chain's ``scan_in`` and ``scan_out`` bit, length and clock.
Shift both clocks at 25 MHz at either grade, with ``axi_clk`` rising with
every second ``clk`` edge as in function. Hold ``scan_mode`` high through load, capture and unload: it makes
the internal resets follow the ``rst_n`` and ``axi_rst_n`` pins, so keep both
pins high unless the pattern tests a reset. ``scan_en`` high selects the
shift path and opens every clock gate, and low captures. In functional use
tie ``scan_mode`` and ``scan_en`` low. ``make check-scan`` flushes every
chain of the routed netlist and runs a load, capture and unload with the
reset synchronizers at zero and at one. The registers that capture the
SRAMs' read data are left out of that comparison, because the words that the
macros return depend on what the shifts wrote, so give them no expected value
in your patterns either.

Metal-only changes
------------------

The block carries islands of spare cells (specification, Spare cells) for a
change that must keep the base layers. Every standard-cell register lies
within 250 um of an island's centre, and ``spares/spares.csv`` gives each
spare's cell, island and position. Such a change is a script of edits that
the ECO stage (flow/eco.tcl) runs on the release's final database in its
metal-only mode. Run the stage as the target ``check-metal-only`` does, with
``ECO_FROM`` naming the release's ``layout/dmr_top.odb``, ``ECO_METAL_ONLY``
set to 1, ``ECO_EDITS`` naming the edit script and ``BUILD`` a folder of
your own that holds the ``views`` and ``route`` folders of the build. In that mode the stage adds, moves and resizes no cell, leaves the fill in
place and repairs no timing. It routes again only the nets whose
connections the edits changed, and it stops with a failure if a cell was
added, moved, resized or removed, or if setup, hold, slew or load fails
after routing. Before routing it only reports the estimated figures,
because new wires have no extraction yet and their estimates ran well over
the routed values (runs/eco-commit-applied.rst). Mend a timing miss in the
edit script itself, with spare buffers and inverters. ``make
check-metal-only`` shows both outcomes on copies of the final database: a
spare buffer's input moved onto a design net passes, and an added buffer is
refused. The stage times the change at the flow's ``clk`` period, 11.111
ns, which also covers the 75 MHz grade, since the port budgets outside the
block are fixed in nanoseconds and hold does not depend on the period. A
change to release 2.0 has less slack to spend than release 1.4's had at
75 MHz (setup slack +0.619 ns at 90 MHz).

A change may alter the metal and via layers from ``mcon`` to met4: mcon,
met1, via, met2, via2, met3, via3 and met4. Everything below (the cells and
their li1) stays, and so do via4 and met5, which carry only power. The
reserved met4 tracks stay free, as for every other wire. Write the edits in
these steps:

#. Take the spares from the island nearest the logic that changes. A spare
   flip-flop and the island's clock gate make a new register bit with a gate
   of its own.
#. Clear ``dont_touch`` on the spare and on its tie net, then move each
   input that the change uses from the tie net to its new net. The tie nets
   run on met1 and met2 only, so the cut lies in those layers. Inputs that
   the change does not use stay tied.
#. Connect the outputs. They are open on li1, so each needs a new mcon.
#. Give a spare flip-flop its clock from a leaf of its domain's tree, and
   link it into a scan chain with ``scan_en`` on its SCE and on the spare
   gate's SCE, since the block is full scan. Once its clock is connected the
   scan test counts it as a scan register, so an unlinked bit fails
   ``make check-scan``. The tree was balanced without it: the added load
   shows in the ECO's timing.
#. Reset a new bit as its neighbours are reset. Where they have an
   asynchronous reset, take the domain's reset net. Where they reset
   synchronously, as the register bank does, tie RESET_B to the island's
   high net and build the reset into D with the spare gates.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Either may be asserted at any time, and each must be held low for at
least 4 ``axi_clk`` cycles (8 ``clk`` cycles) with both clocks running. Each
is released through the block's own two-stage synchronizer, so no order is
required between them. A reset of ``clk`` alone stops the video at once and
keeps the registers, and the next frame after release runs with the
committed registers. A reset of ``axi_clk`` alone returns the registers to
their defaults, which the video takes at its next frame start, and the video
continues.

While a domain is in reset its ports accept no transfer, with one exception.
Where ``rst_n`` is asserted in the second ``clk`` cycle of an ``axi_clk``
cycle, the port closes on the next ``axi_clk`` edge, so a handshake on that
edge is accepted and gets its response. After ``rst_n`` is released the
ready outputs rise one ``axi_clk`` edge later than in release 1.4. The
interface specification (AXI4-Lite behaviour) gives both cases edge by
edge.

``axi_rst_n`` drops every ready and valid output of the register port at
once, as in release 1.4. You must therefore reset the AXI4-Lite master with
the same ``axi_rst_n``, or a master that keeps running can take a handshake
that the port has dropped and wait for a response that never comes.

Video
-----

Each slice receives 1,024 columns, its 960 picture columns and 32 columns
from each neighbour. The slices at the left and right edges of the picture
have no neighbour on their outer side. The source must fill that apron by
whole-sample mirroring about picture column 0 (or 3839), as the interface
specification's video format requires.

Open items
----------

These rows stay open in tb/pending. The sign-off command's report of each
grade is in the hand-off set.

.. list-table::
   :header-rows: 1

   * - row
     - figure (build 986cfab)
     - cause
   * - ``rule-3-macro-metal``
     - 1,184 reserved-track crossings inside the SRAM outlines
     - the kit's SRAM abstract blocks met4 over the whole outline; its drawn
       met4 alone crosses 772 tracks, so no placement clears it
   * - ``rule-3-pin-stubs``
     - 217 routed access shapes at the SRAM met4 pins (274 in
       releases 1.3 and 1.4, 365 in release 1.2, 397 in release 1.1)
     - those pins lie on or within met4's spacing rule of a reserved track
       at every x offset and mirror of the macros, and can only be reached
       on met4. The grid already leaves its vias off the SRAM bars at
       reserved tracks.
