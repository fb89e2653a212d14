Trial Placement of the First Full RTL
=====================================

1. Run
------

The flat netlist of the first full RTL (29,223 flops) was taken through the floorplan, global
placement, stitching, repair and detailed placement with copies of ``floorplan.tcl`` and
``scan_stitch.tcl`` that were patched outside the repository. The copies differed from the
project's scripts in two places, the macro search and the chain length limit, and both were
then changed in the project's scripts as described below. The figures are those of the
summary printed by the script at the slow corner, with placement parasitics and ideal clocks.

2. Macro Search
---------------

The project's floorplan stage stopped on the first macro of the avail cache.

.. code-block:: text

   Error: floorplan.tcl, 113 floorplan: macro u_front.u_avail_cache/g_bank\[0\].u_avail_bank/g_fakeram7_256x32.u_macro has no bank in its name

The front end instantiates its banks in a generate loop. The bank number is the loop index
and not a suffix of the instance name. ``floorplan.tcl`` now finds the macros by master name and
reads the kind (avail, desc, context, run or cq) and the bank from the path. The bank is the number
after ``_bank`` or, where there is none, the only index in the path. The stage lists the following
and then stops: macros that name no kind or no single bank, duplicate macros, macros whose master
does not suit their column, and column banks that find no macro.

3. Chain Length
---------------

With 29,054 flops on ``clk``, 15 chains need 1,937 flops each against the target of 1,000, and
the stitching stopped on the target. The chains are now stitched balanced whatever their length,
and ``scripts/check_floorplan.py`` reports the length as a separate item, ``scan_chain_length``.
That item fails, or shows PENDING while ``signoff/pending`` holds a row under the same key.

4. Utilization
--------------

The floorplan check read the placed trial as follows.

.. code-block:: text

   FAIL  utilization      52.91% of the core (netlist cells and macros; target 54 +/- 1)

The outline was sized at 54% on the netlist with its 9,979 synthesis buffers, and placement
removed those buffers first, and the placed logic filled 1.1 points less. ``remove_buffers`` now
runs in the floorplan stage ahead of the sizing, and the outline counts the logic that
placement sees.

5. Figures
----------

The table below gives the trial's figures at global and at detailed placement.

============================= ============ ===============
figure                        global       detailed
============================= ============ ===============
setup WNS, slow               -320.1 ps    -324.7 ps
setup TNS, slow               -110.0 ns    -102.3 ns
hold WNS, fast, ideal clocks               -6.1 ps
placement overflow            0.0999
standard cells                             147,366
SLVT share                                 12.1%
design area                                37,259 um2 (55%)
============================= ============ ===============

The worst paths all started at the read pointer of the entry FIFO in ``u_front.u_fetch`` and
crossed 33 to 36 levels, of which 14 or 15 were buffers and inverters, to the head reader and
the FIFO counts. The netlist was not simulated, and the chains were not shifted.
