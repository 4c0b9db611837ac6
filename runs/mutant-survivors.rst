Mutation survivors
==================

The sign-off's mutation check leaves three survivors of its draw (numbers 4,
7 and 15), the same in every run of this series, up to the release::

    PASS  mutants      2 of 2 items passed, 454 s
            note: survivor 4 (all): rtl/dmr_classifier.sv:73: u_classifier.window_valid stuck at 1
            note: survivor 7 (all): rtl/dmr_top.sv:178: core_reset_n stuck at 0 in '~core_reset_n', in the logic of u_gate_ana.enable
            note: survivor 15 (all): rtl/dmr_log2.sv:23: bit 0 of the value after 'if (energy[i]) begin' stuck at 1 ...

Each was written by hand as a patch in tests/mutants and tried two ways.

Equivalence proofs
------------------

``tools/mutant_equiv.sh`` synthesized each patched copy and compared its
outputs with the RTL's from a reset of 8 cycles, registers free, scan
controls low (``make mutant-proofs``). Only a proof passes.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs
     - result
   * - 4, window valid stuck at 1
     - 900 s on 3 threads; 1,200 s on 1; 1,800 s on 2
     - no answer (exit 2) in each: the budget ran out without a relation
       between the registers, and 457 compared points rested on a register
       without a partner
   * - 15, rest-log fraction bit
     - 1,200 s and 1,800 s on 1 thread
     - no answer (exit 2) in both
   * - 102, ``product_valid`` stuck at 0 (caught by the bench)
     - 600 s on 4 threads
     - not equivalent (exit 1), as it must be

Neither survivor is proved, so the argument in tb/README.rst that no port
shows them stays an argument.

Internal checks
---------------

``make survivor-tests`` runs two checkers that look inside the design, on
the RTL and on each survivor. Both pass on the RTL, and each survivor fails
the one meant for it::

    units: 39739 classifier clock edges checked, 827 with a score valid out of step      (mutant 4)
    units: 726981 log conversions checked, 546 off the specification                     (mutant 15)
    gates: u_gate_ana opened without a filtered frame                                   (mutant 7)
    survivors: PASS

The log check first ran in the ``border`` run, which did not show mutant 15
(its effect needs a rest energy of 1 to 7), nor did five other bench runs;
the ``images`` run does. The survivors still count as survivors in the
sign-off, which judges the bench at the ports.
