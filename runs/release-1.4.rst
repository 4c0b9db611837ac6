Release 1.4
===========

Release 1.4 is commit 9cd30f8. It was built from a clean clone of that commit
beside the lock folder, with an empty build folder, and the release 1.4 and
release 1.3 figures of this record come from that one build: ``make signoff``
rebuilds release 1.3's database and then makes the change on it. The
commands, in order, were::

    git clone <repository> release && cd release
    make signoff THREADS=8
    signoff run signoff/dmr.toml --release -j 8 --out build/signoff/dmr-release
    signoff run signoff/dmr_eco.toml --release -j 8 -D build=build/eco -D release=build/flow \
      --out build/signoff/dmr-eco-release
    make handoff-set THREADS=3
    make handoff THREADS=3
    make check-rules-planted check-rules-planted-via check-pins-planted
    make check-spares-planted check-metal-only
    make sram-derate
    make sram-derate BUILD=build/eco SIGNOFF_OUT=build/signoff/dmr-eco SRAM_DERATE=build/eco/sram-derate
    make power-breakdown
    make power-breakdown POWER_FLOW=build/eco POWER_STAGE=eco POWER_BUILD=build/eco/power
    make eco-mutants
    make eco-paths
    make cell-classes
    make cell-classes BUILD=build/eco SPARE_USED=build/eco/eco/used_spares.csv -o build/eco/eco/eco.odb
    python3 flow/timing_paths.py ...   (both runs' setup and hold reports)
    make picture BUILD=build/eco -o build/eco/eco/eco.odb

``make signoff`` took 42 minutes 56 seconds: release 1.3's synthesis, flow,
checks and sign-off run (about 20 minutes), then the patched copy, its
synthesis, the ECO stage (about 3 minutes), the ECO's GDS, views, checks and
idle power, and the run of signoff/dmr_eco.toml. Each release run took
about 13 minutes.

Sign-off
--------

``make signoff`` and the two release runs ended with::

    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr-eco: 32 passed; not applicable: levels, faults

The clone stood beside the lock folder, so ``lock`` ran and passed in every
run. ``record`` passed against runs/signoff.csv, whose rows for dmr-eco the
run of commit 1dbf67b wrote with ``--record`` (runs/eco-commit-applied.rst).
dmr-eco counts 32 checks because its ``frozen`` check applies; dmr has no
``[frozen]`` table.

Release 1.2's record (runs/release-1.2.rst) counted 30 passed and 4 not
applicable, because its clone had no lock folder beside it, so ``lock`` was
not applicable. The signoff-head run of the same flow, and release 1.3's run,
stood beside the lock and counted 31 passed and 3 not applicable. ``lock`` is
the one check that differs. The README said that release 1.3 passed in 30
checks; it passed in 31, and the README now says so.

===============================  ===============  ===============
figure                           release 1.4      release 1.3
===============================  ===============  ===============
setup slack, func, ss            +0.654 ns        +0.660 ns
hold slack, func and scan, ff    +0.083 ns        +0.081 ns
setup slack, scan, ss            +17.268 ns       +17.268 ns
clock skew, port skew            0.772, 0.389 ns  0.776, 0.389 ns
clock slew at tt                 127 ps           127 ps
power (workload, with SRAMs)     79.76 mW         79.73 mW
static drop VPWR, VGND           0.19%, 0.30%     0.19%, 0.30%
registers                        7,788            7,783
cells added, removed             0, 0
cells resized, moved             0, 0
nets rerouted                    64
via4, met5                       0 changes
mutants caught (all, control)    86.7%, 100%      86.7%, 100%
coverage (lines, branches)       100%, 97.3%      100%, 97.3%
===============================  ===============  ===============

In dmr-eco's run, ``bench`` ran the eleven bench runs (the locked ten and
``commit_applied``) on the patched RTL, and ``gatesim`` ran them on the
patched RTL's synthesis and on the ECO's routed netlist, each from three
random start states and from all ones; all passed.

The power and drop figures rest on the SRAM's typical-only view and are
estimates. The mutation check drew no mutant in the new logic; the change's
own mutants are below.

Own checks
----------

Every project check of ``make signoff`` ran on both builds and passed:

=====================================  ==========================================  ==========================================
check                                  release 1.4 (``build/eco``)                 release 1.3 (``build/flow``)
=====================================  ==========================================  ==========================================
rule check of the routed DEF           rules 1 and 2 held; rule 3 open as          the same
                                       listed: 274 stub shapes, 1,184 crossings,
                                       no flow shape
pins (``make check-pins``)             200 pins equal doc/pins.csv                 the same
scan flush (``make check-scan``)       7,788 registers in 24 chains, longest       7,783 registers, longest 330
                                       332; pattern back unchanged, capture of
                                       725 registers checked
four-state check (``make xcheck``)     6,791 ``clk`` edges, no unknown control     PASS on release 1.3's RTL
                                       output, on the ECO's netlist
spare check, routed                    8 items held, 24 used spares passed over    8 items held
idle power                             workload 48.569 mW, bypass 5.145 mW         48.531 mW, 5.110 mW (10.5%),
                                       (10.6%), hold 1.255 mW (2.6%)               1.222 mW (2.5%)
=====================================  ==========================================  ==========================================

Each planted check failed as it must: the rule check on a planted met4 wire
(flow class) for both builds and on a planted grid via for release 1.3, the
pin check on ``s_axi_rdata[0]`` moved one track for both, and the spare check
on island 08 removed (mix, distance, frozen) and on ``spare_01_sdfrtp_1_0/D``
left open (ties), on release 1.3's placed design and on the ECO's routed
design told of the used spares. ``make check-metal-only`` passed: the spare
buffer was rewired in metal and the added buffer refused.

``make sram-derate`` (estimates, the SRAM has a typical view only): at ss the
read paths fail setup from a late derate of 10.394 on the SRAM in both
builds; at ff no early derate fails hold, with 0.144 ns (1.3) and 0.145 ns
(1.4) into the macros. Both baselines matched their sign-off run to 0.0 ps.

``make eco-mutants`` failed as tb/pending lists: the unchanged copy passed
``commit_applied``, ``regs`` and ``resets``, 11 of the 13 mutants failed
``commit_applied``, and ``pending_kept_at_load`` and ``set_on_any_start``
survived (runs/eco-commit-applied.rst).

Worst paths
-----------

The five worst setup endpoints in func at ss and the worst hold endpoint at
ff, from each sign-off run's reports (``flow/timing_paths.py``). The limiting
stage is the largest single step of the data path after its launch, a cell
or the wire into a pin.

=======  =========  ========  ======================================  ======================================  ======================================
release  slack ns   group     startpoint                              endpoint                                limiting stage
=======  =========  ========  ======================================  ======================================  ======================================
1.4      +0.654     axi_clk   ``u_ctrl.core_ready``                   ``s_axi_arready``                       clock to Q of ``core_ready``
                                                                                                              (sdfxtp_2), 0.781 ns
1.4      +0.758     axi_clk   ``u_ctrl.core_ready``                   ``s_axi_awready``                       the same, 0.781 ns
1.4      +0.771     axi_clk   ``u_ctrl.core_ready``                   ``s_axi_wready``                        the same, 0.781 ns
1.4      +1.182     clk       ``u_analysis.u_level1.dl_window[26]``   ``u_analysis.u_level1.detail_q[54]``    a full adder's sum (fa_1), 1.361 ns
1.4      +1.237     clk       ``u_linebuf.l_live[0]``                 ``u_analysis.u_level2.v2l[15]``         clock to Q of ``l_live[0]``
                                                                                                              (sedfxtp_1), 1.116 ns
1.4      +0.083     clk       ``u_ctrl.step_tag[12]``                 ``u_ctrl.pair[4]`` (hold, ff)           clock to Q of ``step_tag[12]``
                                                                                                              (sdfrtp_1), 0.218 ns
1.3      +0.660     axi_clk   ``u_ctrl.core_ready``                   ``s_axi_arready``                       clock to Q of ``core_ready``, 0.781 ns
1.3      +0.763     axi_clk   ``u_ctrl.core_ready``                   ``s_axi_awready``                       the same, 0.781 ns
1.3      +0.776     axi_clk   ``u_ctrl.core_ready``                   ``s_axi_wready``                        the same, 0.781 ns
1.3      +1.182     clk       ``u_analysis.u_level1.dl_window[26]``   ``u_analysis.u_level1.detail_q[54]``    a full adder's sum (fa_1), 1.361 ns
1.3      +1.236     clk       ``u_linebuf.l_live[0]``                 ``u_analysis.u_level2.v2l[15]``         clock to Q of ``l_live[0]``, 1.116 ns
1.3      +0.081     clk       ``u_ctrl.step_tag[12]``                 ``u_ctrl.pair[4]`` (hold, ff)           clock to Q of ``step_tag[12]``, 0.218 ns
=======  =========  ========  ======================================  ======================================  ======================================

The three ready outputs are launched by ``core_ready`` on a ``clk`` edge
between two ``axi_clk`` edges, so they have half an ``axi_clk`` period less
the port's 10.7 ns output budget; their largest step is the register's own
clock to Q. The change moved them by 5 to 6 ps through the port budgets,
which follow the clock tree's mean arrival, and touched no path of the top
five. Paths through the change (``make eco-paths``): setup at ss at least
4.476 ns (into the new registers) and 8.355 ns (the bit into the read data),
hold at ff at least 0.149 ns (the clear request into its clear edge across
the two clocks) and 0.893 ns into the read data.

Clock trees
-----------

Release 1.2's figures come from the build of the signoff-head run (commit
b9b7d9b, whose flow and RTL are release 1.2's), with its sign-off
parasitics; releases 1.3 and 1.4 from this build. Insertion delays are from
``flow/clock_latency.tcl`` without OCV derates; the spread is the largest
less the smallest arrival. The cells are the buffers and inverters that the
tree stage inserted (``make cell-classes``, clock tree), beside the 46 clock
gates that synthesis made in every release. The skew is the sign-off run's
``clock_skew_ns``.

=========================================  ==============  ==============  ==============
figure                                     release 1.4     release 1.3     release 1.2
=========================================  ==============  ==============  ==============
clock tree cells                           777             777             1,172
sinks of ``clk``, ``axi_clk``              7,588, 216      7,584, 215      7,584, 215
sign-off clock skew                        0.772 ns        0.776 ns        0.561 ns
``clk`` at ss: mean, largest, spread       4.267, 4.733,   4.267, 4.734,   3.631, 3.967,
                                           0.862 ns        0.864 ns        0.561 ns
``axi_clk`` at ss: mean, largest           4.237, 4.393    4.237, 4.393    3.610, 3.622
``clk`` at ff: mean, largest, spread       1.548, 1.694,   1.548, 1.695,   1.324, 1.436,
                                           0.303 ns        0.304 ns        0.183 ns
``axi_clk`` at ff: mean, largest           1.582, 1.631    1.582, 1.631    1.336, 1.352
=========================================  ==============  ==============  ==============

Release 1.4 adds four sinks to ``clk`` and one to ``axi_clk`` and no clock
cell. Release 1.3's tree stage buffers every clock wire over 600 um
(runs/spare-cells.rst); its tree has fewer cells than release 1.2's and
longer insertion delays.

Cells by class
--------------

``make cell-classes`` counts the routed DEF's components by the step that
made them, by instance name. Synthesis gives 24,599 cells, and 23,673 logic
cells and 104 ties keep their synthesized names in the layout. Timing
repair's remapped gates and buffers, hold repair and the clock tree make up
most of the 12,132 standard cells beyond synthesis's count.

================================  ============  ============
class                             release 1.4   release 1.3
================================  ============  ============
synthesized logic                 23,673        23,673
timing repair (rebuffer, remap)   9,191         9,191
hold repair                       1,762         1,762
clock tree                        777           777
slew, load and wire repair        389           389
antenna diodes and buffers        117           117
port buffers                      116           116
ties                              104           104
spares                            535           559
spares used by the change         24            0
spare ties                        43            43
standard cells                    36,731        36,731
SRAM macros                       8             8
well taps                         12,438        12,438
fill and decap                    79,688        79,688
================================  ============  ============

Hand-off
--------

``make handoff-set`` built release 1.3's set (113 files, 468.3 MB) and
``make handoff`` release 1.4's (114 files, 465.7 MB), each with the commit
and a clean tree in its manifest. Release 1.4's set adds
``checks/masks.txt``, and its spare list marks 24 spares used.

The two GDS files differ on 8 of their 52 layers: mcon (67/44), met1
(68/20), via (68/44), met2 (69/20), via2 (69/44), met3 (70/20), via3 (70/44)
and met4 (71/20). Every layer below mcon, via4, met5 and the SRAMs' own
layers are unchanged. The comparison script reports 0 changed layers when it
compares a file with itself.

Not run or not passed
---------------------

- ``make eco-equiv`` was run in the working build of commit 1dbf67b, on the
  same ECO netlist, not in this clone. It ended with no answer at 3,000 s
  (exit 2): with the patched synthesis's stages as its ladder it proved
  every point but ``s_axi_rdata[7]``, and its direct search left the 16 bits
  of ``u_recon.sum_pixel``. With release 1.3's stages the ladder left
  ``s_axi_rdata[0]`` and ``[7]``. Release 1.3's routed netlist was proved
  equal to its RTL in 12 s with release 1.3's stages. Sign-off's ``rtl``
  check proves ``s_axi_rdata[7]`` and all of ``u_regs`` and ``u_ctrl`` against
  the patched RTL; its 494 points on random runs lie outside them. The miss
  stands in tb/pending as ``eco-equiv``.
- ``make change-proof``, ``make mutant-proofs`` and ``make change-sim`` were
  not run: release 1.3's RTL is unchanged and their results stand
  (tb/pending).
- ``make picture`` drew release 1.4's layout for the README.
