Integration notes
=================

Guyandotte-DMR is delivered as a hardened, flat block (``dmr_top``) of
2258.14 x 1512.32 um on sky130hd, routed on met1 to met4 with power straps on
met5. You place four of them in the camera processor, one per 1,024-column
stripe. These notes give what the chip needs from the block and what the
block needs from the chip, for release 1.4. Every figure names the run that
made it. Figures from the release runs are marked (release-1.4) or
(release-1.3); their records are runs/release-1.4.rst and
runs/release-1.3.rst.

Release 1.4
-----------

Release 1.4 adds STATUS bit 7, COMMIT_APPLIED, and changes the ID to
0x444D5203 (doc/interface.rst). Everything else is release 1.3's: the other
registers, the video behaviour and latency, the outline, the macros and
every pin with its layer, shape and position (``make check-pins``). The
change was made in metal alone on release 1.3's routed database, with 24 of
its spare cells (eco/README.rst, runs/eco-commit-applied.rst). Every cell,
its place, the fill and the layers up to li1 are release 1.3's, and so are
via4 and met5.

Comparing the two GDS files layer by layer (``make eco-masks``, which
writes ``checks/masks.txt`` into release 1.4's set) gives these layers that
differ, so these are the masks to make again:

=====  =========  ==========================================================
GDS    layer      change
=====  =========  ==========================================================
67/44  mcon       contacts to the pins of the spares that the change took
                  and of the pins whose nets it moved
68/20  met1       wires of the new and rewired nets
68/44  via        vias of those wires
69/20  met2       wires
69/44  via2       vias
70/20  met3       wires
70/44  via3       vias
71/20  met4       wires, off the reserved tracks
=====  =========  ==========================================================

Every other layer of the GDS (li1, licon, poly, diffusion, implants, wells,
via4, met5 and the SRAMs' own layers) is unchanged (release-1.4).

To take release 1.4 in place of release 1.3, replace the layout (GDS, DEF),
the netlist, the parasitics and the timing views with those of release 1.4's
hand-off set, which ``make handoff`` builds under
``build/eco/handoff-set``. The abstract (LEF) keeps its pins and its met3,
met4 and met5 obstructions, so the chip's placement and its routing over the
block stay. Twenty-two of its met1 and met2 obstruction rectangles moved with
the new wires, on layers that the abstract obstructs over nearly the whole
block (release-1.4). Time the chip again
with the new views: the new paths are inside the block, and the figures
below hardly move. Firmware that reads the ID must accept 0x444D5203, and
firmware that reads STATUS must not take bit 7 for an error bit. A chip
that is already taped out with release 1.3 can take release 1.4 by making
the eight metal masks above again.

=================================  ================  ================
figure                             release 1.4       release 1.3
=================================  ================  ================
setup slack, func, ss              +0.654 ns         +0.660 ns
hold slack, ff                     +0.083 ns         +0.081 ns
standard-cell power, workload      48.569 mW         48.531 mW
bypass frames                      5.145 mW, 10.6%   5.110 mW, 10.5%
hold frames                        1.255 mW, 2.6%    1.222 mW, 2.5%
power with the SRAMs (estimate)    79.76 mW          79.73 mW
scan registers, longest chain      7,788, 332        7,783, 330
=================================  ================  ================

Release 1.3
-----------

Release 1.3 replaces release 1.2 without a change to the function, the
register map, the ID (0x444D5202), the outline, the macros or any pin with
its layer, shape and position (doc/pins.csv, held by ``make check-pins``).
Release 1.2's RTL was implemented anew with 43 islands of spare cells for
metal-only changes (Metal-only changes below), so the layout, the netlist,
the timing views and the clock insertion delays are new. The clock trees
now buffer every wire over 600 um, which made the mean ``clk`` insertion
delay at ss 0.64 ns longer than release 1.2's (Clocks). The power grid, its
feed points, the constraints and the reserved tracks are as before.

============================  ==============  ==============
standard-cell power (mW)      release 1.3     release 1.2
============================  ==============  ==============
workload                      48.531          49.285
bypass frames                 5.110 (10.5%)   5.201 (10.6%)
hold frames                   1.222 (2.5%)    1.201 (2.4%)
============================  ==============  ==============

These figures come from ``make idle-power`` at the typical corner
(release-1.3 and release-1.2). With the SRAMs, the sign-off's power figure of
the workload is 79.73 mW against 80.44 mW; figures with the SRAMs are
estimates, because the macro has a typical view only.

Views
-----

``make handoff`` builds release 1.4's whole set under ``build/eco/handoff-set``
(``make handoff-set`` release 1.3's under ``build/flow/handoff-set``) from a
build that ``make signoff`` has judged, reads every view back, and writes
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
     - parasitics of the routed netlist, extracted by the sign-off run
   * - ``constraints/func.sdc``, ``scan.sdc``
     - func, scan
     - the block's constraints. The port budgets use the sign-off command's
       SDC helper; ``timing/<mode>/<corner>/effective.sdc`` has them resolved
       to a pin of this netlist.
   * - ``timing/<mode>/<corner>/``
     - func and scan at ss and ff
     - the sign-off run's setup, hold, slew, capacitance and fanout reports,
       and the flow timer's worst paths and clock skew at all three corners
   * - ``timing/clock_latency.csv``, ``timing/slack_summary.tsv``
     - each corner
     - clock insertion delays, and the worst slacks of each mode and corner
   * - ``ir/VPWR.*``, ``ir/VGND.*``
     - tt
     - the sign-off run's static drop of each rail, with the voltage and
       current of every instance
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
release 1.3 build it matched the sign-off's worst hold slack within 1 ps and
read up to 0.44 ns less functional setup slack than the sign-off run
(``timing/slack_summary.tsv``, release-1.3).

Clocks
------

``clk`` (75 MHz) and ``axi_clk`` (37.5 MHz) must come from one source, with
``axi_clk`` rising on every second rising edge of ``clk``. The block times
every crossing between them as a synchronous path of one ``clk`` period, so
do not declare them asynchronous or put them in separate clock groups. Both
pins are on met4 on the south edge (``clk`` at x = 738.30 um, ``axi_clk`` at
1515.70 um). Each drives a port buffer beside it and a trunk on met3 and met4
to the root clock gates.

Insertion delay from each clock pin to the register and macro clock pins,
without OCV derates (release-1.3, ``timing/clock_latency.csv``). Release
1.4's differ from these by at most 1 ps, and its trees have four more
``clk`` sinks and one more ``axi_clk`` sink (runs/release-1.4.rst):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` fewest, mean, most (ns)
     - ``axi_clk`` fewest, mean, most (ns)
     - mean of ``axi_clk`` less mean of ``clk`` (ns)
   * - ss 1.60 V 100 C
     - 3.870, 4.267, 4.734
     - 3.886, 4.237, 4.393
     - -0.030
   * - tt 1.80 V 25 C
     - 2.107, 2.343, 2.579
     - 2.189, 2.384, 2.462
     - +0.041
   * - ff 1.95 V -40 C
     - 1.391, 1.548, 1.695
     - 1.455, 1.582, 1.631
     - +0.034

The mean arrivals of the two trees inside the block lie within 41 ps of each
other at every corner. The mean ``clk`` insertion delay at ss is 0.64 ns
longer than release 1.2's 3.631 ns (run release-1.2), because the trees now
buffer their long wires, so a chip tree balanced to an earlier release must
take the new figures. Your tree
must therefore deliver both clocks to the block's pins with the same
insertion delay, within the 0.4 ns setup and 50 ps hold uncertainty that the
block's constraints assume for skew and jitter together, and with
``axi_clk`` derived so that its rising edge coincides with a ``clk`` rising
edge. A skew between the pins adds directly to every ``clk``-to-``axi_clk``
path in both directions.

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
     - the rest of the 13.333 ns period less 0.4 ns uncertainty
   * - video output
     - ``vout_*``
     - east, met3
     - 6.7 ns output delay (the sharpening stage sits across the die)
     - the rest of the period less 0.4 ns
   * - AXI4-Lite
     - ``s_axi_*``
     - south, met2
     - 10.7 ns input and output delay of the 26.666 ns period
     - the rest of the period less 0.4 ns
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - south, met2
     - asynchronous assertion
     - 4.4 ns from the pin to the synchronizers' clear pins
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
releases 1.1, 1.2 and 1.3 keep) lists each of the 200 signal pins with its edge, layer and position.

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
static drop inside the block is 0.19% on VPWR and 0.30% on VGND
(release-1.3), so of the 3% limit a rail at least 2.70% remains for your grid
up to the feed points. The analysis takes each SRAM at the power of its Liberty
view, about 4.1 mW at 75 MHz, which is more than the 3 mW a macro that the
requirements assume. The view is typical only, so these figures are
estimates.

Test
----

The 24 scan chains each stay in one clock domain and hold at most 332
flops (release-1.4, which links its five new registers into three chains;
the limit is 500). ``scan/chains.tsv`` lists each chain's
``scan_in`` and ``scan_out`` bit, length and clock. Shift both clocks at
25 MHz, with ``axi_clk`` rising with every second ``clk`` edge as in
function. Hold ``scan_mode`` high through load, capture and unload: it makes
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
refused. Release 1.4 is such a change (eco/commit_applied.tcl, run by
``make eco-layout``), signed off with its own configuration,
signoff/dmr_eco.toml, whose ``[frozen]`` table holds the base layers, via4,
met5, the pins and the outline, and whose goals allow no added, removed,
resized or moved cell.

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
continues. While a domain is in reset its ports accept no transfer.

Video
-----

Each slice receives 1,024 columns, its 960 picture columns and 32 columns
from each neighbour. The slices at the left and right edges of the picture
have no neighbour on their outer side. The source must fill that apron by
whole-sample mirroring about picture column 0 (or 3839), as the interface
specification's video format requires.

Open items
----------

These rows stay open in tb/pending. Every check of the sign-off command
passes.

.. list-table::
   :header-rows: 1

   * - row
     - figure (release-1.3)
     - cause
   * - ``rule-3-macro-metal``
     - 1,184 reserved-track crossings inside the SRAM outlines
     - the kit's SRAM abstract blocks met4 over the whole outline; its drawn
       met4 alone crosses 772 tracks, so no placement clears it
   * - ``rule-3-pin-stubs``
     - 274 routed access shapes at the SRAM met4 pins (365 in
       release 1.2, 397 in release 1.1)
     - those pins lie on or within met4's spacing rule of a reserved track
       at every x offset and mirror of the macros, and can only be reached
       on met4. The grid already leaves its vias off the SRAM bars at
       reserved tracks.
