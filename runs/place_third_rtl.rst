Placement of the Second and Third RTL Snapshots
===============================================

1. Runs
-------

Both runs used the project stages (``make synth floorplan place``) after the macro search
and the balanced chains of ``place_trial.rst`` were in place. The RTL changed while the runs were
made, and the synthesis stamp of each run holds the hashes of the files it read. P1 synthesised
the second snapshot (28,017 flops) and P2 the third (28,538 flops). P1 sized its outline on the
netlist with its synthesis buffers, and P2 on the netlist without them.

2. Scan Chains Missing in P1
----------------------------

The log of P1 holds no line of ``scan_stitch.tcl``, and its global placement database has
``scan_in[0]`` unconnected and ``scan_out[0]`` still on the RTL's tie cell. The cause was not
found. The same script, sourced by hand on that database, stitched 16 chains, and in P2 the
stitching ran as part of the stage.

.. code-block:: text

   scan_stitch: longest chain 1892 flops, over the target of 1000
   scan_stitch: 28538 flops in 16 chains, 6 synchroniser first stages

The stitching now runs before the global placement database is written, so that the checks on
that database see the chains. At global placement P1 read -12.2 ps without chains and P2
read -196.8 ps with them. Because the RTL differs between the two, the share of the chains in
that difference is not known.

3. Stops in P2
--------------

P2 stopped twice after global placement. Both stages were then run again from its global
placement database, with the corrected ``place.tcl`` and without the stages before it.

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: place.tcl, 127 EST-0104

``buffer_ports`` refused the estimate left from before the case analysis on ``scan_en`` was
lifted. The estimate is now rebuilt right before it.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire28246
   [ERROR DPL-0036] Detailed placement failed.

A wire buffer from ``repair_design`` stood over the macro band, beyond the default search of
100 rows. ``detailed_placement`` now searches 50 um in each direction, which reaches rows from
the middle of the 84 um band.

4. Results
----------

The table below compares the two runs after detailed placement.

========================= =========== ===========
figure                    P1          P2
========================= =========== ===========
setup WNS, slow           -85.3 ps    -103.5 ps
setup TNS, slow           -5.8 ns     -23.3 ns
hold WNS, fast, ideal     -4.0 ps     -7.1 ps
global placement WNS      -12.2 ps    -196.8 ps
core                      322.5 x     317.0 x
                          201.7 um    197.9 um
utilization at gpl check  not run     54.06%
standard cells            129,727     129,680
flops                     28,017      28,538
SLVT share                6.4%        5.6%
slew violations           not read    31
========================= =========== ===========

The floorplan check on the P2 global placement database passed all items except the chain
length.

.. code-block:: text

   PASS  utilization      54.06% of the core (netlist cells and macros; target 54 +/- 1)
   PASS  scan_chains      15 on clk (1891 to 1892 flops), 1 on ring_clk (169 flops), parity as recorded
   FAIL  scan_chain_length 1,892 flops in the longest of 16 traced chains against 1,000; 28,538 scan flops

The early sign-off run passed on the unstitched P1 database and, on the P2 database, failed
only its sdc check. Once the chains are stitched, the scan ports are judged in functional mode,
and the specification gives them no port budget there.

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 276 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns

The 31 slew violations after detailed placement lie on repair buffers (``place*``) and a few
logic cells, and were not analysed further. The chains were not shifted, and no netlist was
simulated.
