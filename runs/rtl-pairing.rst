Register pairing in the timing delay
====================================

The sign-off's comparison with the RTL pairs the registers of the final
netlist with those of the RTL by name and proves each next state. Without the
``[[retimed]]`` entry for ``u_recon.*`` it failed on the routed netlist of
``build/base``::

    FAIL  rtl          5 of 6 items passed, 72 s
            fail registers: 301 of 7711 registers' next states differ from the RTL: u_recon.timing_flags[10][0], ...

The 301 registers are every bit of ``timing_valid``, stages 1 to 6 and 8 to 12
of ``timing_flags`` and ``timing_x3``, and the output registers
(``vout_data``, ``vout_valid``, ``vout_sof``, ``vout_eol``, ``vout_eof``).
Synthesis does not move them. The synthesized netlist, read through an
unplaced DEF, fails with the same 301 registers, and the register record
lists each of them as kept under its own name, with the expected data and
enable pins.

Cause
-----

The two sides name the bits of an unpacked array differently. Synthesis
names them by element, so ``timing_valid[i]`` is element ``i`` of
``logic timing_valid [TIMING_CYCLES]``. The comparison reads the RTL with
Yosys and slang, which turns a reset unpacked array into one vector with
element 0 in its highest bit, so element ``i`` is named
``timing_valid[12-i]``. A Yosys run of ``dmr_recon.sv`` alone shows it::

    cell $aldff $driver$timing_valid[0]
      connect \Q \timing_valid [12]

Every ``timing_valid`` register is therefore paired with its mirror image.
Stage ``k`` of ``timing_x3`` and ``timing_flags`` loads when element ``k-1``
is set, which the pairing reads as the register named ``timing_valid[13-k]``.
The two agree only at stage 7, and stage 0 loads on ``ytap_valid``, which is
why those two stages pass. The arrays ``timing_x3``, ``timing_flags`` and
``timing_line`` are memories to Yosys, whose words keep their element
numbers. ``align_valid`` is mirrored too, but its last element is unread and
removed, so its names do not pair one to one, and it passed.

The synthesis option that names arrays as Yosys does (``-arrays bits``) was
tried and rejected. It mirrors ``timing_valid`` as wanted, but it joins the
rows of ``timing_x3``, ``timing_flags``, ``align_stage`` and ``align_tag``
into wider rows, which Yosys keeps apart. The comparison then found 48
registers that differ and 264 on each side with no partner. It also builds
each enabled row as a plain flip-flop with an ``a22o`` multiplexer, adding
4,440 cells, about 4,000 of them pin-dense and padded.

Fix
---

``timing_valid`` and ``align_valid`` become packed vectors in
``rtl/dmr_recon.sv``. Bit ``i`` is then element ``i`` on both sides, and no
other line changes::

    -  logic align_valid [CLASSIFIER_CYCLES];
    +  logic [CLASSIFIER_CYCLES-1:0] align_valid;
    -  logic timing_valid [TIMING_CYCLES];
    +  logic [TIMING_CYCLES-1:0] timing_valid;

The register names and fates of synthesis do not change (the register
records are equal line for line), so the routed netlist of ``build/base``
was compared with a copy of the RTL that has the change. The
``[[retimed]]`` entry for ``u_recon.*`` can then go. Packing
``timing_valid`` alone also passes, but the comparison then counts 7,711
registers instead of 7,714, so three registers of the mirrored
``align_valid`` stay outside it.

.. list-table:: Comparison with the RTL, routed netlist of build/base
   :header-rows: 1

   * - figure
     - RTL as committed, with ``[[retimed]]``
     - RTL as committed, without it
     - ``timing_valid`` packed, without it
     - both packed, without it
   * - verdict
     - pass
     - fail
     - pass
     - pass
   * - registers proved
     - 7,216 of 7,714
     - not given
     - 7,229 of 7,711
     - 7,227 of 7,714
   * - registers that differ
     - 0
     - 301 of 7,711
     - 0
     - 0
   * - registers undecided
     - 498
     - 493
     - 482
     - 487
   * - compare points on random cycles
     - 498 of 23,675
     - not reached
     - 482 of 23,666
     - 487 of 23,675
   * - random runs of 20,000 cycles
     - 64, no difference
     - not reached
     - 64, no difference
     - 64, no difference

The undecided registers hold sums and products (the wavelet filters, the
classifier's energies and windows, the shrink amounts and
``u_recon.sum_pixel``). They rest on the random runs in every column.

After the change
----------------

The change went in after the RTL freeze, with the failing comparison as its
reason, and the ``[[retimed]]`` entry was removed from signoff/dmr.toml.
The whole sign-off of the release (runs/release-1.0.rst) rebuilt the layout
from the changed RTL and ran the testbench, the equivalence proofs and the
comparison with the RTL on it.
