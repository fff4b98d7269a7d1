Revision B: robust weighting
============================

Revision B weights each point of a Gauss-Newton pass by how far it lies
from the current limb. A point whose residual passes the first bound has its
residual and Jacobian scaled by the bound over the residual before they are
accumulated, and a point past the second bound is dropped. Everything else
is revision A: the outline, the pins, the grid, the sweep, the scalar
programs and the pass schedule of the shared multipliers. Revision B is
delivered as a patch to a copy of revision A's RTL, and with both bounds at
their reset value of zero it gives revision A's results bit for bit.

Residual, bounds and weight
---------------------------

The residual of a point is the pass's own ``m = |s|^2 - rho^2`` of *Fit
engine*, the 20-bit value that revision A adds to G3, in units of
``2^-(18 + 2L)``. Near the limb ``m/(2 rho^2)`` is the point's radial
distance from the fitted circle as a fraction of the circle's radius, so a
host that knows the limb's radius in pixels can give a bound in pixels. For
a triaxial body the fraction refers to the limb in the scaled frame, and the
same bound in pixels varies a little around the limb.

Each BOUNDS field ``b`` is such a fraction with 16 fraction bits. Before
every pass the engine converts both fields to units of ``m`` with the pass's
``W`` (``rho^2`` in units of ``2^-(34 + 2L)``):

* ``W' = min(floor(W / 2^15), 2^19 - 1)``, which lies in ``[2^17, 2^19)``
  whenever ``L`` is below its cap of 11,
* ``B = max(1, (b W' + 2^15) >> 16)`` for a nonzero field, and ``B = 0``
  (off) for a zero field.

``W'`` is ``2 rho^2`` in units of ``m``, so a point passes a bound exactly
when ``|m| / (2 rho^2)`` exceeds ``b 2^-16``, give or take the rounding of
``B``. ``B`` is below ``2^19``, because ``b < 2^16``. With ``B1`` the first bound
and ``B2`` the second, the weight ``q`` of a valid point, in units of
``2^-18``, is

* 0 when ``B2 > 0`` and ``|m| > B2`` (the point is dropped),
* ``2^18`` (one) when ``B1 = 0`` or ``|m| <= B1``,
* ``(B1/|m|)^2`` otherwise, formed as below.

An invalid word has ``q = 0``. The drop test comes first, so with equal
bounds, or with the second bound below the first, no point is ever
weighted: a point is either kept whole or dropped. A zero first bound keeps
every point whole unless it is past the second, and a zero second bound
drops nothing. Both at zero give revision A.

Scaling ``s`` and ``m`` by ``w = B1/|m|`` scales every term of the normal
equations by ``w^2``, so the engine forms ``q = w^2`` and never ``w``
itself. It normalizes both numbers: ``n`` is the position of the leading one
of ``|m|`` and ``e`` that of ``B1``. Once a pass the engine forms
``C = (beta^2) >> 19`` with ``beta = B1 << (18 - e)``, which lies in
``[2^17, 2^19)``. For each weighted point it looks up ``T`` in a 64-entry
table of ``1/mu^2``, indexed by the six bits of ``|m|`` below its leading
one (bits 18:13 of ``|m| << (19 - n)``), with entry
``round(2^19 / (1 + (i + 0.5)/64)^2)`` for index ``i``. Then

``q = min(2^18, (((T C) >> (17 + 2(n - e))) + 1) >> 1)``,

which is ``T C`` rounded at bit ``18 + 2(n - e)``. The table limits ``q``
to within 1.6% of ``(B1/|m|)^2``, and a point just past the first bound can
get ``q`` up to 1.6% below one. Entry 0 is 516,191 and entry 63 is 132,102.

Accumulators
~~~~~~~~~~~~

The weighted Jacobian terms and residual are rounded to 20 bits, and the
accumulators take the same rounded products as in revision A, formed from
them:

* ``t_u = (q s_u + 2^17) >> 18``, ``t_v = (q s_v + 2^17) >> 18``,
  ``z = (q m + 2^17) >> 18``.

.. list-table:: Accumulators of revision B
   :header-rows: 1

   * - accumulator
     - adds
     - value of one LSB
   * - N11, N12, N22
     - ``t_u s_u``, ``t_u s_v``, ``t_v s_v``, each as ``(p + 2^8) >> 9``
     - ``2^-(25 + 2L)``
   * - N13, N23
     - ``t_u``, ``t_v``
     - ``2^-(17 + L)``
   * - N33
     - ``q``
     - ``2^-18``
   * - G1, G2
     - ``t_u m``, ``t_v m``, each as ``(p + 2^8) >> 9``
     - ``2^-(26 + 3L)``
   * - G3
     - ``z``
     - ``2^-(18 + 2L)``

With ``q = 2^18`` every addend equals revision A's, because
``(2^18 x + 2^17) >> 18 = x``. N33 is the only accumulator whose LSB
changes. The scalar unit loads it with exponent -18 in place of 0, which
gives the same float for a whole count, so the solve and the results are
unchanged when nothing is weighted. The result word N33 (LSB ``2^-20``)
becomes the sum of the weights, which is the point count when no point is
weighted. The points field of the status word still counts the valid words
found by the sweep, dropped ones included.

If every point is dropped, N11 is zero and the solve stops the fit as for a
singular matrix: the position keeps its last value and the fit is not
converged.

Example
~~~~~~~

In the first pass of case ``texture`` ``L = 0`` and ``W = 4,445,061,120``,
so ``W' = 135,652``. Bounds of 0.5% and 3% of the radius are the fields 328
and 1,966, which give ``B1 = 679`` and ``B2 = 4,069``. Then ``e = 9``,
``beta = 347,648`` and ``C = 230,520``.

.. list-table::
   :header-rows: 1

   * - ``m``
     - ``n``
     - index
     - ``T``
     - ``q``
     - ``(B1/|m|)^2 2^18``
   * - 600
     - 9
     - 
     - 
     - 262,144 (whole)
     - 
   * - 679
     - 9
     - 
     - 
     - 262,144 (at the bound, whole)
     - 
   * - 680
     - 9
     - 21
     - 293,763
     - 258,325
     - 261,374
   * - 885
     - 9
     - 46
     - 175,875
     - 154,658
     - 154,310
   * - -2,500
     - 11
     - 14
     - 348,490
     - 19,153
     - 19,337
   * - 4,069
     - 11
     - 63
     - 132,102
     - 7,260
     - 7,300
   * - 4,070
     - 11
     - 
     - 
     - 0 (dropped)
     - 

For the point ``m = 885`` with ``s_u = 52,000`` and ``s_v = -41,000``,
``t_u = 30,679``, ``t_v = -24,189`` and ``z = 522``, and N11 gains 3,115,836
where revision A adds 5,281,250.

Bounds conversion
~~~~~~~~~~~~~~~~~

The conversion runs once a pass on the weighting unit's own multipliers,
after the prepare program has stored ``W`` and before the pass starts. In
the cycle after the request, ``b1 W'`` and ``b2 W'`` are issued on weighting
multipliers 0 and 1. Three cycles later ``B1`` and ``B2`` are registered,
then ``e`` and ``beta``, and ``beta^2`` is issued one cycle after that.
``C`` is registered three cycles later, in the ninth cycle, and the pass
starts in the cycle after. The bounds of a pass therefore follow the
current ``rho``: a bound is a fraction of the radius that the pass fits.

BOUNDS packet
-------------

.. list-table:: BOUNDS, type 0x06, two payload words
   :header-rows: 1

   * - word
     - bits
     - field
     - reset
   * - 0
     - 15:0
     - first bound ``b1``: weighting past ``b1 2^-16`` of the limb's radius
     - 0 (off)
   * - 0
     - 31:16
     - reserved, ignored
     - 0
   * - 1
     - 15:0
     - second bound ``b2``: a point past ``b2 2^-16`` of the radius is dropped
     - 0 (off)
   * - 1
     - 31:16
     - reserved, ignored
     - 0

The packet is parsed and length-checked as in revision A, and a good one is
now staged. Its staged fields become active at the next frame start, with
every other staged type, and the fit engine captures them in the
``frame_end`` cycle with the rest of its configuration, so a frame is fitted
with the bounds that were active during it. A packet that completes while a
frame streams acts from the next frame on. A later packet replaces an
earlier one staged before the same frame start. A core reset returns both
fields to zero.

Note that revision A's configuration case sends a BOUNDS packet with the
words 0x0000_4000 and 0x0001_0000. Revision B reads them as a first bound of
a quarter of the radius and no second bound. That weights points of the
case's second frame (the needle-shaped body), so on revision B that case is
checked against revision B's model (case ``revb_config``).

Schedule
--------

Revision A's pass issues 11 products a point, and with ``N`` from 2 to 6 its
period of ``ceil(11/N)`` cycles always leaves at least one free product slot.
Revision B puts ``p = 11``, the product ``T C``, into that slot. It issues in
slot ``floor(11/N)`` on multiplier ``11 mod N``, which is the last slot of the
period for every ``N``. Products 7, 9 and 10 of revision A (``s_u s_v``,
``s_u m``, ``s_v m``) are no longer issued, because their accumulators now
take the weighted products, and the schedule of the other products is
unchanged.

The other eight products of a point (``t_u``, ``t_v``, ``z`` and the five
accumulator products) run on ``ceil(8/P)`` multipliers of their own, where
``P`` is the pass period. A single scaling multiplier, which *Arundo-RNP
architecture* suggests in *Fit engine*, gives only ``P = 4`` products a
point, and the weighting needs nine, so we use the free shared slot for one
and two multipliers for the rest at ``N = 3``. The weighting products follow
the rules of the pass schedule: every stage register loads once a period,
every product reads the chain stage that holds its point, and product ``j``
runs on weighting multiplier ``j mod M`` in the first free slot after its
operands are ready.

Times ``tau`` count from the cycle in which a point's ``s_u``, ``s_v`` and
``m`` are first seen by the weighting unit, which is the cycle after
revision A would have issued product 9. At ``N = 3`` (``P = 4``, two
weighting multipliers) that is slot 0, and the slot of each time is
``tau mod 4``.

.. list-table:: Weighting products at N = 3
   :header-rows: 1

   * - product
     - operands
     - multiplier
     - issue ``tau``
     - slot
     - result ``tau``
   * - 11
     - ``T``, ``C``
     - shared 2
     - 3
     - 3
     - 6, ``q`` registered, seen from 7
   * - ``t_u``
     - ``q``, ``s_u``
     - weighting 0
     - 7
     - 3
     - 10
   * - ``t_v``
     - ``q``, ``s_v``
     - weighting 1
     - 7
     - 3
     - 10
   * - ``z``
     - ``q``, ``m``
     - weighting 0
     - 8
     - 0
     - 11
   * - N11
     - ``t_u``, ``s_u``
     - weighting 1
     - 12
     - 0
     - 15
   * - N12
     - ``t_u``, ``s_v``
     - weighting 0
     - 13
     - 1
     - 16
   * - N22
     - ``t_v``, ``s_v``
     - weighting 1
     - 13
     - 1
     - 16
   * - G1
     - ``t_u``, ``m``
     - weighting 0
     - 14
     - 2
     - 17
   * - G2
     - ``t_v``, ``m``
     - weighting 1
     - 14
     - 2
     - 17

``|m|`` is registered with the point at ``tau = 0``. The compares with
``B1`` and ``B2``, the leading-one search, the table and ``n - e`` are
registered at the end of ``tau = 0``. ``q`` is formed from the product at
``tau = 6`` and registered with copies of ``s_u``, ``s_v`` and ``m``. N33
adds ``q`` at ``tau = 7``, N13 and N23 add ``t_u`` and ``t_v`` at 11, G3
adds ``z`` at 12, and the five products add as they leave their multipliers
at 15 to 17. Every add closes in one cycle from a register, as in revision
A. Each point carries its valid bit and a last-point bit through the stages.
The pass ends in the cycle after the last add of the point that carries the
last-point bit, and the valid bits are cleared when a pass starts, so a
point left in a stage by the previous pass never adds.

.. list-table:: Weighting latency, cycles from revision A's end of a pass
   :header-rows: 1

   * - N
     - P
     - weighting multipliers
     - added
   * - 2
     - 6
     - 2
     - 17
   * - 3
     - 4
     - 2
     - 15
   * - 4
     - 3
     - 3
     - 12
   * - 5
     - 3
     - 3
     - 12
   * - 6
     - 2
     - 4
     - 11

Fit budget
----------

The fit time does not depend on the data, because every word takes its
slots whether it is valid, weighted or dropped. Revision A measures 43,763
cycles at ``N = 3`` in the unit bench (``edge_done`` 300 cycles after
``frame_end``, eight passes). Revision B adds, for each of the eight passes,
nine cycles of bounds conversion and the 15 cycles of weighting latency.

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - revision A, measured
     - 43,763
   * - bounds conversion, 8 x 9
     - 72
   * - weighting latency, 8 x 15
     - 120
   * - revision B, expected
     - 43,955
   * - required
     - 45,000

The margin is 1,045 cycles (2.3%). With every point weighted the count is
the same. Putting the weighting on the three shared multipliers would have
needed 17 products a point (six for ``s``, two squares, ``q``, ``t_u``,
``t_v``, ``z`` and five accumulator products), a period of 6 cycles and
about 60,100 cycles.

Size
----

A ``fit_multiplier`` synthesizes to 1,681 cells (22,547 um2, 140 flops).
The weighting unit has two, the 64-entry table, the stage registers (about
370 flops at ``N = 3``), the bounds registers and their conversion, and its
operand multiplexers. The BOUNDS staging, active and capture registers add
96 flops. We expect about 5,000 cells, 8% more than revision A's 60,445,
and about 7% more standard-cell area, which puts revision B near 56%
utilization in revision A's outline. The synthesis of revision B alone gives
the measured figure.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``cfg_regs.sv``
     - BOUNDS is a sixth staged type, output ``active_bounds`` (bits 15:0 of
       each word)
   * - ``arundo.sv``
     - ``active_bounds`` to the fit engine
   * - ``fit_engine.sv``
     - capture of the bounds, state ``BOUNDS`` between prepare and pass
   * - ``fit_scalar.sv``
     - N33 loaded with exponent -18
   * - ``fit_pass.sv``
     - product 11, valid and last-point bits with the residual, accumulators
       moved to the weighting unit, end of pass from it
   * - ``fit_weight.sv`` (new)
     - bounds conversion, weight, the eight weighting products, accumulators
   * - ``fit_inverse_square_seed.sv`` (new)
     - the 64-entry table of ``1/mu^2``

Verification
------------

The model gives revision B as an option of ``fit_frame`` and of the
configuration model, and revision A's cases regenerate unchanged with it
off. The unit bench of the fit engine is copied for revision B and runs its
cases for two to six multipliers, with the bounds off (every revision A
case), with every point past the first bound, with points dropped, and with
a bound converted to its minimum of one. It measures the fit cycles of case
``eight_passes`` with every point weighted.

At the top level every revision A run must pass on revision B with the
bounds at reset, and the revision B cases are scenes with stars just beyond
the lit limb, whose scans keep them in place of the limb point. Their files
have the format of the other cases and are listed in the model's README
with revision A's and revision B's fit errors.
