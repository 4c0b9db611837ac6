Release 2.0 build
=================

Release 2.0 is not released. This record is of one clean clone of commit
1b0fd8d beside the lock folder, with an empty build folder, which is the
commit that release 2.0 would be if both grades passed the release bars:
later commits change only records, documents and a report script
(``flow/cell_classes.py``, 81afbf3). The figures of release 1.4 come from
its own record (runs/release-1.4.rst) and from the reports of that run. The
commands, in order, were::

    git clone <repository> release-2.0b && cd release-2.0b
    make signoff
    signoff run signoff/dmr_90.toml --release -j 8 -D build=build/flow --out build/signoff/dmr-90-release
    signoff run signoff/dmr.toml --release -j 8 -D build=build/flow --out build/signoff/dmr-release
    make check-spares-planted check-rules-planted check-rules-planted-via check-pins-planted
    make check-metal-only sram-derate handoff cell-classes
    python3 flow/repair_causes.py build/flow
    python3 flow/timing_paths.py ...   (setup at ss and hold at ff of each run)

``make signoff`` took 40 minutes 1 second, and each release run about 13
minutes.

The earlier clean build of f3881fa, before the window and SRAM gates, gave
SIGNOFF PASS at 75 MHz and SIGNOFF OPEN at 90 MHz on its power target
(96.704 mW against 95.7), with the same release failure on the mutation
check (runs/runs.csv, row build-2.0-f3881fa).

Sign-off
--------

``make signoff`` ended with::

    SIGNOFF PASS dmr-90: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

and the release runs with::

    SIGNOFF FAIL dmr-90 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL dmr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

So both grades sign off in ``make signoff``, and neither passes at a
release, for one cause: with the whole-block bench of the register port
(tests/axi/dmr_top_reset_tb.sv, an extra bench of the configuration), 26 of
30 mutants are caught (86.7%, the bar is 85%). At a release only the
design's own bench counts, and it catches 25, because it never pulls
``rst_n`` while the register port is busy and so passes
``u_regs.first_half`` inverted. The bench is locked, and the design is not
changed to remove a mutant. Runs of the locked bench's mutation binary of
the f3881fa release run, with the picture seeds 2 to 9 on the seven short
tests and the random register starts 1, 2, 4, 5, 6 and 8 on the four long
ones (400 runs), caught none of the five survivors of the release draw,
which are the same five on this build.

Both ``signoff run`` commands of ``make signoff`` were repeated on this
build from a checkout of 8585478, whose later commits change no flow input:
SIGNOFF PASS dmr-90 and SIGNOFF PASS dmr, 31 checks each, lock and record
included.

``record`` passed against runs/signoff.csv in both configurations; the
figures were recorded from a build of 901567c whose synthesized netlist and
routed DEF equal this one's (runs/runs.csv, row record-2.0-901567c).
``lock`` ran and passed, since the clone stood beside the lock folder.

Timing
------

The five worst setup endpoints at ss and the worst hold endpoint at ff in
the functional mode, with the largest step of each path
(``flow/timing_paths.py``):

==================  ========  ==========================================================  ===========================================
run                 slack ns  path                                                        largest step
==================  ========  ==========================================================  ===========================================
2.0, 90 MHz, ss     0.299     u_window1.columns[13][0] to edge_sum[13] (classifier)       full adder's carry, 0.783 ns
2.0, 90 MHz, ss     0.330     u_window1.columns[13][0] to edge_sum[14] (classifier)       full adder's carry, 0.783 ns
2.0, 90 MHz, ss     0.404     u_window2.high_sum[1] to u_classifier.energy2[90]           full adder's sum, 1.130 ns
2.0, 90 MHz, ss     0.422     u_window2.high_sum[1] to u_classifier.energy2[19]           full adder's carry, 0.935 ns
2.0, 90 MHz, ss     0.424     u_window2.high_sum[1] to u_classifier.energy2[21]           full adder's carry, 0.935 ns
2.0, 90 MHz, ff     0.076     u_ctrl.frame_count[10] to u_moire.running_count[11] (hold)  clock to Q of the sdfxtp_1, 0.242 ns
2.0, 75 MHz, ss     1.719     rst_n to the core reset's gate (reset bound)                input delay cell, 1.192 ns
2.0, 75 MHz, ss     2.204     rst_n to u_rst_sync.stage[1] (reset bound)                  input delay cell, 1.100 ns
2.0, 75 MHz, ss     2.205     rst_n to u_rst_sync.stage[0] (reset bound)                  input delay cell, 1.100 ns
2.0, 75 MHz, ss     2.521     u_window1.columns[13][0] to edge_sum[13] (classifier)       full adder's carry, 0.783 ns
2.0, 75 MHz, ss     2.552     u_window1.columns[13][0] to edge_sum[14] (classifier)       full adder's carry, 0.783 ns
2.0, 75 MHz, ff     0.076     u_ctrl.frame_count[10] to u_moire.running_count[11] (hold)  clock to Q of the sdfxtp_1, 0.242 ns
1.4, 75 MHz, ss     0.654     u_ctrl.core_ready to s_axi_arready                          clock to Q of the sdfxtp_2, 0.781 ns
1.4, 75 MHz, ss     0.758     u_ctrl.core_ready to s_axi_awready                          clock to Q of the sdfxtp_2, 0.781 ns
1.4, 75 MHz, ss     0.771     u_ctrl.core_ready to s_axi_wready                           clock to Q of the sdfxtp_2, 0.781 ns
1.4, 75 MHz, ss     1.182     u_level1.dl_window[26] to detail_q[54] (analysis)           full adder's sum, 1.361 ns
1.4, 75 MHz, ss     1.237     u_linebuf.l_live[0] to u_level2.v2l[15]                     clock to Q of the sedfxtp_1, 1.116 ns
1.4, 75 MHz, ff     0.083     u_ctrl.step_tag[12] to u_ctrl.pair[4] (hold)                clock to Q of the sdfrtp_1, 0.218 ns
==================  ========  ==========================================================  ===========================================

The worst paths at 90 MHz run from the window columns to their partial sums
and from the sums to the energies, inside the classifier. The columns hang
on ``u_gate_col``'s tree and the sums on ``u_gate_sum``'s, so the skew
between those two trees enters these paths; at f3881fa, with both under
``u_gate_cls``, the worst was the same window path at 0.619 ns. At 75 MHz
the reset bound on ``rst_n`` (a third of the ``clk`` period) comes first.

Clock trees
-----------

================================  ================  ================  ================
figure (sign-off)                 2.0 at 90 MHz     2.0 at 75 MHz     release 1.4
================================  ================  ================  ================
clock skew                        0.466 ns          0.466 ns          0.772 ns
port skew                         0.228 ns          0.228 ns          0.389 ns
latency at ss (clock_latency)     3.371 ns          3.371 ns          4.266 ns
clock slew at tt                  132.3 ps          132.3 ps          126.6 ps
clock power, gates included       14.841 mW         12.368 mW         11.639 mW
================================  ================  ================  ================

Release 2.0's trees are built with a buffer distance of 1,400 um and no
buffering after the tree, then balanced at the roots of the branches and,
from d650846, at early leaves (14 clkbuf_4 cells here; runs/speed-90.rst).
The grade's targets are a skew of at most 0.561 ns and a mean insertion at
ss of at most 3.631 ns (release 1.2's). The clock power counts the tree's
buffers and every clock gate, spares included, as the f3881fa record did
(14.498 mW there).

Cells
-----

``make cell-classes`` counts the routed DEF's components by the step that
made them, by instance name (with the fix of 81afbf3, which adds the leaf
balance's buffers to the clock tree; at 1b0fd8d the count stopped on them,
as it must for a name that it does not know). Synthesis gives 26,007 cells
(26,191 at f3881fa, 24,599 in release 1.4), and 25,009 of them keep their
names in the layout.

================================  ===============  ===============  ===============
class                             2.0              2.0 (f3881fa)    release 1.4
================================  ===============  ===============  ===============
synthesized logic                 25,009           25,250           23,673
timing repair (rebuffer, remap)   6,957            8,287            9,191
hold repair                       1,106            1,417            1,762
clock tree                        744              841              777
slew, load and wire repair        393              432              389
antenna diodes and buffers        90               98               117
port buffers                      117              119              116
ties                              104              104              104
spares                            572              533              535
spares used by the change         0                0                24
spare ties                        44               41               43
standard cells                    35,136           37,122           36,731
SRAM macros                       8                8                8
well taps                         12,438           12,438           12,438
fill and decap                    84,206           81,110           79,688
================================  ===============  ===============  ===============

By stage and cause (``flow/repair_causes.py``):

==========  ======================================  ========
stage       cause                                   cells
==========  ======================================  ========
place       setup and timing-driven buffering       4,606
place       slew and load                           291
place       capacitance                             59
cts         hold                                    188
cts         setup, remapped gates                   739
cts         setup and timing-driven buffering       872
route       hold                                    918
route       setup, remapped gates                   418
route       setup and timing-driven buffering       322
route       slew and load                           40
route       capacitance                             3
all         repair cells in the final layout        8,456
==========  ======================================  ========

The plain flip-flops of the windows carry no enable multiplexer on their
paths, and the repair cells fell from 10,136 to 8,456.

Power
-----

``make idle-power`` at both periods on the routed, extracted layout
(standard cells, typical corner), and the sign-off's power figure:

======================================  ====================  ====================  ====================
figure                                  2.0 at 90 MHz         2.0 at 75 MHz         release 1.4
======================================  ====================  ====================  ====================
workload                                56.422 mW (at most    47.020 mW (at most    48.569 mW
                                        71.493)               59.578)
bypass                                  6.599 mW, 11.70%      5.499 mW, 11.70%      5.145 mW, 10.6%
hold                                    1.381 mW, 2.45%       1.151 mW, 2.45%       2.6%
sign-off power with the SRAMs           93.055 mW (at most    77.572 mW (at most    79.76 mW
(estimate)                              95.7)                 92.40)
SRAMs in the sign-off figure            37.263 mW             31.077 mW             --
(estimate, typical-only view)
======================================  ====================  ====================  ====================

The bypass share rose from 11.19% at f3881fa to 11.70%, closer to its
12.0% limit, because the workload fell by more than the bypass did.

Checks
------

The project's checks in ``make signoff``:

* floorplan: utilization 43.3% of the rows free of macros and halos (at
  most 47%; the starting target was 46%), 44.0% with the spares, central
  region 56.8% with padding (limit 60%), 8 macros in their cascades, 202
  pins on their edges and layers;
* pins: the 200 signal pins equal doc/pins.csv, none out of order;
* scan flush: 7,791 registers in 24 chains, the longest 330 (limit 500);
* four-state check: 6,791 ``clk`` edges after both resets, no unknown
  control output;
* spare check on the routed design: 44 islands, 572 spares (1.63% of
  34,988 standard cells), farthest register 216.9 um from an island, all
  eight items held;
* rules: rules 1 and 2 held; rule 3 open at the SRAMs as tb/pending lists
  (213 stub shapes against the row's 274 by the routed rule check, 1,184
  macro crossings, no flow shape);
* equivalence of the routed netlist with the RTL in one proof: PASS;
* ``make idle-power`` at 11.111 and 13.333 ns: PASS (the table above).

The planted copies failed as they must, and each target passed for it
except the first on 1b0fd8d: ``make check-spares-planted`` removed the
island nearest the most registers (island 41, 596 registers), whose
registers all lay within 250 um of another island (farthest 247.2 um), so
the distance item held and the target reported the island as missed. With
567c738, which removes the island whose loss strands a register farthest,
the target passed on this build: without island 26 the check failed mix,
distance (46 registers beyond 250 um, farthest 385.9 um) and frozen, and a
copy with ``spare_01_sdfrtp_1_0/D`` open failed ties. ``make
check-rules-planted`` (a flow shape on a reserved track failed rule 3's
flow class), ``make check-rules-planted-via`` (a grid via on an SRAM supply
bar at a reserved track failed the stub class's grid part) and ``make
check-pins-planted`` (``s_axi_rdata[0]`` moved one track along its edge
failed the pin check) passed. ``make check-metal-only`` passed: the ECO
stage's metal-only mode rewired a spare buffer and refused an added
buffer. ``make cell-classes`` stopped on 1b0fd8d at the 14 leaf buffers, as
the Cells section says, and passed with 81afbf3.

SRAM derate
-----------

``make sram-derate`` on the 90 MHz sign-off run, with the sign-off's own
parasitics (estimates, on the SRAM's typical-only view): the baselines
matched the sign-off to 0.0 ps (setup 0.299 ns, hold 0.436 ns at ss;
setup 2.777 ns, hold 0.077 ns at ff). The SRAM reads keep 2.747 ns of setup
slack at ss with the 10% derate (2.956 ns at f3881fa: the port gates add
their delay to the macro's clock) and fail from a late derate of 7.708
(they pass at 7.707), at ``u_linebuf.u_l2.u_macro/dout1[9]``. At ff no
early derate down to 0 fails hold: 0.185 ns into the macros and 5.477 ns
out of them.

Hand-off
--------

``make handoff`` built release 2.0's set: 179 files, 497.1 MB, with both
grades' constraints and reports, commit 1b0fd8d and a clean tree in its
manifest. The typical and fast timing views read back with 200 pins that
match the netlist and 423 arcs each, and the GDS holds every master of the
DEF in equal count, 8 macros, and 202 pin labels with 311 pin shapes that
match the DEF. The flow's timer read the sign-off's worst hold slack within
0.001 ns and up to 0.002 ns less functional setup slack
(``timing/slack_summary.tsv``).

CI
--

``bash .ci/run`` with an empty HOME on clean clones:

* 81afbf3: FAIL after 8 minutes, at the planted spare check, with the
  lines::

      check_spares: distance ok, 7791 registers, farthest u_recon.g_align_entry\[6\].entry_data\[133\]$_DFF_P_ at 247.2 um from island 27, 0 beyond 250 um
      check_spares: removed island 41 missed
      make[1]: *** [Makefile:160: check-spares-planted] Error 1

  mended by 567c738 (Checks, above).
* 567c738: PASS in 8 minutes 6 seconds; c5a0d4c: PASS in 7 minutes 53
  seconds (``ci: PASS``).
* e7b38a4, the first with the gate check and ``make gating-sim`` in CI:
  PASS in 10 minutes 29 seconds; 101fa19: PASS in 8 minutes 51 seconds,
  with the lines::

      gate-check-plant: PASS, the gate check fails on tests/gates/column_gate_in_reset.patch
      change-sim: PASS, 6 seeds
      change-sim-mutant: PASS, the bench fails on tests/change/planted.patch with 6 of 6 seeds
      ci: PASS

  The two ``change-sim`` lines were printed by ``make gating-sim`` and
  ``gating-sim-mutant``, which ran change-sim's recipe under its name.
  ``make change-sim`` itself is not in CI and fails (tb/pending). From
  c9c6654 each target prints its own name and the reference commit.
* 4a671e7, with the candidate bench's records: PASS in 8 minutes 46
  seconds, with the lines::

      gate-check-plant: PASS, the gate check fails on tests/gates/column_gate_in_reset.patch
      gating-sim: PASS, 6 seeds against a84e7d5
      gating-sim-mutant: PASS, the bench fails on tests/change/planted.patch with 6 of 6 seeds
      ci: PASS

Repeat on c984a92
-----------------

Commit c984a92 shares the tree stage's balance cell insertion and the spare
plant's island distance (flow/cts.tcl, flow/spare_cells.tcl,
flow/plant_spares.tcl). A clean clone of it beside the lock, with an empty
build folder, ran ``make signoff`` in 44 minutes 14 seconds::

    SIGNOFF PASS dmr-90: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

Its synthesized netlist, tree DEF and final DEF are equal byte for byte to
those of the build of 1b0fd8d above, and every figure of both runs is the
same (93.055 mW and 77.572 mW, setup +0.299 and +1.719 ns, hold +0.077 ns).
``signoff run --release`` failed both grades on the mutation check alone,
with the same 25 of 30 and the same five survivors and verdicts::

    FAIL  mutants      1 of 2 items passed, 878 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL dmr-90 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL dmr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The planted spare check removed island 26 and failed on mix, distance (46
registers beyond 250 um, farthest 385.9 um) and frozen, as with 567c738.
The planted rule, via and pin checks, check-metal-only, sram-derate (reads
fail from a late derate of 7.708, an estimate), handoff (PASS, 179 files)
and cell-classes passed.

Not done
--------

Release 2.0 is not released, so no release tag or hand-off set was
delivered. The whole-block bench counts for the mutation check in
``make signoff`` only.
