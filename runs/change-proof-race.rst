Change proof: the difference at vout_valid
===========================================

``make change-proof`` compares the RTL with release 1.1's function (commit
b975405) from reset, with free registers. On the release 1.2 RTL it reported
not equivalent at ``vout_valid`` within seconds (runs/power-recovery.rst,
What failed). The tool's own lines are in tools/logs/change-proof.txt. The difference comes from a clock edge that meets the end of
the core reset at the timing ring's flag registers. The equivalence tool
counts such an edge by default, while the RTL simulation and the layout's
removal timing do not. No difference in function was found.

Cause
-----

The timing ring's entry gates are open while the core reset is low (their
enable is ``entry_write | ~rst_n``). The core reset ends on a ``clk`` edge,
because the reset synchronizer releases it, so at that edge every entry's flag
register takes a clock edge exactly as its clear ends. If the edge counts, each
entry takes the flags of ``ytap_tag``, which has no reset and still holds the
line that the reset cut. The first reads after the reset then name entries
that no write has reached since, and a stale ``pair_out`` raises
``vout_valid``. Release 1.1's flag line loads only with a valid step, and no
step is valid on that edge, so it keeps its reset value either way.

The tool's own trace did not show the difference. It marks its witness
incomplete, ``vout_valid`` is 0 in both designs at every one of its 52
frames, and the candidate's ring pointers jump in ways that no clock edge of
the RTL allows. That trace could not be used.

Runs
----

Every run synthesizes the RTL of release 1.2 (rtl/ is unchanged since
744bdfb) or the copy that the row names, and compares it with the reference
commit's RTL.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - release 1.2 against b975405, tool defaults
     - not equivalent at ``vout_valid``, frame 52, 6 s
   * - release 1.2 against its own RTL (commit 54dc685)
     - EQUIVALENT, in seconds
   * - register port idle (its valids held at 0), or ``axi_rst_n`` held low
     - not equivalent at ``vout_valid``, frame 52, so the register port
       plays no part
   * - each of the tool's other choices for the start values of registers
       without a reset
     - not equivalent at ``vout_valid``, frame 52
   * - a clock edge at a clear's end not counted, ``axi_rst_n`` held low
     - undecided (exit 2) at 673 s, no difference found
   * - that edge not counted, whole job, 2,400 s budget
     - undecided (exit 2) at 1,577 s: the tool related no registers and
       reached no case in which the designs part
   * - copy with ``~rst_n`` taken out of the entry gates' enables, defaults
     - undecided (exit 2) at 600 s, no difference found
   * - copy with the alignment read pointer one entry off, that edge not
       counted
     - not equivalent at ``vout_data[11]``, frame 9,782 (the proof still
       fails on a bad input)

The differential test (``make change-sim``, tests/change) simulates the RTL
beside release 1.1's and compares every output each cycle. Six seeds with
226 resets of either domain, mid-line and in bypass frames among them, gave
no difference; 24 seeds with 888 resets gave none either. On a copy whose
entry flags take the reset's last edge as an ordinary clock edge, an earlier
version of the test (without the frames of long lines) failed at
``vout_valid`` 17 cycles after the first pair of the frame that follows a
mid-line core reset, in all six seeds, which is the tool's case.

Removal timing in the layout
----------------------------

The sign-off's removal check holds the core reset's end after the clock
edge at every register that it clears. Timed on the sign-off's database and
parasitics of a rebuild of the release (same slacks as the release run:
setup +0.694 ns, hold +0.087 ns), the ring's 76 flag registers have::

    removal, ff_n40C_1v95: 1.138 ns slack
      u_rst_sync.stage[1] -> u_recon.g_timing_entry[0].entry_flags[3] RESET_B
      reset arrives 2.802 ns, gated clock 1.416 ns, removal time 0.212 ns
    removal, ss_100C_1v60: 3.176 ns slack
    recovery, ss_100C_1v60: 10.611 ns slack

The worst removal slack of the whole block is 0.232 ns at ff, on the register
port (``u_regs.read_response``).

Result
------

``tools/change_equiv.sh`` now has the tool leave that edge uncounted, with
the removal check as its reason, and the planted pointer still fails it.
The whole-block proof stays undecided (exit 2 after 864 s of its 1,200 s
budget), so ``make change-proof`` still fails and stays a listed miss.
The function of the rings rests on the k-induction proof of the
reconstruction unit (``make recon-proof``), the differential test, the
locked bench and the sign-off's equivalence of the netlist with the RTL. The
ring relies on the removal timing of its flag registers, which is recorded
as review row R36.
