First sign-off runs
===================

The first whole sign-off runs judged the routed scan design of the flow
(``signoff run signoff/dmr.toml -D build=...``), first with the stock
configuration and then with the configuration that the layout needs. The
layout checks (placement, grid, antenna, macros, routing, lvs) passed in
both.

The first run failed in these checks besides its configuration::

    FAIL  slack        45 of 48 items passed
        fail removal/scan/ss_100C_1v60: -0.77922 ns (at least 0), axi_rst_n to u_axi_rst_sync.stage[1]$_DFF_PN0_/RESET_B; 8 of 371 endpoints miss
    FAIL  drc          3 of 4 items passed
        fail rule/nwell.2a: 21 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (744.97, 14.40) in dmr_top, (1525.59, 12.80) in dmr_top ...

In the scan mode the reset pins reach the synchronizers' clear pins directly
and are timed against the tester's clock. The flow timed them only by the
functional mode's maximum delay, so nothing lengthened the way from the pin
to a synchronizer, which ``sdfrtp_1`` wants 0.67 ns after its clock edge.
The flow's constraints now keep that removal check (an input delay of 0 ns
from the mean clock arrival, as in the scan mode), and hold repair pads the
path.

The nwell markers lay in the first rows beside the clock entry cells, whose
one-site placement blockages kept the fill out of the gaps. The routing stage
now removes every placement blockage before it fills the rows.

The configuration gained the scan ports' budgets in the functional mode, the
reset synchronizers as crossings of the functional mode, the constant AXI
responses and the 26 register-port inputs that no register reads as allowed
structure, and the feed points of the supplies at both ends of every met5
strap.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - checks passed
     - 20
     - 29
   * - worst removal, scan mode, slow corner
     - -0.779 ns
     - met
   * - setup slack, slow corner
     - met
     - +0.572 ns
   * - hold slack, fast corner
     - met
     - +0.098 ns
   * - drc markers
     - 21
     - 0
   * - IR drop
     - fed over all met5 straps
     - 0.26% (4.7 mV), fed at the strap ends

Both runs failed the ``rtl`` check: 389 registers of ``u_recon``
(``timing_x3``, ``timing_tag``, ``timing_valid`` and ``vout_data``) differ
from the RTL, while ``equiv`` proves the layout equal to the synthesized
netlist. The first run's netlist was also older than the RTL. Coverage and
mutants, which the testbench decides, failed in the first run and passed in
the second.
