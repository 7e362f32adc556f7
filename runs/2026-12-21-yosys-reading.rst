Probe read differently by Yosys and Verilator
==============================================

The first mutant check (``signoff run --only mutants``, commit fd0f028) stopped
before drawing a mutant::

    error run: with no mutant on, run test=stress of avs_fmc_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL stress: case stress beat 218
    (macroblock 4, beat 26): got ... data 9fa449d29698cdb2, expected ...
    data 830f7dcb7699cdb2

The same runs pass in Verilator on the RTL, so one of the two tools reads some
construct differently, and the synthesised netlist, which Yosys also reads,
would carry the difference. We replaced one module at a time by Yosys's own
reading of it (``read_slang``, ``proc``, ``write_verilog``) in the Verilator
build of the bench. Every module passed ``+test=sets`` and ``+test=stress``
except ``fmc_cache_probe``. A cycle-by-cycle trace of the probe's ports in
both builds then differed first at cycle 638 of ``+test=sets``: the line
``b0b4c43``, allocated to way 1 six cycles earlier, missed again in the
Yosys-read probe and was allocated a second time.

Cause: the tag word of an allocation was built with a variable index into the
two-word array and a variable part-select,
``alloc_wdata[victim[1]][24 * victim[0] +: 24] = ...``, which Yosys's front end
and Verilator resolved to different words.

Fix (commit 55a29bc): the way is decoded by a ``case``. With it, the
Yosys-read probe passes both runs, and the mutant check draws its mutants (22
of 30 caught, and 14 of 20 in control logic, on commit 55a29bc). The
survivors are listed in the README.

Not done: a search of the other modules for the same construct beyond the
module-by-module swap above; the equivalence checks of sign-off will compare
the netlist with the RTL once the layout exists.
