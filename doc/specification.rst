pme_mesh specification
======================

pme_mesh spreads the multipoles of up to 512 atoms onto a 16 x 16 x 16 charge
grid, streams that grid to the FFT unit, takes the potential grid back, and
gathers the potential and its first three derivatives at each atom for the
force unit. It is one half of the long-range electrostatics pipeline of the
molecular dynamics chip, built for ASAP7 at 943 ps (1.06 GHz) on the
yield-approved cell list. The design is one top level, ``pme_mesh``, with four
copies of one hardened partition, ``grid_engine`` (``u_engine0`` to
``u_engine3``), 18 SRAM macros in all.

The ports and registers are specified in :doc:`interface`. This document
fixes the arithmetic, the units and their schedules, the clocking and resets,
and the floorplan. The bit-exact reference model in ``model/`` follows it.

The RTL that implements this specification is frozen from commit 2c485fb.
A later change to the RTL needs a reason from a report, a review or a
failing test, and the change to this document goes with it.

Overview of a run
-----------------

A run is started by software over APB and goes through these steps, which the
top sequencer drives:

============  =====================================================  ==============
step          what happens                                           engines' clock
============  =====================================================  ==============
``CLEAR``     every grid word is written with zero, 128 cycles       running
``IDLE``      waits for a run command                                 stopped
``SPREAD``    atoms arrive, are transformed, stored and spread       running
``UNLOAD``    the charge grid goes to the FFT unit, 1,024 beats      running
``WAIT``      waits for the first potential beat                      stopped
``LOAD``      the potential grid overwrites the local grids          running
``GATHER``    every stored atom is re-read and gathered              running
============  =====================================================  ==============

After ``GATHER`` the sequencer goes through ``CLEAR`` to ``IDLE``. After a
reset it starts in ``CLEAR``. The configuration (box, origin, atom count) is
copied once, at the run command, and held until the run's final ``CLEAR``
ends.

Number formats
--------------

All values are two's complement unless stated. ``Qm.n`` is a signed value
with ``m`` integer bits and ``n`` fraction bits beside the sign.

Rounding and wrapping are the same everywhere:

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift, so
  halves round towards plus infinity. ``rnd(v, 0)`` is ``v``.
* ``wrapN(v)`` keeps the low ``N`` bits of ``v`` as a signed value.
* Sums are exact until the rounding that the formula states.
* The product of two configuration values, ``a (x) b``, is
  ``wrap32(rnd(a * b, 24))``.

===================  ==========  ===========================================
quantity             format      note
===================  ==========  ===========================================
position x, y, z     Q15.16      Cartesian, in angstrom
charge, dipole,      16-bit      integer in the force field's own units
quadrupole
box matrix ``R``     Q7.24       ``K`` times the reciprocal box, grid units
                                 per angstrom, upper triangular
grid origin          Q15.16      in grid units
fractional ``u``     Q15.16      wraps, only ``u mod 16`` is used
spline weights       Q2.13       16-bit, every order
record multipoles    19-bit      one fraction bit (value times 2)
charge grid point    32-bit      eight fraction bits of multipole units
potential point      32-bit      the FFT unit's units, taken as integers
partial and result   32-bit      see Gather
===================  ==========  ===========================================

The box is in the usual MD form, with ``a`` along x and ``b`` in the xy plane,
so its reciprocal is upper triangular. Software writes
``R = K * inverse(box)`` with ``K = 16``: the six entries ``R00``, ``R01``,
``R02``, ``R11``, ``R12``, ``R22`` (row, column). Entries below the diagonal
are zero. The hardware never inverts the box.

Component order
~~~~~~~~~~~~~~~

Multipole components and derivative terms share one index ``t``, which also
names the derivative orders ``(dx, dy, dz)`` that the component multiplies:

===  =============  ===============  =====================
t    orders         multipole        result term
===  =============  ===============  =====================
0    (0, 0, 0)      charge ``q``     potential ``phi``
1    (1, 0, 0)      dipole x         ``d/dx phi``
2    (0, 1, 0)      dipole y         ``d/dy phi``
3    (0, 0, 1)      dipole z         ``d/dz phi``
4    (2, 0, 0)      quadrupole xx    ``d2/dxdx phi``
5    (0, 2, 0)      quadrupole yy    ``d2/dydy phi``
6    (0, 0, 2)      quadrupole zz    ``d2/dzdz phi``
7    (1, 1, 0)      quadrupole xy    ``d2/dxdy phi``
8    (1, 0, 1)      quadrupole xz    ``d2/dxdz phi``
9    (0, 1, 1)      quadrupole yz    ``d2/dydz phi``
10   (3, 0, 0)                       ``d3/dxdxdx phi``
11   (0, 3, 0)                       ``d3/dydydy phi``
12   (0, 0, 3)                       ``d3/dzdzdz phi``
13   (2, 1, 0)                       xxy
14   (2, 0, 1)                       xxz
15   (1, 2, 0)                       xyy
16   (0, 2, 1)                       yyz
17   (1, 0, 2)                       xzz
18   (0, 1, 2)                       yzz
19   (1, 1, 1)                       xyz
===  =============  ===============  =====================

The quadrupole components are the coefficients of the second derivatives as
the force field supplies them. Any factor of the traced or traceless form, and
the factor 2 of the off-diagonal pairs, is applied by software before the
atom is sent.

Frame transform
---------------

The frame transform takes atoms into the grid's fractional frame in spread and
takes the gathered derivatives back to Cartesian in gather. Because
``u_i = sum_a R_ia r_a``, a Cartesian derivative is
``d/dr_a = sum_i R_ia d/du_i``.

Two coefficient tables are formed from ``R`` once per run, while ``SPREAD``
starts. Pairs ``(ij)`` run over the six quadrupole or second-order terms in the
order of ``t = 4..9`` and triples ``(ijk)`` over the ten third-order terms of
``t = 10..19``. ``R_ia`` is zero for ``i > a``.

* ``T6[(ij),(ab)] = R_ia (x) R_jb + [i != j] * (R_ja (x) R_ib)``, with the sum
  wrapped to 32 bits.
* ``T10[(abc),(ijk)]`` is the sum, over the distinct orderings ``(i', j', k')``
  of the multiset ``{i, j, k}``, of ``(R_i'a (x) R_j'b) (x) R_k'c``, wrapped to
  32 bits.

With ``R`` triangular, ``R`` has 6 non-zero entries, ``T6`` 20 and ``T10`` 50,
because the pairs (0, 2) and (1, 1) never feed each other and five pairs of
triples are alike. Only those are multiplied. The other entries are exactly
zero, so multiplying them too would give the same bits.

Spread, per atom (32 products):

* ``u_i = wrap32(rnd(sum_a R_ia * r_a, 24) - origin_i)``
* ``M_0 = 2 * q``
* ``M_t = wrap19(rnd(sum_a R_ia * mu_a, 23))`` for the dipole, ``t = 1..3``
* ``M_t = wrap19(rnd(sum_(ab) T6[(ij),(ab)] * Q_(ab), 23))`` for the
  quadrupole, ``t = 4..9``

Gather, per atom (76 products), from the reduced partials ``D_t``:

* ``phi = D_0``
* ``E_a = wrap32(rnd(sum_i R_ia * D_i, 24))``
* ``G_(ab) = wrap32(rnd(sum_(ij) T6[(ij),(ab)] * D_(ij), 24))``
* ``H_(abc) = wrap32(rnd(sum_(ijk) T10[(abc),(ijk)] * D_(ijk), 24))``

The outputs keep the order of ``t``. The field is the negative of ``E``;
the force unit applies the sign.

The products run on three multiply-accumulate lanes of 32 x 32 bits, shared by
both phases and driven by a fixed program of (lane, output, coefficient,
operand) steps. Three lanes give 108 products in 36 cycles, against 76 in
gather and 32 in spread.

Forming ``T6`` and ``T10`` at the start of ``SPREAD`` holds up the second
atom. The atom port takes the first atom at once and no other until the
tables are formed. With ``atom_in_valid`` held high, beat 0 of the first atom
is taken two cycles after the core takes the run command, and beat 0 of the
second 1,231 cycles after that (the bench's ``second_atom_cycles``, run
release-4). The 36-cycle throughput holds for each further atom.

Atom store
----------

Two ``fakeram7_256x256`` macros hold one 256-bit record per atom, atom index
bit 0 selecting the macro and bits 8 to 1 the word. Spread writes each record
and reads it back for the spline unit, and gather reads every record again.

=========  ============================================
bits       field
=========  ============================================
15:0       ``frac_x``, the low 16 bits of ``u_x``
19:16      ``base_x``, bits 19 to 16 of ``u_x``
35:20      ``frac_y``, ``base_y`` alike
55:40      ``frac_z``, ``base_z`` alike
78:60      ``M_0``
97:79      ``M_1``, and so on, ``M_t`` at ``60 + 19t``
249:231    ``M_9``
255:250    zero
=========  ============================================

Spline unit
-----------

For each dimension the spline unit forms the order-5 cardinal B-spline
weights of the five points ``p_j = (base - 4 + j) mod 16``, ``j = 0..4``, and
their first three derivatives. With ``w = frac / 2^16``, the weight of point
``j`` is ``theta_j(w) = M5(w + 4 - j)`` (Essmann et al., "A smooth particle
mesh Ewald method", J. Chem. Phys. 103, 8577 (1995), section II, the cardinal
B-spline ``M_n``).

Each weight and derivative is a polynomial ``sum_k c[j][o][k] w^k``. The
hardware evaluates it from the powers of ``w``:

* ``W_0 = 2^16``, ``W_1 = frac``,
  ``W_k = rnd(W_(k-1) * frac, 16)`` for ``k = 2..4``
* ``a[j][o][k] = rnd(c[j][o][k] * 2^16, 0)`` rounded to the nearest integer,
  halves upwards; these are constants
* ``theta[j][o] = wrap16(rnd(sum_k a[j][o][k] * W_k, 19))``

================  =============================================
``j``, order      ``c[j][o][k]`` for ``k = 0, 1, 2, ...``
================  =============================================
0, 0              1/24, -1/6, 1/4, -1/6, 1/24
0, 1              -1/6, 1/2, -1/2, 1/6
0, 2              1/2, -1, 1/2
0, 3              -1, 1
1, 0              11/24, -1/2, -1/4, 1/2, -1/6
1, 1              -1/2, -1/2, 3/2, -2/3
1, 2              -1/2, 3, -2
1, 3              3, -4
2, 0              11/24, 1/2, -1/4, -1/2, 1/4
2, 1              1/2, -1/2, -3/2, 1
2, 2              -1/2, -3, 3
2, 3              -3, 6
3, 0              1/24, 1/6, 1/4, 1/6, -1/6
3, 1              1/6, 1/2, 1/2, -2/3
3, 2              1/2, 1, -2
3, 3              1, -4
4, 0              0, 0, 0, 0, 1/24
4, 1              0, 0, 0, 1/6
4, 2              0, 0, 1/2
4, 3              0, 1
================  =============================================

The spline unit forms all four orders in both phases. Spread uses orders 0 to
2, gather 0 to 3.

Packet broadcast
----------------

Each atom is sent to all four engines as one packet of five 256-bit beats on
``pkt_valid`` and ``pkt_data``, beats 0 to 4 in consecutive cycles. The packet
is one 1,280-bit vector, beat ``b`` being bits ``256b + 255`` to ``256b``:

==============  ================================================
bits            field
==============  ================================================
959:0           ``theta[d][o][j]`` at ``16 * (20d + 5o + j)``, dimension
                ``d`` (x, y, z), order ``o``, point ``j``
963:960         ``base_x``
967:964         ``base_y``
971:968         ``base_z``
1161:972        ``M_t`` at ``972 + 19t`` (taken from the record, also in
                gather, where the engines do not use them)
1279:1162       zero
==============  ================================================

Packets start at least 36 cycles apart. An engine takes a packet into the
free half of its double buffer and starts the atom when the previous atom's
36-cycle slot has ended, so two buffers are always enough.

Grid engine
-----------

Ownership and addressing
~~~~~~~~~~~~~~~~~~~~~~~~

Grid row ``(y, z)`` belongs to instance ``k = (y + z) mod 4`` and is its local
row ``lr = (16z + y) >> 2``, 64 rows an instance. The point ``x`` of a local
row is in word ``w = x >> 1`` (low half for even ``x``, bits 31 to 0), in bank
``w mod 4`` at address ``2 * lr + (w >> 2)``. Each instance has four
``fakeregfile_128x64`` banks, 1,024 points.

Atom schedule
~~~~~~~~~~~~~

An atom's window is the 25 rows ``(y, z) = (p_jy, p_jz)``. Each engine walks
the rows it owns, ``jz`` outer and ``jy`` inner, both ascending, and within a
row the points ``jx = 0..4``, one point a cycle. The rows of a window split
7, 6, 6, 6 between the instances, always. Every engine spends exactly seven
row slots of five cycles and one idle cycle on an atom, 36 cycles, whether it
owns six or seven rows, so the four engines stay in step and emit their
partials on the same cycle.

Spread
~~~~~~

Once a row, each engine forms the six yz weights that spread needs and the
ten row products:

* ``yz(db, dc) = wrap16(rnd(theta_y[db][jy] * theta_z[dc][jz], 13))``
* ``P_t = wrap24(rnd(M_t * yz(dy_t, dz_t), 10))``

Once a point it forms the increment and adds it to the point:

* ``inc = wrap32(rnd(sum_t theta_x[dx_t][jx] * P_t, 9))`` over ``t = 0..9``
* ``point = wrap32(point + inc)``

Accumulate loop
~~~~~~~~~~~~~~~

A point's read issues in cycle ``t``, the bank output is registered in
``t + 1``, the add with its forwarding select takes ``t + 2`` and the write
issues in ``t + 3``, with a write mask for the point's half word. A read issued
in ``t + 1``, ``t + 2`` or ``t + 3`` of the same half word takes the newest of
the pending updates instead of the bank output. ``t + 3`` counts because a
bank read on the same edge as a write returns the old word. The loop never
stalls. Two points of one word are different half words and do not forward.

Unload and load
~~~~~~~~~~~~~~~

The grid leaves in row order (x fastest, then y, then z), four points a beat,
1,024 beats, point ``x = 4n + i`` of a row in bits ``32i + 31`` to ``32i`` of
its beat ``n``. An engine sends the beats of its own rows in local order, one
beat for each credit pulse on ``ctl_credit``, a fixed latency after it. The
top sends credits to the owner of each row in turn, so the beats arrive in
global order and never meet. Nothing is written behind the reads, because
load overwrites every point.

The potential grid comes back in the same order. The top sends each beat to
its owner with ``gin_valid``, and the engine writes it at its next local beat
position, two words in two banks.

Gather
~~~~~~

Per point each engine reads the potential ``phi`` and forms four row sums:

* ``S_d = sum over the row's five points of phi * theta_x[d][jx]``, ``d = 0..3``
  (exact)
* ``s_d = wrap32(rnd(S_d, 13))`` at the row's end

At the row's end it forms the ten yz weights with ``dy + dz <= 3`` and adds
the twenty terms into the partials:

* ``yz(db, dc) = wrap16(rnd(theta_y[db][jy] * theta_z[dc][jz], 13))``
* ``D_t = wrap32(D_t + wrap32(rnd(s_(dx_t) * yz(dy_t, dz_t), 13)))`` for
  ``t = 0..19``

The partials start at zero for each atom. After the atom's slot the engine
sends them on ``sum_*`` as five beats of four values, ``D_t`` in bits
``32 (t mod 4) + 31`` to ``32 (t mod 4)`` of beat ``t / 4``.

Reduction
~~~~~~~~~

The partials of ``u_engine0`` and ``u_engine2`` (west) and of ``u_engine1``
and ``u_engine3`` (east) are added in pairs beside them, and the two pair sums
at the centre, each 32-bit sum wrapping. The gather transform then forms the
result, which leaves as five beats in the same layout.

Clear
~~~~~

``CLEAR`` writes zero to all 128 addresses of all four banks in parallel, one
address a cycle.

Throughput
----------

Each phase takes one atom every 36 cycles, set by the engines' slot. The
transform lanes need at most 26 of them and the spline unit, atom store,
packet bus and reduction fewer. ``UNLOAD`` and ``LOAD`` move one beat a cycle
while the neighbour keeps its ready or valid high, 1,024 cycles a grid.

Gather results cannot be held back by the engines, which do not stall. The
result path has a buffer of four results. A gather packet is issued only when
the buffer has room for that atom's result, counting every atom between
packet issue and the result port, so ``result_ready`` low for any time loses
nothing. Four results cover the latency from packet issue to the result
port at one atom in 36 cycles.

Sizing parameter
----------------

``POINTS_PER_CYCLE`` is 1. The value 2 of the plan, taking the 35 points as
one stream across rows in 18 cycles, is not built, since it would roughly
double the multipliers that already make up half of each partition.

The planned sizes are those of each level's first synthesis at
``POINTS_PER_CYCLE`` = 1: 56,000 cells for ``grid_engine`` (55,959 in run
grid_engine-synth-1) and 93,000 for the top's own logic (92,925 in run
pme_mesh-synth-1). The first estimate of 26,000 and 17,000 did not count what
the function needs. Gather forms 76 products an atom in 36 cycles, which takes
three 32 x 32 transform lanes at the top (about 6,800 cells each in run
pme_mesh-synth-1), the formed
``T6`` and ``T10`` tables hold 2,240 flip-flops, and the multipliers are built
without full adders (the approved cell list has none), which makes each one
larger. No logic is added or removed to meet a size. The partition is sized
from its routed cells (:doc:`floorplan`).

Partition interface
-------------------

Every pin of ``grid_engine`` is on its spine-facing edge. Every input but
``clk_en`` and ``scan_en`` is registered right behind the pin, and every output
comes from a register, so a boundary path is one wire and a buffer on each
side.

================  ===  =====  ================================================
port              dir  width  use
================  ===  =====  ================================================
``clk``           in   1      core clock, into the clock gate
``rst_n``         in   1      core reset, third register stage of the top
``clk_en``        in   1      clock gate enable, from the top sequencer
``scan_en``       in   1      scan shift, also the clock gate's test enable
``scan_in``       in   4      chain inputs
``scan_out``      out  4      chain outputs
``ctl_phase``     in   3      step level: 0 idle, 1 clear, 2 spread,
                              3 unload, 4 load, 5 gather
``ctl_id``        in   2      instance number, tied at the top
``ctl_credit``    in   1      one unload beat for each cycle it is high
``pkt_valid``     in   1      packet beat
``pkt_data``      in   256    packet beat data
``sum_valid``     out  1      partial-sum beat, five an atom
``sum_data``      out  128    four partials
``gout_valid``    out  1      unload beat
``gout_data``     out  128    four points
``gin_valid``     in   1      load beat for this instance
``gin_data``      in   128    four points
================  ===  =====  ================================================

An engine starts a step's work when ``ctl_phase`` changes to it. The step
levels never pulse. The top changes ``ctl_phase`` only when the engines are
idle in the old step, which it knows by fixed counts: ``CLEAR`` takes 128
cycles, an atom's partials leave a fixed time after its slot, and an unload
beat leaves a fixed time after its credit. These latencies are stated in the
engine's RTL as parameters and used by the top.

Clocks and resets
-----------------

``clk`` (943 ps) runs all logic but the APB registers, which run on
``apb_clk`` (10 ns, asynchronous to ``clk``). In scan shift both run at
10 ns with ``scan_en`` high.

Every flip-flop has a synchronous reset or none, because no scan flip-flop of
the kit has an asynchronous one. Each reset has one two-stage synchroniser at
the top. The core reset then goes through two more register stages to every
flip-flop of the top and, by ``rst_n`` at each partition pin and a register
inside it, to every engine. All levels therefore leave reset on the same
edge.

Each engine's clock passes an integrated clock gate placed at its ``clk``
pin, and a short trunk takes the gated clock to the middle of the register
area, where one balanced tree starts. The gate's enable ``clk_en`` comes
from a register at the spine end of the instance's pins, launched one cycle
before the engine must run. The top holds
``clk_en`` high while the core reset is asserted, so that the synchronous
resets reach every flip-flop in the engines. The gate's test enable is
``scan_en``.

At the top, a trunk takes ``clk`` up the channel to the centre of the
spine, and four branches of equal length take it from there to the engines'
pins. The layout places a copy of each
top clock gate, with the same enable, in every part of the spine that holds
its registers, which changes no function (see :doc:`floorplan`).

The top's own logic has four gated clocks (transform, stream, reduce and
grid), each enabled in the steps that use it. After an abort or a framing
error each also runs on the edge that flushes the pipelines and on one edge
more. A port can hand over a beat on the flush edge, and the registers that
record that handover (``results_done``, ``slot_release``, ``unload_done`` and
the result event register) must clear before their clock stops, so that
nothing set in one run is left set in the next.

A reset of the core domain alone clears the sequencer to ``CLEAR``, empties
every stream and pipeline and discards the run in progress and any run
command not yet taken. The APB registers keep their values. A reset of the
APB domain alone returns the registers to their reset values and clears a
pending run command. A run already taken continues with its own copy of the
configuration.

Minimum reset lengths:

* ``rst_n`` must stay low for at least 40 ns and at least four ``apb_clk``
  periods. The core reset state is synchronised into the APB domain, where
  it clears a pending run command and the status copy. A pulse must span two
  rising ``apb_clk`` edges to be seen by that synchroniser, two periods, plus
  one period for the APB side to act on it and one more of margin for the
  arbitrary phase of the two clocks. This is far longer than the core's own
  four register stages.
* ``apb_rst_n`` must stay low for at least three ``apb_clk`` periods, two for
  its synchroniser and one for the registers behind it. The core samples the
  APB side's reset state, which is at least one ``apb_clk`` period wide, far
  longer than the two ``clk`` periods its synchroniser needs.

No port accepts a transfer while the logic behind it is in reset. Ready and
valid outputs are registers that reset to zero.

Run control and framing
-----------------------

The run command (``CTRL.RUN``) snapshots the configuration registers in the
APB domain and raises a request by a toggle. The snapshot is taken only when
no command is pending, so it never changes while the core may be copying it.
The core takes the snapshot into its own copy when it sees the request in
``IDLE``, acknowledges by a toggle, and starts ``SPREAD``. APB writes after the
run command change only the next run.

A reset of either domain never starts or aborts a run. While the core is in
reset its toggles follow the APB side's, so that when it leaves reset the two
agree and no command is seen. While the APB side is in reset, and for 48
``clk`` cycles after the core sees that reset end, the core's toggles sit at
zero, the APB side's reset value. A command written in the first APB
transfers after that reset therefore toggles away from zero and is taken as
soon as the hold ends. A pending command is discarded by either reset. The
hold keeps back only the command toggles. The ``STATUS`` run flags in the core
are cleared while it sees the APB reset itself, and events in the hold set
them as usual.

Each stream carries a last flag, which marks the final beat of the run on that
stream: beat 1 of the last atom on ``atom_in``, beat 4 of the last result on
``result``, and beat 1,023 on both grid streams. A beat whose last flag
disagrees with the block's count is a framing error. The block then reports
the failed run and the stream in ``STATUS`` at once, shows ``STATE`` 7
(``DRAIN``), discards that input through its next beat with the last flag,
clears the grid and returns to ``IDLE``. The next run starts afresh. A sender
that was not reset with the block is therefore found out at its next last
flag.

The potential grid of a run can only follow the run's charge grid. Beats
offered on ``grid_in`` before the last ``grid_out`` beat of the run has been
taken, or while no run is in ``UNLOAD``, ``WAIT`` or ``LOAD``, are stale: the
block takes and discards them through their last flag and sets
``STATUS.STALE_GRID``. This keeps a potential grid that an aborted or failed
run left behind from being used by the next run.

``CTRL.ABORT`` ends a run from any step but the final ``CLEAR``: input ready
falls, any output beat on offer is withdrawn, packet issue stops, the engines
drop their work (in-flight grid writes included) as ``ctl_phase`` changes, the
grid is cleared and the sequencer returns to ``IDLE``, reporting the aborted
run. ``ABORT`` also ends a drain and withdraws a pending run command. A write
with both ``RUN`` and ``ABORT`` set is taken as ``ABORT`` alone. In ``IDLE``
and in ``CLEAR``, the run's final one included, an abort ends no run, but
still withdraws a pending run command. In ``IDLE`` an abort that the core sees
in the same cycle as a run command wins, and no run starts.

An abort or a core reset leaves the neighbours' frames open. An input stream
left open is caught by the framing check of the next run, as above. An output
frame left open (``grid_out`` or ``result`` cut short) is completed in the
neighbour by the next run's beats, so the neighbour's own framing check sees
the error, and the host must abort that next run too. Adding a way to close an
output frame would need a port that the plan does not have.

Two cases are not caught. If the block alone is reset after atom ``n`` of a
run and software then sets ``ATOM_COUNT`` to exactly the number of atoms the
sender has left, the old atoms' last flag falls where the new count expects
it, and they are taken as the new run. A first-beat flag or a run tag on
``atom_in`` would catch it.

The other case is a stale ``grid_in`` frame that its sender cuts short by a
reset of its own. The block goes on discarding through the next last flag,
so it discards the sender's next frame as well. A run waiting in ``WAIT``
then loses its potential grid and stays in ``WAIT`` until it is aborted. Its
sign is ``STATUS.STALE_GRID`` set while ``STATE`` stays at ``WAIT``.

Progress count
--------------

From release 1.2 the block counts the atoms and results of each run for
``PROGRESS`` (see :doc:`interface`). Release 1.1 has no such count.

Counting. Atom input and result stream each hold one event register that
toggles for each atom stored or result sent, on their own clock trees: the
atom input's when beat 1 of an atom is stored, which needs the framing check
of that beat to pass, and the result stream's one cycle after beat 4 of a
result is taken on ``result`` (from the register that releases the result's
slot, so that the unregistered ``result_ready`` gets no new load). Two
10-bit counters at the spine centre, beside the status sender, count the
toggles one cycle later. Both counters clear when the
sequencer takes a run command in ``IDLE``, and a core reset clears them and
the event registers.

In each step:

=============  ===========================================================
step           ``ATOMS`` and ``RESULTS``
=============  ===========================================================
``IDLE``       hold the last run's counts (zero after a core reset)
``SPREAD``     ``ATOMS`` rises by one for each atom stored; ``RESULTS`` is 0
``UNLOAD``,    both hold
``WAIT``,
``LOAD``
``GATHER``     ``RESULTS`` rises by one for each result whose beat 4 is taken
``CLEAR``      both hold
``DRAIN``      both hold: beats taken and discarded are not counted
=============  ===========================================================

A run of ``n`` atoms that ends normally reads ``ATOMS`` = ``RESULTS`` =
``n``. The counts of a run that fails:

* A beat lost inside the atom stream, beat 0 or beat 1 of any atom, moves
  the sender's last flag one beat early, onto beat 0 of atom ``n - 1``. The
  error is detected there, and ``ATOMS`` reads ``n - 1``: it tells how many
  atoms were stored before the error was detected, not where the beat was
  lost. The framing check sees only the last flag, so no count can.
* A last flag on beat 0 or beat 1 of atom ``j < n - 1`` stops the run at
  that beat, which is not stored: ``ATOMS`` reads ``j``.
* A last flag missing on beat 1 of atom ``n - 1`` is an error at that beat:
  ``ATOMS`` reads ``n - 1``, and the beats up to the late flag are discarded
  in ``DRAIN`` without counting.
* A framing error on ``grid_in`` comes after ``SPREAD``: ``ATOMS`` reads
  ``n`` and ``RESULTS`` 0.
* An abort holds both counts from the cycle it takes effect. Results are
  counted at the port, so ``RESULTS`` is exactly the results whose beat 4
  the receiver took. An atom beat taken on ``atom_in`` in the cycle before
  the abort takes effect in the core is discarded, so ``ATOMS`` is the
  number of atoms whose beat 1 the sender saw taken, or one less. That cycle
  follows the abort write by the command's synchroniser, so only an atom
  whose beat 1 was taken after the write can be the one not counted.

Status word. The core sends ``{RESULTS, ATOMS, request seen, flags,
STATE}``, 30 bits, as one word on the status handshake: the core captures
it when it toggles ``status_send`` and holds it until the APB side's
acknowledgment returns, and the APB side copies the whole word when the
synchronised toggle arrives. The two fields and ``STATUS`` therefore belong
to the same core cycle, and a read of ``PROGRESS`` is as old as a read of
``STATUS``. A word is copied at most three ``apb_clk`` edges after the core
captured it, and the next one is captured within four ``clk`` cycles of the
acknowledgment, so a read returns counts at most 80 ns old (eight
``apb_clk`` periods) while neither side is in reset.

Resets. The cycles below are rising edges of ``apb_clk``, counted from the
edge after the reset pin changes (edge 1). A read is answered at the edge
where the block registers ``apb_prdata`` and raises ``apb_pready``.

* APB reset alone (``apb_rst_n``). The APB side's copy clears, the core's
  counters do not. Edges 1 and 2 after ``apb_rst_n`` rises are the reset's
  synchroniser, and the first read that the block can answer is answered at
  edge 3: it returns zero in both fields. The status word that the core
  sent while the APB side was in reset is copied at edge 3, so every read
  answered at edge 4 or later returns the core's counts, and a run that goes
  on keeps counting. That first word holds the counts of the time the reset
  began, so it is as old as the reset. The words after it are current again
  within the 80 ns above. This holds for the shortest APB reset (three
  ``apb_clk`` periods), because the core sends that word within five ``clk``
  cycles of the acknowledgment falling, and its toggle is synchronised by
  edge 2.
* Core reset alone (``rst_n``). The counters clear four ``clk`` cycles after
  ``rst_n`` falls, and the APB side clears its copy once the synchronised
  core reset state arrives. Every read answered at edge 5 after ``rst_n``
  falls, or later, returns zero, until the next run counts; a read answered
  before that may still return the old counts. Words sent after the core
  reset carry counts of zero, and no word sent before it is copied after it.
* Both resets together: both counters and the copy clear, and every read
  answered after the resets end returns zero until the next run counts.

Floorplan
---------

The floorplan is derived in :doc:`floorplan`. The partition is sized from its
routed cells and register files, and the top from the partition's outline.

Reference model
---------------

``model/pme_model.py`` implements every formula above with Python integers,
from the configuration, the atoms and a potential grid to the charge grid,
the grid stream and the result stream. A double-precision SPME reference
checks its accuracy on small boxes, and a second path checks that the
factored weight-product tree equals the direct per-point sum with the same
rounding points.
