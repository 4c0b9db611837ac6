Release 1.1: the frame's moire statistic
========================================

Release 1.1 adds one read-only register, ``MOIRE_COUNT``, and changes the
``ID`` value. It is made as an engineering change order (ECO) on the routed
database of release 1.0, not as a new implementation. The committed ``rtl/``,
``tb/``, ``model/``, constraints and release flow stay at release 1.0; this
folder holds the change as patches that make applies to copies of them.

Plan
----

Register
~~~~~~~~

=======  ===============  ======  ===========  ======================================================
offset   name             access  reset        bits
=======  ===============  ======  ===========  ======================================================
0x00     ID               R       0x444D5202   block identifier and version (0x444D5201 in 1.0)
0x34     MOIRE_COUNT      R       0            [21:0] moire samples of the last completed output
                                               frame; bits 31:22 read 0
=======  ===============  ======  ===========  ======================================================

A sample is counted when it is an output sample (pairs 16 to 495 of an output
row, both lanes) and its lane's classifier score, the largest of its three
orientation scores, is at least 128. The field holds 960 x 4,095 =
3,931,200, the most that a frame of the 4,095 lines that LINE_COUNT can
report gives.

When the count is taken
~~~~~~~~~~~~~~~~~~~~~~~

The register's behaviour at the ports is specified in doc/interface.rst
(section MOIRE_COUNT, and the table of requests that meet). In short, the
count is taken on the ``clk`` edge that ends the cycle in which the frame's
``vout_eof`` pair is on the outputs, a bypass frame gives 0, a frame without
a ``vout_eof`` pair (held or refused) leaves the register as it is, ``rst_n``
clears it and ``axi_rst_n`` does not.

Design
~~~~~~

The first plan counted on the score stream, qualified by the tag's
``out_row`` bit and pair number. Release 1.0 reads no tag bit after the
classifier, so synthesis had removed them, and the patched netlist brought
back 76 tag registers through the analysis and classifier (design review,
row R22). The change therefore carries each lane's hit to the output:

* ``dmr_shrink`` marks each lane whose largest orientation score has bit 7
  set, and carries the two hit bits with the pair through its two stages
  (``product_hit``, ``sh_hit``).
* ``dmr_recon`` loads them with the sum (``sum_hit``) and presents them with
  the output pair (``vout_hit``), as 0 in bypass frames, whose sum register
  holds the last filtered frame's values.
* A new unit ``dmr_moire`` (instance ``u_moire``, behind the output gate
  ``u_gate_out``) adds the hits of every pair on the outputs to a running
  count. On the take edge (``vout_valid`` and ``vout_eof``) MOIRE_COUNT loads
  the running count plus the ``vout_eof`` pair's own hits, and the running
  count clears. Both reset synchronously on their own clock edge from the
  core reset, as the other ``clk`` registers that the ``axi_clk`` domain
  reads do. Their clock passes a gate of their own (``dmr_clock_gate``,
  test enable on ``scan_en``) that opens for a hit, the take and the core
  reset, because the output gate runs in bypass frames too: with plain
  enables synthesis inferred no gate, and the bypass power of the ECO build
  rose to 15.3% of full load against the limit of 15%.
* ``dmr_regs`` gets a 22-bit input, a read-mux entry at index 0x0D and the
  new ID. The read of MOIRE_COUNT is a ``clk`` to ``axi_clk`` path of one
  ``clk`` period, as the reads of FRAME_COUNT and LINE_COUNT are.

Only output pairs count, so no pair of one frame can reach another frame's
count: the output pairs of a frame end with its ``vout_eof`` pair, and the
next frame's first output pair comes three line periods after its sof.

Testbench and model
~~~~~~~~~~~~~~~~~~~

* model/dmr_model.py returns the count of a frame (``moire_count``) from the
  scores it already computes, and 0 for a bypass frame.
* The bench's own model counts each frame from the scores that its filter
  model computes. The register mirror takes the count on the clock edge where
  the frame's ``vout_eof`` pair leaves (0 for bypass), keeps it over held
  frames, clears it on ``rst_n`` and keeps it over ``axi_rst_n``. After every
  output frame of every run, the bench reads MOIRE_COUNT and compares it with
  the mirror. The ``regs`` run adds reads on the take edge and the edge after
  it, with the take on an ``axi_clk`` edge and between two; the ``resets``
  run adds ``rst_n`` resets in mid-frame and around the take, an
  ``axi_rst_n`` reset alone and across a take, and both together, each
  followed by a read. Frames of fewer than 8 lines, whose data and scores
  the specification leaves open, are held to the bound 960 x H.

ECO
~~~

* Start: the routed database of release 1.0 (``build/flow/eco/eco.odb``),
  built by the release flow from the committed files.
* The patched sources are synthesized with the release's synthesis script
  (``make eco-synth``).
* eco/derive_patch.py compares the start database's netlist with the new
  one by simulating both on the same random values at leaves of the same
  name (ports, registers, clock gates, macro outputs). A register changed
  where the value that it takes on its next edge differs, with the clock
  gates on its way counted in; it keeps its start clock. The fan-in cones of
  the changed and new registers are copied from the new netlist, except
  where a net has the values of a start net, which is then used (the one
  whose driver lies nearest). The output is a patch in Tcl (``make eco-patch``).
* flow/functional_eco.tcl adds the cells, reconnects the changed pins,
  removes the start logic that then drives nothing, places the new cells
  among the locked start cells, clocks the new registers from their gate's
  tree (through two new leaf buffers for the 44 of ``u_moire``), turns them
  into scan registers and stitches them into the nearest ``clk`` chain that
  stays within the specification's 450, repairs and routes incrementally,
  extracts, repairs and routes once more, fills, and writes the database,
  DEF and netlist (``make eco-functional``). The rule check runs on its DEF.
* ``make eco-gds``, ``eco-views``, ``eco-checks`` (scan flush, four-state
  check on the ECO netlist, idle power), ``eco-signoff`` and ``eco-handoff``
  run the release's targets on the ECO build (``build/eco``).
* Sign-off: ``signoff/dmr_eco.toml`` with the release's limits, a
  ``[frozen]`` table against the release database and the ECO's own goals.
