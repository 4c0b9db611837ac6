Sign-off of the scan layout
===========================

These runs judged the flow's own build (``build/flow``) after the scan,
clock-tree, routing and mouth changes, with ``signoff run signoff/dmr.toml``.

The first of them passed 29 checks and failed ``rtl`` alone::

    FAIL  rtl          5 of 6 items passed
        fail registers: 389 of 7863 registers' next states differ from the RTL: u_recon.timing_tag[10][0], ...

The differing registers are the timing delay and output stage of
``u_recon`` behind ``u_gate_out`` (``timing_x3``, ``timing_tag``,
``timing_valid``, ``vout_data``). Holding ``scan_mode`` low as well left 388.
``equiv`` proves the layout equal to the synthesized netlist, and the
equivalence script (``tools/equiv.sh``) proved the routed netlist equal to
the RTL with ``scan_en`` and ``scan_mode`` low::

    Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0
    equiv: PASS

The configuration therefore lists ``u_recon.*`` under ``[[retimed]]``, and
the check then passed, with 494 of 24,131 compare points on random cycles.

Two later runs failed on the GDS. The first stopped in lvs, because the
stream had written the reserved tracks' routing blockages as met4 blockage
shapes (71/10), which the extractor does not read::

    error run: magic stopped early: Error while reading cell "dmr_top" (byte position 111683288): Unknown layer/datatype in boundary, layer=71 type=10

The stream now leaves the blockages out. The second failed drc at one place::

    fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1585.03, 14.46) in dmr_top

A tie cell (``conb_1``) abutted an ``and2_0`` there. Tie cells now get one
site of padding on each side in every legalisation.

Two runs in this series were cut short when the disk filled for a while
(``OSError(28, 'No space left on device')``); their results were not used.

The last run passed every check (``SIGNOFF PASS dmr: 30 passed``). The rule
3 stub and macro classes, which the project's own rule check reports, stay
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run of this series
     - last run
   * - checks passed
     - 29, rtl failed
     - 30
   * - setup slack, slow corner
     - +0.455 ns
     - +0.454 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.089 ns
   * - mean clock latency, slow corner
     - 3.34 ns
     - 3.62 ns
   * - port skew
     - 0.423 ns
     - 0.325 ns
   * - cell area
     - 473,584 um2
     - 474,779 um2
   * - router violations, drc markers
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.26% (4.6 mV)
     - 0.26% (4.7 mV)
   * - power, of which the SRAMs
     - 94.1 mW, 31.7 mW
     - 95.1 mW, 31.8 mW

The SRAM figures rest on the macro's typical-only view, so the paths through
the macros and the power and drop figures are estimates.
