Idle power
==========

``make idle-power`` simulates the testbench's workload and idle runs on the
routed netlist with the kit's cell models, dumps the activity of three
windows (the sustained workload, the bypass part and the hold part of the
idle run), and takes standard-cell power at the typical corner from the
extracted layout. Bypass and hold must each stay within 15% of the
workload's standard-cell power. The SRAM figures rest on the macro's
typical-only view and are estimates.

First run
---------

On the routed block of commit 683d991 the check failed::

    window       internal  switching    leakage      total    ratio     macros
    workload       41.566     22.592    0.00018     64.157   100.0%     31.898
    bypass          6.058      3.890    0.00018      9.948    15.5%     12.015
    hold            1.719      0.768    0.00018      2.487     3.9%      0.142
    power: FAIL bypass standard-cell power is 15.5% of the workload's, over the limit of 15%

A breakdown of the bypass window by unit gave about 3.2 mW in the clock tree,
2.9 mW in ``u_recon``'s timing delay and output stage (the registers behind
``u_gate_out``, which run in bypass frames), 1.6 mW in top-level cells, 1.0 mW
in ``u_ctrl`` and 0.3 mW in ``u_regs``. The root gates were doing their job:
analysis, classifier, shrinkage and the reconstruction sum drew nothing. The
timing delay carried the whole 16-bit tag of every pair through its 19
stages, although the output stage needs only four flags from it.

Fix
---

Commit 806714f crops the pairs at the timing delay's input and carries only
the four output flags (pair shown, sof, eol, eof) through the delay. That
removes 228 of its 684 registers and 152 clock pins of the ``u_gate_out``
branch (645 to 493). The testbench and the bench check passed unchanged.

Second run
----------

On the routed block of commit 806714f::

    window       internal  switching    leakage      total    ratio     macros
    workload       40.979     23.654    0.00018     64.633   100.0%     31.901
    bypass          5.317      3.529    0.00017      8.846    13.7%     12.025
    hold            1.668      0.721    0.00017      2.389     3.7%      0.142
    power: PASS idle power

.. list-table::
   :header-rows: 1

   * - figure
     - 683d991
     - 806714f
   * - bypass standard-cell power
     - 9.948 mW (15.5%)
     - 8.846 mW (13.7%)
   * - hold standard-cell power
     - 2.487 mW (3.9%)
     - 2.389 mW (3.7%)
   * - workload standard-cell power
     - 64.157 mW
     - 64.633 mW
   * - registers
     - 7,864
     - 7,712

Each macro draws 3.98 to 4.00 mW at full rate by its Liberty view, above the
3 mW a macro that the requirements assume, so power and drop take the
Liberty figure. The check was seen to fail on a window list with the hold
window replaced by the workload's (100.0%) and on a power report without its
clock group. Glitch power is not counted, since the simulation has no
delays.
