Release 1.1
===========

Release 1.1 is commit cb37a2d. It was built from a clean clone of that
commit with an empty build folder, and the release 1.1 figures of the README
come from this run. The commands, in order, were::

    git clone <repository> release && cd release
    make signoff THREADS=8
    make handoff THREADS=3
    make check-rules-planted check-rules-planted-via

``make signoff`` took 27 minutes 28 seconds: release 1.0 to GDS and views
with its checks and the run of signoff/dmr.toml, then the ECO of release 1.1
with its checks and the run of signoff/dmr_eco.toml.

Sign-off
--------

``make signoff`` ended with::

    SIGNOFF PASS dmr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dmr-eco: 32 passed; not applicable: levels, faults

Both record checks passed against runs/signoff.csv: release 1.0's figures
against those of runs/port-buffers.rst, the ECO's against the run recorded in
runs/eco-moire-count.rst. The ECO's run passed ``frozen`` against release
1.0's database (outline, pins, pin order, placement and clock tree kept but
for the listed exceptions), ``equiv`` against the patched RTL's netlist,
``rtl`` against the patched RTL, the bench with MOIRE_COUNT checked after
every frame of all ten runs, and its goals: 498 cells added (at most 550),
104 removed (at most 250), none resized or moved.

The sign-off command does not judge the reserved met4 tracks of the third
rule, so the two rule-3 rows of signoff/pending stay open, and the project's
rule check reports them for both databases at 397 stub shapes and 1,184
macro crossings. ``signoff run --release`` was not run on the ECO database.

Own checks
----------

The ECO database passed the scan flush (24 chains, the one of
``scan_out[18]`` with 378 registers), the four-state check, the idle-power
check (bypass 14.4%, hold 4.1% of the workload's standard-cell power,
against 15%) and the rule check (OPEN, exit 0, at the figures above).
``check-rules-planted`` and ``check-rules-planted-via`` each failed the
rule check on their planted wire and via, as they must. ``make handoff``
ended with ``handoff: PASS, 110 files, 434.2 MB, commit cb37a2dcc2bb...,
tree clean``.

Not run
-------

``make sram-derate`` and ``make mutant-proofs`` were not run on release
1.1. ``make picture BUILD=build/eco STAGE=functional FINAL_STAGE=functional``
ran after the release on this build and drew doc/layout.png and
doc/channel.png from the ECO database (11 access wires of 11 nets on reserved
tracks in the channel window). CI (``bash .ci/run``
with an empty HOME) passed on a clean clone of cb37a2d in a separate run.
