Power recovery for release 1.2
==============================

Release 1.2 keeps release 1.1's function, register map, ID, outline, macros
and pins, and is implemented anew from RTL with power recovered. Every
figure below comes from ``make idle-power`` (and ``make power-breakdown``)
on a routed and extracted layout at the typical corner with the locked
bench's workload and idle runs. Standard-cell power is given in mW; the SRAM
figures rest on the macro's typical-only view and are estimates.

Targets
-------

=============================== ======================================
window                          limit
=============================== ======================================
bypass                          12.0% of the workload, and 85% of
                                release 1.1's 8.824 mW (7.50 mW)
hold                            4.1% of the workload
workload                        97% of release 1.1's 61.421 mW
                                (59.58 mW)
sign-off power figure           release 1.1's 92.40 mW
=============================== ======================================

Baseline
--------

Release 1.1 was rebuilt from a clean clone of cb37a2d (``make eco-checks``),
and its own ``make idle-power`` on the ECO database gave::

    window       internal  switching    leakage      total    ratio     macros
    workload       39.991     21.430    0.00018     61.421   100.0%     31.892
    bypass          5.215      3.609    0.00017      8.824    14.4%     12.021
    hold            1.621      0.869    0.00017      2.489     4.1%      0.142

The breakdown of that database (``make power-breakdown``, whose totals equal
the lines above to the digit):

============== ========= ========= =========
unit           workload  bypass    hold
============== ========= ========= =========
u_classifier   14.859    0.000     0.000
clock tree     14.992    2.844     1.241
u_recon        13.717    2.450     0.000
u_analysis     7.048     0.204     0.000
u_linebuf      5.531     1.834     0.000
u_shrink       3.612     0.000     0.000
u_ctrl         1.068     1.067     0.915
u_regs         0.281     0.281     0.281
============== ========= ========= =========

============== ========= ========= =========
group          workload  bypass    hold
============== ========= ========= =========
clock trunk    0.110     0.069     0.049
gated branches 13.784    1.622     0.003
ungated        1.206     1.206     1.206
registers      35.267    4.239     1.185
combinational  4.332     0.211     0.014
port buffers   0.031     0.031     0.028
repair buffers 6.691     1.446     0.004
============== ========= ========= =========

Hold frames drew 2.4 of their 2.49 mW in the clock branches that no root
gate stops and in the registers of ``u_ctrl`` and ``u_regs``, which clocked
on every edge. In bypass frames the largest parts were the clock tree,
``u_recon``'s timing delay and the line buffers. A new layout of the same RTL
by the release 1.2 flow, with no other change, gave 61.235, 9.124 and
2.442 mW, so about 0.3 mW of the bypass figure moves with the layout alone.

Synthesis infers almost no clock gates in this design: with every register
kept as written for the sign-off's register comparison, release 1.1's
synthesized netlist holds 11 gate cells: the seven root gates, the counter's
gate and three that synthesis inferred. Every gate below is
therefore instantiated in the RTL through dmr_clock_gate.

Changes
-------

Each step was routed, extracted and measured. Steps 1 to 3 were judged on the
breakdown above and the review of the plan (doc/design_review.rst, rows R28
to R35).

.. list-table::
   :header-rows: 1

   * - step
     - change
     - workload
     - bypass
     - hold
     - floorplan check
   * - 1
     - input data loads with ``vin_valid``; gates for the shadows, step,
       counters and both register banks; both delays of ``u_recon`` as
       rings with a gate an entry, entries with their own enables
     - 52.349
     - 6.882 (13.1%)
     - 1.703 (3.3%)
     - FAIL, utilization 47.8%, centre 60.3%
   * - 2
     - as 1, alignment delay back as a shift register
     - 62.017
     - 6.425 (10.4%)
     - 1.481 (2.4%)
     - pass, 46.6%, 58.2%
   * - 3
     - as 1, ring entries without their own enables (plain flip-flops)
     - 51.574
     - 6.404 (12.4%)
     - 1.439 (2.8%)
     - pass, 45.1%, 57.4%
   * - 4
     - as 3, bypass flags in the timing ring, analysis taps held at zero in
       bypass, gates for the line position and the status
     - 49.310
     - 5.205 (10.6%)
     - 1.202 (2.4%)
     - pass, 45.3%, 58.5%

Step 1 took the alignment delay's 2,052 registers and the timing delay's 380
from clocking every stage on every sample to clocking one entry a sample, and
cut ``u_recon`` from 13.7 to about 4.0 mW of the workload. Its read
multiplexers added about 2,000 cells, so the starting utilization rose to
47.8% against the 46% (within one point) of the frozen outline, and the
central region to 60.3% against its 60% bound (review row R31).

Step 2 showed that the timing ring alone leaves the workload above release
1.1's (62.0 mW): the new layout's clock tree (1,229 cells against 565) and
repair buffers grew by more than the ring saved.

Step 3 found the area. Behind a gate of its own, an entry needs no enable
multiplexer, and plain flip-flops in place of enable flip-flops took
``u_recon`` from 84,840 to 61,141 um2 of synthesized area, which paid for the
read multiplexers.

Step 4 attacked what the bypass breakdown of step 1 still showed: the
timing ring's flags (76 registers in a shift line and delay), the analysis
inputs, which toggled the vertical filters' adders and 43 of the 300 most
active repair buffers although the unit's clock was stopped, and the
registers of ``u_ctrl`` on the ungated branch (0.87 mW in 54 buffers spread
along the south edge), of which the line count, period, status and clear
edges change only at a line's first or last pair or on an event.

The bypass breakdown of step 4 gives 2.03 mW in the clock tree (1.38 mW gated
branches, 0.69 mW ungated), 1.77 mW in ``u_linebuf`` (the Y cascade, which
bypass needs) and 0.66 mW in ``u_recon``.

What failed
-----------

- Clock tree settings. At the clock-tree stage a tree of clkbuf_4 and
  clkbuf_8 cells with clusters of up to 64 sinks, 150 um across, and a skew
  bound of 0.25 ns estimated 7% less clock power than the flow's tree, but
  the routed layout of step 3 with it gave 51.628, 6.683 and 1.532 mW, worse
  in bypass and hold than the flow's own (51.574, 6.404, 1.439). It was not
  kept.
- Write strips. Partial blockages at 15% over all six outer write strips
  broke global placement (final overflow 0.10, total negative slack of
  -183 ns, global route with 33,307 overflowing tracks). One blockage at 30%
  over the south-east strip, where the moire counter and the register bank
  had been placed, routed clean.
- Sequential proof with the equivalence tool. ``make change-proof``
  (tools/change_equiv.sh) proves the RTL against release 1.1's function
  (commit b975405) from reset with free registers. On the rings of step 1 the
  whole block and the reconstruction unit alone each ended undecided (exit 2,
  the tool related no registers of the two designs) after 1,200 s; the script
  fails, as it must, on a copy whose alignment read pointer starts one entry
  off (exit 1, a difference at ``vout_data[0]``). The rings change the state
  encoding (a pointer and an entry in place of a stage), which register
  pairing cannot relate. On the final RTL of the whole block the same script
  then reported the designs not equivalent (exit 1) within 15 s, at
  ``vout_valid`` in frame 52 (tools/logs/change-proof.txt).

  Commit d971564 (group gates) ends undecided at 60 s, and commit 5705149
  differs, as does 5705149 with only its reconstruction unit changed against
  d971564. Its trace shows the new unit's timing ring pointers going from
  their reset values (read 13, write 0) to 8 and 8 within one step after the
  reset while the valid chain stays at zero, which no clock edge of the RTL
  can do. The difference was later traced to a clock edge that the tool
  counts at the end of the core reset, at the ring's flag registers, which
  the layout's removal timing excludes (runs/change-proof-race.rst). With
  that edge not counted, the proof ends undecided.

Proof of the rings
------------------

``make recon-proof`` stands in for the equivalence tool on the reconstruction
unit. It proves the unit of the working tree against release 1.1's
(``git show b975405``) by k-induction with the open prover (SymbiYosys,
tests/equiv/recon.sby), with both clocks free and the core reset at any time.
The miter (tests/equiv/recon_miter.sv) states how each ring entry relates to
the shift stages of the old unit and asserts that ``al_valid`` and ``al_tag``
are equal at all times, that the aligned data are equal whenever ``al_valid``
is set for a sample written since the last reset, that every ``vout_*``
output is equal at all times, and that neither ring overwrites an unread
entry. On the release 1.2 RTL, with the miter's ring readers folded into one
macro after the release::

    SBY 23:09:33 [recon_induct] summary: successful proof by k-induction.
    SBY 23:09:33 [recon_induct] DONE (PASS, rc=0)
    recon_proof: PASS

With the timing ring's read pointer planted one entry late
(``RECON_PROOF_PLANT=1``) it fails in its base case, on the assertion that
ties the pointers' distance to the valid chain::

    SBY 23:09:37 [recon_induct] summary:   failed assertion recon_miter._witness_.check_1523 at recon_miter.sv:225.5-225.45
    recon_proof: FAIL (exit 2)

The proof assumes that the registers without a reset that both units share
(sums, tags, ``vout_data``) start equal, and it takes out each unit's own
assertion that the sum and the timing delay meet, which constrains the
unit's inputs. Its clock gate cells are a latch model of the kit's cell
(tests/equiv/gate_model.sv). A cover run that reaches each output case was
seen to reach the aligned stream but not the ``vout_*`` cases within 36
steps with free clocks, so the output assertions may hold for want of a
reachable difference at that depth; the induction itself holds for every
depth. The other changes (the group gates, the input data enable, the
analysis taps) are not in this proof; the locked bench, coverage, mutants
and the sign-off's equivalence of the netlist with the RTL cover them.

Not done
--------

The release run (runs/release-1.2.rst) gives the sign-off figures of the
final layout. The layout-to-layout spread of about 0.3 mW in bypass was seen
once, on release 1.1's RTL, and not measured further.
