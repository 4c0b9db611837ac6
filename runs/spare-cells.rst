Spare cells
===========

Release 1.3 adds islands of spare cells to release 1.2's RTL, so that a
later change can be made in metal alone. The mix and its reasons are in the
specification (Spare cells), and the pitch of the islands is derived in
doc/floorplan.rst (Spare islands). This record gives the runs that decided
the spare stage and what failed on the way.

Plan
----

The spare stage (flow/spares.tcl) runs after placement. It maps the free
sites of every row, with each placed cell widened by its padding, the hard
blockages and the macros with their halos taken. It then builds one island
on every point of a lattice whose Manhattan covering radius is 195 um,
keeping it only where its centre lies within 25 um of the point, and fills
in islands next to the registers that no lattice island reaches within
220 um. The first builds below used a radius of 210 um and 235 um (section
Pitch). Each
island is one ``conb_1`` and 13 spares. The spares are locked, the tie nets
and the other spares get ``dont_touch``, and a one-site blockage on each side
of every spare keeps the later legalisation steps away until fill.

Runs
----

The first spare stage built 42 islands (24 on the lattice, 18 filled in),
546 spares, 1.69% of 32,355 standard cells, with the farthest register
234.6 um from an island. Three steps downstream failed on it, each in a way
that a later stage or check would have missed:

- The clock tree stage stopped, because its branch grouping found no branch
  above ``spare_01_sdfrtp_1_0/CLK``. The grouping now skips clock pins that
  hang on a spare tie.
- The clock tree stage's placement check then failed padding on 36 spares
  (``DPL-0011``). The legaliser wants the padding of two padded cells not to
  meet, so a padded spare one site from a padded design cell or another
  spare fails, although the rule check counts one free site as enough. The
  stage now widens every placed cell by its padding before it looks for
  slots, and pads every spare, so that a spare keeps two sites from another
  padded cell. This gave 43 islands (23 on the lattice, 20 filled in) and
  559 spares.
- The CI checks of the placed design failed on 84 unclocked register pins,
  the spare flip-flops' clock pins. The check sets a clock pin aside only
  where its net is the spare tie of its own island, and the warning's count
  must equal the pins set aside. A copy of the placed database with one
  spare clock pin moved to a floating net failed the check with that pin
  listed (``unclocked register pins: 84 counted, 83 of them spare``).

The floorplan check's chain count and the scan test's chain tracer set the
spare flip-flops aside by the same test (scan data pin on the island's own
tie). The equivalence check of the placed netlist with the spares passed
(EQUIVALENT, 8.6 s), and so did the early sign-off of the placed DEF.

Rule 3 at the SRAM pins
-----------------------

The first route with spares counted 376 stub shapes on reserved tracks at
the 124 wired SRAM pins, against the 365 that tb/pending lists from release
1.2. Every other rule figure held. The shapes were sorted by net:

==================================  ==============  ==============
stub shapes                         release 1.2     with spares
==================================  ==============  ==============
on the track of the net's own pin   365             370
on another net's pin track          0               6
==================================  ==============  ==============

Four builds with another access gap, which sets how far met4 may run along
a reserved track from a macro edge, moved the figure without a trend:

=======================  ===================  ===========  =================
access gap               build                stub shapes  router violations
=======================  ===================  ===========  =================
4.0 um (as released)     release 1.2          365          0
4.0 um                   with spares          376          0
3.0 um                   with spares          375          0
2.0 um                   with spares          365          0
1.5 um                   with spares          376          0
2.0 um                   release 1.2          380          0
=======================  ===================  ===========  =================

A first ECO step routed the 39 nets with a shape on another pin's track or
more than three shapes a pin again, which gave 365 on that build. After the
tie and lattice changes below the route gave 387, and the same step, now
run in trials that are kept only if the figure falls, stopped at 383. Each
net routed again alone gained one shape in all.

The shapes of single accesses showed the cause. Most pins are reached by a
met4 wire down the reserved track to a via3 about 0.6 um beyond the macro
edge, which makes a pin patch, the wire, the via's enclosure and often a
sliver between them, three or four shapes on the track. The pins reached in
one shape step sideways off the track at the macro edge and drop their via
on the next track. A route with the access gap at 0.6 um, which leaves room
only for the step, gave 305 shapes but 75 router violations at the pins, and
0.8 and 1.0 um gave 386 and 387 with none:

=======================  ===========  =================
access gap, whole die    stub shapes  router violations
=======================  ===========  =================
0.6 um                   305          75
0.8 um                   386          0
1.0 um                   387          0
=======================  ===========  =================

The ECO stage therefore routes each net with more than one shape a pin
again in a trial, with its pins' tracks closed from 0.5 um (then 0.6 um) of
the macro edge to the end of the access gap, and keeps the trial only if the
net's shapes fall and the router leaves no violation anywhere. On the
release build 63 of 113 such nets were kept, and the figure fell from 366
to 274 (on the build before the clock wire change below, 21 of 103, from 387
to 357). The closures are taken away again, so the database holds no extra
obstruction. The step takes about five minutes of the ECO stage. The stub
zone procedures moved from the rule check to the rule script, so that the
ECO stage counts the shapes as the check does, and the rule check still
failed both planted copies afterwards (a met4 wire in the flow class, and a
grid via in the stub class).

Tie placement
-------------

The first sign-off with spares failed the slew limit at ss: 0.83 ns against
0.75 ns at ``antbuf16647/A`` and ``ANTENNA_1``, on the net from the tie cell
``_3285_`` to the D pins of the two reset synchronizers' first stages. That
tie stood at (615.5, 1487.8) um, 2.2 mm from both, because in global
placement it also fed SRAM mask pins in the north-east, which repair then
gave ties of their own. Release 1.2 had the same tie in the same place and
passed only because repair buffered that net. The placement stage now moves
every tie cell to the centre of its loads' pins before legalisation (104
ties), and the sign-off's slew check passes.

Clock wire
----------

The second sign-off with spares failed the slew limit at ss again, now at
``clkbuf_2_0_0__3081_/A`` and its antenna diode (0.7835 ns against
0.75 ns). The tree behind the line buffer gate ``u_gate_ylb`` had its root
buffer at the south edge, at (904.8, 13.6) um, and the next buffer of the
tree 1.3 mm away at (549.2, 992.8) um, with one wire between them. Release
1.2's tree had the same shape with 1.0 mm of wire and met the limit. The
clock tree stage now buffers every clock wire longer than 600 um
(``clock_wire_limit``) before it balances the branches. The build with that
change needed no hold repair in the ECO stage, and its stub figure fell
from 366 to 274 there.

Slew after timing repair
------------------------

The next sign-off failed the slew limit at ``remap13762/Y`` (an
``xnor2_1`` that timing repair had built at global routing) and its three
loads: 0.889 ns against 0.75 ns at ss. The flow's timer saw the same four
pins once the extraction was read back (0.897 ns). The ECO stage now counts
the slew and load misses of the extracted design and runs repair_design
when there are any. On the release build it changed 5 cells, routed 9 nets
again and left no miss, and the sign-off passed.

Pitch
-----

The review of the spare plan found that the stage searched 25 um on each
axis, so that lattice islands stood up to 32.2 um from their points, and
that registers moved up to 24.3 um after the spare stage, against 15 um
allowed (doc/design_review.rst, R40). The stage now keeps a lattice island
only if its centre lies within 25 um of its point in Manhattan distance,
the drift allowance is 30 um and the radius 195 um. On the release build
the lattice islands stand at most 19.9 um from their points, and the
registers moved at most 27.4 um between the spare stage and the final
database (14 of 7,783 by more than 15 um).

=================================  =============  =============
figure                             first build    release build
=================================  =============  =============
lattice radius                     210 um         195 um
lattice points                     58             63
islands on the lattice, filled in  23, 20         23, 20
spare cells                        559            559
farthest register at spare stage   230.8 um       217.1 um
=================================  =============  =============

Scan with a used spare
----------------------

The review also found that the scan tracer called a flip-flop a spare from
its scan data pin alone. It now needs every input on the island's tie, as
the floorplan check does. A copy of the routed netlist with the clock pin
of ``spare_06_sdfrtp_1_0`` moved onto ``clknet_leaf_0_u_regs__0002_`` failed
``make check-scan`` (``scan: FAIL 7783 registers on the chains, 7784 in the
netlist``).

Metal-only mode
---------------

The ECO stage's metal-only mode (R37) was run by ``make check-metal-only``
on copies of the final database. Moving the input of
``spare_14_buf_4_0`` onto a design net 0.7 um from its island routed 2 nets
again, with no cell changed, and passed. An edit that buffers a register's
data net failed (``eco: FAIL the metal-only change adds, moves or resizes 1
cells and removes 0``).

Tie layers
----------

The spare tie nets are held to met1 and met2 through the router's own net
layer command (tools/ holds the hook). In the routed design the 86 tie nets
use met1 and met2 wires, with their vias from the cell pins, and nothing
above. A copy of the routed DEF with one met3 segment added to a tie net
failed the spare check's layer item.
