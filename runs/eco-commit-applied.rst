COMMIT_APPLIED as a metal-only ECO
===================================

Release 1.4 adds STATUS bit 7, COMMIT_APPLIED, and the ID 0x444D5203 on
release 1.3's routed database with release 1.3's spare cells
(eco/README.rst). This record follows the ECO from its first placement of
the spares to the run that signed it off, at commit 1dbf67b and after, in
the build folder ``build/eco`` beside release 1.3's ``build/flow``.

Spares used
-----------

The edit script took 24 spares from four islands. Distances are Manhattan,
from the spare's centre to the centre of the registers that its group
joins: frame control's commit flag (``commit_seen`` and ``load_armed``) for
islands 07 and 39, the status and clear registers for island 33, and the
read selects of bits 7 and 0 with their value buffers for island 28.

======  =============================================  ============  ============
island  spares                                         use           distance um
======  =============================================  ============  ============
07      sdfrtp_1 x2, xor2_2, nor2_2 x2, mux2_2,        commit        113 to 142
        nand2_2                                        record
39      sdfrtp_1 x2, inv_2 x2, nand2_2 x2, a21oi_2,    bit and its   190 to 216
        mux2_2, buf_4                                  clear edge
33      sdfrtp_1, mux2_2, inv_2, nand2_2, buf_4        clear         6 to 24
                                                       request,
                                                       STATUS read
28      mux2_2, a21oi_2, inv_2                         read value    138 to 150
                                                       of bits 7, 0
======  =============================================  ============  ============

The registers are clocked from the leaf of the nearest scan register of
their clock and join its chain before it: island 33's clear request on
``clknet_leaf_2_axi_clk_branch`` before ``u_regs.clear_request[6]``
(26.6 um), island 07's two on leaves 6 and 7 of ``clk`` before
``u_ctrl.pair[1]`` and ``pair[3]`` (98.5 and 115.2 um), and island 39's two
on leaf 12 before ``u_ctrl.drain[4]`` (15.9 um). The scan test counts
7,788 scan registers, five more than release 1.3. The ``axi_clk`` chain
grew from 215 to 216 and two ``clk`` chains by two each, so the longest of the
24 chains now holds 332 (330 in release 1.3; the limit is 500).

Nets routed again
-----------------

The ECO stage reported 56 nets routed again, with no cell changed: 24 new
nets (the outputs of 19 gates and 5 registers) and 32 rewired, which are 10
design nets that gained a spare input, the 2 read value nets whose select
input moved to a spare, 4 scan shift and 4 scan enable nets, 4 clock leaves
and the 8 tie nets of the four islands. Sign-off's ``[frozen]`` check counts
64 nets rerouted: the router also moved the wires of 8 neighbours. The goal
in signoff/dmr_eco.toml allows 70.

Sign-off
--------

==============================  ===============  ===============
figure                          release 1.4      release 1.3
==============================  ===============  ===============
setup slack, func, ss           +0.654 ns        +0.660 ns
hold slack, ff                  +0.083 ns        +0.081 ns
setup slack, scan, ss           +17.267 ns       +17.268 ns
clock skew, port skew           0.772, 0.389 ns  0.776, 0.389 ns
power (workload, with SRAMs)    79.76 mW         79.73 mW
cells added, removed            0, 0
cells resized, moved            0, 0
nets rerouted                   64
via4 and met5                   0 changes
==============================  ===============  ===============

The run ``make eco-signoff`` ended with ``31 passed; failed: record``,
because runs/signoff.csv had no row for the new configuration; a run with
``--record`` wrote its rows. The power figure rests on the SRAM's
typical-only view and is an estimate.

What failed
-----------

The first edit script took every spare of a kind nearest one anchor, so the
change spread over islands 33, 07 and 28 with long nets between them. The
stage's estimate before routing showed 47 slew and load misses, among them
a spare register's output at 0.31 pF and the select of read data bit 7, an
o21ai_0, driving a wire to island 28 at 1.83 ns. The read changes were moved
to the selects' A2 inputs, whose drivers are buffers, and the groups got
anchors of their own.

The routed trials then failed the slew limit of 0.75 ns at ss, each on one
wire between islands:

==========================================================  ========  =================================
wire                                                        slew ns   mended by
==========================================================  ========  =================================
the commit flag's xor2_1 to island 07 (113 um)              0.88      island 07's xor2 compares the
                                                                      flag and its copy again
an xor2_2 used as a buffer, island 33 to 07 (309 um)        1.27      an inv_2 drives the request
                                                                      inverted
a spare register's output over a 162 um shift path          0.79      registers go on islands with a
                                                                      scan register within 120 um
core_ready by a buf_4 from the south edge to island 33      0.95      dropped with the copy below
an inv_1 of the core reset to island 39                     0.92      a mux2 applies the reset from a
                                                                      true reset net
==========================================================  ========  =================================

The bench written for the change (``commit_applied``) and the locked
``resets`` run failed on the first RTL: after ``rst_n`` alone the first sof
set COMMIT_APPLIED whenever the register port had taken an odd number of
COMMITs. Frame control's copy of the commit flag, ``commit_seen``, is
cleared by ``rst_n`` while the flag is not, so the flag looked changed in the
cycle after the reset. Masking that cycle with ``core_ready`` needed
core_ready, whose copies all sit at the south edge, on island 07, which took
the failing buffer chain above. The RTL now compares the flag with a copy of
its own, ``commit_mark``, which follows the flag on every edge and has no
reset; both runs then passed.

Mutants
-------

The sign-off's mutation check drew no mutant in the new logic, so
``make eco-mutants`` applies 13 mutants of the change (eco/mutants.tsv) to
copies of the patched sources and runs ``commit_applied``, ``regs`` and
``resets`` on each. The unchanged copy passes all three. Eleven fail the
``commit_applied`` run. Two survive:

- ``pending_kept_at_load`` keeps the pending mark after the load that takes
  it.
- ``set_on_any_start`` sets the bit at any accepted sof with a fresh commit,
  not only at one that loads.

Both look equivalent at the ports. A pending mark is set only by a change of
the flag, which arms a load in the same cycle, and a start without a load
clears neither. So a pending mark always has a load armed, every start with
a fresh commit loads, and a mark left after its load is only read again at
a load that a new commit, the port reset or a core reset caused, which set
or clear it anyway. ``make eco-invariant`` binds a checker into frame
control (eco/pending_check.sv) that fails wherever a commit is pending with
no load armed. It held on every ``clk`` edge of the ``commit_applied``,
``regs`` and ``resets`` runs (258,632, 87,258 and 245,337 edges), and
``make eco-invariant-mutant`` shows it failing on ``pending_kept_at_load``.
That is a simulation, not a proof, and the two survivors stand in tb/pending
under ``eco-mutants``.

Not checked
-----------

The nets between islands were judged by the stage's own extraction and the
sign-off run at ss and ff; no margin beyond the slew limit was asked for.
The scan shift paths of the new registers are timed by the sign-off run's
scan mode and flushed by ``make check-scan``; their hold at ff is part of
the scan mode's hold slack above.
