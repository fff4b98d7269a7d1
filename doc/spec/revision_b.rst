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
``2^-(18 + 2L)``. It is measured against the circle of the pass's current
estimate, not against the limb that the fit will find. Near that circle
``m/(2 rho^2)`` is the point's radial distance from it as a fraction of its
radius, so a host that knows the limb's radius in pixels can give a bound in
pixels. For a triaxial body the fraction refers to the limb in the scaled
frame, and the same bound in pixels varies a little around the limb.

Each BOUNDS field ``b`` is such a fraction with 16 fraction bits. Before
every pass the engine converts both fields to units of ``m`` with the pass's
``W`` (``rho^2`` in units of ``2^-(34 + 2L)``):

* ``W' = min(floor(W / 2^15), 2^19 - 1)``, which lies in ``[2^17, 2^19)``
  whenever ``L`` is below its cap of 11,
* ``B = max(1, (b W' + 2^15) >> 16)`` for a nonzero field, and ``B = 0``
  (off) for a zero field.

``W'`` is ``2 rho^2`` in units of ``m``, so a point passes a bound exactly
when ``| |s|^2 - rho^2 | > 2 b 2^-16 rho^2``, give or take the rounding of
``B``. With ``f = b 2^-16``, that is a point more than ``sqrt(1 + 2f) - 1`` of
the radius outside the circle or more than ``1 - sqrt(1 - 2f)`` inside it.
The two agree with ``f`` for small bounds (0.0296 and 0.0305 for ``f = 0.03``)
and part for large ones (0.2247 and 0.2929 for ``f = 0.25``), and a field of
32,768 or more has no inside limit, because ``m`` is never below
``-rho^2``. ``B`` is below ``2^19``, because ``b < 2^16``. With ``B1`` the first bound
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

which is ``T C`` rounded at bit ``18 + 2(n - e)``. ``q`` is within 1.6% of
``(B1/|m|)^2 2^18`` or within half an LSB, whichever is larger, and a point
just past the first bound can get ``q`` up to 1.6% below one. A weight below
``2^-19`` rounds to zero, so with the second bound off a point far past the
first adds nothing, as if dropped. Entry 0 is 516,191 and entry 63 is
132,102.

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

The weighting unit counts the valid points of nonzero weight in each pass,
up to three. When a bound is on in a pass and fewer than three points are
kept, the fit stops after that pass without a solve, as for a singular
matrix: the position keeps its last value, the pass is counted and the fit
is not converged. Three points is the least that determines a circle. With
one or two points the matrix has rank one or two, but the 9-bit rounding of
the products and the solve's 20-bit floats leave its last pivot at rounding
noise, which the pivot test can see as positive, so the count is needed.
With both bounds off the count is not used and revision A's results stay
bit for bit. A pass in which every point is dropped has N33 = 0, which the
result shows.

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

A point with ``s_u = 52,000`` and ``s_v = -41,000`` has
``m = (52,000^2 + 41,000^2 - W + 2^15) >> 16 = -916``, so ``n = 9``, the
index is 50, ``T = 163,802`` and ``q = 144,042``. Then ``t_u = 28,573``,
``t_v = -22,529`` and ``z = -503``. N11 gains 2,901,945 where revision A adds
5,281,250, and G1 gains -51,119 where revision A adds -93,031.

Bounds conversion
~~~~~~~~~~~~~~~~~

The bounds apply from the pass given in bits 19:16 of word 0, where 0 and 1
both mean the first pass. In the passes before it both bounds are off. A
start that is a few percent off in range puts every limb point past a tight
bound in the first pass: with the start 5% long, every point has
``m/(2 rho^2)`` near ``(1.05^2 - 1)/2 = 0.051``, past a second bound of 3%,
and the fit stops with nothing kept. Revision A fits such a start in two or
three passes, so a host whose starting position can be that far off starts
the bounds at the third pass.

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
     - 19:16
     - first bounded pass, 1 to 15 (0 means 1)
     - 0
   * - 0
     - 31:20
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
a quarter of the radius from the first pass and no second bound. That weights points of the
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
``P`` is the pass period. Both revisions are built with ``FIT_MULTIPLIERS =
3``, where the three slots freed by products 7, 9 and 10 would still leave
five products for the weighting multipliers, and so two of them. The RTL
stays correct for every ``N`` from 2 to 6, and the size at other counts is
given below. A single scaling multiplier, which *Arundo-RNP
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

The base is revision A as built, 60,445 cells, not the planned 31,000: the
outline was fixed at 52% from that netlist, so the 8% and the 56% of the
requirements both refer to it. Revision A's scan-inserted standard cells
take 52.0% of the core less the macros, 1.353 mm2.

.. list-table:: Added at N = 3
   :header-rows: 1

   * - part
     - cells
     - area, um2
   * - two ``fit_multiplier`` (1,681 cells and 22,547 um2 each, 140 flops)
     - 3,362
     - 45,094
   * - scan swap of those 280 flops (68.9 against 49.0 um2)
     - 
     - 5,580
   * - stage, bounds and count registers of the weighting unit, about 400
       flops, and the BOUNDS staging, active and capture registers, 96
       flops, all as scan flops
     - 496
     - 34,200
   * - table, compares, shifts, rounding, operand multiplexers and adders,
       at about 9 um2 a cell
     - 1,200
     - 10,800
   * - less the accumulators' input logic of revision A
     - -100
     - -900
   * - total
     - about 5,000
     - about 94,800

That is 8.3% more cells and 7.0% more scan-inserted area, so revision B
lands at about 52.0% x 1.070 = 55.6% in revision A's outline. At other
multiplier counts the weighting needs more multipliers of its own: about
10.8% more cells at ``N = 4`` or 5 (three) and 12.8% at ``N = 6`` (four),
which the outline would not hold. The synthesis of revision B alone gives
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
     - capture of the bounds, state ``BOUNDS`` between prepare and pass, end
       of the fit after a pass with fewer than three points kept
   * - ``fit_scalar.sv``
     - N33 loaded with exponent -18
   * - ``fit_pass.sv``
     - product 11, valid and last-point bits with the residual, accumulators
       moved to the weighting unit, end of pass from it
   * - ``fit_weight.sv`` (new)
     - bounds conversion, weight, the eight weighting products, accumulators,
       count of kept points
   * - ``fit_inverse_square_seed.sv`` (new)
     - the 64-entry table of ``1/mu^2``

Verification
------------

The model gives revision B as an option of ``fit_frame`` and of the
configuration model, and revision A's cases regenerate unchanged with it
off. The unit bench of the fit engine is copied for revision B and runs its
cases for two to six multipliers, with the bounds off (every revision A
case), with every point past the first bound in every pass (most of them
with a weight that rounds to zero), with points weighted and dropped, every
point dropped, equal bounds, a second bound below the first, a start 5% long
in range with the bounds from the first and from the third pass, and two and
three points kept. It measures the fit cycles of case
``eight_passes`` with every point weighted.

At the top level every revision A run must pass on revision B with the
bounds at reset, and the revision B cases are scenes with stars just beyond
the lit limb, whose scans keep them in place of the limb point. Their files
have the format of the other cases and are listed in the model's README
with revision A's and revision B's fit errors.
