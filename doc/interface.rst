pme_mesh interface
==================

This is what a neighbour or the host sees of pme_mesh at its ports and
registers. The number formats and the arithmetic behind the values are in
:doc:`specification`.

Ports
-----

========================  ===  =====  =======  ===================================================================
port                      dir  width  clock    use
========================  ===  =====  =======  ===================================================================
``clk``                   in   1               core clock, 943 ps
``rst_n``                 in   1      async    core reset, active low, at least 40 ns and four ``apb_clk`` periods
``atom_in_valid``         in   1      clk      atom beat offered
``atom_in_ready``         out  1      clk      atom beat taken when both are high
``atom_in_data``          in   128    clk      atom beat
``atom_in_last``          in   1      clk      beat 1 of the run's last atom
``result_valid``          out  1      clk      result beat offered
``result_ready``          in   1      clk      result beat taken when both are high
``result_data``           out  128    clk      result beat, four 32-bit terms
``result_last``           out  1      clk      beat 4 of the run's last result
``grid_out_valid``        out  1      clk      charge grid beat offered
``grid_out_ready``        in   1      clk      taken when both are high
``grid_out_data``         out  128    clk      four grid points, x ascending
``grid_out_last``         out  1      clk      beat 1,023
``grid_in_valid``         in   1      clk      potential grid beat offered
``grid_in_ready``         out  1      clk      taken when both are high
``grid_in_data``          in   128    clk      four grid points, x ascending
``grid_in_last``          in   1      clk      beat 1,023
``apb_clk``               in   1               APB clock, 10 ns
``apb_rst_n``             in   1      async    APB reset, active low, at least three ``apb_clk`` periods
``apb_paddr``             in   12     apb_clk  byte address
``apb_psel``              in   1      apb_clk
``apb_penable``           in   1      apb_clk
``apb_pwrite``            in   1      apb_clk
``apb_pwdata``            in   32     apb_clk
``apb_prdata``            out  32     apb_clk
``apb_pready``            out  1      apb_clk  high in the access phase, see APB registers
``apb_pslverr``           out  1      apb_clk
``scan_en``               in   1               scan shift enable
``scan_in``               in   20              chain inputs
``scan_out``              out  20              chain outputs
========================  ===  =====  =======  ===================================================================

Every output is driven by a register. Every input but ``result_ready`` and
``grid_out_ready`` is registered right behind its buffer, and
``atom_in_valid`` and ``grid_in_valid`` also drive their ready register
through a gate or two. ``result_ready`` and ``grid_out_ready`` drive the
select of a two-entry output stage directly, so a beat is taken on every
cycle in which valid and ready are both high. ``grid_out_ready`` also closes
the ``grid_in`` stale window (see Framing) on the edge of the last
``grid_out`` beat.

Streams
-------

All four streams use valid and ready. A beat is transferred on a rising edge
of ``clk`` where both are high. Once the block offers a beat it keeps it, with
valid high and the same data, until it is taken, unless the run is aborted or
the core is reset. A sender may change or withdraw a beat that has not been
taken. While the block can take a beat, ``atom_in_ready`` and
``grid_in_ready`` stay high until a beat is taken, then fall for one cycle
while that beat's last flag is checked. In ``LOAD`` ``grid_in_ready`` stays
high until the grid's last beat is taken.

Atom input
~~~~~~~~~~

An atom is two beats, accepted only in ``SPREAD``:

=====  ========  ===================================
beat   bits      field
=====  ========  ===================================
0      31:0      position x, Q15.16
0      63:32     position y
0      95:64     position z
0      111:96    charge
0      127:112   dipole x
1      15:0      dipole y
1      31:16     dipole z
1      47:32     quadrupole xx
1      63:48     quadrupole yy
1      79:64     quadrupole zz
1      95:80     quadrupole xy
1      111:96    quadrupole xz
1      127:112   quadrupole yz
=====  ========  ===================================

The run takes exactly ``ATOM_COUNT`` atoms. ``atom_in_last`` is high on beat 1
of atom ``ATOM_COUNT - 1`` and low on every other beat.

Result stream
~~~~~~~~~~~~~

In ``GATHER`` the block sends one result for each stored atom, in atom order,
five beats each. Term ``t`` (see the component order in the specification) is
in bits ``32 (t mod 4) + 31`` to ``32 (t mod 4)`` of beat ``t / 4``.
``result_last`` is high on beat 4 of the last result only.

Grid streams
~~~~~~~~~~~~

``grid_out`` carries the charge grid in ``UNLOAD``. Beat ``n`` holds row
``g = n >> 2`` (``y = g mod 16``, ``z = g >> 4``), points ``x = 4 (n mod 4)``
to ``4 (n mod 4) + 3``, point ``x`` in bits ``32 (x mod 4) + 31`` to
``32 (x mod 4)``. ``grid_in`` carries the potential grid in ``LOAD`` in the
same order and layout. In ``WAIT`` the block watches ``grid_in_valid``. Its
first high starts ``LOAD``, and ``grid_in_ready`` rises a few cycles later.

Framing
~~~~~~~

A last flag that is high where the count says it should be low, or low where
it should be high, is a framing error on that input stream. The block then:

#. sets ``STATUS.FAILED`` and the stream's framing bit at once, and shows
   ``STATE`` 7 (``DRAIN``);
#. takes and discards beats of that stream through the next beat with the
   last flag high (none more if the error was a last flag that came early);
#. clears the grid and returns to ``IDLE``.

``grid_in`` beats offered before the run's last ``grid_out`` beat has been
taken, or outside ``UNLOAD``, ``WAIT`` and ``LOAD``, are stale. They are taken
and discarded through their last flag, and ``STATUS.STALE_GRID`` is set. The
run in progress is not affected. Stale beats offered in ``CLEAR`` are taken
only from ``IDLE`` on, so that after an abort the sender has the length of
``CLEAR`` to withdraw the rest of its frame. A stale frame that has begun is
discarded through its last flag in every step.

An offer that is withdrawn before it is taken is not a beat. It is neither
stale nor discarded.

A frame whose first beat is first offered in the cycle at whose end the last
``grid_out`` beat is taken, or in the cycle before, may be loaded or discarded
as stale. The FFT unit offers the potential grid from the next cycle on.

A sender that was cut off in a frame of a run by a reset of its own is found
in the same way: its next last flag disagrees with the count, its remaining
beats are discarded, and the next run starts with the next stream. A stale
frame cut short is not found (see the specification, Run control and
framing).

APB registers
-------------

APB transfers take two ``apb_clk`` cycles, with ``apb_pready`` high in the
access phase. Addresses are byte addresses, word aligned. A read of an address
not listed below returns zero with ``apb_pslverr`` high, and a write to it
changes nothing and sets ``apb_pslverr``. A write to a read-only register
changes nothing and is answered without ``apb_pslverr``.

Edge ``n`` below is the ``n``-th rising edge of ``apb_clk`` after ``apb_rst_n``
rises. A transfer whose setup phase ends before edge 3 is answered at edge 3,
where ``apb_pready`` rises, with wait states until then. Every other transfer
has none.

=======  ==============  ======  ===========  ===========================================
offset   name            access  reset        fields
=======  ==============  ======  ===========  ===========================================
0x000    ``CTRL``        W       0            bit 0 ``RUN``, bit 1 ``ABORT``; reads zero
0x004    ``STATUS``      R       see below    run state, see below
0x008    ``ATOM_COUNT``  RW      512          bits 9:0, 1 to 512
0x00C    ``PROGRESS``    R       0            run progress, see below (from release 1.2)
0x010    ``BOX_R00``     RW      0            Q7.24
0x014    ``BOX_R01``     RW      0            Q7.24
0x018    ``BOX_R02``     RW      0            Q7.24
0x01C    ``BOX_R11``     RW      0            Q7.24
0x020    ``BOX_R12``     RW      0            Q7.24
0x024    ``BOX_R22``     RW      0            Q7.24
0x030    ``ORIGIN_X``    RW      0            Q15.16, grid units
0x034    ``ORIGIN_Y``    RW      0            Q15.16
0x038    ``ORIGIN_Z``    RW      0            Q15.16
=======  ==============  ======  ===========  ===========================================

A write of ``ATOM_COUNT`` outside 1 to 512 is refused with
``apb_pslverr`` high, and the register keeps its value. The whole 32-bit value
is compared, so a write with any bit above 9 set is refused.

Writing ``CTRL.RUN`` with no command pending snapshots every configuration
register, raises a run command and clears ``DONE``, ``FAILED`` and the error
bits of ``STATUS``. The core takes the command, with that snapshot, when it
is in ``IDLE``. A run command while one is pending is ignored, snapshot
included. Writes of any register after the run command, and an APB reset,
change only later runs.

Writing ``CTRL.ABORT`` ends the run in progress or a drain, and withdraws a
pending run command (see the specification). A write with both bits set is an
abort alone. In ``IDLE`` and in ``CLEAR``, the run's final one included, it
ends no run, but still withdraws a pending run command.

``STATUS`` is a copy of core state, at most a few ``apb_clk`` cycles old:

=====  ==================  =====================================================
bits   name                meaning
=====  ==================  =====================================================
2:0    ``STATE``           0 CLEAR, 1 IDLE, 2 SPREAD, 3 UNLOAD, 4 WAIT, 5 LOAD,
                           6 GATHER, 7 DRAIN
3      ``PENDING``         a run command waits to be taken
4      ``DONE``            the last run completed
5      ``FAILED``          the last run ended with a framing error or abort
6      ``ATOM_FRAMING``    framing error on ``atom_in`` in the last run
7      ``GRID_FRAMING``    framing error on ``grid_in`` in the last run
8      ``ABORTED``         the last run was aborted
9      ``STALE_GRID``      stale ``grid_in`` beats were discarded since the
                           last run command
=====  ==================  =====================================================

``DONE``, ``FAILED``, ``ATOM_FRAMING``, ``GRID_FRAMING``, ``ABORTED`` and
``STALE_GRID`` are cleared by a run command and when the run starts. ``DONE``
is set one cycle after the run's last result beat is taken, as its final
``CLEAR`` begins. The others are set when their event happens. ``STALE_GRID``
is set by every stale beat taken and discarded, so also by beats of a frame
that began before the run command. An abort that ends a drain keeps
``FAILED`` and the framing bit and does not set ``ABORTED``.

After a reset of either domain the flags read zero. An event before edge 3
after ``apb_rst_n`` rises may leave its flag clear. Later events set it.

``PROGRESS`` is present from release 1.2; in release 1.1 offset 0x00C is
unmapped. It tells how far the current or last run got, and like ``STATE``
it is a copy of core state, taken in the same status word as ``STATUS``, so
that a read of it is as old as a read of ``STATUS`` and both fields belong
to the same instant:

=====  ==================  =====================================================
bits   name                meaning
=====  ==================  =====================================================
9:0    ``ATOMS``           atoms of the current or last run stored in the atom
                           store, 0 to 512
15:10                      zero
25:16  ``RESULTS``         results of the current or last run whose beat 4 has
                           been taken on ``result``, 0 to 512
31:26                      zero
=====  ==================  =====================================================

An atom counts when its beat 1 is taken and the framing check of that beat
passes. Counting stops at the run's first framing error, and beats discarded
in ``DRAIN`` or as stale grid beats are never counted. Both fields clear when
the core takes a run command (``STATE`` leaves ``IDLE``), so after a run
command ``PROGRESS`` shows the last run's counts until the new run starts.
They hold through the rest of the run, through ``DRAIN``, after an abort and
in ``IDLE``. Like ``STATUS`` it is read-only, so a write to 0x00C changes
nothing and is answered without ``apb_pslverr``.

The framing check sees only the last flag, so a beat lost inside the atom
stream is found at the run's last atom. ``ATOMS`` then tells how many atoms
were stored before the error was detected, not where the beat was lost.

A core reset clears both counters. An APB reset alone clears only the APB
side's copy: ``PROGRESS`` reads zero until the first status word after the
reset arrives, and then the core's counts, while a run that goes on keeps
counting. The cycle counts are in the specification (Progress count).

Ordering where requests meet
----------------------------

* APB writes during a run: the run uses the snapshot of its run command.
* A run command during a run or a drain: it stays pending and starts the
  next run from ``IDLE``. A second one while it is pending is ignored.
* An abort and a run command together, in one write or seen by the core in
  the same cycle in ``IDLE``: the abort alone, and no run starts.
* An abort written just after a run command, before the core has taken it:
  the command is withdrawn, or the run starts and is aborted with ``FAILED``
  and ``ABORTED``. Which one happens depends on when the core sees the two.
* A read and a write of one grid word in flight: the read takes the newest
  pending update (the accumulate loop in the specification). The result is
  the same as if the points were updated one after the other.
* Atom store: a record is written in ``SPREAD`` before it is read back, and
  gather reads only after ``SPREAD`` has ended.
* Unload credits and ``grid_out_ready``: beats are never lost or repeated
  when ready falls, in any cycle, for any time.
* ``result_ready`` low for any time loses no result, because a gather packet
  is issued only with room for its result.
