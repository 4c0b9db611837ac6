Speed grade of 90 MHz
=====================

Release 2.0 closes the block at 90 MHz with release 1.4's function, outline,
macros and pins, so that one layout serves as the 90 MHz and the 75 MHz
grade. The camera head's 3840x2160 mode at 72 frames/s needs 166.1
Msample/s a slice; the block takes two samples a clk cycle, so 90 MHz gives
180 and 75 MHz gave 147.7 in the bench.

Plan
----

The clk period is 11.111 ns at ss_100C_1v60, with 5% OCV on cells and nets,
10% on the SRAM's typical-only view, 0.4 ns of setup uncertainty and 50 ps
of hold uncertainty; hold is judged at ff_n40C_1v95. axi_clk is 22.222 ns
from the same source and rises with every second clk edge. The scan shift
stays at 40 ns. ``constraints/func.sdc`` takes the clk period from
``CLK_PERIOD_NS``, which the flow sets to 11.111 and each grade's sign-off
configuration sets to its own period; everything else in the constraints
is the same for both grades.

Every path class gets this budget at 90 MHz, against 75 MHz:

=============================  ===============================  ======================  ======================
path class                     start and end                    time at 75 MHz          time at 90 MHz
=============================  ===============================  ======================  ======================
clk to clk                     clk registers and SRAMs          12.933 ns               10.711 ns
video input                    ``vin_*`` pins to clk registers  6.933 ns (6.0 outside)  4.711 ns (6.0 outside)
video output                   clk registers to ``vout_*``      6.233 ns (6.7 outside)  4.011 ns (6.7 outside)
AXI4-Lite input                ``s_axi_*`` to axi_clk           15.566 ns               11.122 ns
                               registers
AXI4-Lite output               axi_clk registers to ``s_axi_*`` 15.566 ns               11.122 ns
clk to axi_clk                 clk register on an edge between  12.933 ns               10.711 ns
                               two axi_clk edges, to an
                               axi_clk register
axi_clk to clk                 axi_clk register to the next     12.933 ns               10.711 ns
                               clk edge
core reset release             clk edge to the clear pin of     recovery in 12.933 ns   recovery in 10.711 ns
                               ``u_regs.core_open``
root gate enables              ``u_ctrl`` registers at the      12.933 ns less the      10.711 ns less the
                               leaves to the root clock gates   insertion delay         insertion delay
scan ports (functional mode)   ``scan_in`` to the first scan    6.933 and 6.233 ns      4.711 and 4.011 ns
                               register, last to ``scan_out``
reset pins                     ``rst_n``, ``axi_rst_n`` to      4.4 ns                  3.7 ns
                               their synchronizers
=============================  ===============================  ======================  ======================

The times are the period less the outside budget and the setup
uncertainty. The port budgets count from the mean clock arrival at the
registers, so the insertion delay cancels and a register's own offset from
the mean does not: the sign-off allows up to 0.5 ns, which leaves the worst
video input 4.211 ns and the worst output 3.511 ns. The root gate enables
are launched at the leaves and captured beside the clock pins, so their
time shrinks by the whole insertion delay. The
outside budgets stay in nanoseconds, because the abutting denoise stage and
the wires across the die do not get faster with the clock.

AXI edge alignment
~~~~~~~~~~~~~~~~~~

Release 1.4 launched the three ready outputs from ``u_ctrl.core_ready``, a
clk register that changes on any clk edge, so they had half an axi_clk
period less the 10.7 ns budget and the setup uncertainty: 2.233 ns at
75 MHz and 0.011 ns at 90 MHz, less than the register's clock to Q. In
release 2.0 the ready outputs come from ``u_regs.core_open``, an axi_clk
register that copies ``core_ready`` on every axi_clk edge. Every clocked
path to an ``s_axi_*`` pin now starts at an axi_clk register, and every
``s_axi_*`` input ends at one, with no timing exception.

The bench requires the ready outputs low from the first clk edge of a core
reset. A core reset that begins in the first clk cycle of an axi_clk cycle
therefore clears ``core_open`` at once, a whole clk period before the
handshake edge; one that begins in the second clk cycle closes the port on
the handshake edge, through ``core_open``'s input, so that a master that
has seen the ready outputs high and the port agree on that handshake.
``first_half`` marks the first clk cycle from an axi_clk toggle and its clk
copy, and an assertion holds it to axi_clk. The clear's release comes on a
clk edge and is timed as recovery and removal against axi_clk. After a core
reset is released, the ready outputs rise one axi_clk edge later than in
release 1.4.

Video ports
~~~~~~~~~~~

Each video input meets a port buffer and then its first register, and each
video output leaves a register through a port buffer, so the 4.7 and 4.0 ns
hold a register's clock to Q, two buffers and the wire from the pin to the
register. The pins stay where release 1.4 has them (doc/pins.csv).

SRAM read and write
~~~~~~~~~~~~~~~~~~~

The SRAM view launches its read data on the falling clock edge, so a read
is a half-period path and loses 1.111 ns of the 2.222 ns change of period:
the 2.74 ns of slack of release 1.0's derate run leave about 1.63 ns at
90 MHz (an estimate, on the typical-only view with its 10% derate). A
half-period path also loses any duty-cycle error of ``clk``, so the
integration notes state the duty cycle that the block assumes.
``make sram-derate`` reports the derate at which each corner's worst SRAM
path fails. The address, data and mask into the SRAM start at registers
beside the write strips.

Clock tree
~~~~~~~~~~

Release 1.3 buffered every clock wire over 600 um after the tree was
built, which raised the sign-off skew from 0.561 to 0.772 ns and the mean
clk insertion at ss from 3.631 to 4.267 ns. Release 2.0 limits the wire
length inside the tree build (the tree builder's distance between
buffers), keeps the root gates on the met3 and met4 trunks that the
floorplan builds (rule 1), and aims at release 1.2's skew and mean
insertion, with every register on a port path within 0.5 ns of the mean
arrival at every corner (the sign-off's bar with macros). The means of clk
and axi_clk stay within 0.1 ns of each other at every corner, as the
crossings and the hold on coincident edges assume. The integration notes
give both trees' insertion delays, which move from release 1.4's.

Hold
~~~~

Hold is period-independent inside each clock; the paths between clk and
axi_clk are checked on coincident edges. Hold repair runs at both corners
with a margin of 0.1 ns in the flow.

Power and drop
~~~~~~~~~~~~~~

Dynamic power grows with the rate, so the sign-off power of the workload
at 90 MHz is held to 95.7 mW (1.2 times release 1.4's 79.76 mW), the idle
targets in mW are scaled by 1.2 (workload at most 71.5 mW, bypass at most
9.0 mW and 12.0% of the workload, hold at most 4.1%), and the drop at 90 MHz
must stay within 3% on each rail, with each SRAM at its view's power and
never below 3.6 mW. The integration notes promise the chip all but the
block's own share of that drop, which they restate at 90 MHz.

Spares
~~~~~~

The spare islands are those of release 1.3, with their check and its planted
failures. A metal-only change at 90 MHz has less slack to spend than release
1.4's had, whose crossings between islands passed the slew limit with little
margin.

Latency
~~~~~~~

The latency stays fixed and at most three line times plus 48 clocks; it is
22 clocks in release 1.4. A pipeline stage changes what both grades show at
the video ports, so the grade first closes by placement, sizing and changes
within the stages, and adds a stage only where those fail. The line buffer
paths cannot take one, because the read-ahead equals the registers between
a read and its write.
