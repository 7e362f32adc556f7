Fewer threads for the views, and the timing models in one order
===============================================================

``make signoff`` runs the views' OpenROAD sessions three at a time
(``make -j3``), and for the ECO block beside the frozen block's sign-off
run. Each session took the flow's eight threads, so three of them asked
for 24 threads on the 15 cores of the machine of runs rel-7 and rel-8
(record *Release 1.1 rebuilt by one make signoff with the slew-table views
(rel-8)*). Run views-threads-1 gives the views a thread count of their own
and checks that the views do not change with it. Excerpts are in
``runs/excerpts/views-threads-1.txt``.

The change
----------

``flow/views.mk`` runs every views session with ``VIEWS_THREADS``
threads, 4 unless set, so that three sessions take 12 threads. The layout
stages keep ``NUM_THREADS`` (8).

The run
-------

The views of both blocks of rel-8 (release 1.1, commit 515cd0f) were
written again from rel-8's final databases with ``VIEWS_THREADS=4`` and
``make -j3``, each block alone, into a folder of their own, and compared
with rel-8's views (eight threads) byte for byte.

* ECO block: all 20 files the same as rel-8's, except the ``*DATE`` line
  of each SPEF file (1,354 s).
* Frozen block: 14 files the same, the three SPEF files the same but for
  their ``*DATE`` line, and the functional timing models of the three
  corners and their ``_min`` views different (1,327 s). The model
  writer's own output (``write_timing_model``) differed in one place a
  corner: the two timing groups of ``hresetn`` against ``clk`` came after
  those against ``hclk``, where rel-8 (and rel-7, also at eight threads,
  to the byte) had them the other way round. The same lines, sorted, are
  equal; every boundary figure was the same.

A timer reads a pin's timing groups in any order, so the models said the
same, but a model that changes its bytes with the thread count cannot be
compared with an earlier build by ``cmp``. ``flow/model_boundary.py``,
which writes every delivered model from the model writer's output, now
first puts each pin's timing groups in one order: by related pin, then
timing type (the shortest clock-tree path ahead of the longest, as the
model writer puts them; the rest by name), timing sense and text. That is
the model writer's own order wherever rel-8's models show it, so rel-8's
models are unchanged by it. It fails, writing nothing, where a pin's
timing groups do not stand together; ``make views-boundary-fault`` has a
new case, a copy with an attribute between two groups of ``hresetn``,
which failed as it must.

With the ordering, the final step of the frozen block run again on the
four-thread output of the model writer wrote all twelve models equal to
rel-8's to the byte. Both blocks' views of this run are then rel-8's,
SPEF dates aside, and the views check and the abstract's antenna check
pass on both.

The boundary sessions took 507 to 561 s (frozen) and 514 to 573 s (ECO)
at four threads, each block alone; at eight in rel-8, 470 to 533 s and
460 to 631 s, the ECO's beside the frozen block's sign-off. The load
average stayed at about 8 during the four-thread runs.

What this does not show
-----------------------

One four-thread build a block was compared with the eight-thread builds
of rel-7 and rel-8. The ECO block's model writer gave the same order at
four threads as at eight in this run, and other thread counts were not
tried; the ordering in ``flow/model_boundary.py`` is what makes the
delivered models independent of the count, not this one comparison. The
order of anything other than a pin's timing groups was not found to
change and is not put in order. This run did not time a whole ``make
signoff`` with four-thread views.
