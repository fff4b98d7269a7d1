==========================
Arundo-RNP specification
==========================

Arundo-RNP takes 1024 x 1024 frames from the sensor receiver at two 12-bit
pixels a cycle, finds the lit limb of a known body and the stars around it,
and after each frame fits the body's position in the camera frame by
Gauss-Newton. It is one flat block, ``arundo``, in IHP SG13G2, closed at
120 MHz on ``clk_core``. Configuration arrives and results leave on two
32-bit AXI4-Stream ports on ``clk_link`` (62.5 MHz, asynchronous).

Ports, packets and registers are given in *Arundo-RNP interface*. This
document gives the behaviour behind them, the numbers that verification
needs, and the derivation of the main sizes and margins.

Data flow
=========

.. code-block:: text

   s_pix --> pix_in --> line_buffer --+--> grad_unit --> grad_rows --> edge_unit --> edge_bank x4
                       (u_lb0,u_lb1)  |                 (u_grb0,u_grb1)  2 queues     (u_el0..u_el3)
                                      +--> star_unit (u_sl) --------------+                |
                                                                          v                v
   s_cfg --> link_if --> cfg_regs --> active registers          res_packer <---------- fit_engine
   m_res <-- link_if <------------------------------------------ (result words)

Every unit but ``link_if``'s port side runs on ``clk_core``.

Frames and stores
=================

A frame is accepted at its first beat (``s_pix_tuser``) when the edge buffer
and the star-list half that it would use are both free. Accepted frames use
buffer A and half 0, then buffer B and half 1, alternately; the store index
of a frame is 0 or 1 and selects both. A frame whose stores are still owned is
not processed: its beats are dropped until the next ``s_pix_tuser`` and the
frames-dropped count is raised.

Accepting a frame sets the owned flag of its edge buffer and of its star-list
half. The fit engine clears the buffer's flag when its last pass or its sweep
has ended. The result packer clears the half's flag when the star list has
been read out, or when the packet is dropped.

A frame is complete when line 1023 ends with ``s_pix_tlast`` on beat 511.
A frame is cut (a framing error) when ``s_pix_tuser`` comes before that, or
when ``s_pix_tlast`` is missing on beat 511 or present on another beat. The
rest of a cut frame is dropped until the next ``s_pix_tuser``. Its edge
buffer is swept, not fitted, and its result packet has the framing-error
bit set, a zero position and normal matrix, and its star list and
candidates-dropped count as found.

Pixel pipeline stream
=====================

``pix_in`` forwards accepted beats as a stream that passes through
``line_buffer``, ``grad_unit``, ``grad_rows`` and ``edge_unit`` (and from
``line_buffer`` to ``star_unit``). Each stage forwards the same set of
signals with its own delay:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``valid``
     - a beat (pixel pair, window or projection pair) is present
   * - ``col`` [8:0], ``row`` [9:0]
     - beat position: pixels ``x = 2*col`` (bits 11:0, or 15:0) and ``2*col+1``
   * - ``sof``
     - with ``valid``: first beat of an accepted frame
   * - ``buf``
     - with ``sof``: the frame's store index
   * - ``end``
     - end of the current frame; may come without ``valid``
   * - ``end_error``
     - with ``end``: the frame was cut

A complete frame ends with ``end`` on its last beat. A cut frame's ``end``
comes on its own, or in the same cycle as the ``sof`` beat of the next frame,
in which case ``end`` applies to the frame before. A stage takes its frame
parameters (sun direction, thresholds, store index) when ``sof`` reaches it,
so the last beats of frame N are processed with frame N's values even after
frame N+1 has started at the port.

The stream may have gaps: ``s_pix_tvalid`` may fall at any beat, and every
stage handles a beat whenever it comes. ``s_pix_tready`` stays high except
in reset and during the sweep that follows a core reset.

Windows and gradient rows
-------------------------

``line_buffer`` delivers for each beat of row ``r`` the pixel pairs of rows
``r-2`` (top), ``r-1`` (mid) and ``r`` (bot) at the same column. ``grad_unit``
delivers, for each window beat with ``r >= 2``, the projection pair of row
``r-1``. ``grad_rows`` delivers for each projection beat of row ``q`` the
projection pairs of rows ``q-2``, ``q-1`` and ``q`` at the same column, with
``row = q-1`` (the centre). Rows of a frame that have not been written read
as unspecified data; units ignore them by position (see the border rules in
each unit's section).

.. include:: spec/front.rst

.. include:: spec/edge.rst

.. include:: spec/star.rst

.. include:: spec/fit.rst

.. include:: spec/control.rst

.. include:: spec/scenes.rst

.. include:: spec/revision_b.rst

.. include:: spec/revision_b_140.rst

Floorplan and clocking
======================

.. include:: spec/floorplan.rst

Sizes and margins
=================

.. include:: spec/sizes.rst
