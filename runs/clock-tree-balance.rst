Balanced clock branches
=======================

The trunks from the clock pins through the port buffers to the seven root
gates (and to a branch buffer for the ungated registers of each clock) are
held, so each tree starts at a root gate or a branch buffer. Built with the
tree builder's stock call on the whole clocks, the branches ended far apart,
because the builder evens gated branches out only coarsely and never between
``clk`` and ``axi_clk``, whose registers talk to each other::

    [INFO CTS-0901]  Latency 2306.1 - 3179.6 ps, skew 873.5 ps, largest slew at a register 163.3 ps, wire 142664 um
    [INFO CTS-0901]  Latency 1777.6 - 1799.1 ps, skew 21.5 ps, largest slew at a register 144.6 ps, wire 4357 um

The clock tree stage now builds the trees without trading skew for timing,
evens them out, and then measures the mean arrival at the registers and
macros of each branch. Every branch that lies more than 0.1 ns ahead of the
latest one gets a ``clkbuf_16`` at its root and delay cells ahead of it, each
picked by its delay at the slow corner so that it does not overshoot. The
first version aimed at the latest branch of each round, so every overshoot
moved the aim and the branches climbed together to 4.8 ns with 89 cells;
the aim is now the latest branch as built.

.. list-table:: Mean clock arrival by branch, slow corner, placement parasitics
   :header-rows: 1

   * - branch
     - stock tree
     - balanced
   * - ``u_gate_ana``
     - 3.345 ns
     - 3.465 ns
   * - ``u_gate_cls``
     - 3.007 ns
     - 3.423 ns
   * - ``u_gate_rec``
     - 3.009 ns
     - 3.501 ns
   * - ``u_gate_shr``
     - 2.859 ns
     - 3.498 ns
   * - ``u_gate_out``
     - 3.081 ns
     - 3.370 ns
   * - ``u_gate_llb``
     - 3.070 ns
     - 3.356 ns
   * - ``u_gate_ylb``
     - 2.755 ns
     - 3.340 ns
   * - ``clk`` branch buffer
     - 2.857 ns
     - 3.391 ns
   * - ``axi_clk`` branch buffer
     - 1.929 ns
     - 3.477 ns

With the balanced tree the sign-off's clock check passed at every corner
(port skew 0.415 ns at the slow corner), and
setup and hold met after the tree's repair with placement parasitics
(+0.30 ns and +0.10 ns).
