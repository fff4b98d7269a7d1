Pixel input, line buffers and gradient
======================================

The front end turns the pixel stream into the two streams that the detectors use. ``pix_in`` registers the
port, decides which frames are processed and forwards their beats with a position. ``line_buffer`` adds the
two rows above each beat, which gives ``grad_unit`` and ``star_unit`` a 3 x 3 window. ``grad_unit`` projects
the Sobel gradient of the window's centre row onto the sun direction, and ``grad_rows`` adds the two
projection rows above each projection beat for ``edge_unit``. The pipeline never stalls the port, and every
stage handles a beat in the cycle it arrives.

Pixel input
-----------

Normal operation
~~~~~~~~~~~~~~~~

``s_pix_tready`` comes from a register. It is low in reset and stays low after reset until the edge-list
banks have finished their first sweep. The banks' four ``sweep_busy`` outputs are ORed at the top, and
``pix_in`` raises ``s_pix_tready`` in the cycle after it has seen that signal high and then low. Every bank
must therefore raise ``sweep_busy`` after reset, and ``pix_in`` waits for it to rise. From then on
``s_pix_tready`` stays high until the next core reset, and sweeps started later by the fit engine do not
affect it.

Each beat taken at the port is registered first and judged in the next cycle. A beat with ``s_pix_tuser``
starts a frame, which is given the next store in turn. The store index is 0 for the first frame after reset
and alternates with every accepted frame. A store is the edge buffer of that index (buffer A for 0, buffer B
for 1) together with the star-list half of that index. Each of them has an owned flag. A frame is accepted
when both flags of its store are clear. Accepting it sets both flags, and they are cleared again by
``edge_release[b]`` from the fit engine and by ``star_release[b]`` from the result packer.

Beats of an accepted frame are forwarded in order with their column (0 to 511) and row (0 to 1023). The
first carries ``beat_sof`` and the store index in ``beat_buf``. A frame is complete when row 1023 ends with
``s_pix_tlast`` on beat 511, and that beat carries ``beat_end``. With every ``beat_end``, ``end_buf`` and
``end_number`` give the store and the number of the frame that ends. Frames are numbered from 0 after each
core reset in the order they are accepted.

.. list-table:: Signals between ``pix_in`` and the other units
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``sweep_busy``
     - in
     - OR of the banks' sweep signals, used only for the first sweep after reset
   * - ``edge_release[1:0]``
     - in
     - one-cycle pulse from the fit engine that clears the edge buffer's owned flag
   * - ``star_release[1:0]``
     - in
     - one-cycle pulse from the result packer that clears the star-list half's owned flag
   * - ``beat_valid``, ``beat_data``, ``beat_col``, ``beat_row``
     - out
     - forwarded beat and its position, registered
   * - ``beat_sof``, ``beat_buf``
     - out
     - first beat of an accepted frame and the frame's store index
   * - ``beat_end``, ``beat_end_error``
     - out
     - end of the current frame, and whether the frame was cut
   * - ``end_buf``, ``end_number``
     - out
     - store index and number of the frame that ends, valid with ``beat_end``
   * - ``frames_dropped``
     - out
     - frames not processed because their store was owned

.. list-table:: Counters, cleared by a core reset
   :header-rows: 1

   * - counter
     - counts
     - limit
   * - frame number
     - accepted frames, from 0
     - saturates at 0xFFFF, so every later frame is numbered 0xFFFF
   * - ``frames_dropped``
     - frames refused because a flag of their store was set
     - saturates at 0xFFFF

Framing errors
~~~~~~~~~~~~~~

A frame is cut when ``s_pix_tuser`` comes before its last beat, or when a beat's ``s_pix_tlast`` does not
match its position (missing on beat 511 or present on any other beat). A cut frame ends with ``beat_end``
and ``beat_end_error``. Its remaining beats are dropped until the next ``s_pix_tuser``, and its store stays
owned until the fit engine and the result packer release it as usual.

.. list-table:: Where the frame ends
   :header-rows: 1

   * - cause
     - the offending beat
     - ``beat_end`` with ``beat_end_error``
   * - ``s_pix_tuser`` while a frame is open
     - starts the next frame, if its store is free
     - in the same cycle as that frame's ``beat_sof``, or alone when the new frame is refused
   * - wrong ``s_pix_tlast``
     - is forwarded as part of the frame
     - one cycle after the beat, alone or with the ``beat_sof`` of a frame that starts in that cycle

The end of a wrong ``s_pix_tlast`` follows the beat because the beat may be the frame's first. An end
together with ``beat_sof`` always belongs to the frame before.

Where events meet
~~~~~~~~~~~~~~~~~

* A release counts for an ``s_pix_tuser`` beat taken in the same cycle as the release or one cycle before
  it. A release that comes together with ``s_pix_tuser`` therefore frees the store for that frame.
* A frame that is accepted in the cycle of a release of its own store keeps the store, because setting the
  flag wins over clearing it.
* A frame whose store is still owned is not processed. Its beats are dropped until the next
  ``s_pix_tuser`` and ``frames_dropped`` is raised. The store in turn does not advance, so the next frame
  asks for the same store. If a frame was open, it is cut as described above.
* A beat with ``s_pix_tuser`` while no frame is open starts a frame normally, whether it follows a complete
  frame, a cut frame, a refused frame or a reset.
* A core reset in mid-frame loses that frame without an end. All owned flags clear, the next store is 0,
  numbering restarts at 0 and ``frames_dropped`` returns to 0. After the sweep, beats are dropped until the
  next ``s_pix_tuser``.

Row windows
-----------

``line_buffer`` and ``grad_rows`` share one design. Each keeps the two previous rows of its stream in two
single-port macros of 256 words (``u_lb0`` and ``u_lb1``, 48 bits, for pixels, and ``u_grb0`` and
``u_grb1``, 64 bits, for projections). Row ``r`` is written into macro ``r % 2``, over row ``r-2``. Word ``k``
holds beats ``2k`` (low half) and ``2k+1`` (high half) of a row.

An even beat ``2k`` reads word ``k`` from both macros. The following odd beat ``2k+1`` writes word ``k`` of
the current row into macro ``r % 2``, whose old word was read at beat ``2k``. Every beat makes at most one
access to each macro, so a read and a write never meet in one cycle, whatever the gaps. A beat's access is
made one cycle after it arrives, and the macro outputs are captured into registers at the end of the next
cycle, with no logic between the pins and the registers. The macros hold their outputs across writes and
idle cycles, so the word read for an even beat is still in the capture registers when its odd beat needs the
other half.

For a beat of row ``r`` the output gives rows ``r-2`` (top), ``r-1`` (mid) and ``r`` (bot) at the same
column. The output counts its position from the frame's first beat, since the beats of a frame arrive in
raster order. In ``line_buffer`` the first row is 0, and in ``grad_rows``, whose input starts at projection
row 1, the output row is the centre row ``q-1`` and also starts at 0. Rows that the frame has not yet written
read as unspecified data, which is the top and mid of row 0 and the top of row 1 of either output.

Gradient and projection
-----------------------

For a pixel ``p[y][x]`` of a window's centre row, with ``y = r-1`` for a window beat of row ``r``:

.. code-block:: text

   gx = (p[y-1][x+1] + 2 p[y][x+1] + p[y+1][x+1]) - (p[y-1][x-1] + 2 p[y][x-1] + p[y+1][x-1])
   gy = (p[y+1][x-1] + 2 p[y+1][x] + p[y+1][x+1]) - (p[y-1][x-1] + 2 p[y-1][x] + p[y-1][x+1])
   v  = floor((gx * dx + gy * dy) / 2^14)
   p  = v saturated to -32768 .. 32767

``dx`` (bits 31:16) and ``dy`` (bits 15:0) are SUN word 0 as signed Q1.14 integers. The projection is zero
where ``x`` is 0 or 1023. ``gx`` and ``gy`` fit 15 bits and each product fits 31 bits for every word, so only
the final shift can leave the 16-bit range. The reference model's ``projection`` function gives ``p`` for a
whole frame, with zero in rows 0 and 1023 and columns 0 and 1023.

``grad_unit`` reduces each window column to the sum ``top + 2 mid + bot`` and the difference ``bot - top``
and keeps them for the two columns of the current beat and the right-hand column of the beat before. A beat's
gradients are computed when the next beat of its row arrives, which brings the column on its right. Beat 511
has no such beat, and its high pixel is a border pixel, so it is computed in the cycle after it arrives. A
beat 0 in that cycle cannot collide with it, because beat 0 completes nothing. Products and sums take one
stage each.

The unit emits one projection beat for every window beat of rows 2 to 1023, so the projection stream of a
complete frame holds rows 1 to 1022 (523,264 beats) in raster order, with ``out_data`` bits 15:0 at ``x =
2*col`` and 31:16 at ``x = 2*col+1``. The first beat of a frame carries ``sof``.

The sun direction is sampled in the cycle after the frame's first window beat arrives. The last product of
the frame before may still be in the multiplier stage at that point, and it keeps the old direction. The active
configuration changes only when the pixel input starts a frame, several cycles earlier, so the value sampled
is the frame's own. If a further frame has already started by then, the sampled frame is too short to have a
projection.

A frame's end leaves after its last projection beat. An end that comes on the window beat 511 of row 1023 is
emitted with the projection of that beat, one cycle later. An end on its own drops the beat that was waiting
for its right-hand neighbour, since the frame is cut. A frame that ends before its first projection beat still
needs a start at every later stage, so the unit emits a single zero beat at row 1, column 0 with ``sof``, and
the end in the next cycle. Its buffer is swept, not fitted, so the zero has no effect on the result.

Latencies
---------

The unit bench measures these from the cycle in which a beat is taken at the pixel port. For a projection the
reference beat is the one that completes it, which is the next beat of the row, or the beat itself for column
511. With beats back to back a projection is therefore 10 cycles behind its own beat.

.. list-table:: Latency in cycles
   :header-rows: 1

   * - output
     - cycles
   * - ``beat_*`` of ``pix_in``
     - 2
   * - window of ``line_buffer``
     - 6
   * - projection of ``grad_unit``
     - 9, and 10 for column 511
   * - gradient rows of ``grad_rows``
     - 13, and 14 for column 511
