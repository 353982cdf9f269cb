=====================================
Rishiri-DPD engine specification
=====================================

1. Design
=========

Rishiri-DPD is a four-lane digital predistortion engine. Each lane predistorts
one antenna chain's transmit samples at 1.10592 GS/s with a pruned memory
polynomial. A shared observation path captures the power amplifier output of
one lane at a time, fits new coefficients for that lane by indirect learning,
and loads them into the lane at a frame strobe.

The design has two levels. The partition ``dpd_lane`` holds one actuator and is
hardened once and placed four times (``u_lane0`` to ``u_lane3``). The top
``dpd_top`` holds the lanes, the clock and reset root, the learning path, the
AHB-Lite slave and the ten SRAMs. Ports and registers are listed in the
interface description (doc/interface.rst). The floorplan, clock plan and
budgets are in the implementation plan (doc/plan.rst).

The number of memory branches ``B`` is the RTL parameter ``BRANCHES`` (2 or 3).
A lane then holds ``n = 2B`` complex coefficients.

2. Number formats
=================

All values are two's complement unless stated. A complex sample occupies one
32-bit word with the real part (I) in bits 31:16 and the imaginary part (Q) in
bits 15:0. The formats in the table below are used throughout.

=============================  ============  =============  =========================
Quantity                       Bits/part     Format         Full scale
=============================  ============  =============  =========================
Sample x, obs, o               16            Q1.15          [-1, 1)
Output y, capture z            16            Q1.15          [-1 + 2^-15, 1 - 2^-15]
Coefficient c                  16            Q2.14          [-2, 2)
Envelope e                     16 unsigned   U1.15          [0, 2)
=============================  ============  =============  =========================

``round14(v)`` is ``(v + 2^13) >> 14`` and ``round15(v)`` is
``(v + 2^14) >> 15``, where ``>>`` is an arithmetic shift (floor).
``sat16(v)`` clips v to [-32768, 32767]. ``sym16(v)`` is v, except that
-32768 becomes -32767. It is applied at the lane output alone (section 3.1),
so every other use of ``sat16`` keeps the range [-32768, 32767]. A complex
product ``a * b`` is formed exactly per part: ``re = ar*br - ai*bi``, ``im = ar*bi + ai*br``.

3. Actuator
===========

3.1 Arithmetic
--------------

For input sample ``x[n] = (I, Q)`` the envelope is the exact magnitude rounded
to the nearest integer::

    s[n] = I*I + Q*Q                      (32 bits, unsigned)
    e[n] = floor(sqrt(s[n])) + (s[n] - r*r > r ? 1 : 0),  r = floor(sqrt(s[n]))

The rounding never meets a tie, and ``e`` never exceeds 46341, so it fits 16
unsigned bits. Each branch ``m`` (0 to B-1) uses the sample and envelope two
lane samples back per branch, ``x_m = x[n-2m]`` and ``e_m = e[n-2m]``::

    u_m = x_m * c[m][0]                   (exact, LSB 2^-29)
    v_m = round14(x_m * c[m][1])          (per part, 19 bits, LSB 2^-15)
    w_m = v_m * e_m                       (per part, LSB 2^-30)
    acc = sum over m of (2*u_m + w_m)     (per part, LSB 2^-30)
    y[n] = sym16(sat16(round15(acc)))     (per part)

The output register applies ``sym16``. A part that leaves the sum as -32768,
whether ``sat16`` limited it there or it rounded to -32768 exactly, therefore
leaves the lane as -32767 (0x8001), and no output holds -32768. The zero
that the output register holds in reset, while the lane is disabled and
while it fills after an enable (section 3.4) stays zero. The capture tap
samples ``tx_out_iq``, so the captures and the learning path see the values
that leave the lane.

With the identity set (``c[0][0] = 1.0 = 0x4000``, all others zero) the output
equals the input, except that an input part of -32768 leaves as -32767. This
holds for the identity-set outputs that the lanes pass before the first sync
too. Samples before the first one accepted after reset count as zero in the
delayed terms.

3.2 Latency
-----------

A sample on ``tx_in_iq`` that is registered at clk_lane edge ``t`` gives its
output on ``tx_out_iq`` from edge ``t + 15`` to ``t + 16``, so a receiver
registers it at edge ``t + 16``. The latency is 16 clk_lane cycles in every
lane. Every register of the transmit path is inside the lane, and the top adds
only buffers. The stages are split as follows.

=====  ============================================================
Stage  Work
=====  ============================================================
1      Input register (sample, frame strobe)
2-3    ``I^2 + Q^2`` in one merged tree, and the branch delay line
4-11   Square root, two result bits a stage, 16 bits, with the products
       ``x_m * c[m][0]`` and ``x_m * c[m][1]`` formed beside the last
       stages of the root and delayed alongside it
12-13  Rounding of the envelope, ``v_m * e_m``
14-15  Sum of ``2*u_m + w_m`` over branches, rounding, saturation
16     Output register, -32768 sent as -32767
=====  ============================================================

3.3 Coefficient banks and swap
------------------------------

Each lane holds two banks of ``n`` coefficients. One bank is active and the
other is the shadow. After reset both banks hold the identity set and bank 0 is
active. Coefficient address ``a = 2m + p`` holds ``c[m][p]``.

The top writes the shadow bank with ``coef_we``, ``coef_addr`` and
``coef_wdata`` and then arms a swap with a one-cycle ``coef_arm`` pulse. A swap
that is armed takes effect at the next frame strobe: when ``tx_in_frame`` is
registered high together with sample ``x[n]`` while the swap is armed, outputs
``y[n]`` and later use the new set in every branch, and ``y[n-1]`` and earlier
use the old set. ``coef_armed`` is high from the clk_div2 edge after the arm
until the swap has taken effect or has been withdrawn. ``coef_bank`` gives the
active bank. Both change together at a clk_div2 edge within eight clk_lane
cycles of the strobe, so a write that follows a low ``coef_armed`` can never
reach a set in use. ``ACTIVEn`` follows ``coef_bank`` one clk_div2 cycle
later, within ten clk_lane cycles of the strobe.

The following cases have a defined outcome.

* A write (``coef_we``) while ``coef_armed`` is high is ignored. The top never
  issues one.
* ``coef_arm`` while already armed changes nothing.
* If ``coef_arm`` and ``coef_disarm`` arrive in the same cycle, the disarm
  wins.
* If ``coef_disarm`` and a strobe that swaps arrive in the same clk_lane
  cycle, the swap takes effect, and ``coef_bank`` shows it.
* The frame strobe, arm and bank logic run on the ungated clk_lane, so a swap
  completes whether or not the lane is enabled.
* While the lane's ``rst_div2_n`` is low, the lane takes no write, arm or
  disarm and holds nothing armed. After a pulse of ``rst_n`` of any length,
  one shorter than a clk_lane cycle included, no swap takes place before the
  next arm.

3.4 Lane enable
---------------

``lane_en`` low stops the datapath clock with a clock gate and forces
``tx_out_iq`` to zero within four clk_lane cycles. After ``lane_en`` rises, the
output stays zero until the first sample accepted after the enable reaches the
output, 16 cycles later. The first ``2(B-1)`` outputs after that may use
samples held from before the stop as their delayed terms.

3.5 Capture tap
---------------

``tap_iq`` is registered on clk_div2 and carries every second lane output
sample. Let ``y(t)`` be the value on ``tx_out_iq`` in the clk_lane cycle that
follows edge ``t``, and let the clk_div2 rising edges fall on even clk_lane
edges. With ``tap_phase = P``, the value that ``tap_iq`` takes at clk_div2 edge
``E`` is ``y(E - 2 - P)``.

3.6 Full-scale counts
---------------------

The top counts, for each lane ``n``, the output samples
that reach full scale, where the actuator saturates and the converter would
clip. A value on ``tx_out<n>_iq`` is at full scale when its I or its Q part is
-32767 (0x8001) or +32767 (0x7FFF). The count is ``CLIPn.COUNT`` in the
interface description, 16 bits wide, and it holds at 0xFFFF. No lane sends
-32768 (section 3.1).

Let ``y(t)`` be the value on ``tx_out<n>_iq`` in the clk_lane cycle that
follows edge ``t``, with the clk_div2 rising edges on even clk_lane edges, as
in section 3.5. At each clk_div2 edge ``E`` the count is raised by the number
of full-scale values among ``y(E - 2)`` and ``y(E - 1)``, which is 0, 1 or 2,
so every sample is counted once at 1.10592 GS/s. A zero output (a disabled
lane, or the transmit path in reset) is never at full scale.

A write of any value to ``CLIPn`` that is performed at clk_div2 edge ``E``
sets the count to the number of full-scale values among ``y(E - 2)`` and
``y(E - 1)``. The two samples of the write's own clk_div2 cycle are therefore
counted after the clear, whichever clk_lane cycle of it they fall in, and
every earlier sample is cleared. A read performed at edge ``E`` returns the
count before the update at ``E``.

The counts are engine registers in the clk_div2 domain. They are zero while
``rst_n`` is asserted and until edge ``t0 + 12`` (section 4), and the first
count is made at the clk_div2 edge ``t0 + 14``. Samples that leave before then, including the identity-set outputs that
the lanes pass before the first sync, are not counted. ``hresetn`` alone
leaves the counts unchanged and counting goes on. An AHB access to a count
follows the rules of the other engine registers: it ends with ERROR while the
engine is not ready (section 5.3).

4. Clocks and divider phase
===========================

clk_lane enters at the north edge and passes through a root clock gate. The
divided clocks clk_div2 and clk_div4 are made by clock gates of the same cell on
clk_lane, enabled by a two-bit counter. All three gates have their test enable
driven by ``scan_mode``. In scan shift (``scan_mode = 1``) the root muxes select
scan_clk for clk_lane and hclk, and every gate is open.

The divider's phase is set by ``tx_in_sync``, a clk_lane pulse from the radio's
timing that recurs at a multiple of four cycles. While the clk_lane reset is
asserted the counter is held at zero, so both divided clocks run at the
clk_lane rate and their synchronous resets act. After the release, the first
``tx_in_sync`` registered at clk_lane edge ``t0`` starts the counter, and from
then on clk_div4 rises at edges ``t0 + 4 + 4k`` and clk_div2 at
``t0 + 4 + 2k``. The divided domains leave reset at clk_lane edge ``t0 + 12``.
A ``tx_in_sync`` in the first three clk_lane cycles after the release of
``rst_n`` may be missed. The observation converter receives the same pulse and launches
``obs_iq`` on clk_div2 edges. A later sync at edge ``t1`` with
``(t1 - t0) mod 4`` not zero moves nothing and sets ``STATUS.SYNC_ERR``. Until
the first sync the learning path stays in reset and the lanes pass samples with
the identity set.

5. Resets
=========

5.1 Engine reset ``rst_n``
--------------------------

``rst_n`` resets the clk_lane, clk_div2 and clk_div4 domains. It is
synchronised at the root into each of them with asynchronous assertion and
synchronous release, and each lane receives its own synchronous resets
``rst_lane_n`` and ``rst_div2_n`` from registers placed beside it. All
functional registers use synchronous resets.

While ``rst_n`` is asserted the transmit outputs are zero (from at most six
clk_lane cycles after the assertion), both coefficient banks of every lane
return to the identity set with bank 0 active and nothing armed, the engine settings and status return to their
reset values, the full-scale counts return to zero, and the scheduler stops.
SRAM contents are not reset. The first sample that a lane accepts after the
release of ``rst_n`` is registered at the fourth or fifth clk_lane edge after
it. After the release and the first ``tx_in_sync``, the divided domains leave
reset, the scheduler writes the identity set into entry 0 of every lane's
history, and the engine-ready flag rises. Words B to 3 of entry 0 are written
with zero.

The AHB side sees ``rst_n`` through the engine-ready flag, which is
synchronised into hclk. While it is low, every AHB access to the engine's
registers and memories ends with an ERROR response, and a transfer that is
waiting on the handshake when it falls also ends with ERROR. HSTATUS reads
zero in every read whose address phase ends at the fourth hclk edge after the
assertion of ``rst_n`` or later. The hclk end of
the handshake is reset by ``rst_n`` synchronised into hclk, with both assertion
and release synchronous to hclk, so a reset that arrives in mid-transfer never
leaves the running hclk logic in a partial state.

5.2 Fabric reset ``hresetn``
----------------------------

``hresetn`` is the AHB-Lite bus reset. It must be released synchronously to
hclk, is timed as an AHB input, and is used directly as the synchronous reset
of the AHB front end. While it is asserted alone, the lanes keep transmitting
with their active coefficients, the scheduler finishes its turn, and the engine
settings and the full-scale counts are unchanged (the counts go on counting).

The clk_div2 end of the handshake takes ``hresetn`` through a two-flop
synchroniser, so its assertion and release are both synchronous to clk_div2.
The handshake's address and data registers have no reset and are held from the
request until the clk_div2 end acknowledges it or is in reset. A write that has
reached the clk_div2 end before the reset is performed whole, and one that has
not is not performed, so a setting is never partly written.

5.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. After
``hresetn`` rises, the AHB front end answers ERROR for engine registers and
memories until the handshake-ready flag (the clk_div2 end out of reset, with
the engine ready) has reached hclk, which takes at least two hclk cycles. The
first transfer after the release is therefore answered, never lost. The ID and
HSTATUS registers, which live in hclk, answer from the first cycle after the
release.

6. Learning path
================

6.1 Turn sequence
-----------------

The scheduler runs on clk_div2 and serves one lane at a time while
``CTRL.RUN`` is set. It picks the next enabled lane after the one served last
(lane 0 first after reset) and runs the steps below. ``STATUS.BUSY`` is high
for the whole turn.

1. Latch the settings registers. A setting written during a turn takes effect
   at the next turn.
2. Drive ``fbsw_sel`` to the lane and wait ``SETTLE`` clk_div2 cycles.
   ``fbsw_sel`` is 0 after reset and keeps the lane of the last learning turn
   between turns.
3. Capture ``N = 256 * (CAPTURE.LENGTH + 1)`` samples of the lane's tap and of
   ``obs_iq`` (section 6.2).
4. Correlate the captures and store the sums in the lane's region of the Gram
   SRAM (section 6.3).
5. If either capture's energy is below its floor, set ``STATUS.SKIP_ENERGY``
   and end the turn. Nothing is armed.
6. Solve from the lane's active set, read from the history SRAM (section 6.4).
   If the largest change of any coefficient part exceeds ``STEP_BOUND``, set
   ``STATUS.SKIP_STEP`` and end the turn.
7. Write the new set into history entry ``(ACTIVE.ENTRY + 1) mod 16``, load it
   into the lane's shadow bank and arm the swap. The scheduler never writes a
   shadow bank while ``coef_armed`` is high.
8. Wait for ``coef_armed`` to fall. If it falls with ``coef_bank`` changed, the
   new entry becomes the lane's active entry. If ``TIMEOUT`` clk_div2 cycles
   pass first, send ``coef_disarm``, wait for ``coef_armed`` to fall, and then
   record from ``coef_bank`` which set is active. ``STATUS.TIMEOUT`` is set if
   the swap did not take effect.
9. Set ``STATUS.TURN_DONE``.

A lane whose ``lane_en`` falls during its turn ends the turn at once. A
capture, correlation or solve in progress is abandoned. An abandoned
correlation leaves the lane's sums in the Gram SRAM incomplete, and an
abandoned solve writes no history entry. A solve that has already begun to
write its entry completes it, but the entry is not loaded. If a swap is armed
at that moment, the scheduler first sends ``coef_disarm``, waits for
``coef_armed`` to fall and records the active set from ``coef_bank``, so no
arm outlives its turn and every swap is recorded.

A host load (``LOAD`` register) runs as a turn of its own when the scheduler is
idle. It reads the named history entry, loads it into the lane's shadow bank,
arms, and then follows step 8. ``STATUS.LOAD_DONE`` is set at its end. A host
load latches ``TIMEOUT`` at its start and sets ``STATUS.LANE`` to its lane. It
leaves the turn order, ``SOLVE_INFO``, ``ENERGY_Z`` and ``ENERGY_O``
unchanged. When the scheduler is idle, it arms within 48 clk_div2 cycles of
the clk_div2 edge that performs the write of ``LOAD``. A host load on a lane
that is disabled at its start is performed, and it ends as above when its
lane's ``lane_en`` falls after a later enable. The
history SRAM thus holds every set that reaches a lane, and the lanes need no
read-back port.

6.2 Capture
-----------

The capture unit writes the selected lane's tap and ``obs_iq`` into the eight
capture SRAMs, one sample of each stream every clk_div2 cycle. Sample ``j`` of
a stream is stored in SRAM ``j >> 9`` of that stream, word ``(j >> 1) & 255``,
in bits 31:0 for even ``j`` and 63:32 for odd ``j``. Observation samples are
stored raw. The two streams are aligned by ``CAPTURE.OFFSET`` and
``CAPTURE.TAP_PHASE``. Captured lane sample ``z[j]`` is ``y(S + 2j - 2 - P)``,
and observation sample ``obs[j]`` is the value of ``obs_iq`` registered at
clk_div2 edge ``S + 2*OFFSET + 2j``, for some clk_lane edge ``S``. A power
amplifier path whose output is registered ``D`` clk_lane cycles after the lane
output therefore needs ``2*OFFSET + 2 + P = D``. The capture edge ``S`` is
``2*SETTLE + 4`` clk_lane cycles after the clk_div2 edge at which
``fbsw_sel`` changes.

The capture energy ``Ez = sum (zi^2 + zq^2)`` over the N samples is formed
during the capture.

6.3 Correlation
---------------

The normalised observation is ``o[k] = sat16(round14(obs[k] * OBS_GAIN))``
per part, with ``OBS_GAIN`` unsigned Q2.14. Its envelope ``eo[k]`` follows the
rule of section 3.1. With ``o[k] = 0`` for ``k < 0``, the basis function
``j = 2m + p`` is::

    psi[j][k] = o[k-m]                                  (p = 0)
    psi[j][k] = sat16(round15(o[k-m] * eo[k-m]))         (p = 1, per part)

The sums over ``k = 0 .. N-1`` are::

    R[i][j] = sum conj(psi[i][k]) * psi[j][k]      (0 <= i <= j < n)
    b[i]    = sum conj(psi[i][k]) * z[k]

These are the normal equations of ``z = sum c[j] * psi[j]``, so that
``R c = b`` with ``R[j][i] = conj(R[i][j])``. Each part needs at most 44 bits
at 2,048 samples. The engine forms them with one complex multiply-accumulate,
in ``n(n+3)/2`` clk_div2 cycles per captured sample. The observation energy is
``Eo = Re R[0][0]``.

Sum ``t`` numbers the pairs ``(i, j)`` with ``i <= j`` in row order, then the
``b[i]``. It is stored in the Gram SRAM at word ``64*lane + 2t`` (real part)
and ``64*lane + 2t + 1`` (imaginary part), sign-extended to 64 bits.

The update is skipped when ``Ez >> 12`` is below ``ENERGY_FLOOR_Z`` or
``Eo >> 12`` is below ``ENERGY_FLOOR_O``.

6.4 Solver
----------

The solver runs on clk_div4 and refines the lane's active set ``c`` by at most
``SOLVE.ITERATIONS`` conjugate-gradient iterations on ``R c = b``. It stops
early when the residual energy falls below ``RES_FLOOR`` or the curvature
``d^H R d`` falls below ``CURV_FLOOR``, so it never divides by zero, and an
early stop sets ``STATUS.EARLY_STOP``. The fixed-point arithmetic, rounding and
division are defined in section 6.5, and the reference model follows them bit
for bit.

6.5 Solver arithmetic
---------------------

The solver works on integers only, and the reference model
(model/dpd_model.py, function ``solve``) follows this section bit for bit.
Every vector of ``n`` complex values carries one shared exponent, so that its
parts fit the 32-bit operands of a single real multiplier. Products and sums
of products are exact. Rounding happens only where a rule below says so.

The following operators are used.

* ``rsh(v, s)`` is ``v * 2^s`` for ``s >= 0`` and ``(v + 2^(-s-1)) >> -s``
  for ``s < 0``, which rounds half up.
* ``clamp(s)`` limits a shift to the range -63 to 16.
* ``sat32(v)`` clips v to 32 signed bits.
* ``dot(a, b)`` is ``Re(a^H b) = sum (a_re*b_re + a_im*b_im)``, exact.
* ``norm(v)`` takes ``L``, the bit length of the largest part magnitude of the
  vector v (0 for a zero vector), sets ``e = L - 30`` and returns the parts
  ``rsh(v, -e)`` with the exponent ``e``. Every part of the result lies in
  [-2^30, 2^30], and a nonzero vector has a part of at least 2^29.

**Start.** The stored parts of the lane's sums (``R[i][j]`` for ``i <= j``
and ``b[i]``) are normalised together by ``norm`` into ``Rn`` and ``bn``. A
term ``Rn[j][i]`` with ``j > i`` is the conjugate of the normalised
``Rn[i][j]``. The active set is widened to ``C = c * 2^14`` (LSB 2^-28,
32 bits a part). The first residual is::

    w[i]    = bn[i] * 2^28 - sum over j of Rn[i][j] * C[j]
    (r, er) = norm(w)

so that the residual in normalised Gram LSBs is ``r * 2^(er - 28)``.

**Iteration.** Iteration ``k`` (from 0 to ``SOLVE.ITERATIONS - 1``) runs the
steps below. The solver leaves the loop at the first stop, and an update is
one pass through step 4.

1. ``rho = dot(r, r)``. Stop when ``rho * 2^(2*er) < RES_FLOOR * 2^56``,
   compared exactly, that is when the residual energy in normalised Gram LSBs
   squared is below ``RES_FLOOR``.
2. For ``k = 0``, ``w = r * 2^30``. Otherwise, with ``q`` and ``kappa`` from
   the previous iteration, ``(beta, eb) = div(-dot(q, r), kappa)`` and
   ``w[i] = r[i] * 2^30 + rsh(beta * d[i], clamp(eb + 30))``. The direction
   is ``d = norm(w)``, whose exponent is dropped.
3. ``(q, eq) = norm(Rn d)`` and ``kappa = dot(d, q)``. Stop when
   ``kappa <= 0`` or ``kappa * 2^eq < CURV_FLOOR * 2^60``, compared exactly.
4. ``(alpha, ea) = div(dot(d, r), kappa)`` and
   ``C[i] = sat32(C[i] + rsh(alpha * d[i], clamp(ea + er - eq)))``.
5. ``w[i] = r[i] * 2^30 - rsh(alpha * q[i], clamp(ea + 30))``, then
   ``(r, e) = norm(w)`` and ``er = er + e - 30``.

The direction update in step 2 makes ``d`` conjugate to the previous one
through ``q``, so the scale of ``d`` never enters the result, and step 5
carries the residual forward instead of forming it again from ``C``. Because
``kappa`` is positive before any division, the solver never divides by zero.
Since ``|d|`` is near 2^30, ``CURV_FLOOR`` is roughly the curvature of the
direction in normalised Gram LSBs. For a single tone the remaining directions
have a curvature near the rounding noise of the basis, and a ``CURV_FLOOR`` of
2^12 stops the solver there.

**Divider.** ``div(a, d)`` with ``d > 0`` gives a signed quotient ``Q`` and
an exponent ``E`` with ``a / d`` close to ``Q * 2^E``. For ``a = 0`` it gives
``(0, 0)``. Otherwise ``|a|`` and ``d`` are reduced to 32-bit mantissas
``m = x * 2^(32 - L)``, truncated when their bit length ``L`` exceeds 32.
Thirty-one restoring steps, one quotient bit each, give
``Q = floor(m_a * 2^30 / m_d)``, which lies in [2^29, 2^31). The sign of
``a`` is then applied, and ``E = L_a - L_d - 30``.

**Result.** The new set is ``sat16(round14(C))`` per part. Its step is the
largest ``|c_new - c|`` over all parts, in Q2.14 LSBs. A step above
``STEP_BOUND`` sets ``STATUS.SKIP_STEP``, and nothing is written. Otherwise
the new set is written into history entry ``solve_new_entry``. A stop in step
1 or 3 sets ``STATUS.EARLY_STOP``, and the new set is still written.
``SOLVE_INFO.ITERATIONS`` gives the number of updates.

The word widths that follow from these rules are given below. The parts of
``Rn``, ``bn``, ``C``, ``r``, ``d`` and ``q`` all fit 32 signed bits.

======================================  ===========  ========================
Quantity                                Bits         Bound
======================================  ===========  ========================
``w`` of the first residual             67 signed    below 2^66
``Rn d``, ``dot`` of two vectors        66 signed    at most 12 * 2^60
``w`` of steps 2 and 5                  80 signed    below 2^78
Product of ``alpha`` or ``beta``        62 signed    below 2^61
Exponents ``er``, ``eq``, ``E``         12 signed    -2048 to 2047
======================================  ===========  ========================

With ``n`` complex unknowns, exact arithmetic would end in ``n`` updates. On
the known-coefficient case of the model's tests (``n = 4``, a Gram condition
number near 6,000), run with the model of commit a20cf54, the 30-bit vectors
need five updates to come within one LSB of the true set, and four leave an
error of about 600 LSBs in the weakest direction.

6.6 SRAM ownership
------------------

Each SRAM has one owner at a time. The engine owns all ten while
``STATUS.BUSY`` is set and while the history is being initialised after reset,
and the AHB slave owns them otherwise. An AHB access to a memory that the
engine owns ends with ERROR and changes nothing. A turn or host load starts
only in a clk_div2 cycle with no AHB memory access in progress, so an access
that meets the start of a turn completes first and the turn follows. A turn
writes no SRAM word other than those that sections 6.2 to 6.5 name.

7. Scan
=======

Every functional register is a scan flop (SDFHx1) after the floorplan. There
are 32 chains at the top ports, six in each lane and eight of the top's own.
Each chain stays within one clock tree or has a lockup latch where it leaves
one, and no chain ends on a synchroniser's first stage. The reset
synchronisers with asynchronous assertion use flops that have no scan twin and
stay out of the chains.
