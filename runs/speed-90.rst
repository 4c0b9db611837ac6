Speed grade of 90 MHz
=====================

Release 2.0 closes the block at 90 MHz with release 1.4's function, outline,
macros and pins, so that one layout serves as the 90 MHz and the 75 MHz
grade. The camera head's 3840x2160 mode at 72 frames/s needs 166.1
Msample/s a slice; the block takes two samples a clk cycle, so 90 MHz gives
180 and 75 MHz gave 147.7 in the bench.

Plan
----

The clk period is 11.111 ns at ss_100C_1v60, with 5% OCV on cells and nets,
10% on the SRAM's typical-only view, 0.4 ns of setup uncertainty and 50 ps
of hold uncertainty; hold is judged at ff_n40C_1v95. axi_clk is 22.222 ns
from the same source and rises with every second clk edge. The scan shift
stays at 40 ns. ``constraints/func.sdc`` takes the clk period from
``CLK_PERIOD_NS``, which the flow sets to 11.111 and each grade's sign-off
configuration sets to its own period; everything else in the constraints
is the same for both grades.

Every path class gets this budget at 90 MHz, against 75 MHz:

=============================  ===============================  ======================  ======================
path class                     start and end                    time at 75 MHz          time at 90 MHz
=============================  ===============================  ======================  ======================
clk to clk                     clk registers and SRAMs          12.933 ns               10.711 ns
video input                    ``vin_*`` pins to clk registers  6.933 ns (6.0 outside)  4.711 ns (6.0 outside)
video output                   clk registers to ``vout_*``      6.233 ns (6.7 outside)  4.011 ns (6.7 outside)
AXI4-Lite input                ``s_axi_*`` to axi_clk           15.566 ns               11.122 ns
                               registers
AXI4-Lite output               axi_clk registers to the         15.566 ns               11.122 ns
                               ``s_axi_*`` pins
clk to axi_clk                 clk register on an edge between  12.933 ns               10.711 ns
                               two axi_clk edges, to an
                               axi_clk register
axi_clk to clk                 axi_clk register to the next     12.933 ns               10.711 ns
                               clk edge
core reset release             clk edge to the clear pin of     recovery in 12.933 ns   recovery in 10.711 ns
                               ``u_regs.core_open``
root gate enables              ``u_ctrl`` registers at the      12.933 ns less the      10.711 ns less the
                               leaves to the root clock gates   insertion delay         insertion delay
scan ports (functional mode)   ``scan_in`` to the first scan    6.933 and 6.233 ns      4.711 and 4.011 ns
                               register, last to ``scan_out``
reset pins                     ``rst_n``, ``axi_rst_n`` to      4.4 ns                  3.7 ns
                               their synchronizers
=============================  ===============================  ======================  ======================

The times are the period less the outside budget and the setup
uncertainty. The port budgets count from the mean clock arrival at the
registers, so the insertion delay cancels and a register's own offset from
the mean does not: the sign-off allows up to 0.5 ns, which leaves the worst
video input 4.211 ns and the worst output 3.511 ns. The root gate enables
are launched at the leaves and captured beside the clock pins, so their
time shrinks by the whole insertion delay. The
outside budgets stay in nanoseconds, because the abutting denoise stage and
the wires across the die do not get faster with the clock.

AXI edge alignment
~~~~~~~~~~~~~~~~~~

Release 1.4 launched the three ready outputs from ``u_ctrl.core_ready``, a
clk register that changes on any clk edge, so they had half an axi_clk
period less the 10.7 ns budget and the setup uncertainty: 2.233 ns at
75 MHz and 0.011 ns at 90 MHz, less than the register's clock to Q. In
release 2.0 the ready outputs come from ``u_regs.core_open``, an axi_clk
register that copies ``core_ready`` on every axi_clk edge. Every clocked
path to an ``s_axi_*`` pin now starts at an axi_clk register, and every
``s_axi_*`` input ends at one, with no timing exception.

The bench requires the ready outputs low from the first clk edge of a core
reset. A core reset that begins in the first clk cycle of an axi_clk cycle
therefore clears ``core_open`` at once, a whole clk period before the
handshake edge; one that begins in the second clk cycle closes the port on
the handshake edge, through ``core_open``'s input, so that a master that
has seen the ready outputs high and the port agree on that handshake.
``first_half`` marks the first clk cycle from an axi_clk toggle and its clk
copy, and an assertion holds it to axi_clk. The clear's release comes on a
clk edge and is timed as recovery and removal against axi_clk. After a core
reset is released, the ready outputs rise one axi_clk edge later than in
release 1.4.

Video ports
~~~~~~~~~~~

Each video input meets a port buffer and then its first register, and each
video output leaves a register through a port buffer, so the 4.7 and 4.0 ns
hold a register's clock to Q, two buffers and the wire from the pin to the
register. The pins stay where release 1.4 has them (doc/pins.csv).

SRAM read and write
~~~~~~~~~~~~~~~~~~~

The SRAM view launches its read data on the falling clock edge, so a read
is a half-period path and loses 1.111 ns of the 2.222 ns change of period:
the 2.74 ns of slack of release 1.0's derate run leave about 1.63 ns at
90 MHz (an estimate, on the typical-only view with its 10% derate). A
half-period path also loses any duty-cycle error of ``clk``, so the
integration notes state the duty cycle that the block assumes.
``make sram-derate`` reports the derate at which each corner's worst SRAM
path fails. The address, data and mask into the SRAM start at registers
beside the write strips.

Clock tree
~~~~~~~~~~

Release 1.3 buffered every clock wire over 600 um after the tree was
built, which raised the sign-off skew from 0.561 to 0.772 ns and the mean
clk insertion at ss from 3.631 to 4.267 ns. Release 2.0 limits the wire
length inside the tree build (the tree builder's distance between
buffers), keeps the root gates on the met3 and met4 trunks that the
floorplan builds (rule 1), and aims at release 1.2's skew and mean
insertion, with every register on a port path within 0.5 ns of the mean
arrival at every corner (the sign-off's bar with macros). The means of clk
and axi_clk stay within 0.1 ns of each other at every corner, as the
crossings and the hold on coincident edges assume. The integration notes
give both trees' insertion delays, which move from release 1.4's.

Hold
~~~~

Hold is period-independent inside each clock; the paths between clk and
axi_clk are checked on coincident edges. Hold repair runs at both corners
with a margin of 0.1 ns in the flow.

Power and drop
~~~~~~~~~~~~~~

Dynamic power grows with the rate, so the sign-off power of the workload
at 90 MHz is held to 95.7 mW (1.2 times release 1.4's 79.76 mW), the idle
targets in mW are scaled by 1.2 (workload at most 71.5 mW, bypass at most
9.0 mW and 12.0% of the workload, hold at most 4.1%), and the drop at 90 MHz
must stay within 3% on each rail, with each SRAM at its view's power and
never below 3.6 mW. The integration notes promise the chip all but the
block's own share of that drop, which they restate at 90 MHz.

Spares
~~~~~~

The spare islands are those of release 1.3, with their check and its planted
failures. A metal-only change at 90 MHz has less slack to spend than release
1.4's had, whose crossings between islands passed the slew limit with little
margin.

Latency
~~~~~~~

The latency stays fixed and at most three line times plus 48 clocks; it is
22 clocks in release 1.4. A pipeline stage changes what both grades show at
the video ports, so the grade first closes by placement, sizing and changes
within the stages, and adds a stage only where those fail. The line buffer
paths cannot take one, because the read-ahead equals the registers between
a read and its write.

Trial placement at 90 MHz
-------------------------

The first trial (build ``f90``) ran release 1.4's RTL through synthesis and
placement with ``CLK_PERIOD_NS`` at 11.111, with scan flops, clock gates,
OCV and uncertainty in and ideal clocks. ``flow/trial_paths.tcl`` listed the
1,200 worst endpoints: worst slack -1.378 ns, 171 endpoints negative and 403
within 5% of the period (0.55 ns). By class (worst slack, endpoints):

======================================================  =========  =========
start and end                                           slack ns   endpoints
======================================================  =========  =========
``u_ctrl.core_ready`` to the three ready outputs        -1.378     3
classifier window columns to window sums                -0.956     23 to 27
window sums to ``u_classifier.energy2``                 -0.785     13
``u_classifier.cls_score`` to ``u_shrink.amount2``      -0.530     20
window sums to ``u_classifier.rest``                    -0.509     28
``u_level2.d2_q`` to window columns                     -0.410     10
``u_linebuf.l_live_tag`` to ``u_level2.v2h``            -0.361     7
``u_level2.v2l`` to ``u_level2.ll2_q``                  -0.340     7
``energy2`` to ``scale_margin``                         -0.299     24
``u_ctrl.threshold`` to ``u_shrink.amount1``            -0.281     7
``u_ctrl.bypass`` to ``u_level1.vl``                    -0.271     5
``u_shrink.sh_ll2`` to ``u_recon.sum_pixel``            -0.216     10
======================================================  =========  =========

RTL fixes
---------

The ready outputs were the one class that no layout can mend, since their
budget is less than a register's clock to Q. The register port now opens
from ``core_open`` (AXI edge alignment above); the synthesis estimate then
met 11.111 ns with 0.01 ns to spare, and the worst placed path became the
classifier window at -0.956 ns.

A second trial changed the classifier and shrink units: the window sums in
two stages, the rest and the levels in a stage of their own, and a first
shrink stage that registers the scores and thresholds, with the
classifier's latency from 5 to 7 clocks and the shrink's from 2 to 3. It
placed at -0.081 ns, but it raised the latency from 22 to 25 clocks, added
1,564 registers (9,353 in all, about 55% utilization) and made each bench
run about eight times as long, because the new window code evaluates its
constant functions on every pass. Placement also moved by about 0.8 ns
between syntheses of the same RTL. The grade closes without it (below), so
it was not taken, and the latency stays 22 clocks (design review R53).

Layout runs
-----------

Each run started from the last one's database at the stage that changed.
Sign-off figures are from ``signoff run signoff/dmr_90.toml --only
slack,clocks,electrical`` on the run's ECO stage.

===========  ==========================================  ==============================================
run          change                                      result
===========  ==========================================  ==============================================
f90          the register port fix, release 1.4's flow   setup +0.378 ns, hold +0.098 ns; clocks FAIL
             at 11.111 ns                                (port skew 0.784 ns at ss, ``line_count``
                                                         4.777 ns against a mean of 3.993 ns); skew
                                                         1.634 ns; 2 slew misses (0.931, 0.905 ns);
                                                         rule 3 stub 356 (limit 274)
x1           no repair in timing-driven placement        35,035 cells against 36,066, flow slack
                                                         +0.16 ns against +0.31 ns; not taken
x2           the ECO stage extracts with the kit's max   the ECO saw the 2 misses, but its repair left
             and min rules, as the sign-off does         a buffer input at 1.408 ns; setup +0.130 ns
x3           x2, and repair of slew and load with a 20%  setup +0.702 ns, hold +0.080 ns, electrical
             margin at global route                      passes
trees        the clock tree plan (below)                 skew 0.422 ns, mean 3.542 ns, clocks pass,
                                                         setup +0.378 ns, hold +0.092 ns
stubs        the SRAM pin trials on shifted met3 rows    stub 356 to 212, 0 router violations
             (below)
flow         x3, trees and stubs together, from the      setup +0.393 ns, clocks and electrical pass,
             floorplan                                   skew 0.532 ns; removal in the scan shift
                                                         -0.333 ns (``axi_rst_n`` to
                                                         ``u_regs.write_response``); stub 217
x4           the ECO stage also repairs hold and         setup +0.393 ns, hold +0.027 ns; slack,
             removal in the scan shift                   clocks and electrical pass
flow         check-floorplan of the clean build          central region 60.0% with padding, on the
                                                         floorplan's 60% limit: FAIL
x5           placement target density 0.58 in place of   central region 58.6%; setup +0.619 ns, hold
             0.60                                        +0.074 ns, stub 215; the build of commit
                                                         7a00349
x6           x5 with power recovery at global route      no cell changed; not taken
             (``-recover_power 100``, 0.3 ns margin)
===========  ==========================================  ==============================================

Sign-off of the 90 MHz build
----------------------------

Build x5 is the flow of commit 7a00349. Both configurations judged it with
``--record``, which wrote runs/signoff.csv (commit 13103ee). Each failed only
where tb/pending now lists it:

::

    SIGNOFF FAIL dmr-90 (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL dmr (not signed off): 29 passed; failed: mutants; not applicable: frozen, levels, faults, record

``record`` was not applicable in those runs, since they wrote the rows.

===============================  ===================  ===================
figure                           90 MHz (dmr-90)      75 MHz (dmr)
===============================  ===================  ===================
setup slack, func, ss            +0.619 ns            +2.356 ns
hold slack, func and scan, ff    +0.074 ns            +0.074 ns
setup slack, scan, ss            +16.766 ns           +16.766 ns
clock skew, port skew            0.524, 0.248 ns      0.524, 0.248 ns
mean clk arrival at ss           3.475 ns             3.475 ns
clock slew at tt                 130 ps               130 ps
bench sustained rate             177.2 Msample/s      147.7 Msample/s
bench latency                    22 clocks            22 clocks
power (workload, with SRAMs)     96.704 mW (FAIL,     80.613 mW (at most
                                 at most 95.7)        92.40)
SRAM power, each                 4.76 mW              3.97 mW
static drop, worst rail          0.37% (VGND),        0.31%
                                 0.29% (VPWR)
mutants caught (all, control)    83.3% (FAIL),        83.3% (FAIL), 100%
                                 100%
===============================  ===================  ===================

The power and drop figures rest on the SRAM's typical-only view and are
estimates. Every SRAM draws more than the 3.6 mW floor at 90 MHz in the
sign-off's own power figure. The workload's power is 1.0% over its target:
the standard cells draw 58.6 mW, against about 57.6 mW for 1.2 times
release 1.4's, and the tree, repair and buffering at 90 MHz make up the
rest. The one trial of power recovery (x6) changed no cell.

The mutation check draws ``u_regs.first_half`` inverted, which moves the
core reset's immediate clear of ``core_open`` to the other ``clk`` cycle of
each ``axi_clk`` cycle. The ready outputs are then still low by the bench's
check, half a ``clk`` period before each ``axi_clk`` rise, so the locked
bench passes it. ``make axi-reset-check`` with that line planted fails 36
of its 72 cases, because its master sees the pins 10.7 ns late. A bench of
``dmr_top`` that catches it, which the mutation check would count, is not
written yet; the bench itself is locked.

Clock tree
----------

The late leaves of the first trial had three causes. ``repair_clock_nets
-max_wire_length 600`` put 20 plain buffers on wires that the tree builder
had already balanced, and that delay was never evened out. The ungated
branch to ``u_ctrl`` detoured through two of those buffers on its way to
``u_ctrl.u_gate_count``, so ``line_count`` came 0.8 ns after the mean. And
``flow/cts.tcl`` raised every early branch to the latest branch's mean,
which raised the overall mean.

The tree is now built with the tree builder's distance between buffers
(1,400 um), with no buffering after the build. A tree buffer that drives
over 800 um of wire is sized up to ``clkbuf_16`` instead. A distance below
the longest wire of the built tree (1.24 mm from a root gate) adds a stage
to the first wire of every gated branch, at 0.12 to 1.2 ns on the mean. The
balancer leaves alone a branch whose last register is already within
0.1 ns of the tree's last register. Figures at ss from placement parasitics
(trials) and from the sign-off (last three rows):

=====================  ===========================================  =========  ==========
build                  change                                       mean ns    spread ns
=====================  ===========================================  =========  ==========
f90                    release 1.4's tree stage                     3.966      1.681
e1                     no repair, distance 300 um                   4.750      0.606
e_d500 to e_d900       distance 500, 700, 900 um                    4.34 to    0.62 to
                                                                    3.68       0.70
e_d1000 to e_d1300     distance 1,000 to 1,300 um                   3.68       0.45 to
                                                                               0.62
e_none                 no repair, no limit below the longest wire   3.557      0.366
e_tol                  balance tolerance 0.05, 0.15, 0.20 ns        3.48 to    0.27 to
                                                                    3.65       0.34
final                  distance 1,400 um, strong drivers, balance   3.509      0.337
                       by the last register
sign-off f90                                                        3.993      1.634
sign-off e_none                                                     3.597      0.509
sign-off final                                                      3.542      0.422
=====================  ===========================================  =========  ==========

SRAM pin accesses
-----------------

The route stage of the 90 MHz trial ran out of room on the upper layers and
routed off the tracks there (33.8% of the wire, against 8.7% in release
1.3). The ECO stage's trials then laid the via and jog at each SRAM pin on
met3 rows 0.615 um apart, none of which falls in the narrow band inside a
macro edge where a via clears both the trial's closure and the macro's own
met3 and met4; 148 of 150 trials ended with a spacing violation, and 20 of
103 nets kept a trial (356 stub shapes left). Each trial now lays the met3
rows through a point 0.16 um inside the macro edge of its pin and puts the
kit's tracks back before it ends, judges the trial with the router's own
check once the closure is gone, and the stage fails if the met3 tracks do
not end on the kit's pattern or any router violation is left. 101 of 103
nets kept a trial in the release build, and the stub class fell to 217
shapes.

Repair cells by cause
---------------------

``python3 flow/repair_causes.py build/flow`` counts each repair cell of the
final layout at the stage that made it. Timing-driven placement buffers for
slew, load, fanout and timing in one step, and its buffers carry one name;
run x1, which turned that step off, shows the split: its repair of slew
and load then added 2,403 buffers and setup repair 2,616.

==========  ======================================  ========
stage       cause                                   cells
==========  ======================================  ========
place       setup and timing-driven buffering       5,312
place       slew and load                           309
place       capacitance                             15
cts         hold                                    428
cts         setup, remapped gates                   787
cts         setup and timing-driven buffering       848
route       hold                                    989
route       setup, remapped gates                   769
route       setup and timing-driven buffering       571
route       slew and load                           108
all         repair cells in the final layout        10,136
==========  ======================================  ========

No repair added a cell for fanout or wire length on its own. Against release
1.4 (9,191 timing repair and 1,762 hold repair cells at 75 MHz), the grade
needs its setup repair, since the first trial placed at -0.956 ns without
it. Hold repair keeps its margins (0.1 ns at the tree and route stages,
0.05 ns in the ECO stage), because the sign-off's hold slack is 0.074 ns
with them; no cut of the hold cells was tried. The x1 run cut 1,031 cells by leaving placement's repair
to the later stages, at 0.15 ns of slack.

Power at 90 MHz
---------------

The sign-off of build 13103ee puts the 90 MHz workload at 96.704 mW, 1.0 mW
over the 95.7 mW target. By class of cell, from the power check's
instance table (typical corner, the workload's activity):

===========================================  =========  ========
class                                        cells      mW
===========================================  =========  ========
SRAMs (estimate, typical-only view)          8          38.087
flip-flops with an enable pin (scan twin)    4,675      25.039
clock tree                                   839        14.248
buffers and inverters of timing repair       6,731      8.855
other logic, with taps, fill and diodes      113,261    6.471
plain and reset flip-flops, clock gates      3,287      3.046
slew and load repair, hold cells             1,877      0.957
===========================================  =========  ========

Synthesis maps a register that holds on a clear enable to a flip-flop with
an enable pin, and the workload keeps those enables high in 92.8% of the
clocks. Such a flip-flop takes 0.0500 pJ of internal energy on each clock
cycle against 0.0402 pJ for the plain scan flip-flop, so the enable
multiplexers alone cost about 4 mW. The SRAMs draw the same energy on every
edge of either clock whatever their selects, and their gated clocks run in
94.9% of the clocks against reads in 92.8%. A gate on each access would save
at most about 0.8 mW and needs an RTL change, which was not tried.

Each trial below changed one thing from build 13103ee and was judged by
``signoff run --only power`` (some with slack and clocks) on its routed
database:

==============================================  ===========  =========================================
trial                                           power (mW)   result
==============================================  ===========  =========================================
none (build 13103ee)                            96.704       539 leaf buffers
placement gives spare slack to area and power   98.100       827 leaf buffers, clock tree +1.350 mW
power of a random test priced at placement,     96.523       repair buffers -0.705 mW, 955 leaf
tree and routing, at 1% of area for 1%                       buffers
the same at 3%, with period priced at 6%        97.277
leaf buffers drive at most 24 registers         96.576       clock tree -0.310 mW, logic +0.263 mW
power recovery at global route (margin 0.05)    --           taken back by the tool: no cell changed
setup repair on failing paths alone             --           stopped: the tree stage kept -2.29 ns on
                                                             the reset net to the clock gates
placement prices period at 0.6% of area         --           stopped: 390 stub shapes at routing
tree without clkbuf_16                          --           stopped: mean clk arrival 4.8 ns at the
                                                             tree stage
enable flip-flops behind 31 clock gates, one    93.588       latency 3.774 ns, skew 0.676 ns, port
for each enable and clock, after synthesis                   skew 0.426 ns
the same with gates copied by the tree builder  --           stopped: mean arrival 3.76 to 3.83 ns
the same, gates split by place into groups of   --           stopped: with 354 gates the tree put
at most 16 after global placement                            buffers below them and arrived at 3.9 ns;
                                                             held unbuffered, a gate's slew reached
                                                             0.71 ns; 990 groups of at most 12 within
                                                             60 um arrived at 3.59 to 3.70 ns
after the tree, a gate beside each leaf buffer  95.949       latency 3.484 ns, skew 0.459 ns; clock
for its flip-flops of one enable, where there                slew 216 ps at tt (160 pins over 150);
are at least 8 (148 gates, 1,413 flip-flops)                 setup -0.228 ns from scan_in[19]
the same with the enable's buffered copies      92.437       setup +0.588 ns, latency 3.629 ns, skew
counted as one (264 gates, 3,697 flip-flops,                 0.664 ns, clock slew 268 ps at tt (1,983
94 leaf buffers removed)                                     pins over 150)
the same, groups split to at most 12 within     --           stopped: 1,470 flip-flops behind 209
50 um, at least 6 kept                                       gates, too few to pay for the gates
==============================================  ===========  =========================================

The first five trials move the figure by no more than the clock tree's own
spread from one placement to the next (539 to 955 leaf buffers for the same
netlist), so none was taken. Clock gates for the enable flip-flops cut the
figure by 3.1 mW, since those flip-flops lost 5.0 mW while the tree gained
2.3 mW, but every gate adds its delay to the clock path of its registers and
the tree is balanced to them. Mean insertion at ss went from 3.475 to
3.774 ns and skew from 0.524 to 0.676 ns, against the grade's targets of
3.631 and 0.561 ns. Gates at the leaves of the built tree keep the
latency, and the best of them cut the figure to 92.437 mW, but the gate cell
(sdlclkp_4) drives its group with a slower edge than the leaf buffer that it
takes over (164 ps at 52 fF against 123 ps for clkbuf_16 at tt), so the
clock slew at the registers broke the sign-off's 150 ps limit, and the
gated leaves, one gate delay later, took the skew to 0.664 ns. Smaller
groups hold too few flip-flops to pay for their gates. A buffer after each
gate would add its delay to the latency, which stood at 3.629 ns already.
None of these gates were taken.

Gates in the RTL
~~~~~~~~~~~~~~~~

The enables of the flip-flops with an enable pin are high in 92.8% of the
clocks against 94.8% for the root gates in front of them, so nearly all that
a gate saves is the enable multiplexer. The largest group is the classifier's
windows: 1,728 column registers that load with ``sb_valid`` and 456 partial
sums that load with ``window_valid``, all behind ``u_gate_cls``. Commit
e4ce65c gives them two root gates beside the clock pin, ``u_gate_col`` and
``u_gate_sum``, whose enables are ``u_gate_cls``'s and the load enables
together, so the registers become plain scan flip-flops and no gate adds a
stage to any clock path. Commit dc35efd gates each SRAM port's clock with its
select, since the macro's Liberty view charges every edge of either clock
alike. Both leave the function as it was: the RTL bench passed its 15 items
on each.

Each trial was routed through the ECO stage and judged by ``signoff run
signoff/dmr_90.toml --only power,slack,clocks``:

===========================================  ========  =====  =====  ==========  =========
trial                                        power     setup  skew   port skew   clock
                                             (mW)      (ns)   (ns)   at ss (ns)  tree cells
===========================================  ========  =====  =====  ==========  =========
window gates (RTL of e4ce65c)                95.582    0.355  1.015  0.657 fail  979
the same, leaf balance at 0.2 ns, clkbuf_8   96.264    0.060  0.653  0.281       1,023
window and SRAM gates, leaf balance at       93.055    0.299  0.466  0.228       742
0.3 ns, clkbuf_4 (dc35efd, d650846)
the same without the leaf balance            92.983    0.213  0.727  0.411       728
===========================================  ========  =====  =====  ==========  =========

The sign-off's clocks check of the first trial failed with::

    FAIL  clocks       15 of 16 items passed, 144 s
            fail port_skew/func/ss_100C_1v60/clk: 0.65639 ns (at most 0.5), u_ctrl.line_clocks[0]$_DFFE_PP1P_/CLK at 2.795, mean 3.452; 17 of 93 port registers over
    figures: power_mw=95.582 period_ns=11.111 setup_slack_ns=0.35495 hold_slack_ns=0.092087

and the taken trial passed with::

    PASS  slack        48 of 48 items passed, 74 s
    PASS  power        4 of 4 items passed, 125 s
    PASS  clocks       16 of 16 items passed, 127 s
    figures: power_mw=93.055 period_ns=11.111 setup_slack_ns=0.29929 hold_slack_ns=0.076539

With the window gates alone, the enable flip-flops fell by 10.9 mW and the
plain ones rose by 8.8 mW, but the tree gained 1.6 mW (979 cells against 839)
and left the control's registers near the root 0.66 ns ahead of the mean:
port skew at ss failed the sign-off's 0.5 ns, and skew reached 1.015 ns. The
tree builder evens branches out only at their roots, and this one held
registers far from the pin as well. Commit d650846 therefore balances leaves
too: a leaf net whose registers arrive more than the tolerance ahead of their
clock's mean gets a buffer at its driver, then delay cells ahead of it. At
0.2 ns with clkbuf_8 it placed 44 cells, which drew 0.47 mW and cost 0.3 ns of
setup slack on the window sums; at 0.3 ns with clkbuf_4 it placed 14. The SRAM
gates cut the macros' figure from 38.087 to 37.263 mW (an estimate, on the
typical-only view), close to the 0.8 mW foreseen above.

The third trial was taken: 93.055 mW, 2.6 mW under the target, with mean clk
insertion 3.371 ns, skew 0.466 ns, port skew 0.228 ns and clock slew 132 ps at
tt, inside every clock target of the grade. The tree's cell count still
varies between placements of one netlist (728 to 979 here), which is the
largest part of the spread between these trials. Without the leaf balance
the same netlist passed port skew (0.411 ns) but missed the skew target
(0.727 ns). The plain flip-flops are smaller, so the cells fill 43.3% of the
frozen outline (runs/release-2.0.rst).

Function of the gates
~~~~~~~~~~~~~~~~~~~~~

The gate changes (e4ce65c, dc35efd) must change no output in any cycle.
Beyond the locked bench, gatesim and the proof of the routed netlist against
the RTL, three checks were run on the RTL of 4a4ae9c after the release
build:

- ``make gating-sim``, the differential bench of tests/change against
  commit a84e7d5 (release 2.0's RTL before the gates), every output compared
  in every ``clk`` cycle: PASS on 6 seeds in 63 s and on 24 seeds in 4 min
  28 s (14.5 million cycles, 4.91 million output pairs, 898 resets, 122 of
  them in bypass frames, no difference). ``make gating-sim-mutant`` fails on
  all six seeds of the planted read pointer, as it must.
- ``make gate-check`` now holds ``u_gate_col`` and ``u_gate_sum`` shut in
  the idle run, the core reset included: both passed 0 edges. ``make
  gate-check-plant`` (``u_gate_col`` without its valid) fails it, naming
  the gate.
- The equivalence tool's whole-block proof against a84e7d5
  (tools/change_equiv.sh, 8 threads): NOT-EQUIVALENT in 15 s at the 16 SRAM
  clock pins, which it compares as signals, so a gated macro clock can't be
  proved this way. The RTL of e4ce65c (window gates only) against a84e7d5
  ended INCONCLUSIVE after 1,516 s, undecided at the window sums
  (``low_sum`` and the like), and again after 1,487 s with clock gates taken
  as enables (tools/logs/gate-change-proof.txt).

So the gate changes rest on simulation, not on a proof of the RTL against
its earlier form.

``make survivor-tests`` passed in 71 s, with window_valid_stuck1 now shown
by the gate check as well as the unit check, and the line period survivor
by ``gating-sim-mutant`` (1 of 6 seeds). Its new guard was seen to fail:
with ``SURVIVOR_CHECKS=no_such_mutant:gate-check`` it stopped with
"stopped gate-check without the check's own count of failures", and with
``SURVIVOR_CHECKS=rest_fraction_bit1:gate-check`` with "passed gate-check,
so it is not shown"; both exit 2.

Clean-checkout build
--------------------

A clean clone of commit 13103ee beside the lock folder, with an empty build
folder, ran ``make signoff`` in 41 minutes 26 seconds, then the other
targets below. Both configurations end OPEN on the two items that tb/pending
lists, and ``record`` passed against the figures that build x5 wrote::

    SIGNOFF OPEN dmr-90 (not signed off): 29 passed; open: mutants, goals; not applicable: frozen, levels, faults
    SIGNOFF OPEN dmr (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

``signoff run --release`` was not run, since nothing may be open there.
The project's checks of ``make signoff`` passed: floorplan (utilization
45.7%, central region 58.6%), pins (200 equal doc/pins.csv), scan flush
(7,791 registers, 24 chains, longest 330, the pattern back unchanged),
four-state check (6,791 ``clk`` edges, no unknown control output), spare
check on the routed design (41 islands, 533 spares, 1.44%, farthest
register 215.9 um), the proof of the routed netlist against the RTL, and
idle power at both periods:

======================================  ====================  ====================
figure (``make idle-power``)            90 MHz                75 MHz
======================================  ====================  ====================
workload, standard cells                59.206 mW (at most    49.341 mW (at most
                                        71.493)               59.578)
bypass                                  6.625 mW, 11.19%      5.522 mW, 11.19%
hold                                    2.41%                 2.41%
======================================  ====================  ====================

``make sram-derate`` on the 90 MHz sign-off run (estimates, on the
typical-only view): the SRAM reads keep 2.956 ns of setup slack at ss with
the 10% derate and fail from a late derate of 8.232; at ff no early derate
fails hold (0.190 ns into the macros). Both baselines matched the sign-off
to 0.0 ps.
