Placement of the Frozen RTL (P5)
================================

1. Run
------

Run P5 placed the frozen RTL (506c4c6) with the committed scripts (``make place`` at a00ebd3).
The figures are at the slow corner with ideal clocks and placement parasitics, and no timing
repair ran. Against run P4 (458642c) the RTL differs by the registered descriptor-cache result,
the registered ``cq_alloc_ready`` in the walker, the avail-cache select fix and the ring-reset fix.

2. Results
----------

The summary of the stage reads as follows.

.. code-block:: text

   setup WNS (slow)              -60.6 ps
   setup TNS (slow)             -779.8 ps
   hold WNS (fast, ideal)         -8.1 ps
   standard cells               129272
   flops                         29119
   cells SLVT                     9814    7.6%
   Design area 35577 um^2 56% utilization.

The table below compares the two runs.

=================== ========== ==========
figure              P4         P5
=================== ========== ==========
setup WNS           -142.1 ps  -60.6 ps
setup TNS           -7.74 ns   -0.78 ns
hold WNS (ideal)    -8.9 ps    -8.1 ps
standard cells      129,465    129,272
=================== ========== ==========

The worst path now starts at the registered cache result (``u_desc_cache.result_context[0]``)
and ends in the walker's command register (``tx_cmd_data[13]``) after 21 cells, 4.6 ps beyond the
5% target of -56 ps. The clock tree and routing of this RTL have not run. ``place.png`` shows P5.
