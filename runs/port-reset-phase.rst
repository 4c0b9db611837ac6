Core reset just after the register port's reset
=================================================

A core reset asserted in the first ``clk`` cycle of the ``axi_clk`` cycle
in which the register port leaves its own reset left ``awready``,
``wready`` and ``arready`` high until the next ``axi_clk`` edge, and the
write and read presented for that edge were taken. The interface
specification (AXI4-Lite behaviour, Core reset) has the ready outputs fall
at once there, and the requirements forbid a transfer into logic in reset.
This record covers the mend of the RTL, its test, the layout runs that
followed and the sign-off of the new layout at both grades.

Cause and mend
--------------

``phase_toggle`` is reset synchronously by the register port's reset, so it
held 0 on the ``axi_clk`` edge on which that reset ends, and ``phase_seen``
followed it. ``first_half`` then read 0 through the first ``clk`` cycle
after that edge, and ``core_clear_n`` did not clear ``core_open`` at once.
The assertion on ``first_half`` did not report it, because its idle
register held the check off in exactly that cycle.

Commit 256b10d loads ``phase_seen`` with 1 while the port's reset is
asserted (``phase_seen <= phase_toggle | ~axi_reset_n``), so ``first_half``
is true in that cycle, and drops the idle register, so that the assertion
checks every cycle in which the port is out of reset. The copy is the one
``clk`` register that the port's reset reaches asynchronously; the
specification (Resets) gives the reason why that is harmless.

Tests
-----

======================================================  ================================  ================================
test                                                    ``dmr_regs.sv`` of 22ad1f1        256b10d
======================================================  ================================  ================================
``make port-reset-corner`` (candidate bench), 11.111    FAIL, case at ``clk`` edge 95     PASS
and 13.333 ns
``make axi-top-check``, first sweep (144 cases)         144 pass at both periods          144 pass at both periods
``make axi-top-check``, second sweep (288 cases)        180 pass at both periods          288 pass at both periods
``make axi-reset-check`` (72 cases)                     PASS                              PASS
``make xcheck``                                         PASS                              PASS
======================================================  ================================  ================================

The second sweep (commit 0de9f28) pulls ``axi_rst_n``, alone or with
``rst_n``, before every case and pulls ``rst_n`` in either ``clk`` cycle of
the first ``axi_clk`` cycle in which the port is open. On the RTL of
22ad1f1, and on ``make axi-top-check-phase-plant``, which plants the old
``phase_seen`` line in a copy of the mended RTL, the same 108 cases fail at
both periods, all with::

    ready outputs 111 just after clk edge 1, the first of the core reset

CI runs both sweeps, the plant and ``make port-reset-corner``. The
sign-off's mutation check drew the same 30 mutants on 256b10d as before,
and the same four survived (26 of 30 with the whole-block bench, 25 by the
locked bench alone).

Layout runs
-----------

The first clean build of 256b10d (build rel-256b10d below) gave a new
placement, and signoff/dmr_90.toml failed on four checks::

    FAIL  antenna  net1357 on met4 at u_linebuf.u_y0.u_macro/din0[10] (ratio 2030.40, at most 400.00)
    FAIL  clocks   slew/func/tt_025C_1v80: 205.76 ps (at most 150), u_linebuf.u_l1.read_q$_DFF_PP0_/CLK; 3 of 7791 pins over
    FAIL  goals    power_mw: 95.983 (at most 95.7)
    FAIL  record   cell_area_um2, power_mw, wire_length_um

The hold cells had risen from 1,106 to 2,594, and 1,661 of them fed scan
inputs. Of 7,767 shift links, 3,375 joined registers on different branches
of the clock tree, and 1,648 of those carried hold cells, against 11 of the
4,392 links inside a branch: the branches' insertion delays at ss spread
from 3.396 to 4.234 ns in that tree. Commit 986cfab stitches each chain
within one branch, which cut the hold cells to 783.

The slew miss came from the tree stage's leaf balance, which put a
``clkbuf_4`` ahead of a leaf whose three registers spread over 330 um. A
balance leaf wider than 150 um now gets a ``clkbuf_16``; the new layout has
no such leaf (its one balance leaf spans 74 um), so the rule changed
nothing there.

The antenna miss was on a net of 781 um from an ``inv_8`` to an SRAM data
pin that climbed to met4 nine times. The router's own antenna check passed
it, and OpenROAD's check, which the sign-off runs, did not credit the
driver's diffusion to the met4 pieces on the SRAM's side. The new layout
routes that pin otherwise and passes; no step of the flow guards against
it (README, known weaknesses).

===========================  ==============  ==============  ==============
figure (dmr-90)              1b0fd8d         rel-256b10d     986cfab
===========================  ==============  ==============  ==============
power (estimate)             93.055 mW       95.983 mW       95.627 mW
setup slack at ss            +0.299 ns       +0.232 ns       +0.412 ns
hold slack at ff             +0.077 ns       +0.083 ns       +0.097 ns
hold cells                   1,106           2,594           783
clock tree buffers (tool)    --              1,176           999
mean ``clk`` insertion, ss   3.371 ns        3.719 ns        3.539 ns
cell area                    449,497 um2     465,060 um2     454,310 um2
wire length                  2.086 m         2.145 m         2.175 m 
longest scan chain           330             330             432
===========================  ==============  ==============  ==============

The power of 986cfab passes the grade's 95.7 mW by 0.073 mW. The tree
builder made 954 ``clk`` buffers (651 at the leaves) for the same 7,589
sinks, where 1b0fd8d's whole tree had 744 cells, and its ``clk`` arrivals
spread from 3.174 to 3.874 ns at ss. The tree's size moves from one
placement to the next (runs/speed-90.rst, Power at 90 MHz), and this
margin rests on this one layout.

Sign-off of 986cfab
-------------------

A clean clone of 986cfab with an empty build folder ran the flow and the
project's checks of ``make signoff`` (``make gds views check-floorplan
check-pins check-scan xcheck``, the spare check and the equivalence proof
on the routed design, and ``make idle-power`` at both periods) in 20
minutes, and its final DEF equals the trial's above byte for byte. Both
sign-off configurations then ran on that build from the repository's root
with ``--record``, which renewed runs/signoff.csv::

    SIGNOFF PASS dmr-90: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dmr: 30 passed; not applicable: frozen, levels, faults, record

================================  =====================  ==================
figure                            dmr-90 (11.111 ns)     dmr (13.333 ns)
================================  =====================  ==================
setup slack, func, ss             +0.412 ns              +2.490 ns
hold slack, ff                    +0.097 ns              +0.097 ns
scan shift, ss setup and ff hold  +17.259 and +0.097 ns  as at 90 MHz
power (estimate, limit)           95.627 mW (95.7)       79.715 mW (92.40)
workload, standard cells          59.011 mW              49.177 mW
bypass, share of the workload     6.647 mW, 11.3%        5.539 mW, 11.3%
hold, share of the workload       1.425 mW, 2.4%         1.187 mW, 2.4%
static drop VPWR and VGND         0.24% and 0.36%        0.20% and 0.30%
clock slew at tt                  132.6 ps               as at 90 MHz
clock skew, port skew (sign-off)  0.685 ns, 0.350 ns     as at 90 MHz
================================  =====================  ==================

The project's checks on that build: floorplan PASS (utilization 43.3%,
central region 56.9% with padding, 24 chains, longest 432 of the plan's
450, none with two clocks), pins PASS (200 pins equal doc/pins.csv), scan
flush and capture PASS (7,791 registers), four-state check PASS, spare check
on the routed design PASS (43 islands, 559 spares, 1.55%, farthest register
218.8 um), rules 1 and 2 held and rule 3 open at the SRAMs as tb/pending
lists (217 stub shapes against 274, 1,184 macro crossings), equivalence of
the routed netlist PASS, ``make idle-power`` PASS at both periods.

The mutation check caught 26 of 30 at both grades (86.7%, with the
whole-block bench) and 20 of 20 in control logic, with the same four
survivors as on 22ad1f1's RTL.

The sign-off's clock skew figure is 0.685 ns at both grades, over the
0.561 ns of release 1.2 that release 2.0 set itself as a target (0.466 ns
on 1b0fd8d). No check of the sign-off or of the project judges that
figure, and the sign-off's port skew (0.350 ns against 0.5 ns) and hold
pass; tb/pending lists it as ``clock-skew``. The mean ``clk`` insertion at
ss is 3.539 ns, inside its 3.631 ns.

``make handoff`` on that build passed: 179 files, commit 986cfab and a
clean tree in the manifest, every view read back with 200 pins and 423
arcs, and the GDS equal to the DEF in every master's count. ``make
sram-derate`` matched the sign-off's baselines to 0.0 ps; the SRAM reads
keep 2.814 ns at ss with the 10% derate and fail from a late derate of
7.569, at ``u_linebuf.u_y3.u_macro/dout1[14]`` (estimates, on the SRAM's
typical-only view). At ff no early derate down to 0 fails hold.

The planted copies failed as they must on that build, and each target
passed: without island 24 the spare check failed mix, distance (75
registers beyond 250 um, farthest 431.4 um) and frozen, and with
``spare_01_sdfrtp_1_0/D`` open it failed ties; a flow shape on a reserved
track failed rule 3's flow class, a grid via on an SRAM supply bar its
stub class's grid part, and a pin moved one track the pin check; ``make
check-metal-only`` rewired a spare buffer in metal and refused an added
buffer.

Release runs and a clean ``make signoff``
------------------------------------------

``signoff run --release`` of both configurations on that build, from a
checkout of 9cc60d0 with the renewed runs/signoff.csv::

    SIGNOFF FAIL dmr-90 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL dmr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

At a release only the locked bench counts, and it catches 25 of 30
(83.3%, the bar is 85%). The survivors are the five of 22ad1f1's RTL:
``u_regs.first_half`` inverted, the window valid bit stuck at 1, the core
reset term of the analysis gate, a fraction bit of the rest log and bit 11
of the measured line period. ``record`` passed in both runs.

``make signoff`` on a clean clone of 9cc60d0 beside the lock folder, with
an empty build folder, built a final DEF equal byte for byte to that of
986cfab's build, and ended in 54 minutes 8 seconds (two release runs shared the cores)::

    SIGNOFF PASS dmr-90: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

Commit 598d3d3 gives the tree stage's ``branch_root`` and the stitcher's
``clock_source`` one shared walk (``clock_path``), puts back the stitcher's
guard on the chain length and gives the whole-block bench one task for its
reads of T_LH1. ``make gds check-floorplan`` on a clean clone of it in 4
minutes 17 seconds gave a synthesized netlist, tree DEF and final DEF equal
byte for byte to those of 986cfab's build, and the floorplan check passed.
``make axi-top-check`` and both of its plants passed, and a copy of the RTL
with T_LH1 left out of the port's reset failed the default read. The whole
sign-off was not run again on 598d3d3.
