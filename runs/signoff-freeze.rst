Sign-off at the RTL freeze
==========================

``make signoff`` rebuilt the block from the RTL freeze (commit 806714f, the
timing delay narrowed to four flags) to GDS and hand-off views, ran the
project's own checks, and ``signoff run signoff/dmr.toml -D build=build/flow
--record`` judged it at commit 9599f82. It is the run behind the README's
figures and runs/signoff.csv.

Report lines::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
            note: 176 listed macro pins are held to the SDC's limits in place of their own
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 498 of 23675 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dmr: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - scan-signoff (629e602)
     - signoff-freeze (9599f82)
   * - synthesized cells
     - 22,553
     - 22,323
   * - registers
     - 7,864
     - 7,712
   * - setup slack, ss_100C_1v60
     - +0.454 ns
     - +0.748 ns
   * - hold slack, ff_n40C_1v95
     - +0.089 ns
     - +0.072 ns
   * - port skew
     - 0.325 ns
     - 0.218 ns
   * - power, typical corner, bench workload
     - 95.1 mW
     - 95.6 mW (macros 31.7 mW, clock 16.0 mW)
   * - static IR drop
     - 0.26%
     - 0.25% (4.5 mV)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - die
     - 2262.74 x 1517.76 um
     - 2258.14 x 1512.32 um

The project's own checks of the same build passed: ``check-floorplan``
(utilization 45.9%, centre 57.3% with padding, 24 chains of at most 326
flops), ``check-scan``, ``xcheck``, ``idle-power`` (bypass 13.7%, hold
3.7%) and the routed rule check, whose two macro classes of rule 3 (518 pin
stubs at 208 macro pins, 1,184 crossings by the macros' own met4) stay in
signoff/pending. Power, drop and SRAM timing rest on the macro's typical-only
view and are estimates. The first two sign-off runs of this build failed
only ``ir`` and ``rebuilt``, because the supplies' feed points had not been
written again for the smaller die, and ``record``; ``make power-sources``
mended the first two.

Unchecked: the ``rtl`` check passes only with ``u_recon`` under
``[[retimed]]``, whose cause is not diagnosed (signoff/dmr.toml).

Repeat from make
----------------

``make signoff`` at commit 9d79bd3, after the floorplan script took the frozen
outline from flow/settings.tcl and the bench gained the bypass check over
nonzero thresholds, rebuilt the same layout and gave::

    power: bypass standard-cell power is 13.7% of the workload's (limit 15%)
    power: hold standard-cell power is 3.7% of the workload's (limit 15%)
    power: PASS idle power
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

The record check, which holds the figures to runs/signoff.csv within 2%,
passed with them.
