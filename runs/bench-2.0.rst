Release 2.0 candidate bench
===========================

Release 2.0 passes ``make signoff`` at both grades and fails ``signoff run
--release`` at both on the mutation check alone, because a release counts
only the locked bench, which catches 25 of the 30 drawn mutants
(runs/release-2.0.rst). tb/candidate.patch is the bench proposed for the
lock in its place. This record gives what it adds, the lines of the locked
files that it changes, the five survivors, the figures before and after at
both grades, a release rehearsal and what was not run. tb/README.rst
(Candidate for release 2.0) describes the runs for a user of the bench.

The candidate is the patch of commit c5d93ff, with sha256::

    c85c8aa2b8a5f0f0d6d115e8499c0751c9dd83756c123a4f3d97390d114a4f48

It applies with ``patch -p1`` at the repository root, and its tb/ part
applies to a copy of the lock folder, whose bench files equal the committed
ones.

What it adds
------------

Times are the simulator's CPU seconds of each run as the sign-off's bench
check ran it, one run at a time, on the RTL. The figures before are of the
locked bench at commit 3585010; those after are of the candidate as
committed. Other runs shared the machine in both, so a figure may move by
a tenth of a second or so from one measurement to the next.

==============  ==================================================  ===============  ===============
run             added                                               11.111 ns        13.333 ns
==============  ==================================================  ===============  ===============
images          a 16-line frame whose scores reach exactly 128      2.2 to 1.5 s     2.3 to 1.5 s
                through a rest energy of 4; MOIRE_COUNT must read
                72 at ``W = 16``
gaps            a bypass and a filtered frame of 8 lines whose      1.7 to 0.9 s     2.0 to 1.2 s
                last line period is 2,048 and 4,012 clocks; each
                replayed row one period after the one before
                (31,650 clocks more)
port_resets     new: 276 cases of ``rst_n``, ``axi_rst_n`` and      0.3 s            0.3 s
                both resets during register-port and video
                traffic, from a random start, with a master that
                sees the pins 10.7 ns before each edge (13,600
                clocks)
every run       AXI checker in both ``clk`` cycles and on every     see below        see below
                change of a ready or valid output; the latency
                held to 22 clocks
==============  ==================================================  ===============  ===============

============================  ===============  ===============
bench                         11.111 ns        13.333 ns
============================  ===============  ===============
locked, 11 runs               43.1 s           47.9 s
candidate, 12 runs            17.3 s           17.8 s
============================  ===============  ===============

The candidate is faster than the locked bench because of three lines. The
waits for a reply in ``axi_write``, ``axi_read`` and ``drive_frame`` were
level waits on a local ticket (``wait (read_replies == ticket)``), and the
simulator made one trigger of each call site, 232, 209 and 95 of them,
which it evaluated on every time step. Written as loops on the reply
counter (``while (read_replies != ticket) @(read_replies)``) they share
three. With only these three lines changed, the eleven runs of the locked
bench printed the same lines, time stamps included, at 11.111 ns, and took
12.3 s in place of 43.1 s. The candidate's added checks then cost about 5 s
of the saving.

Lines of the locked files that change
-------------------------------------

The patch removes no run, check, case, seed or tolerance. Every line that it
takes out is replaced, as follows.

==============================================  ==================================================
line                                            replaced by, and why
==============================================  ==================================================
``wait (write_replies == ticket);`` in          a loop that waits on ``@(write_replies)`` while
``axi_write``, and the same in ``axi_read``     ``write_replies != ticket``, and the same for the
and ``drive_frame``                             read and video counters: the same wait with one
                                                trigger in place of one for each call site (above)
the list of known run names in                  the same list with ``port_resets`` and
``dmr_tb_runs.svh``                             ``port_reset_corner``, which a name outside it
                                                would fail as unknown
the last plusargs entry of design.json and      the same entry with a comma, which JSON needs
design_90.json                                  before the twelfth run
==============================================  ==================================================

Every other change adds lines: the two new files, two includes and two
dispatch blocks in ``dmr_tb.sv``, a call and a snapshot in ``monitor_axi``,
five assignments where the run starts, the latency check in the output
checker, and the new frames in ``run_images`` and ``run_gaps``.

Survivors
---------

The draw is the same as the release runs', since the RTL is the same:
30 over all modules and 20 in control logic. Each survivor of the locked
bench, with the candidate:

u_regs.first_half inverted (rtl/dmr_regs.sv:120)
  Caught by ``port_resets``, which fails all 216 of its ``rst_n`` cases at
  both periods. A reset in the first ``clk`` cycle leaves the ready outputs
  high until the mid edge, and one in the second drops them between the
  mid edge and the handshake edge, where a master held to the output budget
  has already seen them high. With the AXI checker's new samples the
  ``resets`` and ``commit_applied`` runs fail too.

u_ctrl.period[11] stuck at 0 (rtl/dmr_ctrl.sv:373)
  Caught by ``gaps``. The mutant's replayed rows leave 519 and 1,964 clocks
  after the rows before them, not 2,048 and 4,012::

      ERROR frame 4: replayed row 5 leaves 519 clocks after row 4, expected 2048
      ERROR frame 5: replayed row 5 leaves 1964 clocks after row 4, expected 4012

rest-log fraction bit (rtl/dmr_log2.sv:23, lane 1, orientation 2)
  Caught by ``images``. The argument in tb/README.rst that no port shows
  this mutant held for ``vout_data`` and left out MOIRE_COUNT, which counts
  the samples whose largest score is 128 or more. A rest energy of 4 under
  an HH energy of 1 and no level-2 HH energy gives a score of exactly 128,
  which the mutant lowers to 120. The sign-off's proof of it was
  undecided::

      No output failed in 7 frames.  Time =     0.01 sec
      Reached limit on the number of timeframes (8).

  and the new frame shows it::

      ERROR rest-step frame, a rest energy of 4 under an HH energy of 1: MOIRE_COUNT 70, expected 72

u_classifier.window_valid stuck at 1 (rtl/dmr_classifier.sv:63)
  Not caught. The sign-off's proof ends::

      Output 0 of miter "proof_proof_miter" was asserted in frame 0.  Time =     0.01 sec
      Networks are not equivalent.

  The proof's counterexample, replayed on its two netlists with their
  outputs named, shows that the only output that differs is the enable pin
  of ``u_gate_sum``'s clock gate cell, which the proof cuts out as an
  instance. In frame 0 every input is 0, so ``rst_n`` is low, and the
  enable ``(cls_enable | ~core_reset_n) & cls_window_valid`` in
  rtl/dmr_top.sv is 0 in the RTL and 1 in the mutant. That happens in every
  cycle of every core reset. A simulation of the mutant beside the RTL, on
  the same inputs, compared every port of ``dmr_top`` on every falling
  ``clk`` edge over the eleven locked runs and the rest-step frame, from a
  start of zeros and of ones, and found no difference. The interface
  specification defines no port by a clock gate's enable, so no run can
  show it. ``make gate-check`` and ``make unit-check`` show it inside the
  design.

core reset in u_gate_ana's enable (rtl/dmr_top.sv:185)
  Not caught. The mutant holds the analysis clock gate open. The proof ends
  as for the window valid bit, in frame 0, where it needs ``scan_mode`` at
  1, so that the core reset follows ``rst_n``; a bounded check of the same
  netlists with ``scan_en`` and ``scan_mode`` held low differs in frame 2. Again only the
  enable pin of the cut-out gate cell differs, from the second ``clk`` edge
  after every release of ``rst_n`` while ``ana_enable`` is low, and the
  simulation beside the RTL found no difference at any port. ``make
  gate-check`` shows it.

Mutation figures
----------------

========================  ==============================  ==============================
bench                     11.111 ns (signoff/dmr_90)      13.333 ns (signoff/dmr)
========================  ==============================  ==============================
locked, at a release      25 of 30, 83.3% (bar 85%);      25 of 30, 83.3%;
(release-2.0 record)      control 20 of 20; 878 s         control 20 of 20; 888 s
candidate alone           28 of 30, 93.3%;                28 of 30, 93.3%;
                          control 20 of 20; 152 s         control 20 of 20; 144 s
========================  ==============================  ==============================

The candidate's run, in ``make bench-candidate``::

    PASS  mutants      2 of 2 items passed, 152 s
    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv
    pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 3 set aside)
    note: survivor 4 (all): rtl/dmr_classifier.sv:63: u_classifier.window_valid stuck at 1
    note: survivor 9 (all): rtl/dmr_top.sv:185: u_regs.core_reset_n stuck at 0 in '~core_reset_n', in the logic of u_gate_ana.enable

``make bench-candidate``
------------------------

The target copies the checkout to build/bench-candidate, applies the patch
and drops the ``[[extra_bench]]`` table from the copy's configuration, so
that the candidate is judged alone, as at a release. It then builds the
candidate on the RTL and on copies with each of three survivor patches and
requires the run meant for each to fail at both periods and to pass on the
RTL. Last it runs ``signoff run --only design,bench,coverage,mutants`` for
both configurations, and ``--only gatesim`` on the netlists of the clean
build of c984a92 (runs/release-2.0.rst, Repeat on c984a92), whose RTL,
constraints and flow equal this commit's. On commit c5d93ff it passed in
8 minutes 44 seconds, with the two grades side by side on 7 threads each::

    bench-candidate: applied tb/candidate.patch, sha256 c85c8aa2b8a5f0f0d6d115e8499c0751c9dd83756c123a4f3d97390d114a4f48
    bench-candidate: runs of the candidate: 12
    bench-candidate: first_half_inverted fails port_resets at both periods, as it must
    bench-candidate: period_bit11_stuck0 fails gaps at both periods, as it must
    bench-candidate: rest_fraction_bit1 fails images at both periods, as it must
        PASS  bench        16 of 16 items passed, 49 s
        PASS  coverage     3 of 3 items passed, 51 s
        PASS  mutants      2 of 2 items passed, 152 s
        pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv
        pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 3 set aside)
    bench-candidate: dmr-90 function: exit 0, SIGNOFF PARTIAL dmr-90 (not signed off): 4 passed; not run: lock, gatesim, ...
    bench-candidate: dmr function: exit 0, SIGNOFF PARTIAL dmr (not signed off): 4 passed; not run: lock, gatesim, ...
        PASS  gatesim      24 of 24 items passed, 173 s
        PASS  gatesim      24 of 24 items passed, 175 s
    bench-candidate: PASS, design,bench,coverage,mutants and gatesim at both grades

The target was repeated on e53e885, after its build command was shared
with tests/axi, and passed again in 10 minutes 16 seconds with the same
figures.

Before the candidate existed, the survivor step was seen to fail on the
locked bench: ``gaps`` passed on the period mutant, and the target stopped
with ``bench-candidate: FAIL gaps does not show period_bit11_stuck0 at
11.111 ns``. The verdict of the sign-off step was seen to fail on a copy
of the patch whose twelfth run is named ``port_resetz``, given by
``CANDIDATE_PATCH`` with the survivor step left empty::

    fail run/test=port_resetz,verilator+rand+reset+2,verilator+seed+11: BENCH FAIL, after: [   0.001 us] ERROR unknown test port_resetz; ...
    bench-candidate: dmr-90 function: exit 1, SIGNOFF FAIL dmr-90 (not signed off): 1 passed; failed: bench; ...
    bench-candidate: FAIL dmr-90-function dmr-function

Coverage stayed at 100% of lines and 97.305% of branches (361 of 371) at
both grades, as with the locked bench at the release runs.

Gate level
----------

gatesim ran the twelve runs on the synthesized and the routed netlist of
the c984a92 build, each from three random starts and from all ones, at both
grades: 24 of 24 items passed at each, in 173 and 175 s (590 s each with the
locked bench at the release runs).

The register port after its own reset
-------------------------------------

``port_resets`` pulls ``rst_n`` only where the register port has been out
of its own reset for more than one ``axi_clk`` cycle. In the ``axi_clk``
cycle that starts on the edge where the port's reset ends, ``first_half``
still reads 0, because that reset held ``phase_toggle`` on the edge. A core
reset asserted in the first ``clk`` cycle of that ``axi_clk`` cycle then
leaves the ready outputs high until the next ``axi_clk`` edge, where the
interface specification (Resets, Core reset) has them fall at once. The
candidate's ``port_reset_corner`` test, outside its run list, pulls
``rst_n`` 0.3 of a period after that edge and again two ``clk`` edges
later. ``make port-reset-corner`` fails on the first case at both periods::

    [   1.053 us] port_reset_corner: rst_n falls 0.3 clk after clk edge 95, 0 after the port opens
    [   1.053 us] ERROR ready outputs 111 did not fall at once with rst_n in the first clk cycle of an axi_clk cycle
    [   1.067 us] ERROR an AXI ready output is not low during rst_n
    port-reset-corner: FAIL at 2 of 2 periods

The last error line is the locked bench's own check, which no locked run
reaches. The master and the port still agree on the handshake there, since
the port takes it on the next edge as it does for a reset in the second
``clk`` cycle, but the readies do not do what the specification says. The
RTL or the specification must change before a run can pull ``rst_n``
there; nothing in rtl/ changed here. tb/pending lists the test.

Release rehearsal
-----------------

A first attempt stopped before any check: the patch then also added the
``port-reset-corner`` row to tb/pending, and that hunk did not apply to the
lock folder's tb/pending, which is the lock's list of allowed rows and not
the project's list. The row moved to tb/pending on main (c5d93ff), and the
patch now touches only the bench files and the two JSON files.

The rehearsal stood in a scratch folder: a copy of the lock folder with
the candidate applied to its tb/ files (``git apply --include='tb/*'``), and
beside it a clone of c5d93ff with the candidate applied by ``patch -p1``.
In the clone, ``signoff lock`` passed (``pass files: 0 of 66 locked files
are missing or changed``, the two new files included), and ``signoff run
--release`` ran for both configurations, side by side on 7 threads each,
with ``-D build=`` naming the c984a92 build. Both passed, in 12 minutes
11 seconds together::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  mutants      2 of 2 items passed, 615 s
            note: survivor 4 (all): rtl/dmr_classifier.sv:63: u_classifier.window_valid stuck at 1
            note: survivor 9 (all): rtl/dmr_top.sv:185: u_regs.core_reset_n stuck at 0 in '~core_reset_n', in the logic of u_gate_ana.enable
    SIGNOFF PASS dmr-90: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults

Both reports are release reports (``"release": true``) with 28 of 30
mutants (93.3%) and 20 of 20 in control logic. Every other figure is the
c984a92 build's: the workload's power 93.055 mW at 90 MHz and 77.572 mW at
75 MHz, the same workload run as before, setup slack +0.299 and +1.719 ns,
hold +0.077 ns, clock skew 0.466 ns and port skew 0.228 ns. The bench check
printed no note on its time at either grade.

The rehearsal is not a release. The lock still holds release 1.4's bench,
and ``signoff run --release`` on a clean clone of main still fails the
mutation check at both grades until the lock takes the candidate.

Not run
-------

- The rehearsal and ``make bench-candidate`` judged the c984a92 build, not
  a new build of this commit. Its RTL, constraints and flow are the same.
- gatesim of the candidate ran only inside the sign-off; the separate
  gate-level runs of the new runs from seeds 1 and 2 and all ones used
  the synthesized and routed netlists of the same build at 11.111 ns only.
- No proof shows that the window valid bit and the analysis gate's reset
  term change no port. The simulation beside the RTL covers the locked runs
  and one frame only, and was a scratch run in a work folder, not a target
  of the repository, so it cannot be repeated from the committed files.
- The bench's 40 s budget held at both periods, but the times were taken
  with other runs on the machine.
