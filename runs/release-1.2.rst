Release 1.2
===========

Release 1.2 is commit 744bdfb. It was built from a clean clone of that commit
with an empty build folder, and the release 1.2 figures of the README come
from this run. The commands, in order, were::

    git clone <repository> release && cd release
    make signoff THREADS=8
    signoff run signoff/dmr.toml --release -j 8 --out build/signoff/dmr-release
    make handoff THREADS=3
    make check-rules-planted check-rules-planted-via check-pins-planted
    make sram-derate
    make power-breakdown
    make picture

``make signoff`` took 19 minutes 47 seconds: synthesis, the flow to GDS and
views, the floorplan, pin, scan, four-state and idle-power checks, and the
run of signoff/dmr.toml.

Sign-off
--------

``make signoff`` and the release run ended with::

    SIGNOFF PASS dmr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS dmr: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` is not applicable in a clone that has no lock folder beside it; the
working tree's own ``signoff lock`` passes. ``record`` passed its 23 figures
against runs/signoff.csv, which the run of commit 38d4ba0's build had
written, and ``goals`` its five, among them the power figure of 80.44 mW
against release 1.1's 92.40 mW.

================================  ===============  ===============
figure                            release 1.2      release 1.1
================================  ===============  ===============
setup slack, func, ss             +0.694 ns        +0.408 ns
hold slack, func and scan, ff     +0.087 ns        +0.080 ns
setup slack, scan, ss             +16.108 ns       +14.864 ns
clock skew                        0.561 ns         1.067 ns
port skew                         0.231 ns
clock slew at tt                  129 ps
power (workload, with SRAMs)      80.44 mW         92.40 mW
static drop VPWR, VGND            0.19%, 0.30%     0.26%, 0.37%
standard cells from synthesis     24,599           22,598
cell area after layout            480,712 um2      466,273 um2
mutants caught (all, control)     86.7%, 100%
coverage (lines, branches)        100%, 97.3%
================================  ===============  ===============

The SRAM figures rest on the macro's typical-only view and are estimates.
The synthesis log counts 24,607 cells, the eight macros among them; the
sign-off's ``synth_cells`` counts the standard cells alone, as in release
1.1 (22,606 and 22,598).

Own checks
----------

=============================  ===================================================
check                          result
=============================  ===================================================
floorplan (check-floorplan)    PASS, utilization 45.3%, central region 58.5%,
                               24 chains, the longest 330 of 450
pins (check-pins)              PASS, 200 signal pins equal doc/pins.csv; the
                               planted copy fails on ``s_axi_rdata[0]`` alone
scan flush (check-scan)        PASS, 7,783 bits back unchanged, capture changed
                               715 registers
four-state (xcheck)            PASS, 6,791 ``clk`` edges, none with an unknown
                               control output
idle power (idle-power)        bypass 5.201 mW (10.6%), hold 1.201 mW (2.4%),
                               workload 49.285 mW
rules (route and eco stages)   OPEN, rules 1 and 2 held, rule 3 at 365 stub
                               shapes and 1,184 macro crossings, no flow shape;
                               the planted wire and via each fail
hand-off (handoff)             PASS, 110 files, 471.0 MB, tree clean
=============================  ===================================================

The idle-power check of this commit held the windows to the requirements'
15%. Commit 9ee11ee then added release 1.2's own targets (12% and 7.50 mW for
bypass, 4.1% for hold, 59.58 mW for the workload), and the tightened check
passes on this run's reports::

    power: bypass standard-cell power 10.553% against at most 12.000% (of the workload's)
    power: bypass standard-cell power 5.201 mW against at most 7.500 mW (85% of release 1.1's 8.824 mW)
    power: hold standard-cell power 2.437% against at most 4.100% (of the workload's)
    power: workload standard-cell power 49.285 mW against at most 59.578 mW (97% of release 1.1's 61.421 mW)
    power: PASS idle power

On release 1.1's own reports it fails on the two bypass figures and the
workload, as it must.

The moire counter's 45 registers sit at x 1,483 to 1,523 um and y 114 to
272 um, beside the register port, with their gate at (1,494, 199) um on the
``u_gate_out`` branch, placed and clocked by the normal flow.

SRAM derate margins
-------------------

``make sram-derate`` on this build's sign-off parasitics::

    limit ss_100C_1v60: setup late fails from derate 9.451 (passes at 9.450): -0.0004 ns, u_linebuf.u_l2.u_macro/dout1[7] to u_linebuf.u_l2.capture_q[7]$_DFFE_PP_/D
    limit ff_n40C_1v95: hold early passes down to derate 0.000: 0.1912 ns into the macros, 6.5186 ns out of them

These are estimates from the typical-only view.

Mutant proofs
-------------

``make mutant-proofs`` ran on the working tree of commit 744bdfb's RTL. Both
proofs of the survivors ended undecided after 1,800 s (exit 2), as in release
1.1, so neither is proved; the clock gate count passed::

    mutant: FAIL (exit 2), window_valid_stuck1.patch is not proved equal to the RTL
    mutant: FAIL (exit 2), rest_fraction_bit1.patch is not proved equal to the RTL
    gates: u_gate_out passed 19872 edges outside the reset and missed 0 during it
    gates: PASS

The fourth survivor of this release, bit 11 of the measured line period stuck
at 0, has no patch or proof (tb/README.rst).

CI
--

``bash .ci/run`` with an empty HOME passed on a clean clone of commit
8fee6e2 in 5 minutes, and again on commit 6719681, after the release
records (runs/runs.csv, rows ci-1.2 and ci-1.2-final). Later commits change
only the README and the run records.
