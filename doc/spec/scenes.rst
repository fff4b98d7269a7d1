Verification scenes
===================

The top-level testbench and the reference model draw their test frames from
the same short list of integers, so that the expected result packets can be
computed before a run and the true limb and stars are known. A frame is a
dark background with noise, an optional lit ellipsoid and a field of stars.
The drawing uses integer arithmetic only, and every intermediate value fits in
a signed 64-bit integer, so the testbench repeats it with ``longint`` and gets
the same pixels bit for bit.

Pixel (x, y) is the pixel in column x of line y, with x and y from 0 to 1023.
Its centre is at image coordinates (x, y), which is the convention of the edge
list, the star list and the camera matrix as well.

Drawing a pixel
---------------

Every pixel is drawn in the same five steps. Division by a power of two
rounds towards minus infinity (an arithmetic shift), and clamp(z, 0, 4095)
limits z to the 12-bit range.

Body coverage
   The pixel has 16 subsamples at u = 8x + 2i - 3 and v = 8y + 2j - 3 for i
   and j from 0 to 3, that is, on a 4 x 4 grid with a quarter-pixel pitch
   centred in the pixel, counted in units of 1/8 pixel. The body's outline is
   the conic

   Q(u, v) = A·u² + B·u·v + C·v² + D·u + E·v + F

   and a subsample lies on the body when Q(u, v) < 0. The coverage k (0 to
   16) is the number of such subsamples. The coefficients always satisfy
   ``(|A| + |B| + |C|)·2^26 + (|D| + |E|)·2^13 + |F| <= 2^60``, so no product,
   partial sum or difference of two values of Q leaves the 64-bit range. The
   testbench may therefore evaluate Q by forward differences along a line and
   get the same integers.

Surface value
   The body's surface is a plane of brightness plus a texture of stripes,

   s = clamp((G0 + Gx·x + Gy·y) / 2^16 + t, 0, 4095),

   where the texture term t is T when w = Tu·x + Tv·y lies in W0 <= w < W1 and
   (w - W0) is a multiple of the period P, and 0 otherwise. The surface value
   is taken at the pixel centre and only used when k > 0.

Background and coverage
   With the background level L, the pixel's base value is
   b = L + (s - L)·k / 16, so the limb is anti-aliased over one pixel.

Stars
   A star at (Sx, Sy), in 1/64 pixel and below 65536 on both axes, with
   flux S, adds to the 4 x 4 pixels from column Sx/64 - 1 and line
   Sy/64 - 1. With fx = Sx mod 64 and
   fy = Sy mod 64 the column weights are (64 - fx, 128 - fx, 64 + fx, fx)
   and the line weights are formed likewise from fy. Pixel (x, y) of the
   footprint gets S·hx·hy / 2^16, where hx and hy are its column and line
   weights. The profile is the binomial kernel (1, 2, 1) in each axis, shifted
   by linear interpolation, so before rounding its total is S and its centroid
   is exactly (Sx/64, Sy/64). A star on a pixel centre peaks at S/4. Parts of
   a footprint outside the frame are left out, and stars add up where they
   overlap.

Noise
   A 32-bit xorshift generator is seeded with the frame's seed z. Before each
   pixel, in raster order (line 0 first, x increasing), it steps
   z = z ^ (z << 13), z = z ^ (z >> 17), z = z ^ (z << 5), each result
   taken modulo 2^32. The pixel's noise is n = (z >> 16)·N / 2^16 for the
   frame's noise span N, so n is uniform from 0 to N - 1. The generator steps
   for every pixel, also when N is 0.

The pixel value is p = clamp(b + (sum of star terms) + n, 0, 4095). The
stream carries p unchanged, two pixels a beat as in *Arundo-RNP interface*.

Scene file
----------

``NAME_scene.hex`` holds one 64-bit word a line as 16 hex digits, signed
values in two's complement, after a first comment line that names the
generator. A header and the star field come first, then one block of 19
words for each frame. Every frame of a case shows the same stars.

.. list-table:: Header
   :header-rows: 1

   * - word
     - value
   * - 0
     - frame count
   * - 1
     - star count m
   * - 2 + 3q, 3 + 3q, 4 + 3q
     - star q (q from 0 to m - 1): Sx, Sy, flux S

.. list-table:: Frame block, offsets from the block's first word
   :header-rows: 1

   * - offset
     - value
   * - 0
     - configuration entries sent before the frame starts
   * - 1
     - noise seed z (nonzero, below 2^32)
   * - 2 to 7
     - A, B, C, D, E, F
   * - 8
     - background level L
   * - 9
     - noise span N
   * - 10 to 12
     - G0, Gx, Gy
   * - 13 to 18
     - T, P, Tu, Tv, W0, W1

A frame without a body has all six conic coefficients zero except F = 1, and
a frame without texture has T = 0 and P = 1.

The first word of a frame block is a count of entries of ``NAME_config.hex``,
counted from the file's first entry. Before a frame starts, the testbench
sends the entries up to that count, waits until the last one has been
accepted, and then waits 64 more ``clk_core`` cycles so that the packets are
staged. A frame whose count equals that of the frame before follows it with
no idle cycle. Within a frame the beats and lines follow each other with no
idle cycle either, because the expected dropped counts depend on the timing
of the candidate queues.

Other case files
----------------

``NAME_config.hex`` and ``NAME_expect.hex`` start with their entry count,
followed by one entry a line as 9 hex digits, the word in bits 31:0 and
``tlast`` in bit 32. The configuration entries are sent in order on
``s_cfg``. The expected entries are the result packets of all the case's
frames in order, as they must appear on ``m_res``. ``NAME_stars.hex`` gives
the star count m and then, one value a line, Sx and Sy of each star in the
order of the scene file. Besides comparing the expected words, the testbench
checks that every true star is reported within 0.75 pixel of its position and
that every reported star lies that close to a true one.

How the scenes are made
-----------------------

The generator places a triaxial ellipsoid with semi-axes a1, a2, a3 and
attitude matrix R (body axes to camera axes) at position c in the camera
frame, and projects it through the camera matrix K. With
M = R·diag(a1^-2, a2^-2, a3^-2)·Rᵀ, a line of sight d meets the body exactly
when (dᵀMc)² - (dᵀMd)(cᵀMc - 1) > 0. The quadratic form
W = (cᵀMc - 1)·M - (Mc)(Mc)ᵀ is therefore negative inside the outline, and
K^-T·W·K^-1 gives the outline in image coordinates. Substituting x = u/8 and
y = v/8, scaling by a positive factor until the bound above is met with a
factor two to spare, and rounding gives the six coefficients. The form also
holds the lines of sight that meet the body behind the camera, so the
generator compares every pixel that the conic covers fully or not at all with
a ray cast, and rejects a scene where the two differ.

The light direction (dx, dy) of a frame is the direction of its SUN packet.
The generator sets (Gx, Gy) against (dx, dy), so the surface darkens from
3000 at the lit limb to 1500 at the far edge of its visible part, and the
only dark-to-bright edge along the light is the lit limb. The far side of the
body meets the background with a bright-to-dark step, which the edge unit
ignores. The surface stays above the background threshold, so the star unit
finds no star on it, and the stars are placed on the sky at least 12 pixels
from the body.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - what it shows
   * - ``workload``
     - 2
     - Frames back to back under a sky of 40 stars, with all eight passes.
       The first frame is lit from below, with a candidate on each of the
       1,022 scans that the border rules leave. Its limb's longest run lies on
       line 1021 and ends at the last column, so both queues are full at the
       last beat. A SUN packet staged during the first frame lights the second
       from -70 degrees, so its scans cross the columns. The case gives the
       pixel rate and the fit time.
   * - ``sectors``
     - 8
     - A small body lit from the middle of each sun-direction sector in turn,
       with a SUN packet before each frame, and stars. Every fit stops at a
       pass limit of three, so its last pass clears the buffer that the
       frame after next fills again.
   * - ``limb2048``
     - 1
     - A limb of 2,048 px curvature radius with the light along the columns.
       No candidate is dropped.
   * - ``horizon``
     - 1
     - A nearly straight horizon along line 60, from a large body seen at
       low altitude. Candidates are dropped and counted. One star's
       brightest corner equals the background threshold exactly, so it is
       rejected, and the fit converges after three passes.
   * - ``stars_lit``
     - 1
     - A noisy lit body above most of the stars. The star list is checked
       against the true stars.
   * - ``texture``
     - 1
     - Light along the lines towards -x and surface stripes every 3 pixels
       from x = 200, which give every line an edge maximum every 3 pixels
       before its limb near x = 800. The limb survives through the same-scan
       merge in the queue.
   * - ``config``
     - 2
     - Two SUN packets, a THRESHOLDS packet that ends early, a POSITION
       packet that runs long, an unknown type and a BOUNDS packet, then a
       frame. Its result differs if any of them but the second SUN packet
       were applied. The second frame is configured outside the specified
       ranges, with a needle-shaped body along the optical axis and the
       principal point on a limb point, so that point's line of sight is
       1,536 sweep units long and its normalizing shift reaches 33. That
       fit has no physical meaning, and the RTL must still match the model
       word for word.
