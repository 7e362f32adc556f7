Clock-tree trial for the SRAM input hold
========================================

The SRAMs need 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR`` at the slow corner (0.42 and 0.34 ns at fast). The plan gives them an
early clock: their clock pins hang on a short branch near the root, so they are
clocked ahead of the registers that drive them, and hold cells cover the rest.
If the branch could not hold an offset at both corners, the macro input
registers would move to falling-edge launch before RTL freeze. This trial
decides between the two.

Run: the placed database of run place-1 (commit c130825 with the cache unit of
ee2cf3f, ``LANES`` 6, placed WNS
-2.955 ns), ``flow/cts_trial.tcl`` in two steps with 4 threads. The register
tree is built with the SRAM clock pins parked on a net of their own
(clusters of 8, buffer distance 100 um), then the SRAM branch is built from a
``sg13g2_buf_16`` at the clock root. Hold repair ran at both corners at once.
From ``5_cts_trial.txt``::

    cts trial slow: register latency mean 2.946 ns, SRAM offset 1.476 to 1.571 ns
    cts trial fast: register latency mean 1.569 ns, SRAM offset 0.587 to 0.649 ns
    cts trial slow: 0 of 2120 SRAM inputs miss hold, worst 0.000 ns, sum 0.0 ns
    cts trial fast: 8 of 2120 SRAM inputs miss hold, worst -0.126 ns, sum 0.6 ns
    cts trial: hold repair added 1004 cells, 16395 um2, 1.30% of 1260400 um2 of cells
    cts trial: 6 of them, 98 um2 (0.01% of cells), drive SRAM inputs
    cts trial slow after hold repair: setup WNS -3.310 ns, hold WNS 0.041 ns
    cts trial fast after hold repair: setup WNS 1.969 ns, hold WNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register tree latency
     - 2.62 to 3.21 ns
     - 1.37 to 1.70 ns
   * - SRAM clock offset held by the branch
     - 1.48 to 1.57 ns
     - 0.59 to 0.65 ns
   * - SRAM inputs missing hold before repair
     - 0 of 2120
     - 8 of 2120, worst -0.126 ns
   * - hold cells after repair, all kinds
     - 1004 cells, 1.30% of cell area
     -
   * - of which in front of SRAM inputs
     - 6 cells, 0.01%
     -

Decision: we keep the early branch. It holds more than the planned 0.7 ns at
slow and covers the SRAM input hold at both corners with six hold cells, and
the whole design needs 1.30% of cell area in hold cells against the 3% allowed
for the frozen block. Falling-edge launch is not needed, and the RTL does not
change for it.

The price is on the SRAM inputs' setup: each macro input now has about 1.5 ns
less time at slow. Address and control paths have several nanoseconds to give,
but the averager's store data comes from the interpolator across the die and
already missed by 0.25 ns with ideal clocks, so its write data must be
registered beside the macro. The setup WNS of -3.31 ns in this run is the
RTL's own long paths of that commit, which are being fixed separately.

Not checked here: the offset after routing and extraction, the shift mode, and
the hold-cell share after the kit update (which must stay under 6%).
