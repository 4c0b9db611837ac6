Proof of the COMMIT_APPLIED survivors
=====================================

Two of the 13 mutants of COMMIT_APPLIED, ``pending_kept_at_load`` and
``set_on_any_start``, pass every bench run. Until now only a simulation
argued that they are equivalent: a checker bound into frame control found
no commit pending without a shadow load armed on any ``clk`` edge of the
``commit_applied``, ``regs`` and ``resets`` runs (runs/eco-commit-applied.rst).
The mutants, the checker and their targets now work on rtl/ itself
(tests/commit), and ``make commit-proof`` proves both mutants equal to the
RTL at the ports of ``u_ctrl`` with the open prover.

Cause
-----

A miter of the two ``dmr_ctrl`` copies that asserts only the output ports
ends undecided in both proofs at depth 12. Induction starts from states that
no run from reset reaches, for example one with a commit pending and no
load armed, from which the next sof sets the bit in one copy only::

    engine_0 (smtbmc yices) returned FAIL for induction
      failed assertion commit_miter.port_equal at commit_miter.sv:129.5-129.52
    DONE (UNKNOWN, rc=4)

Fix
---

The miter asserts that every register that the mutant leaves alone is equal
in both copies, and two lemmas on the RTL: a pending commit has a shadow
load armed, and so does a commit flag that differs from ``commit_seen``,
which happens only in the cycle after a core reset. For
``pending_kept_at_load`` it also asserts that a mark held by the mutant
alone has no load armed. The induction proves these and then assumes them.
With the register lemmas but without the two lemmas on the RTL, both proofs
still end undecided. A cover task of each proof reaches a load that sets the
bit after reset, and for ``pending_kept_at_load`` a mark held by the mutant
alone.

.. list-table::
   :header-rows: 1

   * - proof
     - ports only
     - without the RTL lemmas
     - all lemmas
   * - ``pending_kept_at_load``
     - UNKNOWN at ``port_equal``
     - UNKNOWN at ``kept_unarmed``
     - PASS, 5 s
   * - ``set_on_any_start``
     - UNKNOWN at ``port_equal``
     - UNKNOWN at ``port_equal``
     - PASS, 3 s
   * - ``set_on_any_load`` (``commit-proof-plant``)
     -
     -
     - FAIL at ``port_equal`` in step 5 of the base case, as it must

The bench results are unchanged: the unchanged copy passes the three runs,
11 mutants fail the ``commit_applied`` run, and the checker held on 258,652,
87,260 and 245,367 ``clk`` edges and fired on ``pending_kept_at_load``.

Not checked
-----------

The proof holds ``scan_en`` low, so scan shift is not covered. The clock
gates are proved with the latch model of tests/equiv/gate_model.sv, not the
library's cell. The proof covers ``dmr_ctrl`` alone, which is the only
module that the two mutants change.
