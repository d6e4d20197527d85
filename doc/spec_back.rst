Back end
--------

The back end turns the filter results into soft symbols.  gardner_timing
keeps the timing state of every stream and sends each symbol instant, the
strobe, through the shared cubic_interp.  The beamformer pairs the strobes
of a carrier's four antennas by their time in the bank and combines them
with one complex weight per antenna.  Each carrier's weight_adapt slices
the combiner output, adapts the weights and runs the carrier loop.
replay_ctrl numbers the symbols, runs the lock detector, keeps the commit
point and the checkpoints, and decides every rewind.  symbol_out holds one
symbol FIFO per carrier and serializes committed symbols onto the sym_*
pins.  model/back.py is the bit-exact model of these rules and
model/cdm_model.py runs it behind the front end's model.

All arithmetic is two's complement.  ``x >>> n`` is an arithmetic shift
right (rounding toward minus infinity), ``sat_n(x)`` clamps to the n-bit
signed range, and ``clamp(x, a, b)`` clamps to ``[a, b]``.  A complex
value is written ``(I, Q)``.

Strobes and the timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has this state:

.. list-table::
   :header-rows: 1

   * - name
     - width
     - unit, meaning
   * - ``P``
     - 18 signed
     - 2^-16 sample; time of the next strobe after sample ``2j``, where ``j`` is the next slot
   * - ``adj``
     - 14 signed
     - 2^-16 sample; step correction for the step after the next strobe
   * - ``integ``
     - 16 signed
     - 2^-20 sample per symbol; loop integrator
   * - ``prev``, ``prev_valid``
     - 2 x 12, 1
     - on-time interpolant of the last strobe
   * - ``last_time``
     - 13
     - time of the last strobe (see Pairing)
   * - ``amp``
     - 10 unsigned
     - average size of the on-time interpolants
   * - ``h0`` to ``h3``
     - 4 x 2 x 12
     - filter outputs at sample indices ``2j - 4`` to ``2j - 1``

``P`` stays in ``[-131072, 4096)`` between slots.  The result of slot
``j`` brings ``x4 = (mf_i0, mf_q0)`` and ``x5 = (mf_i1, mf_q1)``, and the
window is ``x0 .. x5 = h0, h1, h2, h3, x4, x5``.  The first two results
after a start or a rewind only fill the history (priming).  Every later
result is processed as follows:

#. Strobe A exists when ``P < 0``, at ``pos = P``.
#. ``P1 = P + 131072 + adj``.  Strobe B exists when A exists and
   ``P1 < 0``, at ``pos = P1``.  Note that ``P1`` reaches 135167 when
   strobe A lies just before sample ``2j``, so its sign needs 19 bits.
   When strobe B exists, ``P1`` lies in ``[-4096, 0)``.
#. For each strobe, ``base = 4 + (pos >>> 16)`` (2 or 3) and
   ``mu = pos[15:8]``.  The on-time interpolant uses ``x[base-1]`` to
   ``x[base+2]`` and the mid-point interpolant ``x[base-2]`` to
   ``x[base+1]``, both at the same ``mu``, so the mid-point lies exactly
   one sample before the strobe.
#. Strobe size and boost.  Each part of the on-time interpolant counts
   as ``|v| = v`` when ``v >= 0`` and ``-1 - v`` otherwise (11 bits), and
   ``size = min(max(|on_I|, |on_Q|) + (min(|on_I|, |on_Q|) >> 1), 1023)``.
   Then ``amp = amp + ((size - amp) >>> 4)``, and the boost ``b`` (0 to 4)
   is the number of the levels 512, 362, 256 and 181 that the updated
   ``amp`` lies below.
#. Gardner detector: ``e = mid_I (prev_I - on_I) + mid_Q (prev_Q - on_Q)``,
   or 0 when ``prev_valid`` is low, and ``en = sat_16(e >>> 4)``.
#. Loop filter, once per strobe in order, with the shifts
   ``ski = max(timing_ki_shift - b, 0)`` and
   ``skp = max(timing_kp_shift - b, 0)``:
   ``integ = sat_16(integ + (en >>> ski))`` and
   ``a = clamp((en >>> skp) + (integ >>> 4), -4096, 4096)``,
   using the updated ``integ``.  ``ski`` and ``skp`` are registered with
   the detector's products, from the stream's ``amp`` and the
   TIMING_GAIN fields of that cycle, so the boost adds no logic to the
   detector's stage.  The two shifted terms of ``en``
   (``en_ki`` and ``en_kp``) are formed as the detector's stage registers
   them, and the stream's
   ``integ`` is selected there too.  Unsaturated,
   ``(integ + en_ki) >>> 4`` equals ``(integ >>> 4) + (en_ki >>> 4)`` plus
   the carry out of the two low nibbles, so ``a``'s sum is one carry-save
   addition beside ``integ``'s, and each limit of ``integ`` has its own
   sum, selected by the limit.  Then ``prev`` is the on-time interpolant,
   ``prev_valid`` is set and ``last_time`` is the strobe's time.
#. Next state.  No strobe: ``P = P - 131072``.  A only:
   ``P = P1 - 131072`` and ``adj = a(A)``.  A and B: ``P = P1 + a(A)`` and
   ``adj = a(B)``.  The history takes ``h2, h3, x4, x5``.

The loop therefore applies each strobe's correction one strobe late, so
the positions of both strobes of a slot are known before either is
interpolated.  The step stays within 2 +- 1/16 samples, so a slot gives
zero, one or two strobes (design review R3).

The detector's slope grows with the square of the strobe amplitude, and
each step of the boost doubles both terms of the loop.  The levels lie half
an octave apart, so with both TIMING_GAIN shifts at 4 or more the loop
gain stays between one and two times its value at an ``amp`` of 512 from
there down to 128.  At 512 and above there is no boost.  ``size`` lies
between about 1 and 1.12 times the interpolant's magnitude at any carrier
phase.  A clean carrier gives an ``amp`` of about 20 per LSB of received
amplitude on the symbol peak, so the boost starts below about 25 LSB per
antenna and reaches 4 below about 9 LSB.  A stream on noise alone runs with
a boost of 4.

A start sets ``P = -65536``, ``adj = 0``, ``integ = 0``,
``prev_valid = 0`` and ``amp = 1023``, so a strong carrier acquires with
no boost.  The timing loops are never held: a replay relies on them
repeating their earlier course exactly, so ``amp`` is saved and restored
with the rest of the stream's state.

Farrow cubic
~~~~~~~~~~~~

cubic_interp evaluates the cubic convolution kernel with ``a = -1/2``
(Catmull-Rom) in Farrow form, on samples ``s_-1, s0, s1, s2`` (12 bits)
at ``mu`` (8 bits, fraction ``mu / 256`` between ``s0`` and ``s1``).  I and
Q are computed alike.  The coefficients are kept at twice their value so
that they need only adders:

.. list-table::
   :header-rows: 1

   * - stage
     - value
     - width
   * - 1
     - ``c1 = s1 - s_-1``, ``c2 = 2 s_-1 - 5 s0 + 4 s1 - s2``, ``c3 = -s_-1 + 3 s0 - 3 s1 + s2``
     - 13, 16, 15
   * - 2
     - ``p3 = c3 * mu``
     - 23
   * - 3
     - ``t2 = c2 + (p3 >>> 8)``
     - 17
   * - 4
     - ``p2 = t2 * mu``
     - 25
   * - 5
     - ``t1 = c1 + (p2 >>> 8)``
     - 18
   * - 6
     - ``p1 = t1 * mu``
     - 26
   * - 7
     - ``out = sat_12(s0 + ((p1 + 256) >>> 9))``
     - 12

Each stage is a register, so an operation issued in cycle ``n`` leaves in
cycle ``n + 7``, and the unit takes one interpolant every cycle.  Two
strobes of all four antennas of a carrier in one slot need 16 interpolants,
well inside a slot.

gardner_timing accepts a result when ``mf_slot`` equals the next slot it
expects for that stream and the carrier is active, and drops it otherwise
(mf_ready stays high for a dropped result).  It holds mf_ready low while
the stream still has a result in its pipeline, or while the beamformer
has fewer than two free queue entries for the stream.  Results are taken
in the front end's dispatch order, which is slot order within a carrier,
and the Gardner datapath (two products, registered, then the sum) and the
loop update are pipelined behind the interpolator.  A carrier's slot
``j`` is complete when every enabled antenna of the carrier has finished
slot ``j``.

Pairing
~~~~~~~

A strobe's time is counted in 1/256 sample modulo 2^13:
``time = ((j << 9) + (pos >>> 8)) mod 8192`` for a strobe of slot ``j``.
The beamformer keeps a queue of four strobes for each stream and forms a
carrier's symbols slot by slot.  While it works on slot ``j`` of a
carrier, the horizon is ``H = (j << 9) mod 8192`` and the age of a queue
head is ``d = (H - time)`` as a 13-bit signed number.  Only enabled
antennas take part, and every strobe with a time before ``H`` is known.

Each carrier keeps a symbol grid: ``grid`` (13 bits), the expected time
of its next symbol, and ``grid_valid``.  A start clears ``grid_valid``.
With the grid valid, ``D = (H - grid)`` as a 13-bit signed number and the
deviation of a head from the grid is ``dev = (D - d)``, its time less
``grid``.  The beamformer takes one of these actions at a time, in this
order, until none applies:

#. Drop.  With the grid valid, every head with ``dev < -128`` (more than
   half a sample before the grid) is removed from its queue and adds
   nothing.
#. Form.  With the grid valid and ``D > 128``, so that every strobe that
   could join is known, the members are the heads with
   ``-128 <= dev <= 128``.  A symbol is formed from them, and
   ``grid = grid + 512 + (S >>> 2)``, where ``S`` is the sum of the
   ``dev`` of the leading members, or of every member when none of them
   leads.  A member leads when its weight is at least half the largest of
   the carrier's four weights, ``2 |w(a)| >= max |w|``, with the size
   ``|w| = (|wI| >> 8) + (|wQ| >> 8)`` and magnitudes in ones' complement
   (``-1 - x`` for a negative ``x``), taken from the weights as the
   previous symbol left them.  weight_adapt writes each size in the cycle
   after each load of the weight and compares the four, and the
   beamformer registers the evaluated carrier's leading antennas with the
   heads' ages.
#. Lose.  With the grid valid, ``D > 128`` and no head within half a
   sample of the grid, ``grid_valid`` is cleared and no symbol is formed.
#. Anchor.  Without a valid grid, when some head has ``d > 256``, the
   grid is set half a quarter of a symbol after the oldest head,
   ``grid = H - d_max + 64``, and made valid.
#. When none applies, slot ``j`` is complete in timing and no symbol of
   the carrier is in flight, the slot ends and ``j`` advances.

The grid therefore advances by one symbol per symbol formed and follows
the mean time of the members that hold the weight, so the symbols follow
the antennas that the decisions rest on.  A strobe more than half a sample
from the grid never joins a symbol, never forms one of its own and never
takes another antenna's strobe out of its symbol, so an antenna whose loop
runs between the symbols of the others (a shadowed antenna's loop on
noise, or a loop near the Gardner detector's unstable point after a start)
only loses its own contribution.  When two loops part from the unstable
point after a start, to strobes on either side of the grid that belong to
neighbouring transmitted symbols, the grid stays with the one that holds
the weight, and the other leaves the window and rejoins at the symbol
that its loop reaches.  An antenna whose loop has slipped a whole
symbol still joins the symbol nearest in time, so its count is corrected
at its first strobe (second review, case 1).  The carrier's symbol count
is kept by replay_ctrl alone.  An antenna without a strobe near the
symbol adds nothing and is not adapted for it.  Two strobes of one stream
are at least 1.94 samples apart, so a window of one sample holds at most
one strobe of each antenna, and at a slot end each queue holds at most
one strobe older than the horizon.

Combiner
~~~~~~~~

When a symbol is formed, the members' strobes are copied from the queue
heads into the carrier's symbol_z register, with zero for the other
antennas.  The beamformer then issues the four antennas to one two-stage
complex multiplier shared by both carriers (weights 16 bits with 14
fractional bits, ``z`` 12 bits), one per cycle, through an operand
register that holds the selected weight and strobe:
``acc = sum over a of w(a) z(a)``, with every product registered and the
complex sums registered before the accumulator.
``y = sat_10((acc + 8192) >>> 14)`` for I and Q.  The registered ``y`` is
cycle 0 of the adaptation schedule, nine cycles after the cycle in which
the symbol is formed.  The beamformer starts a carrier's next symbol only after
replay_ctrl has finished the previous one (symbol_done), which comes after
the weights are written.  The front end must deliver a carrier's results
in slot order over its antennas (as mf_sched's dispatch order does), since
a stream's queue holds only four strobes.

Slicer, error and lock metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision is ``d = (256 sgn yI, 256 sgn yQ)`` with ``sgn 0 = +1``, and
``e = d - y`` (11 bits).  The soft symbol sent on the pins is
``(yI >>> 2, yQ >>> 2)`` in 8 bits, so its sign bits are the decision.
The decision's quadrant is 0, 1, 2, 3 for ``(+,+)``, ``(-,+)``, ``(-,-)``,
``(+,-)``.

The lock metric measures the distance of ``y`` from a reference level
that follows the combiner's amplitude, so the fast loss of one antenna's
share of the signal lowers the level instead of taking the carrier out
of lock.  Each carrier keeps ``level`` (14 bits, in 1/16 of
``|yI| + |yQ|``), which a start sets to 8192.  For each symbol
``ref = level >> 5``, and the lock metric is
``m = min(255, (|ref - |yI|| + |ref - |yQ||) >>> 2)``, with the level
before the symbol's update.  Then
``level = clamp(level + (((|yI| + |yQ|) << 4) - level) >>> 3, floor, 8192)``,
where ``floor`` is 3072 while the carrier is shadowed and 5120 otherwise.
The reference therefore stays between 96 and 256, or 160 and 256 when
the carrier is not shadowed, and at 256 the metric is
``(|eI| + |eQ|) >>> 2``.  Since the weight leak of every antenna that
is not weak stops while ``level`` is below 5632 (see Adaptation), the
output of a clean carrier settles with ``level`` at about 5632 or more, a
reference of 176 or more, at any signal level at which the weights reach
that amplitude, so the metric measures the spread of the constellation
and not the signal power.  A blocked carrier still gives a metric of
about 80 or more, far above the outage threshold, and about 45 while it
is shadowed, since every antenna then falls to the noise together.

Each carrier also keeps the strength of each antenna's strobes,
``s(a)`` (13 bits, reset and start 0), a short average of the members'
strobes in symbol_z, where an antenna without a strobe counts as 0:
``s(a) = s(a) + ((|zI(a)| + |zQ(a)| - s(a)) >>> 2)``.  ``smax`` (13 bits,
reset and start 0) is the largest of the four after the update, and
antenna ``a`` is weak when ``4 s(a) < smax``.  The weak antennas set the
leak (see Adaptation).  The carrier is shadowed (a register, reset and
start 0, in cycle 4 of the schedule) when some enabled antenna
was weak at the symbol before, so a fast shadow of the antenna that
holds most of the weight lowers the reference with the combiner's
output while the LMS grows the other weights, instead of taking the
carrier out of lock.  The four strengths also go to replay_ctrl, which
keeps them with the checkpoints and tells from them whether an antenna
lost its signal after a loss of lock (see Rewind rule).

Adaptation and carrier loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each weight_adapt has its own two-stage complex multiplier (16 x 13 bits,
products registered in carry-save form, then the complex sums registered).  Its operands
are selected from symbol_z, the weights and the rotation factor one cycle
before their issue cycle in the schedule below and held in an operand
register.  That register holds ``me`` for the four update products in
cycles 2 to 5.

* LMS (with adaptation enabled and not held):
  ``me = ((eI << 5) >>> mu_shift, (eQ << 5) >>> mu_shift)``,
  ``u(a) = sat_16(w(a) + ((me conj(z(a)) + 1024) >>> 11))`` per component.
  Otherwise ``u(a) = w(a)``.
* Phase error: ``pe = (yI >= 0 ? yQ : -yQ) - (yQ >= 0 ? yI : -yI)``, about
  512 times the phase error in radians.
* Carrier loop, ``freq`` 18 bits in 2^-18 rad per symbol:
  ``freq = sat_18(freq + ((pe << 5) >>> carrier_ki_shift))`` and
  ``dphi = clamp(((pe << 5) >>> carrier_kp_shift) + (freq >>> 4), -2048, 2048)``
  in 2^-14 rad, using the updated ``freq``.  While the loop is frozen
  (loop_freeze), ``freq`` is kept and
  ``dphi = clamp(((pe << 5) >>> carrier_kp_shift) + (freq >>> 4), -2048, 2048)``
  with the kept ``freq``.  While held (adapt_hold), ``freq`` is kept and
  ``dphi = clamp(freq >>> 4, -2048, 2048)``.
* Rotation factor ``r = (16384 - ((dphi * dphi) >>> 15) - leak, -dphi)``,
  which is ``exp(-j dphi)`` to second order, less the leak below.
* Leak: while the LMS runs, the cosine part of antenna ``a``'s factor
  ``r(a)`` is lowered by a leak.  For a weak antenna it is
  ``4096 >> max(mu_shift - 2, 2)`` (256 at the reset ADAPT_MU) at any
  level.  For any other antenna it is ``4096 >> max(mu_shift, 2)`` (64)
  while the ``level`` that the symbol wrote in cycle 1 is at least 5632,
  and 0 below.  The leak of 64 shrinks a weight by ``2^-(mu_shift + 2)``
  per symbol.  The LMS refills what the leak takes along the combining
  direction, so the weight spreads over every antenna that carries the
  signal, in proportion to its amplitude, within a few hundred symbols of
  lock.  With the leak running, the combiner output settles short of the
  decision by about ``2^18 / sum |z(a)|^2`` of its amplitude, the leak
  over the LMS gain, which does not depend on ``mu_shift``.  Where that
  would take the output below a level of 5632 (``|yI| + |yQ|`` about
  352), the leak stops while the level is below 5632 and the LMS alone
  raises the output, so a weak carrier settles at about that level
  instead.  A shadowed antenna is weak within a few symbols and loses
  its weight at four times the rate, about ``2^-6`` per symbol at the
  reset ADAPT_MU, whatever the level, so it also stops leading the
  pairing grid while the others grow, and its return adds little to
  their weights.  The strongest antenna is never weak, so the leak of a
  carrier on one antenna, or on antennas of equal strength, still stops
  at the level of 5632.  While held, or with adaptation disabled, there
  is no leak.
* ``w(a) = sat_16((u(a) r(a) + 8192) >>> 14)`` per component.  The
  multiplier takes ``r(a) - 16384`` in place of ``r(a)``, so both parts of
  the factor fit in 13 bits, and ``u(a)`` is added back after the product,
  which gives ``sat_16(u(a) + ((u(a) (r(a) - 16384) + 8192) >>> 14))``, the
  same value.  Both cosine parts, with the weak and with the level leak,
  are registered in cycle 5, and each antenna's operand selects its own
  by the antenna's weak bit.

A start sets ``w = (8192, 0)`` for the lowest enabled antenna, 0 for the
others, and ``freq = 0``.  A quarter turn ``q`` multiplies all four
weights by ``j^q`` (``q = 1``: ``(-wQ, wI)``), saturating -32768 to 32767.

Schedule, counted from the registered combiner output in cycle 0 (a value
"in cycle n" is in a register during cycle n):

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 1
     - decision, ``e``, soft symbol, ``m`` (to replay_ctrl) and
       ``|yI| + |yQ|``, and the four strengths ``s(a)`` (to
       replay_ctrl); ``level`` written at the end of the cycle
   * - 2
     - the loop's two terms ``(pe << 5) >>> carrier_ki_shift`` and
       ``(pe << 5) >>> carrier_kp_shift``, ``me`` and ``smax``; update
       products of antenna ``a`` issued in cycle ``2 + a``
   * - 3
     - ``freq``, ``dphi`` and the four weak bits
   * - 4
     - ``dphi * dphi`` and shadowed
   * - 5
     - both rotation factors; ``u(a)`` written in cycle ``5 + a``
   * - 6 to 9
     - rotation products of antenna ``a`` issued in cycle ``6 + a``
   * - 9 to 12
     - rotated weight of antenna ``a`` written in cycle ``9 + a``, and its
       size for the pairing grid in the cycle after

The weights are complete in cycle 12, inside the bound of 14 cycles.  An
assertion in weight_adapt fails when the rotated weights of a symbol are
not written within 14 cycles of its registered combiner output (design
review R4).

Lock detector
~~~~~~~~~~~~~

``avg`` (12 bits, 4 fractional) follows the lock metric:
``avg = avg + (((m << 4) - avg) >>> 3)``; a start sets it to 4080.  It is
low when ``avg >> 4 < lock_level`` and high when
``avg >> 4 > outage_level``.

Numbering, commit and checkpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

replay_ctrl numbers every symbol that the beamformer forms, in every
state, with a 16-bit number ``n``.  Because timing and pairing depend only
on the samples and on the state they start from, a replay from a
checkpoint forms exactly the same symbols with the same numbers, whatever
the weights.  A symbol's FIFO address is ``n - offset`` (9 bits), and
``offset`` changes only where writing starts again after a loss, so the
FIFO is written without gaps.

Checkpoints are taken on a grid of slots.  At the end of every slot ``g``
with ``g mod 64 = 63``, gardner_timing copies the state of the carrier's
four streams (``P``, ``adj``, ``integ``, ``prev``, ``prev_valid``,
``last_time``, ``amp``, 96 bits each) into checkpoint ``g[6]`` of that
carrier.
It takes the first result of slot ``g`` only after the beamformer has
ended slot ``g - 1`` (or at once when ``g`` is the first slot after a
start), and saves when checkpoints are enabled at that moment, so the
decision does not depend on how far timing runs ahead of the symbols.  At
a slot end where gardner_timing saved the checkpoint (slot_end_saved),
the beamformer records which antennas still hold a strobe older than the
horizon (``d > 0``) and the carrier's grid, and replay_ctrl records
``k = n`` of the next symbol, ``g`` and ``cs(a) = s(a) >> 3`` of each
antenna (10 bits), and marks the checkpoint valid if checkpoints are
still enabled, or invalid if they are not.  A slot end without a save
changes no record.  Checkpoints are enabled in every state except outage, so two
checkpoints, 64 and 128 slots old, exist before the outage is seen, and
an outage keeps the checkpoints recorded before it.  The one exception is
a checkpoint saved before the outage is seen in a slot that ends in the
outage, which is marked invalid.  The history is not saved: a restore
rewinds to slot ``g - 1`` and the first two results refill it.

The states of a carrier are off, acquiring, locked and outage.  For each
symbol, after the lock detector has taken its ``m``:

* Acquiring: when ``avg`` is low, lock is gained (lock_gained) and the
  state is locked.  Writing starts at the next valid checkpoint: there
  ``cm = n`` and ``offset`` is set so the next write goes to the FIFO
  write address.
* Locked before writing has started, ``avg`` high: lock is lost
  (lock_lost) and the state is acquiring.
* Locked, ``n < cm`` (replay before the commit point): not written, and
  the carrier loop is frozen so that pulling in the phase of the current
  weights does not wind up ``freq``.  When
  ``n >= cm - 32`` and ``n`` is at or after the reference point ``rp``,
  its decision is compared with the committed soft symbol in the FIFO,
  and the quarter ``(q_committed - q_replay) mod 4`` is counted.  After
  symbol ``cm - 1`` the carrier's weights turn by the most frequent
  quarter (the lowest on a tie, so no turn when nothing was compared)
  before symbol ``cm`` is formed (second review, case 2).
* Locked, ``n >= cm``, writing: the symbol is written tentatively.  Then
  ``cm = max(cm, n + 1 - 32)``, so a symbol is committed when 32 later
  symbols exist, or ``cm = n + 1`` while protected (below).
* Locked, writing, not protected, ``avg`` high: lock is lost
  (lock_lost), the state is outage, the FIFO write address returns to the
  commit point and the symbol is not written.  ``blocked`` takes
  ``fallen``, or keeps a set value in the first symbol after a protected
  replay.
* Outage: nothing is written, and the carrier loop is frozen, so
  ``freq`` keeps the value that it had in lock.  When ``avg`` is low,
  lock returns (lock_gained) and the rewind rule below is applied.
  Otherwise ``blocked`` is set when ``fallen`` is.

``fallen`` holds for a symbol when a restore point exists (see Rewind
rule) and some antenna ``a`` has ``s(a) < cs(a)`` of the restore point,
with the strengths after the symbol's update.  An antenna that is not
enabled has ``s(a) = 0`` and never falls.

While writing has not started after a loss, each symbol formed is counted
as lost.

The reference point ``rp`` is set to ``n`` of the next symbol where
writing starts and at the slot end that ends a protected replay.  Only
decisions committed in lock after the last start of writing (after a
start, a capture restart or a loss) and outside a protected replay are
therefore compared, since a decision committed in a protected replay may
come from held weights on a blocked stretch (model check, M4).

replay_ctrl applies these rules in cycle 2 of the adaptation schedule,
from ``avg`` updated in cycle 1, and adds lost symbols to LOST_A or LOST_B
one cycle later.  loop_freeze of a symbol follows the state before that
symbol's rules, so the symbol that loses lock still updates the loop and
the one at which lock returns does not.  The restore point and the lag
test below are computed ahead in registers.  The checkpoints and ``cm``
never change while a symbol of the carrier is in flight, and an
assertion checks that no symbol follows a slot end of its carrier within
two cycles.

Rewind rule
~~~~~~~~~~~

When lock returns in symbol ``n_r`` of slot ``s_r``, the restore point is
the newest valid checkpoint with ``k <= cm``.  It is used when replay is
enabled, ``blocked`` is set and ``write_slot - (g - 1) <= 1000`` (the
lag, with the filter's window of 16 slots, stays below 1016 of the
bank's 1024 slots, which leaves the front end's bound of 1006 for the
first job).

A loss is thus replayed only as an outage, in which some antenna fell
below an eighth of its strength at the restore point, from the symbol
that lost lock to the one before lock returned.  This covers a carrier
blocked on every antenna and the shadow of one antenna while the others
keep the signal.  The strength at the restore point is taken and not the
one at the loss, because the loss is usually seen 10 to 20 symbols after
a fast shadow has taken the antenna to 0, while the restore point lies
before the commit point, normally 32 symbols or more before the loss.
Where lock is lost with the signal present on every antenna, the strobes
and members of a replay would be those formed before, and a replay would
commit the same off-peak or shifted symbols with the weights of the
moment lock returned.  Such a loss is handled as one beyond the lag limit, and its symbols from the
commit point on are counted as lost.  A protected replay ends with
``avg`` still high when the replayed stretch is not yet clean, and the
loss in the next symbol is the same outage, whose restore point now lies
in the replayed stretch, so it keeps ``blocked`` and is replayed again.
In a replay:

* the carrier's pipeline is drained, gardner_timing and the beamformer
  restore checkpoint ``g[6]`` and the front end's pointer is rewound to
  ``g - 1``, so processing resumes with slot ``g + 1``;
* ``n = k``, and the replay uses the current weights and carrier loop,
  whose ``freq`` is the one found in lock because the outage froze it;
* the replay is protected until its slot end at or after ``s_r``: the
  outage test is off, symbols are committed as they are written, and for
  a symbol at or after the commit point whose ``avg`` (this symbol
  included) is high, the weights and the carrier loop are held (second
  review, case 3), so a blocked stretch is replayed once and the loop
  keeps turning the weights at the frequency it had;
* replay_active stays high until a slot end with
  ``write_slot - j <= 2``.

Otherwise no replay takes place: ``n_r + 1 - cm`` symbols are counted as
lost at once (symbols_lost), every checkpoint is invalidated, the state
is locked and writing starts at the next valid checkpoint.  The restore
point is therefore at most 64 slots before the commit point and about 64
to 128 symbols before the outage was seen, and the tentative symbols that
an outage withdraws within the lag limit are always replayed (design
review R2, R8).  The port then carries every committed symbol once, and
resumes after a gap of the symbols counted as lost.  The count is of the
symbols formed, so a timing loop that slipped a whole symbol in the
stretch makes it differ by one from the transmitted symbols that the
port misses.

replay_ctrl keeps for each carrier:

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - meaning
   * - ``cs(a)``
     - 2 x 4 x 10
     - none
     - ``s(a) >> 3`` of each antenna with each checkpoint record
   * - ``fallen``
     - 1
     - 0
     - some antenna below ``cs(a)`` of the restore point, in cycle 2
   * - ``blocked``
     - 1
     - 0
     - an antenna fell in the outage, so the loss may be replayed
   * - ``replay_end``
     - 1
     - 0
     - set at the slot end that ends a protected replay, cleared by the next symbol's rules

``fallen`` is registered every cycle from the strengths, which
weight_adapt writes at the end of cycle 0, and from the registered
restore point, so in cycle 2 it holds for the symbol's own strengths.
``blocked`` is written with the symbol rules in cycle 2, and the lag
test's register takes it a cycle later, well before the next symbol.

A carrier enable, and the end of a capture restart for an enabled carrier,
start the carrier: the state is acquiring, timing, pairing and weights
are started, ``n``, ``cm`` and ``rp`` return to 0, every checkpoint is
invalidated and the front end's pointer
is rewound to ``write_slot + 16`` (second review, case 4: the history
before the restart is never read).  A restart keeps committed symbols
that are not yet sent.  A carrier disable stops it at once, and its
results are dropped.  Its STATUS lock, outage and replay-active bits
read 0 from two core cycles after the write takes effect.  Committed
symbols not yet sent are still sent, and the next enable empties the
FIFO.

A capture restart clears the rewind handshake.  The front end holds
rewind_ack low from the first cycle of restart_busy, and rewind_valid and
both carriers' replay_active fall at the end of that cycle, so no rewind
is taken during the restart.  A carrier's start or restore sequence that
the restart crosses, including one that reaches its rewind step after
restart_busy has fallen, finishes without making its rewind and leaves the
carrier inactive, since its slot belongs to the old capture.  The start
that follows the restart then rewinds the pointer to the new capture
(model check M9).

Cycle dependence
~~~~~~~~~~~~~~~~

The symbol sequence depends on the cycle timing only through the value of
``write_slot`` when a carrier starts and when lock returns (the lag
test).  model/cdm_model.py takes both as inputs, as the writer's slot at
each such event.  Which slot is being written when a replay ends, and the
interleaving of the two carriers on the pins, do not change a carrier's
own symbol sequence.

Symbol FIFO and serializer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier's FIFO is a symbol_ram of 256 words ``{Q, I}``.  symbol_out
keeps a read pointer per carrier and sends the words between it and the
commit address.  Each RAM serves one access per cycle: a write first, then
a comparison read, then the serializer.  A write to an address 256 or more
ahead of the read pointer is dropped and symbol_overflow pulses; at the
rates here the port drains 9.6 Msym/s against at most 4.5 Msym/s.

The output registers (sym_data, sym_valid, sym_carrier, sts_lock) are on
core_clk and load only in cycles with sym_tick, which an assertion in
symbol_out checks, since the output constraints time them as multicycle
paths.  A symbol takes three
beats: I with sym_valid high, Q with sym_valid high, then an idle beat.
sym_data and sym_carrier are low whenever sym_valid is low (outside scan
shift).  When both carriers have committed symbols waiting, the one not
sent last goes first, A after reset.
SENT_A and SENT_B count symbols at their Q beat.

symbol_ram drives its RM_IHPSG13_1P_256x16_c2_bm_bist (instance u_sram)
like history_bank: ``A_MEN = (read_en or write_en) and not func_hold``,
``A_REN = read_en``, ``A_WEN = write_en``, ``A_BM`` all ones, A_CLK and
A_BIST_CLK on one net, A_DLY tied to 1, the BIST pins straight from the
bist_* ports, and read_data loaded from A_DOUT in the cycle after a
functional or BIST read.  While func_hold is high, symbol_out makes no
access.

Ports
~~~~~

Every unit has ``clk`` (its root-gated clock), ``rst_n`` and ``test_en``.
gardner_timing and the beamformer also have ``stream_clk[7:0]``, the
clocks of their per-stream root gates (see Clock gating in the
specification).
Arrays are packed with the antenna or carrier as the outer index; a
weight is ``{wI, wQ}`` and a sample ``{I, Q}``.

cubic_interp:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - in_valid, in_tag, in_mu
     - in
     - 1, 8, 8
     - operation
   * - in_sample
     - in
     - 4 x 24
     - ``s_-1, s0, s1, s2`` (``s_-1`` in the top bits)
   * - out_valid, out_tag, out_i, out_q
     - out
     - 1, 8, 12, 12
     - interpolant, 7 cycles later

gardner_timing:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - mf_valid, mf_ready, mf_stream, mf_slot, mf_i0, mf_q0, mf_i1, mf_q1
     - in, out, in, in, in
     - 1, 1, 3, 16, 12 each
     - filter results
   * - carrier_active, antenna_enable
     - in
     - 2, 4
     - from replay_ctrl and CTRL
   * - timing_kp_shift, timing_ki_shift
     - in
     - 4, 4
     - TIMING_GAIN
   * - cp_enable
     - in
     - 2
     - checkpoints enabled
   * - ctrl_valid, ctrl_carrier, ctrl_restore, ctrl_slot, ctrl_done
     - in, in, in, in, out
     - 1, 1, 1, 16, 1
     - start (restore low) or restore of checkpoint ``(ctrl_slot + 1)[6]``; the first result expected is slot ctrl_slot
   * - interp_valid, interp_tag, interp_mu, interp_sample
     - out
     - 1, 8, 8, 96
     - to cubic_interp
   * - interp_out_valid, interp_out_tag, interp_out_i, interp_out_q
     - in
     - 1, 8, 12, 12
     - from cubic_interp
   * - queue_room
     - in
     - 8
     - the stream's queue has two free entries
   * - slot_end_valid, slot_end_carrier, slot_end_slot
     - in
     - 1, 1, 16
     - from the beamformer, for the checkpoint grid
   * - strobe_valid, strobe_stream, strobe_i, strobe_q, strobe_time, strobe_restored
     - out
     - 1, 3, 12, 12, 13, 1
     - strobe to the beamformer; restored marks the last strobes sent after a restore
   * - slot_done_valid, slot_done_carrier, slot_done_slot, slot_done_saved
     - out
     - 1, 1, 16, 1
     - a carrier's slot is complete; saved when a checkpoint was taken
   * - stream_busy, ctrl_hold
     - out
     - 8, 2
     - a result of the stream in flight, and a start or restore of the
       carrier pending, for the stream root gates

beamformer:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - antenna_enable, carrier_active, cp_enable
     - in
     - 4, 2, 2
     -
   * - ctrl_valid, ctrl_carrier, ctrl_restore, ctrl_slot
     - in
     - 1, 1, 1, 16
     - as gardner_timing
   * - strobe_*, slot_done_*
     - in
     -
     - from gardner_timing
   * - queue_room
     - out
     - 8
     - to gardner_timing
   * - weights_a, weights_b
     - in
     - 4 x 32 each
     - from weight_adapt
   * - y_valid, y_carrier, y_i, y_q, y_slot
     - out
     - 1, 1, 10, 10, 16
     - registered combiner output (cycle 0) and the slot that formed it
   * - symbol_z_a, symbol_z_b
     - out
     - 4 x 24 each
     - the members' strobes, registered when the symbol is formed and cleared by ctrl_valid for the carrier
   * - symbol_done
     - in
     - 2
     - from replay_ctrl
   * - busy
     - out
     - 2
     - a symbol of the carrier is in flight
   * - queue_used
     - out
     - 8
     - the stream's queue holds a strobe, for the stream root gates
   * - slot_end_valid, slot_end_carrier, slot_end_slot, slot_end_saved
     - out
     - 1, 1, 16, 1
     - a carrier's slot has ended

weight_adapt:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - start, antenna_enable
     - in
     - 1, 4
     - initial weights and loop
   * - adapt_enable, adapt_hold, loop_freeze, mu_shift, carrier_kp_shift, carrier_ki_shift
     - in
     - 1, 1, 1, 4, 4, 4
     - hold and freeze are valid in cycle 2
   * - y_valid, y_i, y_q, symbol_z
     - in
     - 1, 10, 10, 96
     - y_valid is high in cycle 0 for this carrier only
   * - decision_valid, soft_i, soft_q, quadrant, error_metric
     - out
     - 1, 8, 8, 2, 8
     - cycle 1
   * - weights_done
     - out
     - 1
     - cycle 12
   * - quarter_valid, quarter
     - in
     - 1, 2
     - quarter turn, applied in that cycle
   * - weights
     - out
     - 4 x 32
     - to the beamformer
   * - weight_lead
     - out
     - 4
     - leading antennas, to the beamformer
   * - strength
     - out
     - 4 x 13
     - ``s(a)``, written at the end of cycle 0, to replay_ctrl

replay_ctrl:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - carrier_enable, antenna_enable, replay_enable, lock_level, outage_level, restart_busy, write_slot
     - in
     - 2, 4, 1, 8, 8, 1, 16
     -
   * - lost_clear
     - in
     - 2
     - clears LOST_A, LOST_B
   * - y_valid, y_carrier, y_slot
     - in
     - 1, 1, 16
     - from the beamformer
   * - decision_valid, soft_i, soft_q, quadrant, error_metric, weights_done, strength
     - in
     - per carrier
     - from u_adapt_a and u_adapt_b
   * - slot_end_*, busy
     - in
     -
     - from the beamformer
   * - ctrl_valid, ctrl_carrier, ctrl_restore, ctrl_slot, ctrl_done
     - out, out, out, out, in
     -
     - to gardner_timing and the beamformer; ctrl_restore low is a start
   * - adapt_start, adapt_hold, loop_freeze, quarter_valid, quarter_a, quarter_b
     - out
     - 2, 2, 2, 2, 2, 2
     - to u_adapt_a, u_adapt_b (bit 0 to A)
   * - carrier_active, cp_enable, symbol_done
     - out
     - 2 each
     -
   * - rewind_valid, rewind_carrier, rewind_slot, rewind_ack
     - out, out, out, in
     - 1, 1, 16, 1
     - to the front end
   * - fifo_write, fifo_carrier, fifo_addr, fifo_data, fifo_ready
     - out, out, out, out, in
     - 1, 1, 9, 16, 1
     - FIFO write
   * - compare_read, compare_carrier, compare_addr, compare_ready, compare_valid, compare_quadrant
     - out, out, out, in, in, in
     - 1, 1, 8, 1, 1, 2
     - committed decision for the quarter count
   * - commit_a, commit_b, fifo_clear
     - out
     - 9, 9, 2
     - commit addresses, FIFO empty at an enable
   * - lock, outage, replay_active
     - out
     - 2 each
     - STATUS
   * - lock_gained, lock_lost, symbols_lost_event
     - out
     - 2 each
     - one-cycle pulses
   * - lost_a, lost_b
     - out
     - 16 each
     - saturating counts
   * - control_busy
     - out
     - 1
     - a carrier's enable, state, sequence or shared bus not yet idle, for
       the root gates

complex_mult (parameters A_WIDTH, B_WIDTH), the two-stage complex
multiplier of the beamformer (16 x 12) and of each weight_adapt (16 x 13):

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - in_valid, a_i, a_q, b_i, b_q
     - in
     - 1, A_WIDTH, A_WIDTH, B_WIDTH, B_WIDTH
     - operands
   * - out_valid, out_i, out_q
     - out
     - 1, A_WIDTH + B_WIDTH + 1 each
     - ``a b``, two cycles later

The first cycle forms each of the four products as radix-4 Booth rows and
reduces them with full adders to a sum and a carry word, taken modulo
2^(A_WIDTH + B_WIDTH + 1) and registered.  The second cycle reduces the two
pairs of each output to two words and adds them, the subtrahend's pair
inverted with its two increments in the free low bits of the carry words.
The result is exact, so the split moves no bit and no cycle of either user.
A standalone testbench (``make unit-mult``) compares both widths with
integer products on every pair of edge operands and 4,000 random ones.

symbol_out:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - sym_tick, lock
     - in
     - 1, 2
     -
   * - fifo_*, compare_*, commit_a, commit_b, fifo_clear
     - in and out
     -
     - from replay_ctrl
   * - sym_data, sym_valid, sym_carrier, sts_lock
     - out
     - 8, 1, 1, 2
     - to the pads
   * - sent_a, sent_b, symbol_overflow
     - out
     - 16, 16, 1
     - counts and a one-cycle pulse
   * - func_hold
     - in
     - 1
     - from the BIST controller of the FIFO group
   * - bist_en, bist_men, bist_wen, bist_ren
     - in
     - 2 each
     - bit 0 for u_ram_a, bit 1 for u_ram_b
   * - bist_addr, bist_din, bist_bm
     - in
     - 2 x 8, 2 x 16, 2 x 16
     -
   * - read_data_a, read_data_b
     - out
     - 16 each
     - registered read data for BIST
   * - busy
     - out
     - 1
     - committed symbols unsent, a fetch or beat in progress, or sts_lock
       behind lock, for the root gate

symbol_ram:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - read_en, write_en, addr, write_data
     - in
     - 1, 1, 8, 16
     - functional access
   * - read_data
     - out
     - 16
     - registered, two cycles after the read
   * - func_hold, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm
     - in
     - 1, 1, 1, 1, 1, 8, 16, 16
     - as history_bank
