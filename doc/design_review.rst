Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row below is a fault that was shown with its failing
case, the fix that the specification adopted, and the test or run that covers
it. Rows R13 to R17 come from a second reading of the plan; rows R18 and R19
were found while the specification was written, and R20 when the power grid
changed after the RTL freeze. Rows R21 to R27 come from the review of the
release 1.1 change (MOIRE_COUNT as an ECO), which was given
the requirements, the interface, the specification and the plan of the
change. Rows R28 to R35 come from the review of the release 1.2 power plan
(runs/power-recovery.rst, Plan), which was given the requirements, the
interface, the floorplan notes and the plan, and worked its cases in
simulation of the release 1.1 RTL and of the changed RTL. R36 was found when
the proof against release 1.1 reported a difference after release 1.2. Rows
R37 to R43 come from the review of the release 1.3 spare plan, which was
given the requirements, the specification's Spare cells section, the
floorplan notes, the integration notes and the rule script, and worked its
cases on the placed and routed design with the spares, with trial hook-ups
timed in the layout tool and the scan and four-state checks run on the
routed netlist. Rows R44 to R46 come from the review of the release 1.4 ECO
plan (the ECO plan of commit 9cd30f8), which was given the requirements, the interface, the
specification and the integration notes with the change's patch, edit script
and routed result, and worked its cases in simulation of the RTL and of the
routed netlist and in timing with the extracted layout. Rows R47 to R58 come
from the review of the release 2.0 plan of the 90 MHz grade (runs/speed-90.rst,
Plan), which was given the requirements, the interface, the specification,
the integration and floorplan notes, the constraints, the sign-off
configurations and the register port's RTL, and worked its cases by
arithmetic on the budgets and, for R47, in simulation of the register port
with the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A coefficient correlation of level-1 and level-2 details scores moire
       and periodic texture alike, because for one sinusoid both are in
       phase; a 45-degree pattern defeats orientation dominance.
     - serious
     - The score compares window energies in the log domain across scales
       and across orientations (specification, Classifier).
     - make model-check on the beat, texture and edge images; bench run
       ``images``.
   * - R2
     - With one address counter and "read a+1, write a", every cascade
       stage shifts its line by a few columns and the output is shifted
       12 columns at zero thresholds.
     - serious
     - One read address per cascade, read-ahead equal to the registers
       between read and write (2), addresses taken from the step's pair
       number, which runs on across line ends, so no prefetch is needed.
     - bench run ``identity``; bench run ``gaps``.
   * - R3
     - Full-width products in the classifier cost over 30,000 cells before
       the window registers, so no window reaches 34,000 cells.
     - serious
     - Magnitudes are compressed to a leading-one position and a 3-bit
       mantissa; energies and the score use adders only.
     - Trial synthesis at every window (runs/trial-synthesis.rst):
       18,154 to 22,498 cells, window 16 chosen.
   * - R4
     - The datapath placed only between the west and east macros sits at
       97% local density while the whole die reads 46%.
     - serious
     - Thin outer write strips, wide capture strips, the datapath spread
       over the centre and both capture strips; region density with
       padding under about 60%.
     - ``make check-floorplan`` in CI: centre 57.3% with padding at the
       freeze; runs/first-placement.rst.
   * - R5
     - Reserved met4 tracks over the macros: the macro's own met4 cuts most
       of them, and at least two met4 pins of each macro lie on a reserved
       track at any x offset.
     - serious
     - Blockages outside the SRAM footprints only, x offset modulo 4.6 um
       chosen for the fewest hits, three reported classes; the macro classes
       stay listed as misses.
     - ``make check-rules`` and the routed rule check of the route stage,
       seen to fail on a wire placed on a reserved track; the two macro
       classes stand in tb/pending (runs/reserved-pin-access.rst).
   * - R6
     - An asynchronous reset of one domain alone changes registers inside
       the other domain's setup window (a shadow load or a clear then takes
       mixed values).
     - serious
     - Registers that launch a crossing reset synchronously on their own
       clock edge.
     - Bench run ``resets`` at each clk phase around a shadow load, a commit
       and a clear, from a random start state.
   * - R7
     - A change from filtered to bypass at a frame boundary: a bypass frame
       without the line delay starts its output before the filtered frame's
       replay ends, and latency jumps by three lines.
     - serious
     - Bypass takes ``x(n-3)`` from the line buffer through a delay equal to
       the filtered path.
     - Bench run ``modes``.
   * - R8
     - ``rst_n`` alone mid-frame clears the shadows, and the core then runs
       on defaults while readback shows the programmed values; the AXI port
       completes transfers whose logic is in reset.
     - serious
     - The AXI port accepts nothing while either domain is in reset; the
       release of ``rst_n`` arms a shadow load from the committed bank.
     - Bench run ``resets``.
   * - R9
     - A write-one-to-clear pulse of one ``axi_clk`` cycle spans two ``clk``
       edges, so an event in the first ``clk`` cycle is wiped by the second.
     - serious
     - The clear's rising edge is detected in ``clk`` and acts once; an
       event in the same cycle wins.
     - Bench run ``regs`` with an event in each cycle around a clear.
   * - R10
     - The SRAM Liberty's 40 ps transition limit on address and mask pins
       is met by no sky130hd driver at the slow corner.
     - serious
     - A run-time copy of the view without the limit for the flow, an SDC
       max transition on those pins, a large buffer at each pin, the pins
       listed under ``[[timing.macro_pin]]``.
     - Sign-off electrical check, which passes with the 176 pins listed
       (runs/scan-signoff.rst).
   * - R11
     - Selecting pin-dense cells by pins per site alone ranks scan flops
       below a nand2; the check "no padded cell beside another cell" fails
       on the fill cells.
     - minor
     - Pin-count floor plus pins per site, list printed by the rule script;
       the check looks at logic cells only; region density counts padding.
     - Rule script's printed list; rule check seen to fail on two padded
       cells abutted.
   * - R12
     - The SRAM Liberty gives about 4.1 mW a macro at 75 MHz, above the
       3 mW that the requirements assume; adding 3 mW on top would count
       twice.
     - minor
     - Power and drop take the Liberty figure.
     - ``make idle-power``: 3.98 to 4.00 mW a macro at full rate by the
       Liberty view, an estimate (runs/idle-power.rst).
   * - R13
     - In scan, the reset synchronizers are in the chains: with ``scan_en``
       low at capture, a shifted 0 in a synchronizer flop clears the core
       before the capture edge and the pattern is lost.
     - serious
     - A ``scan_mode`` input, high through load, capture and unload, makes
       the internal resets follow the reset pins directly.
     - ``make check-scan`` on the routed netlist: a load, capture and
       unload with the synchronizers at zero and at one
       (runs/scan-shift-test.rst).
   * - R14
     - Bypass keeps the line-buffer and reconstruction gates open, about a
       quarter of the block, and the idle run mixes bypass and hold into
       one figure.
     - serious
     - Separate root gates: ``u_gate_ylb`` (Y0 to Y2) and ``u_gate_out``
       (bypass delay and output stage) run in bypass; ``u_gate_llb``
       (Y3 and the L cascade), analysis, classifier, shrink and
       reconstruction close. Bypass and hold are measured separately.
     - ``make idle-power`` with separate bypass and hold windows: 13.7% and
       3.7% of full load at the freeze (runs/idle-power.rst).
   * - R15
     - A frame can run with registers that were written but never
       committed, because a commit copied the live registers at sof.
     - serious
     - COMMIT copies the live registers into a committed bank on
       ``axi_clk``; shadows load only from the bank.
     - Bench run ``regs`` (uncommitted write before a sof).
   * - R16
     - The outer slices have no neighbour: a black apron changes the border
       column of a flat picture once a threshold is set.
     - minor
     - The interface requires the source to mirror the outer apron about the
       picture edge.
     - Bench run ``border``; interface specification, Video format.
   * - R17
     - Gaps in ``vin_valid`` inside a line shift the cascades when their
       registers run on clock edges instead of on pairs.
     - serious
     - Gaps are allowed; every cascade and window advances once per pair,
       and the capture register is loaded on the edge after each read.
     - Bench run ``gaps``.
   * - R18
     - The plan frames lines by ``vin_eol``. A short line would leave the
       cascade addresses out of step with the pair count, so every later
       line of every later frame is shifted.
     - serious
     - Lines are framed by the pair count from sof alone; ``vin_eol`` is
       checked, and an early ``vin_eof`` is completed with virtual pairs.
     - Bench run ``malformed``.
   * - R19
     - With the gates of R14 the routed block still drew 15.5% of its
       full-load standard-cell power in bypass, because the timing delay
       that runs in bypass carried every pair's whole tag through 19
       stages.
     - serious
     - The delay carries only the four output flags, cropped at its input.
     - ``make idle-power``: bypass 13.7% after the change
       (runs/idle-power.rst), 14.2% in the release build
       (runs/release-1.0.rst).
   * - R20
     - The grid change of rule 3 leaves the vias off every SRAM supply bar
       at a reserved track. At an offset where both bars of one supply sat
       there, a macro would keep no via on that supply, and with one bar
       left each macro draws its ground current through it alone.
     - moderate
     - The grid stage stops if a macro keeps no via on a supply; the drop
       is judged with the vias removed.
     - The grid stage's check (seen to stop on a build where every bar was
       taken as blocked); sign-off ``grid`` and ``ir``: VGND drop 0.37%
       against 0.24% before (runs/rule-3-srams.rst, runs/release-1.0.rst).
   * - R21
     - The derivation copies the registers' data cones only. Where synthesis
       moved an enable into a fine-grained clock gate, MOIRE_COUNT would copy
       the running count on every clock and read 0 after every frame; the
       same gap can hide or invent a change in a gated start register (the
       read-data flops).
     - serious
     - Registers are compared by the value that they take on their next
       edge, with every clock gate on the way counted in. A changed register
       keeps its start clock, and the derivation stops where the start gate
       would hold a register that the new design loads. New registers are
       clocked through the matching start gate or a copy of the new one.
     - Sign-off ``equiv`` and ``rtl`` on the ECO database against the
       resynthesized patched RTL; the bench's MOIRE_COUNT reads on the ECO
       netlist (``gatesim``).
   * - R22
     - The plan counts on the score stream's tag (``out_row`` and the pair
       number). Release 1.0 reads no such tag bit after the classifier, so
       synthesis removed them; the patched netlist brought back 76 tag
       registers through the analysis and classifier.
     - serious
     - Each lane's hit bit travels with the shrunk and summed pair to the
       output stage and is counted with ``vout_valid``, so no tag is needed
       and only output samples count. The ECO adds 52 registers.
     - Synthesis of the patched RTL (runs/eco-moire-count.rst); bench checks
       of every frame's count.
   * - R23
     - The ECO's placement and routing could break the manufacturability
       rules: new pin-dense cells legalized without padding, new wires on a
       reserved met4 track.
     - moderate
     - The ECO stage pads the pin-dense masters before legalizing, routes
       with the release's track obstructions in the database, and runs the
       rule check on its routed DEF.
     - The rule check of the ECO stage and of the release 1.1 hand-off.
   * - R24
     - No run sets the field's upper bits: bit 21 needs 2,185 lines of hits,
       and the test frames have 16 lines, so a mutant that shortens the
       counter survives.
     - moderate
     - None in the bench, whose runs must stay within the sign-off's time
       for all runs. From release 1.2 a test of its own counts a frame of
       4,095 lines of moire samples and reads bit 21 over the register
       port.
     - ``make moire-check``, which fails on a counter cut to 14 bits
       (``make moire-check-mutant``).
   * - R25
     - The reset tests of the plan leave out ``rst_n`` in the cycle of the
       ``vout_eof`` pair and the one after, ``axi_rst_n`` across a take, both
       resets together and a read in the first cycle after each release.
     - minor
     - The bench's resets run covers them (tb/README.rst).
     - Bench run ``resets``.
   * - R26
     - The plan's frame-boundary argument is wrong: score elements of a
       frame follow its take, and 66 clocks is when a sof is accepted, not
       when scores start.
     - minor
     - With the hit bits carried to the output, only output pairs count,
       and the argument is no longer needed. The interface gives the rule.
     - Bench checks of every frame's count, frames back to back in the
       ``workload`` run.
   * - R27
     - Random simulation can show that two cones differ but not that they
       are equal; a change seen only on a read of one address could be
       missed.
     - minor
     - The derivation simulates 16,384 random values a leaf; the ID bits
       (a read of address 0) were found. The equivalence proof is the check.
     - Sign-off ``equiv`` on the ECO database.
   * - R28
     - The bypass target cannot be met by the timing ring alone. With the
       workload at 97% of release 1.1's, 12% of it is 7.15 mW, and from
       9.124 mW the ring would have to save over 2.0 mW in bypass, while
       the removal of 228 of the delay's registers in release 1.0 saved
       1.10 mW, about 4.8 uW a register.
     - serious
     - The plan adds the gates of the shadow, step, counter and register
       bank groups and a gate for each ring entry, and judges each change by
       the per-unit breakdown of the bypass window.
     - ``make idle-power power-breakdown`` on each build
       (runs/power-recovery.rst).
   * - R29
     - Hold must stay within 4.1% of the new workload figure. The input
       data register alone saves about 20 uW of hold power, while the
       alignment ring lowers the workload by several mW, so the hold ratio
       rises to about 4.5%.
     - serious
     - The gates of ``u_ctrl`` and ``u_regs`` take the registers that
       clock in hold frames off the ungated branches.
     - ``make idle-power`` (hold window).
   * - R30
     - With the tags inside the alignment ring, the first four scores after
       a core reset read tags written before it, and the shrinkage unit's
       tag check fires (resets run, random start; four-state check).
     - moderate
     - The tags stay in their reset shift line and delay, outside the
       ring.
     - Bench run ``resets``; ``make xcheck``.
   * - R31
     - The read multiplexers of the rings (228 bits 9:1, 20 bits 19:1) are
       pin-dense and padded, and could take the central region over its
       60% density bound.
     - moderate
     - Shown by the floorplan check: with both rings the starting
       utilization was 47.8% (target 46%) and the central region 60.3%.
       The ring entries, whose gate is their write enable, take plain
       flip-flops in place of enable flip-flops, which pays for the
       multiplexers (45.3% and 58.5%).
     - ``make check-floorplan``.
   * - R32
     - Ring pointers that are not reset come out of step with the valid
       chain after ``rst_n`` in mid-line, and the overwrite assertion fires.
     - minor
     - Both pointers reset with the core reset, the read pointer the
       lookahead behind the write pointer (specification, Delay rings).
     - Bench run ``resets``; the rings' assertions.
   * - R33
     - The locked bench never shows the timing ring at the ports after a
       reset, since its reset runs use filtered frames only.
     - minor
     - None in the locked bench. The reset case was worked in a review
       simulation of rst_n, both resets and a commit in mid-frame around
       bypass frames, which passed on release 1.1 and on the changed RTL.
       The sequential proof against release 1.1's RTL did not finish.
     - ``make change-sim`` (resets in bypass frames, compared with release
       1.1); listed as a weakness of the locked bench (README).
   * - R34
     - The counter's relay and the clock tree are rebuilt by any new
       layout, so they cannot be counted as savings against a new layout of
       release 1.1's RTL.
     - minor
     - Neither is counted; the baseline names both layouts.
     - runs/power-recovery.rst, Baseline.
   * - R35
     - The specification said that the input register samples every port
       on every edge, which the input data register no longer does.
     - minor
     - The specification is reworded (Frames and steps).
     - Review of the specification.
   * - R36
     - The timing ring's entry gates are open while the core reset is low,
       so each flag register takes a clock edge on the edge where the core
       reset ends. If the reset ended before that edge reached the register,
       every entry would take the unreset tag's flags, and a stale pair
       would leave after the reset. The equivalence tool, which counts such
       an edge, reported this as a difference from release 1.1.
     - minor
     - None in the RTL. The layout meets removal there (1.138 ns at ff), and
       the specification states the need (Delay rings).
     - The sign-off's removal check; runs/change-proof-race.rst.
   * - R37
     - A metal-only change through the ECO stage added a base-layer cell.
       New register bits from island 06 beside ``u_regs.u_gate_live``
       missed hold by 0.084 ns at ff, and the stage's hold repair then
       inserted a delay cell, or resized 4,328 cells with the fill left in.
       Port buffering, legalisation and fill could add cells too.
     - serious
     - The ECO stage has a metal-only mode (``ECO_METAL_ONLY``, from the
       final database named by ``ECO_FROM``): no repair, port buffering,
       legalisation or fill, and the stage fails if a cell is added, moved,
       resized or removed, or if timing fails before or after routing
       (integration notes, Metal-only changes).
     - ``make check-metal-only``: a spare buffer rewired in metal passes, an
       added buffer fails.
   * - R38
     - A used spare flip-flop escaped scan unseen. With
       ``spare_06_sdfrtp_1_0`` clocked from a ``u_regs`` leaf and its D
       taken from the bank, its SCD still tied, the scan tracer still called
       it a spare and the scan test passed with an unscanned working
       register. The integration notes made scan optional for new bits.
     - moderate
     - A flip-flop counts as a spare only while every input is on its own
       island's tie, in the scan tracer and in the floorplan check. The
       integration notes require new bits on a chain.
     - ``make check-scan`` on a copy of the routed netlist with that
       spare's clock connected (runs/spare-cells.rst).
   * - R39
     - The integration notes gave a new bit the domain's asynchronous reset,
       but the register bank resets synchronously, and its own registers
       have no reset pin.
     - minor
     - The notes now say to reset a new bit as its neighbours are reset,
       with RESET_B tied high and the reset built into D where they reset
       synchronously.
     - Review of the integration notes; a bench test of the change's own
       netlist when a change is made.
   * - R40
     - The pitch derivation took 25 um for finding free rows, but the stage
       searched 25 um on each axis, so islands 09 and 12 stood 31.3 and
       32.2 um from their points. Registers moved by up to 24.3 um after
       the spare stage, against 15 um allowed.
     - minor
     - The stage keeps a lattice island only if its centre lies within
       25 um of the point in Manhattan distance, and the drift allowance is
       30 um, which makes the radius 195 um (doc/floorplan.rst, Spare
       islands).
     - ``make check-spares`` on the routed design (distance item);
       runs/spare-cells.rst gives the offsets and moves of the release
       build.
   * - R41
     - The floorplan notes said that the one-site blockages keep the
       padding of spares and neighbours apart, but after legalisation a
       pin-dense design cell stood exactly one site from a spare in 22
       places. Rule 2 still held.
     - minor
     - The notes claim only rule 2 after the spare stage.
     - The rule check of the routed DEF (rule 2).
   * - R42
     - The integration notes cleared ``dont_touch`` on the tie net only,
       and moving a spare's input then failed on the spare's own
       ``dont_touch``.
     - minor
     - The notes clear it on the spare and its tie net, as the rewiring
       test's edit does.
     - ``make check-metal-only``.
   * - R43
     - The specification gave 0.215 fF/um as the flow's wire model for the
       spare buffer's 250 um, but the flow models signal wires as met1; the
       figure is met3's, the most capacitive routing layer.
     - minor
     - The wording is corrected. The buffer's transition (0.32 ns at
       70 fF) stands.
     - Review of the specification.
   * - R44
     - After ``rst_n`` alone, with the commit flag at 1 (an odd number of
       COMMITs since the register port's reset), the first plan's pending
       mark was set in the first cycle after the release, because frame
       control's copy of the flag, ``commit_seen``, is cleared by ``rst_n``
       and the flag is not. The next sof set COMMIT_APPLIED, where the
       interface says that the bit stays clear, at the RTL and on the
       routed netlist.
     - major
     - The record compares the flag with a copy of its own,
       ``commit_mark``, which follows the flag on every edge and has no
       reset. The bench's new run had found the same fault.
     - Bench runs ``commit_applied`` (``rst_n`` at its minimum length after
       odd and even COMMIT counts) and ``resets``, on the RTL and the ECO
       netlist in the sign-off run; ``make commit-mutants`` (mutant
       ``flag_copy_reset``).
   * - R45
     - The first budget on ``nets_rerouted`` was 54, and the first routed
       ECO rerouted 55 nets: 22 created, 27 rewired and 6 neighbours that the
       router moved. The comment's derivation also miscounted its parts.
     - minor
     - The budget is the ECO stage's own count of created and rewired nets
       (56 for the final edit script, each part counted in the comment)
       and a quarter more for neighbours, 70. The final run rerouted 64.
     - The ``[frozen]`` check of release 1.4's ECO configuration (goal
       ``nets_rerouted``), runs/eco-commit-applied.rst.
   * - R46
     - With a commit pending and ``axi_rst_n`` falling 2 ns before the edge
       that accepts a sof, the sof loaded the committed bank and set the
       bit, since the core sees the port's reset only after the port's
       first ``axi_clk`` edge in reset. The first interface text said that
       the mark was dropped on every edge with ``axi_rst_n`` low.
     - minor
     - The interface (COMMIT_APPLIED) and the specification's reset table
       say when the core sees the port's reset, and that a sof up to the
       port's first edge in reset still loads the committed bank.
     - Bench run ``commit_applied`` (``axi_rst_n`` 3 to 1 ``clk`` edges
       before a sof, on and between ``axi_clk`` edges).
   * - R47
     - At 90 MHz a write has ``awvalid`` and ``wvalid`` high from just after
       an ``axi_clk`` rise, and ``rst_n`` falls 3.3 ns before the next rise.
       The first plan cleared ``u_regs.core_open`` with the core reset at
       once, so ``awready`` and ``wready`` fell before that rise. A master
       that had already taken them as high (the bench samples half a
       ``clk`` period before the edge, and a master held to the 10.7 ns
       budget about 0.4 ns after the mid edge) counted both handshakes, the
       port took neither, and no write response ever came. Simulated at 7.8
       and 11.0 ns after the mid edge. A change near the edge could also
       write part of a threshold.
     - major
     - The clear acts at once only in the first ``clk`` cycle of an
       ``axi_clk`` cycle (``first_half``, from an ``axi_clk`` toggle and its
       ``clk`` copy, held to ``axi_clk`` by an assertion); a reset that
       begins in the second cycle closes the port on the handshake edge
       through ``core_open``'s input. A core reset within about 1 ns before
       the mid edge still reaches the pins after the point that a master
       held to the full budget needs, which the README lists as a weakness.
     - ``make axi-reset-check`` (72 cases, ``rst_n`` at 0.1 to 0.9 of a
       ``clk`` period after either edge, writes, lone halves and reads) and
       ``make axi-reset-check-plant`` (the first plan's clear fails 36
       cases); ``make axi-top-check``, whose second sweep pulls ``rst_n``
       in the first ``axi_clk`` cycle after the register port's own reset
       (288 cases), with its planted ``phase_seen``; the bench's ``resets``
       and ``commit_applied`` runs.
   * - R48
     - The plan gave release 1.4's ready paths 2.63 and 0.41 ns, without the
       0.4 ns setup uncertainty (2.233 and 0.011 ns), and the recovery of
       the clear's release 11.111 ns where it is 10.711 ns.
     - minor
     - Figures corrected in the plan.
     - Review of the plan; sign-off ``slack`` (recovery items).
   * - R49
     - The plan took the SRAM reads from 2.74 to about 0.5 ns of slack at
       90 MHz. The view launches read data on the falling edge, so a read
       loses half of the 2.222 ns change of period: about 1.63 ns remain,
       from release 1.0's derate run. A half-period path also loses any
       duty-cycle error of ``clk``, which nothing limited.
     - minor
     - Figure and source corrected; the integration notes require a 50%
       duty cycle on ``clk`` and say why.
     - ``make sram-derate`` on the 90 MHz sign-off run (estimates, on the
       typical-only view).
   * - R50
     - The video budgets counted a clock to Q at the inputs and left out
       the port registers' offset from the mean arrival, which the sign-off
       allows up to 0.5 ns: the worst input has 4.211 ns and the worst
       output 3.511 ns. ``vin_valid`` also enables a clock gate, whose check
       comes earlier than the registers' mean.
     - minor
     - The plan budgets the ports with those terms.
     - Sign-off ``slack`` and ``port_skew`` items of signoff/dmr_90.toml.
   * - R51
     - The plan left out two path classes: the root gate enables, launched
       at the leaves and captured beside the clock pins, which lose the whole
       insertion delay, and the scan ports in the functional mode, which
       keep the video budgets while the chains end anywhere in the block.
     - minor
     - Both classes added to the plan's table.
     - Sign-off setup in the functional mode at ss.
   * - R52
     - The clock tree section aimed at release 1.2's ``clk`` figures only,
       with no target for ``axi_clk`` or for the gap between the two trees'
       means, named no tree-build setting, and did not say that a chip
       balanced to release 1.4's insertion must be balanced again.
     - minor
     - The plan holds the two means within 0.1 ns at every corner; the tree
       builder's distance between buffers is the setting; the integration
       notes give both trees' insertion delays of release 2.0.
     - Sign-off ``clocks`` and hold at ff; ``timing/clock_latency.csv`` of
       the hand-off set.
   * - R53
     - Adding pipeline stages would change the 22 clocks of latency that
       the specification states and that release 1.4's function includes,
       at both grades, and the line buffer paths cannot take one.
     - minor
     - Latency stays 22 clocks. A trial that added three stages in the
       classifier and shrink units (placed worst slack -0.081 ns against
       -0.956 ns) was not taken: it cost 3 clocks of latency, 1,564
       registers and eight times the bench's run time, and the grade closes
       without it (runs/speed-90.rst).
     - Bench ``bench_latency_clocks`` at both grades.
   * - R54
     - The plan held the drop to the whole 3%, which the requirements share
       between the levels, and the 3.6 mW floor for an SRAM was applied in
       the idle-power table only.
     - minor
     - The integration notes restate the block's own drop at 90 MHz and
       the rest of the 3% left to the chip; the record compares each
       SRAM's power in the sign-off run with 3.6 mW.
     - Sign-off ``ir`` and ``power`` of signoff/dmr_90.toml,
       runs/speed-90.rst.
   * - R55
     - Port behaviour that moves was not stated: after a core reset's
       release the ready outputs rise one ``axi_clk`` edge later than in
       release 1.4, the port tables still gave 75 MHz, and the reset bound
       is now a third of either period. The ID stays 0x444D5203.
     - minor
     - The interface and the specification's reset table give the ready
       edges and both grades' clocks; the ID stays, because the register
       map and function are release 1.4's.
     - ``make axi-reset-check``; the bench's ``resets`` run.
   * - R56
     - ``axi_rst_n`` alone drops the ready and valid outputs at once, so a
       master that is not reset with the port can lose a handshake in
       flight, as in R47. This is release 1.4's behaviour.
     - minor
     - The integration notes require the AXI4-Lite master to be reset with
       ``axi_rst_n``.
     - Review of the integration notes.
   * - R57
     - The idle-power check ran at 11.111 ns only, so the 75 MHz grade that
       the same layout is sold as was not measured.
     - note
     - ``make signoff`` runs ``make idle-power`` at both periods.
     - ``make idle-power`` with ``CLK_PERIOD_NS`` at 13.333.
   * - R58
     - A new placement cannot keep release 1.3's spare islands as placed,
       the plan named no check of a metal-only change at 90 MHz, and the
       integration notes still cited release 1.4's ECO targets and folders.
     - note
     - The spare stage places the islands again by the same rules, with
       their check and planted failures; ``make check-metal-only`` runs on
       the 90 MHz build; the integration notes no longer cite the ECO build.
     - ``make check-spares``, ``check-spares-planted`` and
       ``check-metal-only`` on the release build.
