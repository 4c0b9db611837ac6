Release 1.0
===========

Release 1.0 is commit dcd5946. It was built from a clean clone of that
commit with an empty build folder, and every figure of the README, the
integration notes and the specification's SRAM margin comes from this run.
The commands, in order, were::

    git clone <repository> release && cd release
    make signoff THREADS=8
    signoff run signoff/dmr.toml --release -D build=build/flow -j 8 --out build/signoff/release
    make handoff THREADS=3
    make sram-derate THREADS=2
    make picture pin-table
    make check-rules-planted

``make signoff`` took 17 minutes 24 seconds: synthesis and the whole flow to
GDS and views, the project's own checks, and the sign-off command.

Sign-off
--------

``make signoff`` ended with::

    PASS  bench        14 of 14 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  slack        48 of 48 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  ir           2 of 2 items passed, 306 s
    PASS  rtl          7 of 7 items passed, 426 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 454 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

The other 22 checks passed too (lock, rebuilt, design, size, structure,
grid, placement, macros, equiv, antenna, crossings, parasitics, corners,
exceptions, clocks, constrained, sdc, routing, power, gatesim, goals). The
figures equal those recorded in runs/signoff.csv by the last run of
runs/port-buffers.rst, so the record check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.408 ns (``u_window2.columns[14][2]`` to ``high_sum[20]`` in the
       classifier)
   * - hold slack, func, ff_n40C_1v95
     - +0.092 ns (``s_axi_bready`` to ``u_regs.write_response``)
   * - setup slack, scan shift, ss_100C_1v60
     - +14.917 ns
   * - static IR drop
     - VPWR 0.254%, VGND 0.371% (estimates, typical-only SRAM view)
   * - comparison with the RTL
     - 7,218 of 7,714 registers proved, 496 compare points on 64 random
       runs of 20,000 cycles, no difference; no ``[[retimed]]`` entry
   * - equivalence with the synthesized netlist
     - 7,714 of 7,714 registers proved
   * - coverage
     - lines 100%, branches 98.8% (322 of 326)
   * - mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic
   * - cells
     - 22,381 from synthesis (22,298 of the 45,000 planned, buffers and ties
       aside); cell area 462,728 um2
   * - sustained rate and latency
     - 147.7 Msample/s, 22 clocks beyond three line periods

The release run gave the same verdict and listed nothing as open::

    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

Its report has ``release: true`` and no check left unrun. The sign-off
command does not judge the reserved met4 tracks of the third rule, so the
two rule-3 rows of signoff/pending, which carry the project's own keys, are
not among its items. They stay open, and the project's rule check below
reports them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - PASS: utilization 46.0% against 46%, die 2258.14 x 1512.32 um,
       central region 57.8% with padding against 60%, fullest channel mouth
       9.0%, 24 chains of at most 326 registers
   * - ``check-scan`` on the routed netlist
     - PASS: 24 chains of 326 registers flushed, 7,712 bits of a random
       pattern back unchanged, capture changed 2,581 registers, with the
       reset synchronizers at zero and at one
   * - ``xcheck``
     - PASS: 6,791 ``clk`` edges, no control output unknown after reset
   * - ``idle-power``
     - PASS: bypass 14.2% and hold 4.0% of the workload's standard-cell
       power, against 15%
   * - rule check of the routed DEF (route and ECO stages)
     - OPEN, exit 0: rules 1 and 2 held; rule 3 flow class 0, met5 signal
       shapes 0, stub class 397 and macro class 1,184, both at the figures
       that signoff/pending lists
   * - ``check-rules-planted``
     - the rule check failed on the planted met4 wire, as it must:
       ``check_rules: FAIL rule 3 (flow class 1)``
   * - ``sram-derate``
     - read paths fail setup at ss from an SRAM late derate of 8.1; no
       early derate fails hold at ff (runs/sram-derate.rst)

The rule check printed for the routed DEF::

    check_rules: rule 1 held
    check_rules: rule 2, 14721 pin-dense cells of 268 masters, 0 closer than one site to another logic cell
    check_rules: rule 2 held
    check_rules: rule 3, 491 reserved tracks: flow 0
    check_rules: rule 3, stub 397 shapes, 397 signal shapes at 124 wired macro pins on reserved tracks and 0 grid shapes
    check_rules: rule 3, macro 1184 reserved track crossings inside the macro outlines
    check_rules: rule 3, 0 signal shapes on met5
    check_rules: rule 3, 47 of 491 reserved tracks clear of the macros from the south edge to the north edge
    check_rules: OPEN rule 3 (stub, macro classes listed in signoff/pending), rules 1 and 2 held

Hand-off set
------------

``make handoff`` ended with ``handoff: PASS, 110 files, 427.4 MB, commit
dcd5946..., tree clean``. Every view read back: the netlist with each
corner's SPEF and each mode's SDC in the timer (every loaded net annotated),
the abstract and each of the three Liberty views against the netlist's 200
signal pins (429 arcs each), and the GDS against the DEF (121,671
instances matched master by master across 216 masters, 8 of them SRAM
macros, and 202 pin labels).

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - MB
   * - layout (ODB, DEF, GDS)
     - 3
     - 210.1
   * - parasitics (ss, tt, ff)
     - 3
     - 132.6
   * - timing
     - 60
     - 41.1
   * - ir
     - 6
     - 25.0
   * - views (LEF, three Liberty, netlist, pin table)
     - 6
     - 17.9
   * - scan, rules, constraints, checks, README, report
     - 32
     - 0.7

The flow's timer in the set matched the sign-off's worst functional setup
and hold slack at ss and ff within 1 ps, and read 0.12 to 0.32 ns less
setup slack at tt and in the scan mode (``timing/slack_summary.tsv``). The
clock insertion delays at each corner are in doc/integration.rst.

Not run
-------

``make mutant-proofs`` was not run on the release: its two proofs take up
to an hour and ended without an answer when they were run on the same RTL
(tb/README.rst). ``make gate-check`` was run then and passed on the RTL,
which this release did not change. ``make survivor-tests``, added after the
release (commit 9ad6f25), ran on the same RTL: both internal checks pass on
it and fail on each of the three survivors (tb/README.rst). The CI target (``make ci``) ran
separately on a clean clone after the release commit. Metal density was not
checked by the sign-off's DRC deck, as its note says.
