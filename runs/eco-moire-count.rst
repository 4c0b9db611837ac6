ECO: the moire statistic on the release 1.0 database
====================================================

Release 1.1 adds MOIRE_COUNT and the new ID as a functional ECO on the routed
database of release 1.0 (eco/README.rst). This record gives how the netlist
change was derived, what the ECO stage changed, the chain that took the new
registers, timing and power before and after, and what failed on the way.
Unless a line names another run, the figures come from the ECO build of
release 1.1 (runs/release-1.1.rst).

Deriving the change
-------------------

The patched RTL was synthesized with the release's synthesis script
(``make eco-synth``), its operators built as in release 1.0: release 1.0's RTL
was synthesized again with the same script, which recorded how each operator
was built and gave a netlist equal to release 1.0's (``cmp``), and the patched
RTL's synthesis followed that record (tools/eco_synth.tcl). It gave 22,606
cells against release 1.0's 22,381, with 7,764 registers against 7,712.
eco/derive_patch.py then simulated the start database's netlist (30,290
cells, scan and repair included, ``scan_en`` held low) and the new netlist on
16,384 random values a leaf, seeded by each leaf's name::

    derive: start netlist 30290 cells, changed RTL 22606 cells
    derive: 7712 registers compared, 22 changed, 52 new

The 22 changed registers are ``u_regs.s_axi_rdata[21:0]``: bits 21 to 0 take
MOIRE_COUNT at index 0x0D, and bits 1 and 0 also the new ID.
The comparison counts each register's clock gates into the value that it
takes (design review, row R21); every changed register keeps its start
gate, which already holds it whenever the new design holds it. The 52 new
registers are ``u_moire.running_count`` and ``moire_count`` (44),
``u_shrink.product_hit`` and ``sh_hit``, and ``u_recon.sum_hit`` and
``vout_hit``. Their fan-in cones were copied from the new netlist (224 logic
cells) and every net whose values equal a start net's was taken from the
start instead.

A first RTL counted on the score stream and its tag. Its synthesis brought
back 76 tag registers that release 1.0 had removed as unread
(``cls_tag``, ``margin_tag``, ``tag_line`` and others in the classifier and
analysis, pair bits 8 to 4 and ``out_row``). The RTL was changed before any
layout to carry a hit bit per lane to the output instead (design review
R22), which needs 52 registers.

The change in the layout
------------------------

flow/functional_eco.tcl (``make eco-functional``) read the release
database, added the 276 cells of the patch (the 52 registers as their scan
twins), reconnected the 22 data pins and removed the start logic that then
drove nothing: the old read-data multiplexer of ``u_regs`` and the repair
buffers on its nets, 104 cells. Before the new cells were placed, the free
sites under the li1 and met1 wires of the 119 SRAM nets that reach a reserved
track got 2,487 placement blockages, so that no new cell stands where a held
wire would shut in its pins. The new cells were placed at the mean of the
pins they join, spread by an incremental global placement among the locked
start cells and legalized with the rule-2 padding; 30 that fell into the band
of the register port's pins at the south edge were lifted out of it first.

Each new register's clock pin joined the nearest leaf of its gate's tree
(``u_gate_out`` for ``u_moire`` and ``vout_hit``, ``u_gate_rec`` and
``u_gate_shr`` for the others) that clocks no register reaching a port
through buffers or inverters, at most four new sinks a leaf, over 4 leaves.
The ``u_moire`` clock gate was copied 7 times, one gate for each 6 of its 44
registers, each at the middle of its group. The 10 new sinks of
``u_gate_out``'s leaf 8, which lie 800 um south of that tree among the
register port's logic, take the clock from a relay pair: the first buffer
stands beside the buffer two levels up and is fed from the net ahead of it,
the second stands among the sinks. The 52 registers went into the chain of
``scan_out[18]``, each ahead of its nearest member but never at a chain's
head, which made that chain 378 registers long (the others keep 326).

Repair of slew, capacitance (both with 30% margins) and hold (margin
0.04 ns) ran with the start cells locked after placement, after the first
route on its extracted wires, and twice more on the wires of the passes
before. Each route pass destroyed the wires of the nets whose cells changed
and held the SRAM nets' wires as special wires; one net that the router put
on a reserved track was routed again twice with those pieces blocked.

Against the start database, as sign-off's ``frozen`` and ``goals`` count
them: 498 cells added, 104 removed, none resized and none moved, and 1,471
nets whose wiring differs (the ECO routed 937 again; the rest are nets whose
pins or neighbours changed). The rule check of the routed DEF stayed at 397
stub shapes and 1,184 macro crossings.

Before and after
----------------

Both columns are sign-off figures, of signoff/dmr.toml on the release 1.0
build and of signoff/dmr_eco.toml on the ECO, from the runs of runs/signoff.csv.
Power and IR rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO (release 1.1)
   * - setup slack, func, ss
     - +0.408 ns
     - +0.408 ns
   * - hold slack, ff
     - +0.092 ns
     - +0.080 ns
   * - setup slack, scan shift, ss
     - +14.917 ns
     - +14.864 ns
   * - clock skew, ss; port skew
     - 0.612 ns; 0.454 ns
     - 1.067 ns; 0.901 ns (the ``u_moire`` registers behind their gates)
   * - worst clock-pin slew, tt
     - 132 ps
     - 139 ps
   * - cells placed; cell area
     - 30,282; 462,728 um2
     - 30,680; 466,273 um2
   * - wire length
     - 1,929,380 um
     - 1,962,492 um
   * - power at the workload (estimate)
     - 92.14 mW (clock 14.55 mW)
     - 92.40 mW (clock 14.73 mW)
   * - idle power, bypass and hold (``make idle-power``)
     - 14.2%, 4.0%
     - 14.4%, 4.1%
   * - static IR drop, VPWR and VGND (estimate)
     - 0.25%, 0.37%
     - 0.26%, 0.37%

What failed on the way
----------------------

Each line is one ECO run on the same start database and patch, with the
change that the next run made.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - change that followed
   * - new cells at the mean of their pins only
     - global route overflow of 1,058 near the register port (269% of the
       tracks at (1407.6, 27.6) um), 2,788 router violations after five
       passes; stopped
     - incremental global placement of the new cells among locked start
       cells
   * - placed, no repair
     - routed and extracted: -2.29 ns setup; new minimum-size cells drove
       up to 0.13 pF (6.5 ns slew), one load hung on the port buffer of
       ``s_axi_araddr[3]`` and others on the root of the reset tree
     - candidate nets chosen by the nearest driver; slew and capacitance
       repair after placement; a second repair and route after extraction
   * - two repair rounds
     - 6 shorts left after 55 router passes in 11 minutes, all at the south
       edge next to the read-data registers; extraction refused
     - new cells kept 40 um above the core's south edge; the router called
       again while violations remain
   * - clean route
     - rule check FAIL: 398 stub shapes against 397, a reset buffer net
       rerouted onto a reserved track where the blockage stops short of
       ``u_l3`` for its pins
     - tried: new cells kept 100 um above the edge, which cost 1.2 ns of
       setup at the first extraction and still gave 398, so 40 um stayed;
       kept: a net that strays onto a reserved track is routed again with
       that piece of track blocked (holding it below met4 with the router's
       per-net layers left it there)
   * - clean route and rules
     - sign-off (with the design file read from the wrong table, so its
       bench ran release 1.0) failed on parasitics of 132 nets, slew (0.97
       ns on a new net), hold at ff (-0.012 ns on a scan path in
       ``u_recon``), port skew (0.66 ns at the video outputs) and frozen
       placement
     - new register names written with escaped brackets as the start's are
       (the extraction did not match ``product_hit[0]``); repair with 20%
       slew and capacitance margins and a hold margin of 0.04 ns; no new
       sink on a leaf that clocks port registers, and no new leaf buffers
       on the tree (their load had slowed the video output leaves by 0.2
       ns); a port net is no candidate where another net has the values;
       the removed cells listed in the ``[frozen]`` exceptions
   * - hold margin 0.1 ns
     - 653 hold buffers and 1,437 nets routed again in the second round,
       because every start path within the margin took buffers
     - hold margin 0.04 ns
   * - clean route and rules, before the counter's clock gate
     - sign-off: clock slew 1.03 ns at the ``u_moire`` registers, which
       the new gate drove alone
     - two clock buffers behind the gate
   * - clock buffers behind the gate
     - rule check FAIL: stub class 404 against 397. The wires of four SRAM
       nets that ran over new cells were left free while routing and
       were rerouted onto more of the reserved tracks
     - tried: holding only wires whose li1 or met1 shapes run over new
       cells (402), and holding every such wire, where the router stopped
       with no access point for ``eco_u_regs__0638_/B2`` (DRT-0073) under a
       held met1 wire; kept: placement blockages over the free sites under
       the held wires' li1 and met1 shapes while the new cells are placed
       (over start cells too, the legaliser refused them, DPL-0033), and
       every such wire held. An intruding net that moved from one piece of
       reserved track to the next is now kept off both.
   * - blockages under held wires
     - rules OPEN at 397 and 1,184, routed clean. Sign-off FAIL: ``equiv``
       left 152 registers undecided (the multipliers behind
       ``u_shrink.amount1`` and ``amount2`` and the sum behind
       ``u_recon.sum_pixel``, which synthesis of the patched RTL had built
       otherwise than release 1.0); clocks: ``u_moire`` 1.3 ns after the
       tree's mean (port skew 1.33 ns in the scan mode, where their reset
       comes from the pin, against 1.2, and 1.31 ns in the functional mode
       for the register that had become the first of its chain), clock
       slew 244 ps at tt at the leaf of ``u_gate_out`` that the gate and
       ``vout_hit`` hung on from 800 um away; slew 0.7586 ns against 0.75
       on one new net
     - a run with four times the sign-off's time-outs left the same 152
       undecided, so the time was not the cause. Kept: the patched RTL's
       synthesis builds its operators as release 1.0's did (the release
       synthesis run again records its choices, and its netlist must equal
       release 1.0's); the gate copied for each 12 registers in place of
       clock buffers; leaves whose registers reach a port through
       inverters too are left out; no new register at the head of a chain;
       a third repair pass on the extracted wires
   * - the counter moved to within 60 um of the output stage's registers
     - the router left 46 violations in the east channel after three calls;
       stopped
     - dropped; new sinks far from their leaf take the clock from a relay
       buffer beside the leaf's buffer, fed from the net ahead of it
   * - relay beside the leaf's buffer, gate copies of 11 registers
     - sign-off FAIL only in clocks: 295 ps at tt at the far end of the
       relay's 800 um wire; slew 0.78 ns on a repair buffer's new net
     - a relay pair, the first beside the buffer ahead of the leaf's and
       fed two levels up, the second among the sinks; repair margins of
       30% and a repair pass on the wires of the pass before, repeated
   * - relay pair, gate copies of 11 registers
     - sign-off FAIL only in clocks: 166 ps at tt at the ``u_moire``
       registers (the copies' outputs 0.17 to 0.19 ns); cells added 498
     - tried: the registers moved halfway to their group's middle, which
       gave 173 ps and 514 cells; kept: one gate for each 6 registers, and
       the cell budget raised from 500 to 550
   * - one gate for each 6 registers
     - SIGNOFF PASS, 31 checks, 498 cells added; recorded in
       runs/signoff.csv
     - none
