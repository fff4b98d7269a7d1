=======================
Arundo-RNP interface
=======================

This document gives everything that is seen at the ports of ``arundo``:
signals, packet formats, configuration registers and the outcome wherever two
requests can meet. Behaviour behind the ports is in *Arundo-RNP
specification*.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 120 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``clk_link``
     - in
     - 1
     -
     - east
     - link clock, 62.5 MHz, asynchronous to ``clk_core``
   * - ``rst_link_n``
     - in
     - 1
     - async
     - east
     - link reset, active low
   * - ``s_pix_tdata``
     - in
     - 24
     - clk_core
     - west
     - two pixels: bits 11:0 at even x, bits 23:12 at x+1
   * - ``s_pix_tvalid``
     - in
     - 1
     - clk_core
     - west
     -
   * - ``s_pix_tready``
     - out
     - 1
     - clk_core
     - west
     - registered; high except in reset and the post-reset sweep
   * - ``s_pix_tuser``
     - in
     - 1
     - clk_core
     - west
     - start of frame, on the first beat
   * - ``s_pix_tlast``
     - in
     - 1
     - clk_core
     - west
     - end of line, on beat 511 of each line
   * - ``s_cfg_tdata``
     - in
     - 32
     - clk_link
     - east
     - configuration words
   * - ``s_cfg_tvalid``, ``s_cfg_tlast``
     - in
     - 1
     - clk_link
     - east
     -
   * - ``s_cfg_tready``
     - out
     - 1
     - clk_link
     - east
     - registered
   * - ``m_res_tdata``
     - out
     - 32
     - clk_link
     - east
     - result words, registered
   * - ``m_res_tvalid``, ``m_res_tlast``
     - out
     - 1
     - clk_link
     - east
     - registered
   * - ``m_res_tready``
     - in
     - 1
     - clk_link
     - east
     -
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - scan shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test
     - south
     - test mode: resets from the ports, SRAMs disabled
   * - ``scan_in``
     - in
     - 8
     - test
     - south
     - chains 0 to 6 on ``clk_core``, chain 7 on ``clk_link``
   * - ``scan_out``
     - out
     - 8
     - test
     - south
     - chain outputs

Both streams follow AXI4-Stream: a word moves when ``tvalid`` and ``tready``
are both high at a rising clock edge, and an offered word and its
``tvalid`` stay unchanged until it moves.

Revision B at 140 MHz has revision B's ports, packets, registers and reset
behaviour, with ``clk_core`` at 140 MHz (7.142 ns). No transfer, register
value or cycle count differs from revision B's at its ports, a port accepts
nothing while the logic behind it is in reset, and the first cycle after a
reset ends behaves as in revision B. The minimum reset lengths stay as given
here, since each is at least as many core cycles at the faster clock.

Pixel stream
============

A frame is 1024 lines of 512 beats. Pixel ``(x, y)`` is unsigned 12-bit,
``x`` counting from 0 at the left of a line and ``y`` from 0 at the first
line. Beat ``c`` of line ``y`` carries ``(2c, y)`` in bits 11:0 and
``(2c+1, y)`` in bits 23:12. ``s_pix_tuser`` marks beat 0 of line 0 and
``s_pix_tlast`` marks beat 511 of every line. Beats may come with any gaps.

Configuration packets
=====================

A configuration packet is a header word and its payload, the last payload
word carrying ``s_cfg_tlast``.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - type
   * - 23:16
     - reserved, ignored
   * - 15:0
     - payload length in words

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - length
     - payload
   * - 0x01
     - CAMERA
     - 4
     - inverse camera matrix, see *Fit engine* in the specification
   * - 0x02
     - BODY
     - 12
     - inverse semi-axes (3 words), then the attitude matrix row by row (9 words)
   * - 0x03
     - POSITION
     - 3
     - starting position of the body in the camera frame
   * - 0x04
     - SUN
     - 2
     - word 0: ``dx`` (31:16) and ``dy`` (15:0), signed Q1.14; word 1: scan gain ``g`` (15:0), unsigned Q1.15
   * - 0x05
     - THRESHOLDS
     - 4
     - word 0: edge threshold (15:0, signed); word 1: star threshold (11:0) and background threshold (27:16);
       word 2: pass limit (3:0); word 3: convergence threshold
   * - 0x06
     - BOUNDS
     - 2
     - robust-weighting bounds, staged by revision B; revision A checks the length and discards it
   * - other
     -
     - any
     - discarded

``(dx, dy)`` is the unit vector along which sunlight crosses the image, in
pixel axes (x to the right, y down). The host gives the scan gain as
``g = round(2^29 / (|dx| + |dy|))``, with ``dx`` and ``dy`` in Q1.14 integer
units. Formats of the CAMERA, BODY and POSITION words and of the convergence
threshold are given in *Fit engine* in the specification.

Reset values: every staged and active word is zero, except SUN word 0 =
0x4000_0000 (light along +x), SUN word 1 = 0x0000_8000 and THRESHOLDS
word 2 = 8.

BOUNDS fields
-------------

Revision B weights the points of each fit pass with the two BOUNDS fields.
Each is a fraction ``f`` of the radius of the pass's current limb estimate,
with 16 fraction bits, so a field of 524 is 0.8% of the radius, 2 px on a
limb of 250 px radius.

.. list-table:: BOUNDS payload in revision B
   :header-rows: 1

   * - word
     - bits
     - field
     - reset
   * - 0
     - 15:0
     - first bound ``b1``, unsigned, LSB 2^-16 of the radius
     - 0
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
     - second bound ``b2``, unsigned, LSB 2^-16 of the radius
     - 0
   * - 1
     - 31:16
     - reserved, ignored
     - 0

In every pass from the first bounded pass on, a point is past a bound ``f``
when ``| |s|^2 - rho^2 | > 2 f rho^2``, with ``s`` its position in the tangent
plane and ``rho`` the radius of the current estimate. That is a point more
than ``sqrt(1 + 2f) - 1`` of the radius outside the estimated limb or more
than ``1 - sqrt(1 - 2f)`` inside it, which is about ``f`` for small bounds.
A field of 32,768 or more has no inside limit. A point past ``b2`` is
dropped. A point past ``b1`` that is not dropped has its residual and
Jacobian scaled by the bound over its residual, and a weight below 2^-19
rounds to zero. A field of zero turns its bound off, so with both at zero
revision B gives revision A's results. With equal bounds, or with ``b2``
below ``b1``, points are kept or dropped and never weighted. When a bound is
on and a pass keeps fewer than three points of nonzero weight, the fit stops
after that pass, not converged, with the position of the pass before. The
rule in the fit's fixed point is given in *Revision B: robust weighting* in
the specification.

The bounds are measured against the current estimate, so a start far from
the true position can put every limb point past them in the first pass. A
start 5% long in range does that with a second bound of 3%, and the result
then has N33 = 0. A first bounded pass of 3 lets two unweighted passes
bring the estimate in first.

The fields take effect like every other staged value. A BOUNDS packet staged
before a frame starts is applied to that frame's fit, and one that completes
while a frame streams is applied from the next frame on. Revision A stages
nothing and its fits never depend on BOUNDS. In revision B the N33 result
word is the sum of the point weights, which equals the point count when no
point is weighted.

Staging and activation
----------------------

The payload is collected in a holding buffer. When ``s_cfg_tlast`` comes
with exactly the header's number of payload words, the payload is copied
into the staging registers of its type. A packet that ends early, or runs
past its length without ``s_cfg_tlast``, is discarded up to and including
its ``s_cfg_tlast`` and leaves staging as it was. Staged values become
active at the first beat of the next accepted frame, all types together.
Seen at the ports, a packet whose last word is taken at ``s_cfg`` more than
five ``clk_core`` cycles before an accepted frame's first beat is taken at
``s_pix`` applies to that frame. One taken four cycles or less before it
applies to the next accepted frame, and in between it may apply to either,
because the crossing takes three or four core cycles.

Outcomes where requests meet:

* A second complete packet of a type already staged replaces the staged
  values; only the last one before a start of frame is applied.
* A packet that completes in the same cycle as a frame's first beat is
  applied at the following accepted frame.
* A packet cut by ``rst_link_n`` is discarded.
* After ``rst_core_n`` the staged and active registers hold their reset
  values. If the reset cut a packet at the port, the words of that packet
  up to and including its ``s_cfg_tlast`` are dropped; a packet that had not
  begun is received normally. A packet that had been fully accepted at the
  port before the reset but not yet staged is lost with the rest of the
  configuration.

Result packets
==============

One result packet follows each processed frame, after its fit or sweep.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24, 15:0
     - 0x52, payload length ``13 + 2n``
   * - 1
     - 15:0, 31:16
     - frame number, frames dropped (both saturating counts since core reset)
   * - 2
     - 0, 1, 5:2, 16:6
     - framing error, converged, passes run, points used
   * - 3
     - 15:0, 31:16
     - candidates dropped, stars dropped (this frame, saturating)
   * - 4 to 6
     - 31:0
     - position x, y, z of the body in the camera frame
   * - 7 to 12
     - 31:0
     - normal matrix N11, N12, N13, N22, N23, N33 of the last pass
   * - 13
     - 7:0, 15:8
     - star count ``n`` (0 to 128), result packets dropped (saturating since core reset)
   * - 14 + 2k
     - 31:16, 15:0
     - star ``k``: x and y centroid, unsigned, 1/64 pixel
   * - 15 + 2k
     - 31:16, 15:4, 0
     - star ``k``: flux, peak pixel and saturation flag (revision A1)

The last word carries ``m_res_tlast``. Unused bits are zero. Frame numbers
count accepted frames from 0 after a core reset. Formats of the position and
normal matrix are given in *Fit engine* in the specification, and of the star
fields in *Star unit*.

Revision A1 sets bit 0 of word ``15 + 2k`` when the star's peak pixel is
4095, because the centroid of a saturated star is biased and should be
weighted down. Revision A leaves that bit zero, and nothing else in the
packets or at the ports differs. A star is listed only when its corners lie
below the background threshold, so the flag can be set only with a
background threshold above about a quarter of the way from the sky level to
4095. A star whose diagonal neighbour is also
saturated is never listed. The derivation is given in *Saturation flag*
under *Star unit* in the specification.

A packet has started at the port once its header is in the output register,
taken or not. If a core reset cuts a packet that has started, further words
of it can still leave the port until the link side is cleared, at most four
link edges after ``rst_core_n`` falls. The word then on offer stays until it
is accepted, and the abort word 0xAB00_0000 with ``m_res_tlast`` follows it
unless it closed the packet. A packet whose header had not reached the
output register when the link side is cleared disappears. A link reset
discards any packet in progress and leaves ``m_res_tvalid`` low.

If the result packer is still sending a packet when the next fit ends, the
next packet is dropped, its star-list half released, and the dropped-packet
count raised.
