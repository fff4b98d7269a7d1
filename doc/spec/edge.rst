Edge unit and edge list
=======================

The edge unit finds the lit limb in the gradient projection. It looks for
maxima of the projection along the sun direction, above the edge threshold,
two pixels a beat. Each maximum becomes a candidate, a subpixel point given
by its along-scan key ``a`` and its perpendicular coordinate ``b``, both in
1/64 pixel, on one of 1,024 scans. Scans are lines along the sun direction,
numbered across the frame. A fixed pipeline computes the candidates, and one
queue per scan parity hands them to the two banks of the frame's edge
buffer. Each bank keeps, for every scan, the candidate with the smallest
key, which is the one nearest the dark side.

The unit is ``edge_unit``, with its sub-blocks ``edge_offset`` (one per
pixel of a beat) and ``edge_queue`` (one per parity). The banks are four
``edge_bank`` instances, one at each macro. Buffer 0 is ``u_el0`` (even
scans) and ``u_el1`` (odd scans), and buffer 1 is ``u_el2`` and ``u_el3``.
Scan ``s`` is stored at address ``s >> 1`` of the bank of parity ``s & 1``,
in this word:

.. list-table:: Edge-list word as the candidates write it
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:45
     - ``a``, signed
   * - 44:27
     - ``b``, signed
   * - 26:0
     - zero

A swept word is zero, so invalid. A queue entry holds 45 bits, the bank
address, ``a`` and ``b``.

Frame parameters
----------------

The unit takes SUN words 0 and 1, the edge threshold (THRESHOLDS word 0,
bits 15:0) and the store index from ``in_buf`` with the ``sof`` beat. These
wait in a holding register while the previous frame still drains. The new
frame is loaded once the previous frame's ``done`` has been given, or at
once when no frame is in work, and an 18-cycle setup then forms the values
below. The drain and the setup take at most 100 cycles, and a frame's first
candidate row comes at least 512 beats after its ``sof``, so the setup
always ends before it.

.. list-table:: Values formed at the start of a frame
   :header-rows: 1

   * - value
     - definition
   * - ``dx``, ``dy``
     - SUN word 0, bits 31:16 and 15:0, signed Q1.14
   * - ``g``
     - SUN word 1, bits 15:0, unsigned Q1.15
   * - ``sdx``, ``sdy``
     - the step, see below
   * - ``Ka``, ``Kb``
     - ``sdx*dx + sdy*dy`` and ``sdy*dx - sdx*dy``
   * - ``Bmin``
     - ``1023*(min(0, dx) + min(0, -dy))``, the least value of ``y*dx - x*dy`` in the frame

The step is the neighbour direction nearest to ``(dx, dy)``. With
``ax = |dx|`` and ``ay = |dy|``, ``sdx`` is the sign of ``dx`` when
``128*ax > 53*ay`` and zero otherwise, and ``sdy`` is the sign of ``dy``
when ``128*ay > 53*ax`` and zero otherwise. The ratio 53/128 stands for
tan 22.5 degrees. A zero direction gives a zero step, and then no pixel is a
candidate.

Candidates
----------

Sample ``p(x, y)`` is the projection of pixel ``(x, y)``. For the beat at
column ``c`` of centre row ``y`` (the stream's ``row``), the unit holds the
samples of rows ``y-1``, ``y`` and ``y+1`` at ``x = 2c-1`` to ``2c+2``. A
beat therefore waits for the next beat of its row before it is evaluated.
Column 511 is evaluated in the cycle after it arrives, with zeros for
``x = 1024``. Beats of row 0 are not evaluated, and the samples of row 0
are read as zero, because that projection row is never written.

Pixel ``(x, y)`` with ``1 <= x <= 1022`` and ``1 <= y <= 1021`` is a
candidate when its sample ``p0 = p(x, y)`` and its neighbours
``pm = p(x-sdx, y-sdy)`` and ``pp = p(x+sdx, y+sdy)`` meet all of these
signed comparisons::

   p0 > threshold      p0 > pm      p0 >= pp

Subpixel offset
---------------

The vertex of the parabola through ``pm``, ``p0`` and ``pp`` lies ``o/64``
of a step from the pixel, with

.. code-block:: text

   N = pp - pm
   D = 2*p0 - pm - pp
   o = sign(N) * floor((64*|N| + D) / (2*D))

This is ``32*(pm - pp)/(pm - 2*p0 + pp)`` rounded to the nearest integer,
with halves away from zero. A candidate has ``D >= 1`` and ``|N| <= D``, so
``o`` always lies in -32 to 32 and needs no clamp. Each pixel has its own
divider in ``edge_offset``. The divider is a restoring divider with one
quotient bit a stage, for five bits, and a last stage rounds, with
``|N| = D`` giving 32 directly.

Coordinates and scan
--------------------

The subpixel point is ``X = 64*x + o*sdx`` and ``Y = 64*y + o*sdy`` in
1/64 pixel. Its coordinates are

.. code-block:: text

   a    = floor((X*dx + Y*dy) / 2^14) = floor((64*(x*dx + y*dy) + o*Ka) / 2^14)
   b    = floor((Y*dx - X*dy) / 2^14) = floor((64*(y*dx - x*dy) + o*Kb) / 2^14)
   scan = min(1023, floor((y*dx - x*dy - Bmin) * g / 2^29))

The scan is taken at the pixel, not at the subpixel point. ``a`` and ``b``
keep their low 18 bits, read as signed numbers in every comparison. For a
unit vector (``dx^2 + dy^2 <= 2^28``) they fit without loss. The host gives
``g = round(2^29/(|dx| + |dy|))``, so that the scans cover the frame.

The unit forms ``x*dx + y*dy``, ``y*dx - x*dy`` and the scan numerator by
accumulation along each row and from row to row, not by multiplication.
Their row terms step at the first beat of every row from 1 to 1021, so all
those rows must arrive, in order, as the stream delivers them. The products
``dx*g`` and ``dy*g`` are formed at setup by 16 shift-and-add steps. The
only multipliers are the four offset products ``o*Ka`` and ``o*Kb``, which
take a pipeline stage of their own.

Pair merge
----------

The two pixels of a beat can both be candidates. When they are on the same
scan, only the one with the smaller ``a`` goes on, and the even pixel on a
tie. Candidates on different scans go to the queues of their scan parity.
When a host gain with ``|dy|*g > 2^29`` puts the two pixels of one beat on
different scans of one parity, the odd pixel's candidate is dropped and
counted. With the gain from the formula above this can happen only for
``dx = 0``, and then for fewer than two pixel pairs in 100,000.

Queues
------

Each scan parity has a queue of 32 entries. In every cycle the queue first
gives its oldest entry to the bank if the bank takes one, and then handles
the candidate that arrives, by the first of these rules that applies:

#. If the queue still holds an entry and its newest entry has the same scan,
   the candidate is merged into it. The newest entry takes the candidate
   when the candidate's ``a`` is smaller and is kept on a tie. A merge never
   needs a free entry.
#. If fewer than 32 entries remain, the candidate is added as the newest
   entry.
#. Otherwise the candidate is dropped.

An entry added in one cycle can be taken from the next cycle on. The drop
count of a frame counts the dropped candidates of both queues and of the
pair merge. It starts at zero with the frame, saturates at 65,535 and is
given as ``done_dropped``.

A bank takes at most one candidate every other cycle, so a run of
candidates that gives a queue one candidate a cycle fills it by one entry
every two cycles. A queue absorbs a run of 64 such cycles, which is 128
candidates along one row, without a loss, and drops one candidate of a run
of 65. A limb of curvature radius ``R`` that crosses the scans at right
angles stays in one pixel row for about ``2*sqrt(2R)`` pixels, so a limb of
radius up to 2,048 px loses no candidate. A longer run overflows, such as a
straight horizon along a row, and its excess candidates are dropped and
counted.

Edge-list banks
---------------

A bank takes a candidate in a cycle in which ``cand_valid`` and
``cand_ready`` are both high. Counting from that cycle ``h``, the
candidate's accesses are these:

.. list-table:: Candidate pipeline of a bank
   :header-rows: 1

   * - cycle
     - work
   * - ``h``
     - the bank takes the candidate and loads its address into the macro's address register
   * - ``h+1``
     - the macro samples the read at the end of the cycle (read slot)
   * - ``h+2``
     - ``A_DOUT`` goes straight into the capture register at the end of the cycle
   * - ``h+3``
     - compare with the captured word, or with the forwarded write
   * - ``h+4``
     - the winner is written (write slot), or the slot stays unused

The candidate wins when the stored word is invalid or its ``a`` is smaller
than the stored ``a``. A tie keeps the stored word. The write slot is used
only when the candidate wins.

``cand_ready`` is low in the cycle after a take, three cycles after a take,
and while ``sweep_busy`` is high, and high otherwise. Takes are then at
least two cycles apart, and a read slot never meets an earlier candidate's
write slot. When a candidate is taken exactly two cycles after the one
before, its read comes before that one's write. If the one before had the
same address and won, the compare uses its written word in place of the
word read. That forwarding keeps the result the same as if every candidate
had been handled alone. ``busy`` is high from ``h+1`` to ``h+4`` of any
candidate.

The fit port has a fixed latency of three cycles. A request in cycle ``t`` is
registered at the end of ``t``, the macro samples it at the end of ``t+1``,
and ``fit_read_data`` with ``fit_read_valid`` follows in ``t+3``. A sweep
writes zero to addresses 0 to 511 in order. ``sweep_start`` in cycle ``t``
raises ``sweep_busy`` from ``t+1`` for 513 cycles, until the last write has
been sampled. After a core reset every bank sweeps by itself, with
``sweep_busy`` high from reset for the same 513 cycles.

The fit engine uses a buffer only when no frame fills it, so the ports do not
meet. Should they meet, the port registers take the fit request first, then
the sweep, then a candidate's write, then a candidate's read. The outcome is
then not defined, and an assertion reports it.

Clock gating
------------

Every gate is a ``clock_gate`` with its test enable on ``scan_en``.

.. list-table:: Clock gates
   :header-rows: 1

   * - clock
     - enabled when
   * - bank port registers and ``mem_clk``
     - a candidate is taken or in flight, a fit read is in its first three cycles or a fit write in its first two, or ``sweep_busy`` is high
   * - bank write data
     - a fit write, a sweep write or a candidate reaches ``h+2``
   * - bank take register
     - a candidate is taken
   * - bank compare stage
     - a candidate reaches ``h+2``
   * - unit pipeline
     - a beat is evaluated or any stage holds a beat
   * - unit beat hold, accumulators, parameters
     - a beat of rows 1 to 1021 arrives, a beat enters the coordinate stage, a frame starts or loads, or setup runs
   * - each queue entry and the newest-entry copy
     - that entry is written

``mem_clk`` comes from a gate of its own with the port registers' enable, so
that the layout can feed the macro from the early clock tap while the
capture register stays on the normal tree. The compare stage therefore
stops once the buffer's last candidate is written, while the port
registers run on for the fit and the sweep. Between frames, in row 0 and in
gaps of the stream the whole candidate pipeline stands still. The frame
state, the done logic and the queue pointers run on the free clock.

End of a frame
--------------

A beat reaches the queues 12 cycles after it arrives when the next beat
follows at once. After the frame's ``end`` the unit waits until no beat is
held or in the pipeline, both queues are empty and no bank is busy. It then
gives ``done`` for one cycle with ``done_buf`` (the frame's store index),
``done_error`` (the frame's ``end_error``) and ``done_dropped``. A cut frame
ends the same way, and a beat still held for its next column is discarded.

In the worst case both queues hold 32 entries when the last beat's
candidates arrive. The last write is then sampled at the end of cycle
``T+80``, with ``T`` the cycle in which the last beat reaches the unit, and
``done`` is high in ``T+82``. The upstream stages must leave the rest of the
300 cycles that the fit budget allows.

Checks
------

The RTL carries these assertions.

.. list-table::
   :header-rows: 1

   * - assertion
     - property
   * - ``access_gate_open``
     - a bank's port clock runs in every cycle in which ``mem_enable`` is high
   * - ``capture_gate_open``
     - the port clock runs in the cycle after every read, so ``A_DOUT`` is captured
   * - ``fit_apart_from_candidates``
     - no fit request comes while the bank takes a candidate or holds one
   * - ``one_pending_frame``
     - no ``sof`` comes while another frame waits to be loaded
   * - ``rows_after_setup``
     - no beat of rows 1 to 1021 comes before its frame is loaded and set up
