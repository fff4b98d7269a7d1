Fit engine
==========

After each complete frame the fit engine fits the body's known triaxial
ellipsoid to the lit-limb points of the frame's edge buffer and returns the
body's position in the camera frame. It works in a scaled body frame in which
the body is a unit sphere. A line of sight that grazes the limb is then
tangent to that sphere, and the limb seen from the camera is a circle of
directions around the direction of the body's centre.

The engine has four parts. The scalar unit runs short floating-point programs
that compose the matrix, prepare each pass, solve the normal equations and
form the results. The preparation sweep turns every edge-list point into a
unit line of sight and writes it back into its word. Each Gauss-Newton pass
reads the prepared words and accumulates the normal equations. Up to six
shared 20 x 20 multipliers (``MULTIPLIERS``, from ``FIT_MULTIPLIERS``) serve
all three in turn.

Formulation
-----------

A body point ``p`` appears in the camera frame at ``R p + t``, with ``R`` the
attitude and ``t`` the position. With ``S`` the diagonal matrix of the
semi-axes, the scaled frame maps ``p`` to ``S^-1 p``, where the body is the
unit sphere. The camera then sits at ``-r`` with ``r = S^-1 R^T t``, and the
camera ray through pixel ``(x, y)`` has the direction ``S^-1 R^T K^-1 (x, y, 1)``.
An edge-list point gives ``x = a dx - b dy`` and ``y = a dy + b dx`` from its
coordinates ``a`` and ``b`` and the sun direction ``(dx, dy)``, which the
matrix ``P`` expresses. The composed matrix

``M = S^-1 R^T K^-1 P``

maps ``(a, b, 1)`` straight to a line of sight in the scaled frame. Its scale
does not matter, because every line of sight is normalized.

A ray of unit direction ``h`` grazes the unit sphere when ``h.r = rho`` with
``rho = sqrt(|r|^2 - 1)``. Written this way the residual is the difference of
two numbers of size ``|r|``, and with 20-bit arithmetic a distant body loses
most of its precision to the cancellation. The engine therefore uses the same
condition in the tangent plane of the current estimate. With ``u`` and ``v``
unit vectors perpendicular to ``r``, a limb point has the plane coordinates
``s = (u.h, v.h)``, and the limb is the circle ``|s| = 1/|r|`` around the
origin of that plane. A pass fits a circle to the points,

``|s|^2 - rho^2 = x1 s_u + x2 s_v + x3``,

with ``rho = 1/|r|`` the current angular radius, by least squares. The normal
matrix ``N`` and the right-hand side ``g`` are

``N = sum (s_u, s_v, 1)(s_u, s_v, 1)^T`` and ``g = sum (s_u, s_v, 1) m``,

with ``m = |s|^2 - rho^2``. Near the solution ``m/(2 rho)`` equals the residual
``h.r - rho`` times ``|r|/sqrt(|r|^2 - 1)``, so the fit converges to the same
position, but every quantity is small and keeps its precision. A point
takes 11 products: six for ``s``, three for ``s_u^2``, ``s_u s_v`` and
``s_v^2``, and two for ``s_u m`` and ``s_v m``.

The solve gives the circle's centre ``c = (x1/2, x2/2)`` and its squared
radius ``rho_t^2 = rho^2 + x3 + |c|^2``. The axis of the limb cone moves by
``c / cos(theta)``, where ``cos(theta) = sqrt(1 - rho^2)`` corrects the
foreshortening of the tangent plane, and the range becomes ``1/rho_t``. In
terms of ``r`` the update is

``a = r + (x1 u + x2 v) / (2 rho cos(theta))`` and ``r' = a / (|a| rho_t)``.

After the last pass the position is ``t = R S r``.

Fixed-point formats
-------------------

Scalar numbers
~~~~~~~~~~~~~~

The scalar unit keeps a number as a 20-bit two's-complement mantissa ``m``
and a 10-bit two's-complement exponent ``e`` with the value ``m 2^e``. Zero has
``m = 0`` and ``e = -512``. Every result is rounded from an integer of up to
45 bits. The integer is shifted left until its two top bits differ, the top
20 bits are kept, and bit 24 of the shifted integer is added, except where the
kept bits are already ``0x7FFFF``. An addition aligns the mantissa with the
smaller exponent by an arithmetic right shift of at most 44 places, on
mantissas placed 23 bits up. A product of mantissas is rounded in the same
way. Exponents wrap at 10 bits, which no reachable value comes near.

A store into a fixed register takes the floor of ``m 2^(e - f)`` for the
register's LSB exponent ``f`` and saturates it to the register's width.

Preparation sweep
~~~~~~~~~~~~~~~~~

The sweep reads the matrix as 20-bit entries ``M_i0`` and ``M_i1`` with one
block exponent ``E`` (the largest of the six exponents, so that the largest
entry keeps its full mantissa), and the third column as 44-bit integers
``C_i = floor(M_i2 2^-E)``. For a word with coordinates ``a`` and ``b``
(18-bit, 1/64 px) it forms

``r_i = a M_i0 + b M_i1 + C_i`` (45 bits).

The three components are shifted left together by the smallest count of
redundant sign bits among them and rounded to 20 bits ``r'_i`` (bits 44:25
plus bit 24, kept at ``0x7FFFF`` where that would overflow). The squared length
``x = sum r'_i^2`` lies in ``[2^36, 3 2^38)``. If ``x < 2^38`` it is shifted
left by two and the flag ``k`` is set. The shifted ``x'`` lies in ``[2^38, 2^40)``
and ``X = x'/2^40`` in ``[0.25, 1)``.

The seed table has 64 entries, 32 for ``X`` in ``[0.5, 1)`` (index bit 5 set,
bits 38:34 of ``x'``) and 32 for ``X`` in ``[0.25, 0.5)`` (bits 37:33). Entry
``k0`` is ``round(256 / sqrt(X_mid))`` for the middle ``X_mid`` of its
interval, so the seed is ``y0 = k0/256``, and the table also holds ``k0^2``. With
``x''`` the 19-bit rounding of
``x'`` (``x' >> 21`` in the upper half, ``x' >> 20`` in the lower half, each
saturated to ``2^19 - 1``), the Newton step with its cubic term is

* ``d = (2^36 + 2^11 - w x'' k0^2) >> 12``, with ``w = 2`` in the upper half and
  1 in the lower half, saturated to 20 bits, which is ``1 - X y0^2`` in units of
  ``2^-24``,
* ``p = d + ((3 d^2 + 2^25) >> 26)``, which is ``d/2 + 3 d^2/8`` in units of ``2^-25``,
* ``y = (k0 << 10) + ((k0 p + 2^14) >> 15)``, saturated to ``2^19 - 1``, which is
  ``1/sqrt(X)`` in units of ``2^-18``,
* ``h_i = (w' r'_i y + 2^19) >> 20`` with ``w' = 2`` when ``k`` is set and 1
  otherwise, saturated to 20 bits.

The word written back holds bit 63 set, bits 62:60 zero, and ``h`` in signed
Q1.18 as ``hx`` (59:40), ``hy`` (39:20) and ``hz`` (19:0). In the checks below
the components of ``h`` came within 8e-6 of the exact unit line of sight.

Pass
~~~~

For each pass the scalar unit stores ``u`` and ``v`` in Q1.18, the scale
``L = min(11, max(0, -e_rho - 19))`` from the exponent of ``rho`` (so that
``rho 2^L`` lies in ``[0.5, 1)``), and ``W = floor(rho^2 2^(34 + 2L))``. A valid word
gives

* ``s_u = (((h.u) << L) + 2^18) >> 19`` and ``s_v`` alike, saturated to 20 bits,
  which is ``s`` in units of ``2^-(17 + L)``,
* ``m = (s_u^2 + s_v^2 - W + 2^15) >> 16``, saturated to 20 bits.

An invalid word adds nothing. The nine accumulators are 40-bit two's
complement. A product enters rounded as ``(q + 2^8) >> 9``.

.. list-table:: Accumulators
   :header-rows: 1

   * - accumulator
     - adds
     - value of one LSB
   * - N11, N12, N22
     - ``s_u^2``, ``s_u s_v``, ``s_v^2``, rounded
     - ``2^-(25 + 2L)``
   * - N13, N23
     - ``s_u``, ``s_v``
     - ``2^-(17 + L)``
   * - N33
     - 1
     - 1
   * - G1, G2
     - ``s_u m``, ``s_v m``, rounded
     - ``2^-(26 + 3L)``
   * - G3
     - ``m``
     - ``2^-(18 + 2L)``

The scalar unit loads each accumulator with the exponent of its LSB, so the
solve works on true angles. It solves ``N x = g`` by ``LDL^T`` with three
reciprocals.

Seeds and iterations of the scalar unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reciprocal starts from a 32-entry table indexed by mantissa bits 17:13,
with entry ``round(1024 / mu_mid)`` for the middle of ``mu`` in ``[1, 2)``, and
takes two Newton steps ``y = y (2 - a y)``. A reciprocal square root starts
from the sweep's ``k0`` table, indexed by the exponent's parity and mantissa
bits 17:13, and takes two Newton steps ``y = y (3 - a y^2) / 2``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - format
   * - position x, y, z
     - signed 32 bits, LSB 2^-16 unit (the POSITION format)
   * - normal matrix N11, N12, N13, N22, N23, N33
     - signed 32 bits, LSB 2^-20, the accumulators of the last pass in
       radians (N11 ``sum s_u^2``, N12 ``sum s_u s_v``, N13 ``sum s_u``, N22
       ``sum s_v^2``, N23 ``sum s_v``) and the point count (N33)
   * - status bit 0
     - framing error
   * - status bit 1
     - converged
   * - status bits 5:2
     - passes run, 0 to 8
   * - status bits 16:6
     - points, the valid edge-list words found by the preparation sweep

The normal matrix is that of the last pass, whose tangent plane is the one
the final position was derived from. It is zero when no pass ran. After a
framing error the position and normal matrix are zero.

Configuration words
-------------------

Lengths (semi-axes and positions) use one unit that the host chooses. The
unit should make every semi-axis lie between 1/256 and 256 units, so that
the inverse semi-axes keep at least 17 significant bits. The configuration
buses carry word ``i`` of a packet at bits ``32i+31`` to ``32i``.

.. list-table::
   :header-rows: 1

   * - packet
     - word
     - content
     - format
   * - CAMERA
     - 0
     - ``1/fx`` (per pixel)
     - unsigned 32 bits, LSB 2^-40, so ``fx`` must be at least 256 px. With
       ``|cx/fx|`` and ``|cy/fy|`` at most 1/2, the larger of ``fx`` and
       ``fy`` times the ratio of the longest to the shortest semi-axis must be
       below 2^17 px, so that ``C_i`` fits its 44 bits (*Focal length* under
       *Sizes and margins*).
   * - CAMERA
     - 1
     - ``1/fy``
     - unsigned 32 bits, LSB 2^-40, so ``fy`` must be at least 256 px
   * - CAMERA
     - 2
     - ``-cx/fx``
     - signed 32 bits, LSB 2^-28
   * - CAMERA
     - 3
     - ``-cy/fy``
     - signed 32 bits, LSB 2^-28
   * - BODY
     - 0 to 2
     - inverse semi-axes ``1/a``, ``1/b``, ``1/c`` along the body axes
     - unsigned 32 bits, LSB 2^-24 per unit
   * - BODY
     - 3 to 11
     - attitude ``R`` row by row (``R00``, ``R01``, ``R02``, ``R10``, ...)
     - signed Q1.30, of which the engine uses bits 31:12 (Q1.18)
   * - POSITION
     - 0 to 2
     - starting position ``t0`` (x, y, z) of the body centre in the camera
       frame. The start must put the body's direction within three angular
       radii of the true one, since ``s_u`` and ``s_v`` saturate at
       ``2^(2-L)``, which is at least four angular radii.
     - signed 32 bits, LSB 2^-16 unit
   * - SUN
     - 0
     - ``dx`` (31:16), ``dy`` (15:0)
     - signed Q1.14
   * - THRESHOLDS
     - 2
     - pass limit (3:0)
     - 1 to 8 passes, and 0 or a value above 8 means 8
   * - THRESHOLDS
     - 3
     - convergence threshold ``c``
     - unsigned 32 bits. The fit has converged when ``|delta|^2 < c 2^-32``,
       with ``delta`` the step of ``r`` in scaled body units, so 0 never
       converges.

The camera frame has x to the right, y down and z along the optical axis,
matching the pixel axes. Pixel coordinates are those of the edge-list points,
in pixels with the pixel centres at integers. The engine reads CAMERA and
POSITION and the inverse semi-axes at full width and converts them to its
floating point, so the formats above set only the range.

Sequence
--------

.. list-table::
   :header-rows: 1

   * - step
     - work
     - ends
   * - capture
     - in the ``frame_end`` cycle of a complete frame, the configuration
       words are copied, and the frame number and buffer recorded
     - at once
   * - compose
     - program ``compose`` forms ``M`` (stored as block entries and offsets)
       and the starting ``r``
     - while the edge pipeline drains
   * - wait
     - for ``edge_done`` of the buffer
     - up to 300 cycles after the last beat
   * - sweep
     - one point a period over the 1,024 words, prepared words written back
     - after the last write-back
   * - prepare
     - program ``prepare`` forms ``rho``, ``u``, ``v``, ``L`` and ``W``
     - 
   * - pass
     - one point a period over the 1,024 words
     - after the last product of the last point
   * - solve
     - program ``solve`` solves, updates ``r`` and tests convergence
     - then prepare and pass again, or final
   * - final
     - program ``final`` forms the position and the normal matrix
     - 
   * - bank sweep
     - ``sweep_start`` when the last pass did not clear the buffer, then
       ``sweep_busy`` is seen high and then low
     -
   * - result
     - ``result_valid`` rises with the result fields
     - held until ``result_ready``
   * - release
     - ``edge_release[buf]`` pulses in the cycle after the handshake
     - the engine's clock stops unless another frame end waits

The passes stop after the pass limit, after the first pass whose step is
below the convergence threshold, or when the solve finds a pivot or a squared
radius that is not positive, in which case ``r`` keeps its last value and the
fit is not converged. The prepare program also ends the fit, not converged,
when ``|r|`` is not above 1 (the camera would be inside the body). No
further pass runs, and the result gives the position of that ``r`` with the
normal matrix of the last pass. The pass numbered by the pass limit writes zero to every word one
cycle after reading it, so a fit that ran all its passes leaves the buffer
empty. Any other fit ends with a bank sweep. Note that the step of ``r`` does
not fall below about ``|r| 2^-17`` because of the 20-bit mantissa, so a
threshold below that is never met.

A frame that ends with ``frame_end_error``, or whose ``edge_done`` carries
``edge_done_error``, is not fitted. Program ``clear`` zeroes the position and
normal matrix, the bank sweep empties the buffer, and the result has the
framing-error bit set, zero points, passes and converged bit. A cut frame's
result reaches the packer within 623 cycles of its ``frame_end``, or of the
previous result if the engine is still busy with an earlier frame at that
point (*Fit budget* under *Sizes and margins*).

Hazards
~~~~~~~

The capture happens in the ``frame_end`` cycle itself. The next frame's
first beat can switch the active registers one cycle later, so a capture at
``edge_done`` would fit frame N with frame N+1's configuration. A complete
frame lasts at least 524,288 cycles, far longer than a fit, so the engine is
always idle when a complete frame ends. A frame cut short can end while a
fit runs. Its ``frame_end`` and ``edge_done`` are recorded for its buffer and
handled after the running fit, which never touches that buffer.

The engine runs on its own clock gate, open from ``frame_end`` until the
result has been taken and no other frame end is waiting. The capture
registers have a second gate, open only in a capture cycle. Inside the
engine every bank of registers that loads on one enable has a gate of its own
in place of a hold multiplexer. These are the stage registers of the sweep and
the passes, the accumulators that add in the same slot, each register of the
scalar unit, each stored matrix, offset and result register, and the frame
records of each buffer.

Schedule
--------

The sweep and the passes take one point a period. The period is
``ceil(15/N)`` cycles in the sweep and ``ceil(11/N)`` in a pass, which for
every ``N`` from 2 to 6 equals ``ceil(12/N)``. Product ``p`` of a point issues in
slot ``floor(p/N)`` of the period on multiplier ``p mod N``, in this order.

.. list-table:: Products of a point
   :header-rows: 1

   * - p
     - sweep
     - pass
   * - 0 to 2
     - ``a M_i0``
     - ``h_i u_i``
   * - 3 to 5
     - ``b M_i1``
     - ``h_i v_i``
   * - 6 to 8
     - ``r'_i^2``
     - ``s_u^2``, ``s_u s_v``, ``s_v^2``
   * - 9
     - ``x'' k0^2``
     - ``s_u m``
   * - 10
     - ``d^2``
     - ``s_v m``
   * - 11
     - ``k0 p``
     - 
   * - 12 to 14
     - ``r'_i y``
     - 

A multiplier registers its operands, forms two 20 x 10 partial products in
the next cycle and their sum in the one after, so a product is ready three
cycles after its operands. Every stage register loads once a period, at a
slot where its point's value is complete and before the next point's value
begins to arrive, and the products that read it fall within the period it
holds. The slots are chosen by constant functions in ``fit_sweep`` and
``fit_pass`` from these rules, and where a value is read more than a period
later it passes along a chain of such registers. A point's word is read four
cycles before its first products and arrives one cycle before them. In the
sweep a point's word is written back once its three components are ready, at
a slot that no read of the same bank uses. The scalar unit uses multiplier 0
while the sweep and the passes are idle. Its pipeline orders the operands of
an addition in the issue cycle, aligns the smaller one in the next, adds in the
third and rounds in the fourth, where a product arrives from its multiplier,
so it writes each result four cycles after issue.

Cycle budget
~~~~~~~~~~~~

Fit cycles are counted from ``frame_end`` to ``result_valid`` in the unit
bench (case ``eight_passes``), with ``edge_done`` 300 cycles after
``frame_end``, eight passes and no convergence. The cycles above the streaming
ones come to about 5,600 for every ``N``, about 700 a pass, and the prepare and
solve programs take most of them.

.. list-table::
   :header-rows: 1

   * - N
     - sweep period
     - pass period
     - 300 + 1,024 sweep + 8 x 1,024 pass
     - measured fit cycles
   * - 2
     - 8
     - 6
     - 57,644
     - 63,304
   * - 3
     - 5
     - 4
     - 38,188
     - 43,763
   * - 4
     - 4
     - 3
     - 28,972
     - 34,588
   * - 5
     - 3
     - 3
     - 27,948
     - 33,567
   * - 6
     - 3
     - 2
     - 19,756
     - 25,351

Three to six multipliers meet the 45,000 cycles of the requirement and two do
not. Invalid words are not skipped, so the fit time does not depend on the
number of points.

Model and checks
----------------

``model/fit.py`` holds the encoders and ``fit_frame``, which follows the engine
bit for bit, including the scalar programs instruction by instruction.
``model/check_fit.py`` counts the products and fits four synthetic limbs,
made by projecting the silhouette of a known ellipsoid and keeping the point
of smallest ``a`` on each scan. Its run printed:

.. code-block:: text

   sweep: 19695 products for 1313 points, 15 a point
   pass: 1100 products for 100 points, 11 a point
   scalar programs: compose 94, prepare 58, solve 108, final 40 instructions

   near, tilted: 304 limb points, start error 0.6164, unit vectors within 5.6e-06
     limit 8, convergence 0: passes 8, converged 0, position (0.3999, -0.3001, 6.0001), error 0.00016 (2.6e-05 of range)
     limit 8, convergence 0.0001: passes 3, converged 1, position (0.3999, -0.3001, 6.0001), error 0.00018 (2.9e-05 of range)
   far, narrow field: 181 limb points, start error 3.0033, unit vectors within 4.4e-06
     limit 8, convergence 0: passes 8, converged 0, position (-1.0001, 0.5999, 60.0023), error 0.00233 (3.9e-05 of range)
     limit 8, convergence 0.0001: passes 8, converged 0, position (-1.0001, 0.5999, 60.0023), error 0.00233 (3.9e-05 of range)
   wide field, noisy: 224 limb points, start error 1.5427, unit vectors within 8.0e-06
     limit 8, convergence 0: passes 8, converged 0, position (1.9972, 0.9981, 11.9940), error 0.00691 (5.7e-04 of range)
     limit 8, convergence 0.0001: passes 3, converged 1, position (1.9971, 0.9981, 11.9940), error 0.00691 (5.7e-04 of range)
   close, partly outside: 604 limb points, start error 0.2121, unit vectors within 6.8e-06
     limit 8, convergence 0: passes 8, converged 0, position (0.3000, 0.4000, 2.2000), error 0.00005 (2.4e-05 of range)
     limit 8, convergence 0.0001: passes 3, converged 1, position (0.3000, 0.4000, 2.2000), error 0.00004 (1.9e-05 of range)

The noise-free errors are those of the 1/64-pixel edge coordinates. The noisy
scene has 0.3 px of noise along each scan. The far body (``|r|`` about 44)
does not reach the 1e-4 step threshold, because its step stays near
``|r| 2^-17``. An earlier version of the model with the residual ``h.r - rho``
put the same far scene 7e-3 of range off, which is why the passes work in
the tangent plane.

The unit bench (``tests/unit/fit_engine``, ``make run``) loads model-made edge
buffers into behavioural banks with the port latency of the edge-list banks,
and compares status, position and normal matrix with ``fit_frame`` for two to
six multipliers. Its cases are eight passes, an early convergence, a
``frame_end_error``, a far body, an ``edge_done_error``, pass limits of three
and one, a starting position inside the body, and a frame of the other buffer
cut short while a fit runs. In each it changes the configuration buses in the
cycle after ``frame_end``, and checks that the buffer is empty and released
after the handshake with a one-cycle pulse, and that no fit access meets a
bank sweep.
