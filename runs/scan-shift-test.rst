Scan shift test
===============

``make check-scan`` traces the 24 chains in the final netlist
(``tests/scan/scan_chains.py``), then simulates the netlist with the kit's
cell and SRAM models in four states at 25 MHz with ``scan_mode`` high. It
flushes every chain with zeros, measures each chain with a single one,
shifts a random pattern through and back, and loads, captures and unloads
twice with the same pattern, once with zeros and once with ones in the four
reset synchronizer flip-flops. With ``scan_mode`` high the internal resets
follow the reset pins, so the two captures may differ only in the
synchronizers' own second stages (design review R13).

On the ECO netlist of the scan sign-off run::

    scan: chain 0 has 215 registers
    scan: chain 1 has 332 registers
    ...
    scan: 7864 bits came back unchanged
    scan: capture changed 1257 of 7864 registers
    scan: PASS

Chain 0 holds the 215 registers of ``axi_clk``; chains 1 to 23 hold the
7,649 registers of ``clk``, 331 to 334 each. The limit in the test is 450.

The test was seen to fail on three copies of the routed netlist under
``build/f2-scan/``:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``broken_chain.v``
     - one scan data pin in chain 22 tied low
     - ``scan: FAIL chain 22 passes no data``, 7,531 of 7,864 registers on chains
   * - ``broken_bypass.v``
     - the ``rst_n`` reset selector held on the synchronizer
     - ``scan: FAIL chain 1 passes no data`` and 22 more chains, held in reset by the flushed synchronizer
   * - ``broken_capture.v``
     - the selector switched by ``scan_en`` in place of ``scan_mode``
     - chains shift, and ``scan: FAIL 568 registers captured differently with the synchronizers at zero``
