port-faults-2: a grid_in sender whose valid follows ready
=========================================================

The bench of port-faults-1 drove a sender whose valid follows ready one
cycle late on ``atom_in`` only. Two checks now drive one on ``grid_in`` as
well. Because the block raises ``grid_in_ready`` only once it sees an offer
(``WAIT`` and every stale discard), this sender offers a frame's first beat
until it is taken and after that drives ``grid_in_valid`` from
``grid_in_ready`` of the cycle before:

- ``backpressure`` (runs 2 and 3): the second rhythmic run sends its
  potential grid so;
- ``framing`` (run 11): a 64-beat stale stream offered so in ``IDLE`` must
  be discarded within 2,000 cycles with ``STALE_GRID`` set, and a run must
  follow.

``signoff run signoff/pme_mesh.toml --only bench`` in a copy of the tree:

==============================================  ==================  =================
RTL                                             ``backpressure``    ``framing``
==============================================  ==================  =================
release 1.2 (97a0fe3's RTL)                     pass                pass
d1dee99 with ``eco/rtl.patch``                  fail, earlier       fail, in the new
                                                (``atom_in``)       check
==============================================  ==================  =================

On the old RTL the framing run, started at the new check (the loop of
``grid_in`` offers outside ``LOAD`` begun at its last scenario in the copy,
since the earlier scenarios fail first there), printed:

.. code-block:: none

   ERROR 88001.232 ns: timeout after 2001 cycles waiting for stale potential in IDLE from a
     sender whose valid follows grid_in_ready (... potential beats taken 14343 (341 stale) ...)

Its ready toggled in a fixed phase against the sender's valid, and the
stream was never discarded. The backpressure runs fail on the old RTL at
the ``atom_in`` sender of the same run, before its potential grid, so they
show nothing more there.

The function checks then ran on the new bench, in the repository, on the
build of release-4 (``signoff run --only``, each with its own ``--out``):

.. code-block:: none

   pme_mesh, --only lock,design,bench,mutants,coverage -j 6:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     4 of 4 items passed, 106 s
   PASS  mutants      3 of 3 items passed, 495 s
   pme_mesh, --only gatesim -j 8:
   PASS  gatesim      24 of 24 items passed, 671 s
   grid_engine, --only lock,design,bench,mutants,coverage,gatesim -j 6:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        15 of 15 items passed, 135 s
   PASS  coverage     5 of 5 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 881 s

The mutants drawn and their verdicts are those of release-4: 27 of 30 and
20 of 20 at the top, 27 of 30 and 17 of 20 in the partition, with the same
survivors. The framing run now checks 15 runs (14 before).
