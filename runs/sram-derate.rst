SRAM derate margins
===================

The eight sky130_sram_2kbyte_1rw1r_32x512_8 macros have a typical Liberty
view only, which both sign-off corners take. The functional constraints
derate its cell delays by 10% on each side (late 1.10, early 0.90), as the
specification requires, and that rule stays. This run asks how far the
macro's delay can move from its view before a path into or out of a macro
fails: upward at ss_100C_1v60 for setup, and downward at ff_n40C_1v95 for
hold. Every figure below rests on the typical-only view, so all of them are
estimates.

Method
------

``make sram-derate`` times the routed, extracted block in OpenROAD, one
session for each corner, with the sign-off's cell libraries, 5% OCV,
uncertainty, propagated clocks and the functional constraints as they
stand. It reads the routed DEF of the build and the SPEF that the sign-off
run extracted at that corner. The run recorded here used the frozen build
in build/base and the parasitics of build/base-signoff::

    make sram-derate BUILD=build/base SIGNOFF_OUT=build/base-signoff SRAM_DERATE=build/sram-derate THREADS=2

At ss the late cell-delay derate of the SRAM's library cell is set to 1.10,
1.25 and 1.50, and at ff its early derate to 0.90, 0.75 and 0.50. The
other side keeps the constraints' value. Paths into the macros are the
setup and hold checks at their 456 data, address, mask and select pins.
Paths out of them are those through the 512 ``dout`` pins. The block
figures are the worst of every check, ports, recovery and removal
included, as in the sign-off. After the table, the script bisects the
derate (to 0.001) at which the first macro path fails.

Before the sweep, the script compares its own worst slacks, with the
derates as the constraints set them, against the sign-off figures in the
run's report and stops when they differ by more than 5 ps. They agree to
the picosecond:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - this run
   * - setup slack, ss_100C_1v60
     - +0.7477 ns
     - +0.7477 ns
   * - hold slack, ss_100C_1v60
     - +0.3382 ns
     - +0.3382 ns
   * - setup slack, ff_n40C_1v95
     - +1.7543 ns
     - +1.7543 ns
   * - hold slack, ff_n40C_1v95
     - +0.0722 ns
     - +0.0722 ns

The layout tool, run on the same script, put the worst setup slack at ss
at +0.418 ns, because it takes another register as the reference of the
AXI4-Lite output budget (``u_axi_rst_sync.stage[0]`` in place of
``u_regs.live_threshold[70]``). The check stopped that run, so the target
calls OpenROAD, which the sign-off also uses.

Results
-------

Worst slack in ns, estimates from the typical-only SRAM view:

=============  ======  ========  ========  ========  ========  ========  ========
corner         derate  setup     setup     setup     hold      hold      hold
                       into      out       block     into      out       block
=============  ======  ========  ========  ========  ========  ========  ========
ss_100C_1v60   1.10    6.848     2.737     0.748     0.782     6.884     0.338
ss_100C_1v60   1.25    6.848     2.676     0.748     0.782     6.884     0.338
ss_100C_1v60   1.50    6.848     2.574     0.748     0.782     6.884     0.338
ff_n40C_1v95   0.90    10.867    4.851     1.754     0.255     6.927     0.072
ff_n40C_1v95   0.75    10.867    4.851     1.754     0.255     6.868     0.072
ff_n40C_1v95   0.50    10.867    4.851     1.754     0.255     6.769     0.072
=============  ======  ========  ========  ========  ========  ========  ========

Up to 1.50 no macro path comes near the block's worst path, which stays
the AXI4-Lite output ``s_axi_arready`` for setup at ss and the hold check
at a scan flop's scan data input at ff (``u_ctrl.cls_enable`` to a
classifier window register). The worst read path at ss is ``u_linebuf.u_l2.u_macro/dout1[24]`` to
``u_linebuf.u_l2.capture_q[24]``, and it loses 0.41 ns of slack for each
unit of derate. It becomes the block's worst path at a late derate of about
6.0 (0.740 ns at 6.0) and fails setup from 7.814 on::

    sram_derate: setup late fails from derate 7.814 (passes at 7.813): -0.0002 ns, u_linebuf.u_l2.u_macro/dout1[24] to u_linebuf.u_l2.capture_q[24]$_DFFE_PP_/D

The view gives that arc 0.408 ns, so the read can take about 3.2 ns from
the macro's clock pin before it fails. At ff no early derate
makes a macro path fail hold, down to zero delay::

    sram_derate: hold early passes down to derate 0.000: 0.2552 ns into the macros, 6.5662 ns out of them

The read data is launched on the falling edge, half a period after the
rising edge that its hold check refers to, so the read paths keep more than
6.5 ns of hold slack whatever the macro's delay.

Paths into the macros do not move with the cell-delay derate, because it
scales only the macro's clock-to-output arcs. They are held by the view's
setup time (0.103 ns) and hold time (-0.056 ns), which the constraints do
not derate. Their worst margins are 6.848 ns of setup at ss
(``u_analysis.u_level1.ll1_tag_q[8]`` to ``u_linebuf.u_l2.u_macro/addr1[7]``) and
0.255 ns of hold at ff (``u_linebuf.u_l0.write_q[6]`` to
``u_linebuf.u_l1.u_macro/din0[6]``). From these figures the macro's hold time could
grow from -0.056 ns to about +0.20 ns before a write path fails at ff.
That last figure is arithmetic on the table, not a timed result.

Not run
-------

- The scan mode. Its clocks run at 40 ns and the macros are not in the
  shift path, so it was left out.
- The typical corner, which has no derate question because the view is
  its own.
- A derate of the macro's setup and hold times (``-cell_check``), which the
  constraints do not set. The hold margin above is computed, not timed.
- The output transition of ``dout``, which the view gives as 2 to 16 ps and
  the derate does not scale. Slower edges at ss would add delay in the cells
  behind the macro that this run does not see.
- No characterization of the macro at ss or ff exists, so the derates at
  which paths fail cannot be compared with a real corner delay.

Release build
-------------

The same target ran on the release build (``make sram-derate`` after ``make
signoff`` at commit dcd5946, run release-1.0). Its baseline again equalled
the sign-off's worst slacks to the picosecond (setup +0.4079 ns at ss, hold
+0.0917 ns at ff). Worst slack in ns, estimates:

=============  ======  ========  ========  ========  ========  ========  ========
corner         derate  setup     setup     setup     hold      hold      hold
                       into      out       block     into      out       block
=============  ======  ========  ========  ========  ========  ========  ========
ss_100C_1v60   1.10    6.629     3.061     0.408     0.413     6.983     0.413
ss_100C_1v60   1.25    6.629     2.995     0.408     0.413     6.983     0.413
ss_100C_1v60   1.50    6.629     2.886     0.408     0.413     6.983     0.413
ff_n40C_1v95   0.90    10.712    4.911     1.820     0.137     6.978     0.092
ff_n40C_1v95   0.75    10.712    4.911     1.820     0.137     6.917     0.092
ff_n40C_1v95   0.50    10.712    4.911     1.820     0.137     6.816     0.092
=============  ======  ========  ========  ========  ========  ========  ========

::

    sram_derate: setup late fails from derate 8.099 (passes at 8.098): -0.0003 ns, u_linebuf.u_l2.u_macro/dout1[16] to u_linebuf.u_l2.capture_q[16]$_DFFE_PP_/D
    sram_derate: hold early passes down to derate 0.000: 0.1372 ns into the macros, 6.6138 ns out of them

The specification's physical section quotes these figures.

