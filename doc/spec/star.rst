Star unit
=========

``star_unit`` finds point sources in the window stream of ``line_buffer``,
measures their flux and centroid, and writes the first 128 stars of each frame
to the star list ``u_sl``. Both centre pixels of a window beat are tested in
the cycle the beat arrives, with the previous beat of the row supplying the
columns to their left. A star then passes through a registered sum stage, a
three-stage divider and the SRAM write at one star per cycle, so the unit
never stalls, queues or loses a star.

Detection
---------

A window beat of row ``r`` and column ``col`` holds the centre row
``y = r-1``, and the unit tests the centres ``x = 2*col-1`` and ``x = 2*col``
on it. Together these cover every pixel of the row. A centre is tested only
when ``1 <= x <= 1022`` and ``1 <= y <= 1022``, so rows 0 and 1 of a frame and
the first beat of every row never give a star, whatever data they carry.

With ``S`` the star threshold and ``B`` the background threshold, pixel
``p(x, y)`` is a star when all of these hold:

* ``p(x, y) > S``.
* ``p(x, y)`` is greater than each of the four neighbours that come before it
  in raster order, ``(x-1, y-1)``, ``(x, y-1)``, ``(x+1, y-1)`` and
  ``(x-1, y)``.
* ``p(x, y)`` is greater than or equal to each of the four neighbours after
  it, ``(x+1, y)``, ``(x-1, y+1)``, ``(x, y+1)`` and ``(x+1, y+1)``.
* Each of the four corner pixels ``(x-1, y-1)``, ``(x+1, y-1)``,
  ``(x-1, y+1)`` and ``(x+1, y+1)`` is less than ``B``.

The tie rule gives a plateau of equal pixels one star, at its first pixel in
raster order, and two neighbouring pixels can never both be stars. The corner
test rejects the local maxima of a noisy lit surface, whose corners are as
bright as the centre, while the compact image of a star leaves its corners
near the sky level. Note that a diagonal neighbour is also a corner, so a
diagonal tie only decides anything when ``B`` is above the centre value.

``S`` is bits 11:0 and ``B`` bits 27:16 of THRESHOLDS word 1. The unit takes
both, and the store index ``buf``, from the beat that carries ``sof``, and keeps
them until the next ``sof``.

Flux and centroid
-----------------

Over the nine pixels ``p`` around the star, with offsets ``dx`` and ``dy`` in
{-1, 0, 1} from the centre, the flux and first moments are

.. code-block:: text

   F  = sum(p)
   Sx = sum(dx * p)
   Sy = sum(dy * p)

``F`` is at most 9 x 4095 = 36,855, so it always fits its 16-bit field and is
never saturated. The centre column and the centre row each hold the peak,
which is at least 1, so ``|Sx| < F`` and ``|Sy| < F``.

The centroid in 1/64 pixel is ``64*Sx/F`` rounded to the nearest integer,
with halves rounded away from zero, added to the centre position:

.. code-block:: text

   x_c = 64*x + sign(Sx) * floor((128*|Sx| + F) / (2*F))
   y_c = 64*y + sign(Sy) * floor((128*|Sy| + F) / (2*F))

The rounded offset lies within -64 to 64, so ``x_c`` and ``y_c`` are unsigned
16-bit values of at most 65,472.

.. list-table:: Star-list entry
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - ``x_c``
   * - 47:32
     - ``y_c``
   * - 31:16
     - flux ``F``
   * - 15:4
     - peak pixel ``p(x, y)``
   * - 3:1
     - zero
   * - 0
     - saturation flag, 1 when ``p(x, y)`` is 4095 (revision A1; zero in
       revision A)

Saturation flag
---------------

The centroid of a saturated star is biased, because the clipped peak no
longer weights the moments as the star's image does. Revision A1 therefore
sets bit 0 of an entry when all 12 peak bits are 1, so that the navigation
software can weight that star down. The flag is the AND of bits 15:4 of the
entry register, formed after the register and fed straight to data bit 0 of
``u_sl``. It adds no register and no cycle, and the register's own bit 0
stays in place, still loaded with zero and no longer read. Bits 3:1, the
other fields, the result packets and the ports are as in revision A.

A flagged star must still pass the corner test, which limits when the flag
can be set. In the verification scenes a star of flux ``F`` centred on a
pixel adds ``F/4`` to its peak pixel, ``F/8`` to the four edge neighbours and
``F/16`` to the four corners. Over a sky of level ``s`` the corners of a star
whose peak just reaches 4095 are therefore

.. code-block:: text

   c = s + (4095 - s) / 4

which is 1,174 at the scenes' sky of 200, and 1,164 at the least when the
sky noise (0 to 39) lifts the peak alone. A star off the pixel centre gives
its brightest corner a larger share of the flux, so no saturated star has
all four corners below ``c``. The flag can only be set when ``B`` lies above about
a quarter of the way from the sky level to 4095. With the cases' background
threshold of 1,000 a listed star peaks at about 3,400 at most, and no listed
star of the other cases peaks above 1,125.

A star whose diagonal neighbour is also saturated is never listed, whatever
``B``. That neighbour is a corner at 4095, and no 12-bit ``B`` lies above
it. A star centred on a pixel corner is the usual case: its four central
pixels form a saturated plateau, and its first pixel in raster order has the
other three after it.

``B`` must also stay below the darkest lit surface, or the corner test no
longer rejects the surface's local maxima. Case ``saturation`` therefore uses
``B = 1,400`` under a surface that darkens to 1,500.

Pipeline and divider
--------------------

For a window beat presented in cycle ``t``, a star found on it moves as
follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - ``t``
     - tests, column sums and the choice between the two centres
   * - ``t+1``
     - flux, moments, position and peak registered
   * - ``t+2`` to ``t+4``
     - magnitudes of the moments, two divider steps in each cycle, then the
       rounding, the entry and its address
   * - ``t+5``
     - entry presented to ``u_sl``

The divider computes ``floor(64*|S|/F)`` in six restoring steps, and the
seventh step's compare of twice the last remainder with ``F`` gives the
rounding. The flux is the divisor of both axes, so one divider pipeline
serves x and y together. It carries the flux, position and peak once and
keeps a remainder for each axis. It accepts a star every cycle, which is the
most the detection can produce, so no queue stands in front of it and no
result depends on timing. A divider taking x and y in turn would need a queue
of 64 stars for 128 stars found on consecutive beats, which a row of point
sources two pixels apart produces.

Star list
---------

Stars are counted in detection order, which is the raster order of their
centres. Star ``k`` of a frame, for ``k`` below 128, is written to ``u_sl`` at
address ``half*128 + k``, where ``half`` is the frame's store index. Later
stars of the frame are not written. They are counted in the drop count, which
saturates at 65,535. Both counts restart at each ``sof``.

End of frame
------------

When ``end`` reaches the unit in cycle ``t``, ``done`` is high for the single
cycle ``t+5``. ``done_half``, ``done_count`` (0 to 128) and ``done_dropped``
describe that frame during that cycle. A star found on the beat that carries
``end`` is presented to ``u_sl`` in the same cycle and is included in
``done_count``, so a read requested from cycle ``t+5`` on sees every entry of
the frame. A cut frame ends the same way and reports the stars found before
its cut. When ``end`` comes with the ``sof`` beat of the next frame it ends
the frame before, and the new frame's counts start after it. ``end`` may also
come without ``valid``.

Readout port
------------

``res_packer`` reads the star list of a finished frame through this port. It
reads only the half that no frame is filling, which the owned flags
guarantee.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - function
   * - ``read_request``
     - in
     - 1
     - read one entry
   * - ``read_address``
     - in
     - 8
     - ``u_sl`` address, ``half*128 + index``
   * - ``read_data``
     - out
     - 64
     - the entry, held until the next accepted read returns
   * - ``read_valid``
     - out
     - 1
     - ``read_data`` is new in this cycle

A star write takes the SRAM port ahead of a read. A request in cycle ``t`` is
accepted unless the unit registers a star write for the port in that cycle,
and an accepted request returns ``read_data`` with ``read_valid`` high in cycle
``t+3``. A refused request gives no ``read_valid`` in ``t+3`` and must be
repeated by the packer. Refusals happen only in cycles with a star write, at
most 128 in a frame. Requests may come in every cycle, and since the unit
never writes the half being read, a repeated request returns the same entry.

Clock gating
------------

Data registers load through ``clock_gate`` only when they take new data. The
window registers load on valid beats, the thresholds on ``sof``, each pipeline
stage when the stage before it holds a star, the SRAM write data on a star
write, and ``read_data`` when a read returns. Valid bits, frame marks, counts
and the SRAM controls run on the ungated clock. ``scan_en`` opens every gate.
