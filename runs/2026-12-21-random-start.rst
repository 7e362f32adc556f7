Random power-up state
=====================

The bench passed from a start of zeros. Built with ``--x-initial unique`` and
run with ``+verilator+rand+reset+2`` (the Makefile now does both), seed 2
failed every run, for example::

    BENCH FAIL workload: STRAY_BEATS reads 2601564059, expected 0
    BENCH FAIL errors: ... got ... data 2a2a2a2a2a2a2a2a, expected ... 8080808080808080
    BENCH FAIL hit: STATUS 00000038 at the end, expected 00000018

and seed 1 with all ones stopped at 4 ns on the hit latency assertion.

Diagnosis: when the reset synchroniser powers up at 0, the core reset never has
a falling edge. Registers on the free clock still reset at their first clock
edge, but a bank behind a clock gate whose enable powered up at 0 never sees an
edge at all and keeps its random value (here the stray-beat counter, the
stream-1 started flag and a flat-word register). The assertions also sampled
before any reset had acted.

Fixes (commit fd0f028): the core's clock gates are held open while the core is
in reset (``gate_open = scan_en | ~core_rst_n`` on their test enable), the bench
drops both resets from 1 so that every asynchronous reset sees its edge, and
every assertion is disabled while its reset is asserted. The AHB side and the
crossing keep ``scan_en`` alone on their gates, since the core reset is
asynchronous to ``hclk``.

After the fix all twelve runs pass from zeros, from all ones and from random
starts with seeds 1 to 10.
