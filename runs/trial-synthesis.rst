Trial synthesis and the classifier window
=========================================

The whole block was synthesized at the slow corner (ss_100C_1v60) with the
SRAM views, registers kept as written and fine-grained clock gates inferred,
at every window that the specification allows. Commit 3270921 for the RTL;
window 8 came from ``make synth``, the others from the same script with the
window passed as a parameter (``tools/synth.tcl design.json OUT 4
CLS_WINDOW=W``).

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - W = 4
     - W = 8
     - W = 12
     - W = 16
   * - u_classifier
     - 6,671
     - 7,991
     - 9,305
     - 10,098
   * - u_shrink
     - 4,299
     - 4,264
     - 4,275
     - 4,337
   * - u_recon
     - 2,423
     - 2,711
     - 2,977
     - 3,257
   * - u_analysis
     - 2,760
     - 2,690
     - 2,735
     - 2,746
   * - u_ctrl
     - 851
     - 897
     - 903
     - 866
   * - u_linebuf (8 macros aside)
     - 525
     - 526
     - 529
     - 530
   * - u_regs
     - 510
     - 508
     - 533
     - 517
   * - top, gates, synchronizers
     - 115
     - 146
     - 137
     - 147
   * - total
     - 18,154
     - 19,733
     - 21,394
     - 22,498
   * - registers
     - 5,872
     - 6,546
     - 7,220
     - 7,864

The window sets the classifier's tap registers and adder trees and the
alignment delay in the reconstruction, about 360 cells a step of 4 samples
beyond the classifier's fixed part. Even the widest window leaves the block
far below the 34,000 cells that the requirements estimate, because the
compressed magnitudes of design review R3 removed every wide product.

Decision. ``CLS_WINDOW`` is 16, the window nearest the estimate, which is
also the one with the best separation in the reference model (texture and
edge 95th-percentile score 16 against 36 at ``W = 8``, largest texture or
edge error 12 codes against 27). The planned size is corrected to about
22,500 cells from synthesis, before scan, clock tree and repair; nothing is
added to reach the old estimate.

Timing estimate. The synthesis tool's layout estimate misses the clock by
0.61 ns at ``W = 16`` (0.65 ns at ``W = 8``). Its latest path runs from the
core-ready register in ``u_ctrl`` to ``s_axi_arready``, a ``clk`` register
that gates an AXI output with 10.7 ns of its budget taken outside, so the
path has one ``clk`` period less the output delay. The placed block at
``W = 8`` (commit f9b4270) showed -0.11 ns of setup slack with ideal clocks.
