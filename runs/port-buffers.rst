Port buffers after timing repair
================================

Two sign-off runs judged layouts built from the packed timing delay
(runs/rtl-pairing.rst) and the grid without vias on the SRAM bars at
reserved tracks (runs/rule-3-srams.rst), before the release. Each flow was
run with ``make gds views THREADS=8`` into its own build folder and judged
with ``signoff run signoff/dmr.toml -D build=FOLDER -j 10``.

The first failed one item of the electrical check::

    FAIL  electrical   18 of 19 items passed, 76 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_araddr[4]

The placement stage had buffered every port. Global placement's timing
repair then rebuffered the net of ``s_axi_araddr[4]`` (``rebuffer123`` in
the placed DEF), and the clock-tree stage's ``repair_timing -setup`` split
its loads and hung an ``or4`` of the register port's address decode straight
on the port net. Holding every port net with ``set_dont_touch`` after the
scan stitch was tried first. It did not keep the loads off the port, and it
cost the route stage 0.9 ns of hold slack, so it was dropped.

Each stage that repairs timing (clock tree, routing, ECO) now looks at every
signal port after its repair and puts a ``buf_4`` back where a port meets
anything but buffers, delay cells or inverters (``buffer_bare_ports`` in
flow/settings.tcl). The clock-tree stage mended one port and the later
stages none.

The second run failed the parasitics, power and IR checks, because the
first version of the step named the new buffer and net after the port, with
its brackets::

    FAIL  parasitics   0 of 3 items passed, 121 s
            fail ss_100C_1v60: 2 of 33326 loaded nets have no or partial parasitics (unrouted or open?): s_axi_araddr[4], s_axi_araddr_4__port_net10354
    ERROR power        0 of 1 items passed, 276 s
            error run: the parasitics do not fit the layout (net s_axi_araddr\[4\]_port_buffer10481 not found)

The buffers and nets are now named ``port_buffer`` and ``port_net`` with the
tool's number. The third run on the same build folder gave SIGNOFF PASS in
30 checks and wrote runs/signoff.csv with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run
   * - port_buffers
     - 1 port on logic
     - 0
   * - setup slack, ss (ns)
     - +0.777
     - +0.408
   * - hold slack, ff (ns)
     - +0.110
     - +0.092
   * - cell area (um2)
     - 464,159
     - 462,728
   * - rule 3 stub class
     - 398
     - 397

The third run's worst setup path lies inside the classifier's window sums
(``u_window2.columns[14][2]`` to ``high_sum[20]``), with the ports well
clear. The own checks on the third build passed: floorplan, scan shift
(24 chains of 326 registers), and idle power at 14.2% in bypass and 4.0% in
hold against the limit of 15%.
