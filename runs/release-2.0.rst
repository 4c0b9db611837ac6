Release 2.0 build
=================

Release 2.0 is not released. This record is of one clean clone of commit
f3881fa beside the lock folder, with an empty build folder, which is the
commit that release 2.0 would be if both grades signed off: later commits
change only records and documents. The figures of release 1.4 come from
its own record (runs/release-1.4.rst) and from the reports of that run.
The commands, in order, were::

    git clone <repository> release-2.0 && cd release-2.0
    make signoff
    signoff run signoff/dmr_90.toml --release -j 8 -D build=build/flow --out build/signoff/dmr-90-release
    signoff run signoff/dmr.toml --release -j 8 -D build=build/flow --out build/signoff/dmr-release
    make check-spares-planted check-rules-planted check-rules-planted-via check-pins-planted
    make check-metal-only sram-derate handoff cell-classes
    python3 flow/repair_causes.py build/flow
    python3 flow/timing_paths.py ...   (setup at ss and hold at ff of each run)

``make signoff`` took 46 minutes 31 seconds, and each release run about 13
minutes.

Sign-off
--------

``make signoff`` ended with::

    SIGNOFF OPEN dmr-90 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

and the release runs with::

    SIGNOFF FAIL dmr-90 (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults
    SIGNOFF FAIL dmr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

So the 75 MHz grade signs off in ``make signoff`` and the 90 MHz grade is
open on its power target alone, while neither passes at a release. The two
causes are these:

* ``mutants``: with the whole-block bench of the register port
  (tests/axi/dmr_top_reset_tb.sv, an extra bench of the configuration),
  26 of 30 mutants are caught (86.7%, the bar is 85%). At a release only the
  design's own bench counts, and it catches 25, because it never pulls
  ``rst_n`` while the register port is busy and so passes
  ``u_regs.first_half`` inverted. The bench is locked.
* ``goals``, dmr-90 only: the 90 MHz workload draws 96.704 mW against the
  95.7 mW target (runs/speed-90.rst, Power at 90 MHz). The trials that cut
  it broke the clock tree's latency, skew or slew targets.

``record`` passed against runs/signoff.csv in both configurations: the
layout's figures equal those of the clean build of 13103ee to the last
digit, and only the mutation share (83.3% to 86.7%) and the bench's run time
moved. ``lock`` ran and passed, since the clone stood beside the lock
folder.

Timing
------

The five worst setup endpoints at ss and the worst hold endpoint at ff in
the functional mode, with the largest step of each path
(``flow/timing_paths.py``):

==================  ========  ==========================================================  ===========================================
run                 slack ns  path                                                        largest step
==================  ========  ==========================================================  ===========================================
2.0, 90 MHz, ss     0.619     u_window1.columns[1][1] to edge_sum[29] (classifier)        clock to Q of the sedfxtp_2, 1.274 ns
2.0, 90 MHz, ss     0.625     u_window1.columns[1][1] to edge_sum[28] (classifier)        clock to Q of the sedfxtp_2, 1.274 ns
2.0, 90 MHz, ss     0.646     u_shrink.sh_d2[21] to u_recon.sum_pixel[4]                  full adder's sum, 1.267 ns
2.0, 90 MHz, ss     0.647     u_shrink.product_d1[0] to u_shrink.sh_d1[7]                 clock to Q of the sedfxtp_1, 1.081 ns
2.0, 90 MHz, ss     0.648     u_shrink.sh_d2[21] to u_recon.sum_pixel[1]                  full adder's sum, 1.267 ns
2.0, 90 MHz, ff     0.074     u_ctrl.step_valid to u_linebuf.y_live_tag[15] (hold)        clock to Q of the sdfrtp_2, 0.277 ns
2.0, 75 MHz, ss     2.356     rst_n to the core reset's gate (reset bound)                input delay cell, 0.995 ns
2.0, 75 MHz, ss     2.792     rst_n to u_rst_sync.stage[0] (reset bound)                  input delay cell, 0.995 ns
2.0, 75 MHz, ss     2.792     rst_n to u_rst_sync.stage[1] (reset bound)                  input delay cell, 0.995 ns
2.0, 75 MHz, ss     2.841     u_window1.columns[1][1] to edge_sum[29] (classifier)        clock to Q of the sedfxtp_2, 1.274 ns
2.0, 75 MHz, ss     2.847     u_window1.columns[1][1] to edge_sum[28] (classifier)        clock to Q of the sedfxtp_2, 1.274 ns
2.0, 75 MHz, ff     0.074     u_ctrl.step_valid to u_linebuf.y_live_tag[15] (hold)        clock to Q of the sdfrtp_2, 0.277 ns
1.4, 75 MHz, ss     0.654     u_ctrl.core_ready to s_axi_arready                          clock to Q of the sdfxtp_2, 0.781 ns
1.4, 75 MHz, ss     0.758     u_ctrl.core_ready to s_axi_awready                          clock to Q of the sdfxtp_2, 0.781 ns
1.4, 75 MHz, ss     0.771     u_ctrl.core_ready to s_axi_wready                           clock to Q of the sdfxtp_2, 0.781 ns
1.4, 75 MHz, ss     1.182     u_level1.dl_window[26] to detail_q[54] (analysis)           full adder's sum, 1.361 ns
1.4, 75 MHz, ss     1.237     u_linebuf.l_live[0] to u_level2.v2l[15]                     clock to Q of the sedfxtp_1, 1.116 ns
1.4, 75 MHz, ff     0.083     u_ctrl.step_tag[12] to u_ctrl.pair[4] (hold)                clock to Q of the sdfrtp_1, 0.218 ns
==================  ========  ==========================================================  ===========================================

The ready outputs, release 1.4's worst paths at half an ``axi_clk`` period,
now start on ``core_open``, an ``axi_clk`` register, and no longer appear
among the worst. At 90 MHz the worst paths are register to register inside
the classifier, shrink and reconstruction, each with about a tenth of a
nanosecond of spread. At 75 MHz the same layout has 2.2 ns more on those,
and the reset bound on ``rst_n`` (a third of the ``clk`` period) comes
first.

Clock trees
-----------

================================  ================  ================  ================
figure (sign-off)                 2.0 at 90 MHz     2.0 at 75 MHz     release 1.4
================================  ================  ================  ================
clock skew                        0.524 ns          0.524 ns          0.772 ns
port skew                         0.248 ns          0.248 ns          0.389 ns
latency at ss (clock_latency)     3.486 ns          3.486 ns          4.266 ns
clock slew at tt                  130.4 ps          130.4 ps          126.6 ps
clock power                       14.498 mW         12.082 mW         11.639 mW
================================  ================  ================  ================

Release 2.0's trees are built with a buffer distance of 1,400 um and no
buffering after the tree (runs/speed-90.rst, Clock tree). Release 1.4's
buffered every clock wire over 600 um after its tree, which raised its skew
and insertion delay. The clock power of release 2.0 at 90 MHz is its
75 MHz figure scaled by the rate.

Cells
-----

``make cell-classes`` counts the routed DEF's components by the step that
made them, by instance name. Synthesis gives 26,191 cells at 90 MHz
(24,599 in release 1.4), and 25,250 of them keep their names in the layout.
Timing repair adds fewer cells than in release 1.4 although the clock is
1.2 times faster, because its placement repairs for the 90 MHz clock from
the start and the ready outputs no longer bind.

================================  ============  ============
class                             release 2.0   release 1.4
================================  ============  ============
synthesized logic                 25,250        23,673
timing repair (rebuffer, remap)   8,287         9,191
hold repair                       1,417         1,762
clock tree                        841           777
slew, load and wire repair        432           389
antenna diodes and buffers        98            117
port buffers                      119           116
ties                              104           104
spares                            533           535
spares used by the change         0             24
spare ties                        41            43
standard cells                    37,122        36,731
SRAM macros                       8             8
well taps                         12,438        12,438
fill and decap                    81,110        79,688
================================  ============  ============

By stage and cause (``flow/repair_causes.py``), placement's timing-driven
buffering made 5,312 of the 10,136 repair cells, and hold repair 1,417
(428 at the tree stage, 989 at routing); the split is in runs/speed-90.rst,
Repair cells by cause.

Power
-----

``make idle-power`` at both periods on the routed, extracted layout
(standard cells, typical corner):

======================================  ====================  ====================  ====================
figure                                  2.0 at 90 MHz         2.0 at 75 MHz         release 1.4
======================================  ====================  ====================  ====================
workload                                59.206 mW (at most    49.341 mW (at most    48.569 mW
                                        71.493)               59.578)
bypass                                  6.625 mW, 11.19%      5.522 mW, 11.19%      5.145 mW, 10.6%
hold                                    2.41%                 2.41%                 2.6%
sign-off power with the SRAMs           96.704 mW (at most    80.613 mW (at most    79.76 mW
(estimate)                              95.7)                 92.40)
======================================  ====================  ====================  ====================

Checks
------

The project's checks in ``make signoff``:

* floorplan: utilization 45.7% of the rows free of macros and halos
  (target 46%), central region 58.6% with padding (limit 60%), 8 macros in
  their cascades, 202 pins on their edges and layers;
* pins: the 200 signal pins equal doc/pins.csv, none out of order;
* scan flush: 7,791 registers in 24 chains, the longest 330 (limit 500);
* four-state check: 6,791 ``clk`` edges after both resets, no unknown
  control output;
* spare check on the routed design: 41 islands, 533 spares (1.44% of
  36,977 standard cells), farthest register 215.9 um from an island, all
  eight items held;
* rules: rules 1 and 2 held; rule 3 open at the SRAMs as tb/pending lists
  (215 stub shapes against the row's 274, 1,184 macro crossings, no flow
  shape);
* equivalence of the routed netlist with the RTL in one proof: PASS.

The planted copies failed as they must, and each target passed for it:
``make check-spares-planted`` (a copy without island 09 failed mix, distance
and frozen; a copy with ``spare_01_sdfrtp_1_0/D`` open failed ties), ``make
check-rules-planted`` (a flow shape on a reserved track failed rule 3's flow
class), ``make check-rules-planted-via`` (a grid via on an SRAM supply bar
at a reserved track failed the stub class's grid part), ``make
check-pins-planted`` (``s_axi_rdata[0]`` moved one track along its edge failed the pin
check). ``make check-metal-only`` passed: the ECO stage's metal-only mode
rewired a spare buffer and refused an added buffer.

SRAM derate
-----------

``make sram-derate`` on the 90 MHz sign-off run, with the sign-off's own
parasitics (estimates, on the SRAM's typical-only view): the baselines
matched the sign-off to 0.0 ps (setup 2.935 ns, hold 0.074 ns). The SRAM
reads fail setup at ss from a late derate of 8.232 (they pass at 8.231), at
``u_linebuf.u_y3.u_macro/dout1[1]``. At ff no early derate down to 0 fails
hold: 0.190 ns into the macros and 5.470 ns out of them.

Hand-off
--------

``make handoff`` built release 2.0's set: 179 files, 525.8 MB, with both
grades' constraints and reports, commit f3881fa and a clean tree in its
manifest. The typical and fast timing views read back with 200 pins that
match the netlist and 423 arcs each, and the GDS holds every master of the
DEF in equal count, 8 macros, and 202 pin labels with 311 pin shapes that
match the DEF.

Not done
--------

Release 2.0 is not released, so no release tag or hand-off set was
delivered. The whole-block bench counts for the mutation check in
``make signoff`` only.
