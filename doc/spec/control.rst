Configuration, results, clocks and resets
=========================================

Configuration words and result words cross between ``clk_link`` and
``clk_core`` in ``link_if``. The unit holds both link ports and two
``cdc_fifo`` crossings of 16 words. On the core side, ``cfg_regs`` parses
configuration packets into staging and active registers, and ``res_packer``
turns each fit result and its star-list half into a result packet. Only the
port registers and the link sides of the two FIFOs run on ``clk_link``.

Packet formats, register meanings and reset values are given in *Arundo-RNP
interface*. This section gives the behaviour behind them.

Parser and staging
------------------

The parser takes one word a cycle from the configuration FIFO and never
stalls it. A header word gives the type and the payload length. The packet
is good when the type is one of the six known ones and the header's length
equals that type's length. The payload of a good packet is written into a
holding buffer of 12 words, word ``i`` into entry ``i``. When ``s_cfg_tlast``
comes on payload word ``length - 1``, the parser copies the holding buffer
into the staging registers of the type in the next core cycle. This copy is
the moment at which the packet completes.

Every other packet is discarded up to and including the word that carries
``s_cfg_tlast``. That covers an unknown type, a length field that does not
match the type, a header that carries ``s_cfg_tlast`` itself, a packet that
ends early and a packet whose payload runs past its length. The parser only
finds the next header after a ``s_cfg_tlast``. A BOUNDS packet of the right
length completes but stages nothing in revision A. A discarded packet leaves
the holding buffer's contents unused and staging unchanged, so a short
packet cannot corrupt a type that is already staged.

.. list-table:: Configuration registers
   :header-rows: 1

   * - register
     - words
     - written
   * - holding buffer
     - 12
     - by each payload word of a good packet of a staged type
   * - staging, one set per type
     - 4, 12, 3, 2, 4
     - in the cycle after a good packet's last word
   * - pending, one flag per type
     - 5 bits
     - set when the type is staged, cleared at a frame start
   * - active, one set per type
     - 4, 12, 3, 2, 4
     - at a frame start, for each type whose pending flag is set

A later complete packet of a type overwrites the staged values, so only the
last packet of a type before a frame start is applied. At ``frame_start``
(the first beat of an accepted frame, ``beat_sof``) every pending type is
copied from staging to active in the same cycle. A packet that completes in
the same cycle as a frame start is applied at the following frame start.

The active registers leave the unit as five buses, word ``i`` of a type at
bits ``32*i+31`` to ``32*i`` of ``active_camera``, ``active_body``,
``active_position``, ``active_sun`` and ``active_thresholds``.

Each holding word, each type's staging set and each type's active set has
its own clock gate. The gate opens only in a cycle in which the register is
written, and ``scan_en`` opens all of them.

Result packets
--------------

``res_packer`` holds ``result_ready`` high, so the fit engine is never
stalled. When a result arrives and no packet is under way, the packer
captures the fields, the current ``frames_dropped`` count, the star count
and stars-dropped count last reported by ``star_unit`` for the result's half,
and its own dropped-packet count. It then sends the 14 header words and,
for each star ``k`` of the half, reads entry ``half*128 + k`` and sends its
upper and lower 32 bits. Bits 31:17 of ``result_status`` are not sent.

The packer has one star-list read in flight at a time. ``star_unit``
answers an accepted request three cycles later and refuses a request
without an answer when a star write takes the SRAM port, so a request that
has no ``read_valid`` three cycles later is repeated for the same entry.
``star_unit`` reports a half's ``done`` at the end of its frame, long before
the fit result of that frame arrives. When the packet's last word has
entered the result FIFO, the packer pulses ``star_release`` for the half.

A result that arrives while a packet is under way is dropped. The packer
pulses ``star_release`` for its half in the next cycle and raises the
dropped-packet count, which saturates at 255. A result that arrives in the
cycle in which the last word of the previous packet enters the FIFO is
taken, not dropped. A result that arrives while the core side sees the link
reset is dropped and counted in the same way.

Crossing FIFOs
--------------

Each ``cdc_fifo`` keeps its 16 entries in flops written on the write clock
and read through a multiplexer on the read clock. The write and read
pointers are five bits wide and cross in Gray code through ``sync_2ff``.
Each side registers the other side's pointer once more after the
synchronizer, so a pointer reaches the other side three or four of that
side's cycles after it moves. The write side's ready flag and the read side's
valid flag are registers, computed from the pointer after the current
transfer. Each entry has its own clock gate, opened by the write into it.

.. list-table:: The two crossings
   :header-rows: 1

   * - FIFO
     - width
     - write side
     - read side
   * - ``u_config_fifo``
     - ``s_cfg_tlast`` and 32 data bits
     - ``clk_link``, reset ``link_rst_n``, clear ``core_held_link``
     - ``clk_core``, reset ``core_rst_n``, clear ``link_held_core``
   * - ``u_result_fifo``
     - last flag and 32 data bits
     - ``clk_core``, reset ``core_rst_n``, clear ``link_held_core``
     - ``clk_link``, reset ``link_rst_n``, clear ``core_held_link``

A clear sets the side's pointer to zero and holds its flag low. The read
side also masks ``read_valid`` with its clear in the same cycle.

A reset of one side moves that side's pointer to zero at once, several bits
at a time. If the other side compared against that pointer before its clear
arrived, it would read stale entries or overwrite live ones. The clear
comes through ``sync_2ff`` of the same depth as the pointer, and either of
the two can resolve one cycle late, so the pointer's extra register
guarantees that the clear is seen no later than the moved pointer. Every
flag computed from the moved pointer then takes effect in a cycle in which
the clear already holds it low.

Link ports
----------

``s_cfg_tready`` is the configuration FIFO's registered write ready. It is
high while the FIFO has room, the link side is out of reset and the link
side did not see ``core_held_link`` in the cycle before. A flag at the port
records that a packet has started, that is a word without ``s_cfg_tlast``
has been accepted and no ``s_cfg_tlast`` has followed. Only the link reset
clears it.

``m_res_tdata``, ``m_res_tvalid`` and ``m_res_tlast`` come from an output
register that only the link reset clears. A second flag records that a
result word without ``m_res_tlast`` has been taken and no ``m_res_tlast`` has
followed. After a core reset the abort word waits until the output register
is free and is sent if the flag is then set, so a header that was on offer
is followed by the abort word once it is taken.

Resets
------

``rst_core_n`` and ``rst_link_n`` are asserted asynchronously and released
through ``reset_sync`` in their own domain. Each is also brought into the
other domain through ``sync_2ff``, where it acts as a synchronous clear
(``core_held_link`` and ``link_held_core``). That copy rises two or three
edges of the other clock after the reset falls and falls two or three edges
after it rises. ``link_held_core`` also stays high for two core cycles after
the core reset ends, because its synchronizer is reset into the held state.

.. list-table:: What a reset does
   :header-rows: 1

   * - place
     - ``rst_core_n`` alone
     - ``rst_link_n`` alone
   * - ``s_cfg``
     - ``s_cfg_tready`` low from the link cycle after ``core_held_link`` rises until the cycle after it falls.
       The rest of a packet that had started at the port is then dropped up to and including its ``s_cfg_tlast``.
     - ``s_cfg_tready`` low at once and until the link side leaves reset. The port flags are cleared.
   * - ``m_res``
     - Words of a packet in the result FIFO keep reaching the port until the link side is cleared. The word
       then on offer stays until it is taken. If its packet has started at the port and is not closed, the
       abort word with ``m_res_tlast`` follows.
     - ``m_res_tvalid`` low at once. The packet in progress is lost and no abort word is sent.
   * - configuration FIFO
     - Core side in reset, link side cleared. Words in it are lost.
     - Link side in reset, core side cleared. Words in it are lost.
   * - result FIFO
     - Core side in reset, link side cleared. Words in it are lost.
     - Link side in reset, core side cleared. Words in it are lost.
   * - ``cfg_regs``
     - Parser, staging, pending and active registers take their reset values.
     - Parser returns to waiting for a header. Staging and active registers keep their values.
   * - ``res_packer``
     - Packet, counts and star summaries cleared. No ``star_release`` is sent for the packet in progress.
     - The packet in progress is abandoned and its half released at once. The answer to a star-list read in
       flight is ignored.

With both resets together, the ports behave as for the link reset alone and
the core units as for the core reset alone. No abort word is sent, because
the link reset clears the packet flag.

``s_cfg_tready`` is a register, so it can only fall one link cycle after
``core_held_link`` rises. A word accepted at the edge that ends that cycle is
lost with the cleared FIFO and counts as part of its packet at the port. The
core reset also starts the 512-cycle sweep of the edge-list banks, and
``s_pix_tready`` rises after it.

Minimum reset lengths
---------------------

A reset must last until the other domain has seen it and cleared its sides
of both FIFOs. The side that leaves reset then samples pointers that are
already zero, and the port rules above have taken effect.

After ``rst_core_n`` falls, the first stage of ``u_core_reset_to_link``
samples it at the first ``clk_link`` edge, or at the second when the first
edge falls in its setup window. The second stage raises ``core_held_link``
one edge later, and at the next edge the link sides of both FIFOs clear,
``s_cfg_tready`` falls and the abort is armed. That is at most four link
edges, which come within 64 ns. The core side does not sample the link
pointers until two core edges after ``rst_core_n`` rises, which adds
16.7 ns of margin. The same count in core edges applies to ``rst_link_n``.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - what must finish
     - minimum
     - ``clk_core`` cycles
     - ``clk_link`` cycles
   * - ``rst_core_n``
     - link sides of both FIFOs cleared, four ``clk_link`` edges
     - 64 ns
     - 8
     - 4
   * - ``rst_link_n``
     - core sides of both FIFOs cleared, four ``clk_core`` edges
     - 33.3 ns
     - 4
     - 3

Cycle counts are rounded up to whole cycles of each clock. Both resets
asserted together must each meet their own minimum.

Outcomes where requests meet
----------------------------

* When two complete packets of one type come before a frame start, the
  later one is applied.
* A packet that completes in the same cycle as a frame start is applied at
  the following frame start.
* A packet cut by ``rst_link_n`` is discarded. A packet is still staged if
  the parser took its last word before ``link_held_core`` rose, so a packet
  whose ``s_cfg_tlast`` was accepted less than six core cycles (50 ns)
  before the reset may be staged or lost.
* After ``rst_core_n``, the remaining words of a packet that the reset cut
  at the port are dropped up to and including its ``s_cfg_tlast``. A packet
  that had not begun is received normally. A packet fully accepted at the
  port but not yet staged is lost with the rest of the configuration.
* A result that arrives while a packet is under way is dropped, counted and
  its half released. A result that arrives in the cycle in which the last
  word of the packet before enters the FIFO is taken.
* A result that arrives while ``link_held_core`` is high is dropped, counted
  and its half released. This includes the two core cycles after a core
  reset ends.
* When ``rst_core_n`` comes while a result packet is under way, words of it
  can still leave the port until the link side is cleared, at most four
  link edges after ``rst_core_n`` falls. The word then on offer stays until
  it is taken, and the abort word follows it unless it closed the packet.
  A packet has started at the port once its header is in the output
  register, taken or not. A packet whose header had not reached the output
  register when the link side is cleared disappears.
* When ``rst_link_n`` comes while a result packet is under way, the packet
  is lost, its half is released and no abort word is sent.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - first flop in the receiving domain
     - carries
     - scheme
   * - ``u_link_if.u_config_fifo.u_write_to_read.stage1_q``
     - configuration write pointer, Gray, to ``clk_core``
     - synchronizer
   * - ``u_link_if.u_config_fifo.u_read_to_write.stage1_q``
     - configuration read pointer, Gray, to ``clk_link``
     - synchronizer
   * - ``u_link_if.u_result_fifo.u_write_to_read.stage1_q``
     - result write pointer, Gray, to ``clk_link``
     - synchronizer
   * - ``u_link_if.u_result_fifo.u_read_to_write.stage1_q``
     - result read pointer, Gray, to ``clk_core``
     - synchronizer
   * - ``u_cfg_regs``: ``g_holding[*].holding_q``, ``packet_*_q``, ``payload_q``, ``word_index_q``, ``commit_q``
     - configuration FIFO entries through the read multiplexer
     - words qualified by the synchronized write pointer
   * - ``u_link_if.res_data_q``, ``u_link_if.res_last_q``
     - result FIFO entries through the read multiplexer
     - words qualified by the synchronized write pointer
   * - ``u_core_reset_to_link.stage1_q``, ``u_link_reset_to_core.stage1_q``
     - each reset into the other domain
     - reset, used as a synchronous clear
   * - ``u_core_reset.stage1_q``, ``u_link_reset.stage1_q``
     - release of each reset in its own domain
     - reset
