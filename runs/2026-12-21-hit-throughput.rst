Hit throughput of the first integration
=======================================

The first run of the whole RTL (commit c130825, ``make sim-all``) passed all
twelve bench runs bit-exact, but the hit run printed::

    FIGURE mb_cycles 253
    FIGURE hit_mb_cycles 269

against a bound of 230. We counted, for every pair in the hit case, the read
stage's issues and the cycles in which the queue head waited on a fill, with a
small probe module around the bench (not committed). The worst pair showed::

    interval 269 issue 217 qwait 53 ars 48

so the read stage had 217 words to read, under the 214-word budget plus
alignment, but waited 53 cycles for fills during the second copy, which should
hit everywhere. The second copy missed: the victim pointer was one register
for the whole cache, so an allocation late in the first copy could evict a line
that the same copy had filled a few cycles earlier.

Fix: each set keeps its own two-bit pointer in the spare bits 21:20 of way 0's
tag field, written with every allocation. A set now replaces its ways in
allocation order, so a line just filled is the last of its set to go.

.. list-table::
   :header-rows: 1

   * - run
     - mb_cycles
     - hit_mb_cycles
   * - c130825, global pointer
     - 253
     - 269
   * - fd0f028, pointer per set
     - 251
     - 229

The hit figure is now one cycle under its bound. The remaining waits come from
fills of the next pair that share a way with the current one; this margin is
thin and is listed as open in the README.
