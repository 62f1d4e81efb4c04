port-faults-1: bench checks of the six port and run-control faults
==================================================================

Checks were added to the bench for six faults at the stream ports and in
run control of release 1.1 (with ``PROGRESS`` added), each written from
``doc/interface.rst`` and ``doc/specification.rst`` and driven from the
ports only. They were run on the RTL of d1dee99 with ``eco/rtl.patch`` and
``eco/tb.patch`` applied, and then on the mended RTL of e2febfa.

=====================================  ============================  =========  =======
fault                                  check (test, run)             d1dee99    e2febfa
                                                                     + patches
=====================================  ============================  =========  =======
abort on the last beat of an output    ``abort``, run 12             fail       pass
stream, next run must complete
withdrawn ``grid_in`` offer            ``framing`` (run 11),         fail       pass
                                       ``abort`` (run 12)
``STALE_GRID`` for beats discarded     ``framing``, run 11           fail       pass
after a run command
senders on even cycles, or following   ``backpressure``, runs 2, 3   fail       pass
ready a cycle late
flags of events after an APB reset     ``apb_reset``, run 9          fail       pass
abort with a pending run command in    ``apb_reset`` (run 9),        fail       pass
``IDLE`` and in the final ``CLEAR``    ``abort`` (run 12)
=====================================  ============================  =========  =======

Some of the errors printed on the old RTL:

.. code-block:: none

   abort with beat 4 of the last result held, ready raised 2 cycles ..., run after the previous abort:
     run not complete, STATUS reads IDLE DONE (... result beat 0)
   abort with grid_out beat 1023 held, ready raised 2 cycles ..., run after the previous abort:
     run not complete, STATUS reads WAIT (... grid beat 0 ...)
   abort with beat 4 of result 0 held, ready raised 1 cycles ...: PROGRESS reads ATOMS 16 RESULTS 0,
     expected ATOMS 16 RESULTS 1
   grid_in offer withdrawn in IDLE: STATUS reads IDLE DONE STALE_GRID, expected IDLE without STALE_GRID
   abort in LOAD, potential withdrawn: STATUS reads IDLE FAILED ABORTED STALE_GRID, expected IDLE FAILED ABORTED
   slow stale potential in IDLE, discarded after the run command: STATUS reads SPREAD, expected SPREAD STALE_GRID
   atom_in and grid_in offered on even cycles only: run not complete, STATUS reads SPREAD (...)
   atom_in_valid following atom_in_ready one cycle late: run not complete, STATUS reads SPREAD (...)
   last result beat taken right after an APB reset: STATUS reads IDLE, expected IDLE DONE
   RUN then ABORT right after an APB reset in IDLE: a run started and took atoms
   abort in the final CLEAR with a command pending: a run started and took atoms

The abort checks sweep the receiver's ready over offsets from the abort
write's setup edge, one short run an offset, because the abort crosses from
``apb_clk``. They use the 1-atom and 16-atom cases (``single``, ``small``),
so the expected ``PROGRESS`` values are 0x00010001 and 0x00010010 for the
aborted runs and 0x00100010 for the complete run after them. The check of a
sender whose valid follows ready is made on ``atom_in`` only, because such a
sender cannot start a ``grid_in`` frame in ``WAIT``, where the block waits for
valid before it raises ready.

On e2febfa, ``signoff run signoff/pme_mesh.toml --only
lock,design,bench,mutants,coverage -j 4``:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  coverage     4 of 4 items passed, 137 s
   PASS  mutants      3 of 3 items passed, 603 s

Lines and branches are 100% (1,107 and 512), and 27 of 30 and 20 of 20
mutants are caught. Read against the RTL, none of the three survivors
should be able to change an output: the
result buffer's full compare (``count != 4`` made ``count != 5``), which
the slot count of packet issue keeps from ever mattering; the test enable
of the grid clock gate inverted, which keeps an engine's gate open; and the
first stage of the APB side's ``abort_seen`` synchroniser stuck at 0, whose
value is read only during an APB reset and the three cycles after it, when
the core holds ``abort_seen`` at 0 once it sees the reset. The command proved
none of them equivalent, and no test catches them. The twelve runs took 9.8 s one after another (7.1 s before the new
checks), against the 40 s allowed.
