Release 1.4: COMMIT_APPLIED
===========================

Release 1.4 adds STATUS bit 7, COMMIT_APPLIED, and changes the ID value to
0x444D5203. It is made as a metal-only engineering change order (ECO) on
the routed database of release 1.3: the change takes spare cells that
release 1.3 placed, so every cell, its place and all layers up to li1 stay
as they are. The committed ``rtl/``, ``tb/``, ``model/``, constraints and
flow stay at release 1.3, so that make rebuilds release 1.3's final
database; this folder holds the change.

==============================  ============================================================
file                            contents
==============================  ============================================================
``commit_applied.patch``        RTL change (``dmr_ctrl``, ``dmr_regs``, ``dmr_top``)
``commit_applied_tb.patch``     testbench change: the new bit in the bench's model, the ID,
                                and the run ``commit_applied``
``find_nets.py``                finds the nets of the start design that carry the functions
                                that the change joins
``commit_applied.tcl``          edit script, run by flow/eco.tcl in its metal-only mode
``eco.mk``                      make rules of the ECO build (``build/eco``)
``source_design.py``            design file of the patched copy of the sources
``mutants.tsv``, ``mutate.py``  mutants of the change, which ``make eco-mutants`` runs through
                                the bench
``new_paths.tcl``               timing of the paths through the change (``make eco-paths``)
``pending_check.sv``            checker of the pending commit bound into frame control
                                (``make eco-invariant``)
==============================  ============================================================

The bit's behaviour at the ports is specified in doc/interface.rst (section
COMMIT_APPLIED and the table of requests that meet).

Logic
-----

The patched RTL adds five registers.

=========================  ===========  ========================  ==========================================
register                   clock        reset                     next value
=========================  ===========  ========================  ==========================================
``u_regs.clear_request``   ``axi_clk``  synchronous,              data bit 7 of a write of STATUS with
bit 7                                   ``axi_rst_n``             strobe 0, else 0 (as bits 0 to 6)
``commit_mark``            ``clk``      none                      the commit flag
``commit_pending``         ``clk``      asynchronous, ``rst_n``   ``fresh & ~shadow_load``
``applied_clear_seen``     ``clk``      asynchronous, ``rst_n``   clear request bit 7
``commit_applied``         ``clk``      synchronous, ``rst_n``    ``(bit & ~clear) | (shadow_load & fresh)``
=========================  ===========  ========================  ==========================================

Here ``fresh = (commit_pending | (flag ^ commit_mark)) & ~register_reset``,
and ``clear`` is clear request bit 7 while ``applied_clear_seen`` is low. The
``clk`` registers stand in ``dmr_ctrl`` and run on the free clock, so the gate
of the status group keeps its enable. ``commit_applied`` feeds the register
port and resets on its clock's edge, as the other status bits do. The two
flags feed only ``clk`` logic and reset asynchronously, as ``commit_seen``
does. ``commit_mark`` follows the commit flag on every edge and has no
reset: frame control's own copy, ``commit_seen``, is cleared by ``rst_n``
while the flag is not, and the first design, which compared the flag with
``commit_seen``, set the bit after ``rst_n`` alone whenever the register port
had taken an odd number of COMMITs (found by the bench's ``commit_applied``
and ``resets`` runs). The read value of STATUS gains bit 7, and the ID's bit
0 is set.

ECO
---

* Start: the final database of release 1.3 (``build/flow/eco/eco.odb``),
  built by the release flow from the committed files.
* ``make eco-source`` patches a copy of the sources, and ``make eco-synth``
  synthesizes the patched RTL with the release's script. That netlist is the
  reference of sign-off's equivalence check.
* ``find_nets.py`` simulates the start netlist on random values, in six
  scenarios that hold the leaves of a frame start, a STATUS write, a STATUS
  read, an ID read and scan mode, and lists the nets that carry each function
  that the change joins, and their complements (the commit flag, the port
  reset, the shadow load, the core reset, the clear write, data bit 7, the
  STATUS and ID indexes). A net must match in every scenario.
* ``commit_applied.tcl`` picks an island for each group (below), takes the
  nearest unused spare of each kind there, frees it and takes its inputs off
  the island's ties, joins it to the nearest net of the function (a driver
  of drive 0 or 1 counts double distance), and clocks each new register from
  the leaf of the nearest scan register of its clock, before which it joins
  that register's chain. The spares used are written to
  ``build/eco/eco/used_spares.csv``.
* flow/eco.tcl in its metal-only mode refuses any added, moved or resized
  cell, routes the changed nets on met1 to met4, extracts, and fails on any
  setup, hold, slew or load miss.

Spares
~~~~~~

Islands stand about 300 um apart around the register port and frame
control. A new register's output can drive only a short shift path, so each
group of registers takes the nearest island with enough free registers and a
scan register of its clock within 120 um. The nets between groups are driven
by a buffer or an inverter. Distances are from the logic that each group
joins (the make log of the ECO stage gives each spare's).

=========  ============================================  =========================================
island     group                                         cells
=========  ============================================  =========================================
07         commit record, beside the commit flag         2 sdfrtp_1, xor2_2, 2 nor2_2, mux2_2,
                                                         nand2_2
39         bit and its clear edge, next island with      2 sdfrtp_1, 2 inv_2, 2 nand2_2, a21oi_2,
           free-clock scan registers close by            mux2_2, buf_4
33         clear request and STATUS read of the bit,     sdfrtp_1, mux2_2, inv_2, nand2_2, buf_4
           beside the clear registers
28         read value changes of bits 7 and 0, beside    mux2_2, a21oi_2, inv_2
           the read data logic
=========  ============================================  =========================================

Some cells serve as others where an island had no free cell of the kind or
no net of the polarity ran close by: an a21oi_2 with one input low serves as
a nand2 (island 39) and one with one input high as a nor2 (island 28), and
each mux2_2 has one data input tied, so that it serves as an and2 with one
input inverted or not (the pending mark, the clear request, the core reset
of the bit, the read of bit 7).

The first placements, which kept the bit beside the status registers on
island 33, failed the slew limit of 0.75 ns after routing: the commit flag's
own xor2_1 over the wire to island 07 (0.88 ns), a spare register's output
over a 162 um shift path (0.79 ns), an xor2_2 used as a buffer over 309 um
(1.27 ns) and a buffer_4 over 464 um (0.95 ns). The groups above route with
no miss.

Read path
~~~~~~~~~

The read data registers take ``read_fire ? value : data``. At STATUS the old
value's bit 7 is 0, so the select of bit 7 (an o21ai_0 whose A2 input is the
inverted value) gets A2 low while STATUS is addressed and the bit is set. Bit
0's select (an a22o_1 whose A2 input is the value) gets the old value or the
ID address. Both inputs come from ``axi_clk`` logic and the bit from ``clk``,
a path of one ``clk`` period at most.

Sign-off
~~~~~~~~

``signoff/dmr_eco.toml`` includes the locked limits with the power and
block files, judges the patched RTL and bench, and compares the final DEF
with release 1.3's in its ``[frozen]`` table: base layers, pins, pin order
and outline kept, via4 and met5 unchanged, no cell added, removed, resized
or moved, and a budget on the nets routed again.
