Release 1.3
===========

Release 1.3 is commit 851f97b. It was built from a clean clone of that commit
with an empty build folder, and the release 1.3 figures of the README come
from this run. The commands, in order, were::

    git clone <repository> release && cd release
    make signoff THREADS=8
    signoff run signoff/dmr.toml --release -j 8 --out build/signoff/dmr-release
    make handoff THREADS=3
    make check-rules-planted check-rules-planted-via check-pins-planted
    make check-spares-planted check-metal-only
    make sram-derate
    make power-breakdown
    make picture

``make signoff`` took 19 minutes 26 seconds: synthesis, the flow to GDS and
views (with the ECO stage's five minutes of trials at the SRAM pins), the
floorplan, pin, scan, four-state, spare and idle-power checks, and the run of
signoff/dmr.toml. The release run took 11 minutes.

Sign-off
--------

``make signoff`` and the release run ended with::

    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

The clone stood beside the lock folder, so ``lock`` ran and passed.
``record`` passed its 23 figures against runs/signoff.csv, which the run of
the same flow at commit 4a037c8 had written, and ``goals`` its five, among
them the power figure of 79.73 mW against release 1.1's 92.40 mW.

================================  ===============  ===============
figure                            release 1.3      release 1.2
================================  ===============  ===============
setup slack, func, ss             +0.660 ns        +0.694 ns
hold slack, func and scan, ff     +0.081 ns        +0.087 ns
setup slack, scan, ss             +17.268 ns       +16.108 ns
clock skew                        0.776 ns         0.561 ns
port skew                         0.389 ns         0.231 ns
clock slew at tt                  127 ps           129 ps
power (workload, with SRAMs)      79.73 mW         80.44 mW
static drop VPWR, VGND            0.19%, 0.30%     0.19%, 0.30%
standard cells from synthesis     24,599           24,599
placed cells                      36,731
cell area after layout            488,328 um2      480,712 um2
mutants caught (all, control)     86.7%, 100%      86.7%, 100%
coverage (lines, branches)        100%, 97.3%      100%, 97.3%
================================  ===============  ===============

The SRAM figures rest on the macro's typical-only view and are estimates.
The clock and port skews grew with the buffers that the tree stage now puts
on clock wires over 600 um (runs/spare-cells.rst), and both still pass.

Own checks
----------

=============================  ===================================================
check                          result
=============================  ===================================================
floorplan (check-floorplan)    PASS, utilization 45.3% and 46.1% with the 602
                               spare and tie cells, central region 59.2%,
                               24 chains, the longest 330 of 450, 86 spare
                               flip-flops off them
pins (check-pins)              PASS, 200 signal pins equal doc/pins.csv; the
                               planted copy fails on ``s_axi_rdata[0]`` alone
spares (check-spares, routed)  PASS, 43 islands, 559 spares of 36,584 standard
                               cells (1.53%), farthest register 217.1 um, 86
                               tie nets on met1 and met2 alone; the copy
                               without island 08 fails on mix, distance and
                               frozen, the copy with
                               ``spare_01_sdfrtp_1_0/D`` open fails on ties
metal-only mode                PASS, ``spare_14_buf_4_0`` rewired with no cell
(check-metal-only)             changed; the added buffer is refused
scan flush (check-scan)        PASS, 7,783 bits back unchanged, capture changed
                               715 registers
four-state (xcheck)            PASS, 6,791 ``clk`` edges, none with an unknown
                               control output
idle power (idle-power)        PASS, bypass 5.110 mW (10.5%), hold 1.222 mW
                               (2.5%), workload 48.531 mW
rules (eco stage)              OPEN, rules 1 and 2 held, rule 3 at 274 stub
                               shapes and 1,184 macro crossings, no flow shape;
                               the planted wire and via each fail
hand-off (handoff)             PASS, 113 files, 468.3 MB, tree clean, with
                               the spare list
=============================  ===================================================

The route stage's own rule check reported 366 stub shapes, above the 274
that tb/pending lists. That check only reports, because the ECO stage routes
the SRAM pin accesses again; the ECO stage's check, on the final DEF, found
274. The idle-power check held release 1.2's targets::

    power: bypass standard-cell power 10.529% against at most 12.000% (of the workload's)
    power: bypass standard-cell power 5.110 mW against at most 7.500 mW (85% of release 1.1's 8.824 mW)
    power: hold standard-cell power 2.518% against at most 4.100% (of the workload's)
    power: workload standard-cell power 48.531 mW against at most 59.578 mW (97% of release 1.1's 61.421 mW)
    power: PASS idle power

The power breakdown puts the 602 spare and tie cells in a group of their
own, at 0.000 mW in every window to three places.

SRAM derate margins
-------------------

``make sram-derate`` on this build's sign-off parasitics::

    limit ss_100C_1v60: setup late fails from derate 10.395 (passes at 10.394): -0.0002 ns, u_linebuf.u_y3.u_macro/dout1[12] to u_linebuf.u_y3.capture_q[12]$_DFFE_PP_/D
    limit ff_n40C_1v95: hold early passes down to derate 0.000: 0.1441 ns into the macros, 6.4719 ns out of them

These are estimates from the typical-only view.

Not run
-------

``make mutant-proofs`` and ``make change-proof`` were not run for this
release: the RTL is release 1.2's, and their last results stand
(runs/release-1.2.rst, runs/change-proof-race.rst). ``make change-sim`` was
not run either. No metal-only change was signed off with a ``[frozen]``
table, since none has been made.

CI
--

``bash .ci/run`` with an empty HOME passed on a clean clone of commit
851f97b in 3 minutes 44 seconds (runs/runs.csv, row ci-1.3). Later commits
change only the README, the documents, the pictures and the run records.
