Foehn-ROI interface
===================

Foehn-ROI takes luma from the image signal processor (ISP), finds regions of
interest with a small proposal network on a quarter-resolution copy, confirms
each candidate with a classifier network on its 16x16 half-resolution patch and
emits one 64-bit record for each confirmed candidate. This note specifies what
is seen at the ports and registers. The networks, memories and timing budgets
are in the plan (Foehn-ROI plan).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``clk_isp``
     - in
     - 1
     -
     - ISP clock, 5 ns
   * - ``rst_isp_n``
     - in
     - 1
     - asynchronous
     - ISP port reset, active low
   * - ``isp_valid``
     - in
     - 1
     - ``clk_isp``
     - beat valid
   * - ``isp_ready``
     - out
     - 1
     - ``clk_isp``
     - beat accepted when high with ``isp_valid``
   * - ``isp_data``
     - in
     - 32
     - ``clk_isp``
     - four 8-bit pixels, the leftmost in bits 7:0
   * - ``isp_sof``
     - in
     - 1
     - ``clk_isp``
     - first beat of a frame
   * - ``isp_eol``
     - in
     - 1
     - ``clk_isp``
     - last beat of a line
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 10 ns
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - access request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - high for one cycle when the access completes
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``det_valid``
     - out
     - 1
     - ``clk_core``
     - detection record valid
   * - ``det_ready``
     - in
     - 1
     - ``clk_core``
     - record taken when high with ``det_valid``
   * - ``det_data``
     - out
     - 64
     - ``clk_core``
     - detection record
   * - ``scan_en``
     - in
     - 1
     - every clock
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - every clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - every clock
     - scan chain outputs, 0 while ``scan_mode`` is 0

The three clocks have no defined phase relation. ``clk_isp`` may run at most
200 MHz for each 1.06 GHz of ``clk_core``, one beat every 5.3 ``clk_core``
cycles at most. Faster beats can be lost, because ``isp_ready`` never falls.
``clk_isp`` and ``clk_reg`` may stop while no beat or access is under way; a
reset needs all three clocks running. Every input is sampled on the rising edge
of its clock and every output changes after it.

ISP port
--------

The ISP port is a valid/ready slave. A beat is transferred at a rising edge of
``clk_isp`` where both ``isp_valid`` and ``isp_ready`` are high. ``isp_data``,
``isp_sof`` and ``isp_eol`` must be stable while ``isp_valid`` is high and
``isp_ready`` is low.

A frame is ``FRAME_LINES`` lines of ``FRAME_BEATS`` beats (480 and 1080 after
reset, 1920x1080 pixels). The first beat of a frame has ``isp_sof`` set and the
last beat of each line has ``isp_eol`` set.

While every reset is released, ``isp_ready`` is high in every cycle. The core
consumes beats faster than the port can deliver them within the clock limit
under Ports, so the ISP is never back-pressured at any line rate, including
rates above 1080p60's. A higher line rate shortens the time that a candidate
can wait, so more candidates are dropped and counted, and nothing else changes.

Malformed frames
~~~~~~~~~~~~~~~~

Every beat is accepted. The frame checks decide what is done with it:

- Beats that arrive before the first ``isp_sof`` after a reset, or after the
  last line of a frame and before the next ``isp_sof``, are discarded.
- A beat with ``isp_eol`` set before beat ``FRAME_BEATS`` of its line (a short
  line), or beat ``FRAME_BEATS`` without ``isp_eol`` (a long line), abandons
  the frame. The rest of the frame is discarded up to the next ``isp_sof``.
- A beat with ``isp_sof`` set inside a frame abandons that frame and starts a
  new one with that beat.

The beat that makes a line short or long is discarded with the rest of the
frame. A beat with both ``isp_sof`` and ``isp_eol`` set is a one-beat line, so
the frame that it starts is abandoned at once; inside a frame it abandons two
frames. A tile row whose last half-resolution row was complete before the
frame was abandoned is still scored and its candidates queued, and no tile of a
later tile row of that frame is.

Frames are numbered from 0 after ``rst_core_n`` in the order of the beats that
start them, abandoned frames included. An abandoned frame increments
``FRAMES_ABANDONED`` once. Candidates that it has
already queued stay valid and are evaluated, because their rows are complete.
The half-resolution row that was partly written when the frame was abandoned
is never used. A frame that ends normally increments ``FRAMES_DONE``.

Register port
-------------

The register port is word addressed. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``
is high. ``reg_ack`` is high for exactly one ``clk_reg`` cycle for each access,
and ``reg_rdata`` carries the read data in that cycle (0 for a write). The host
must drop ``reg_req`` for at least one cycle after ``reg_ack`` before the next
access; a request held high after ``reg_ack`` is not taken as a new access
until it has been low.

An access completes within 16 ``clk_reg`` cycles of ``reg_req`` rising at the
nominal clocks (the request and the reply each cross a two-stage synchronizer
twice). A weight commit, which waits for its memory write, completes within
24 ``clk_reg`` cycles whatever the networks are doing.

Addresses that the map below does not name read 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x464F4531
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 proposal enable, bit 1 classifier enable; clearing the
       classifier enable stops further issues, and a candidate under
       evaluation finishes and its record is sent
   * - 0x002
     - ``FRAME_BEATS``
     - RW
     - 480
     - bits 8:0, beats per line, a multiple of 8 from 64 to 480
   * - 0x003
     - ``FRAME_LINES``
     - RW
     - 1080
     - bits 10:0, lines per frame, a multiple of 4 from 32 to 1080
   * - 0x004
     - ``PROPOSAL_CONFIG``
     - RW
     - 0
     - bits 4:0 shift S1, bits 12:8 shift S2, bits 31:24 threshold (signed)
   * - 0x005
     - ``CLASSIFIER_CONFIG``
     - RW
     - 0
     - bits 4:0 shift T1, bits 12:8 shift T2, bits 20:16 shift T3,
       bits 31:24 detection threshold (signed)
   * - 0x010
     - ``FRAMES_DONE``
     - R
     - 0
     - frames received whole
   * - 0x011
     - ``FRAMES_ABANDONED``
     - R
     - 0
     - frames abandoned, by a malformed line, an early ``isp_sof`` or a
       reset of the ISP port
   * - 0x012
     - ``TILES_PASSED``
     - R
     - 0
     - tiles whose score reached the proposal threshold
   * - 0x013
     - ``CANDIDATES_ISSUED``
     - R
     - 0
     - candidates issued to the classifier
   * - 0x014
     - ``CANDIDATES_DROPPED``
     - R
     - 0
     - candidates dropped because their rows were no longer held
   * - 0x015
     - ``CANDIDATES_REFUSED``
     - R
     - 0
     - passing tiles refused because the pending row still held an earlier tile row
   * - 0x016
     - ``DETECTIONS``
     - R
     - 0
     - records accepted at the detection port
   * - 0x017
     - ``STATUS``
     - R
     -
     - bits 6:0 candidates in the queue and the head register (0 to 65),
       bit 8 pending row busy, bit 9 classifier busy, bits 21:16 write row
       sequence number
   * - 0x018
     - ``DETECTION_STALLS``
     - R
     - 0
     - ``clk_core`` cycles in which ``det_valid`` is high and ``det_ready`` is
       low (release 1.4 on; earlier releases read 0)
   * - 0x400 to 0x5FF
     - ``PROPOSAL_WEIGHTS``
     - W
     -
     - word k, part p at 0x400 + 8k + p, bits 32p+31:32p of the 256-bit word
   * - 0x800 to 0xFFF
     - ``CLASSIFIER_WEIGHTS``
     - W
     -
     - word k, part p at 0x800 + 8k + p, bits 32p+31:32p of the 256-bit word

Bits outside the named fields read 0 and ignore writes.

Counters are 32 bits wide, wrap, and are cleared only by ``rst_core_n``. The
configuration registers are held in the core domain, so ``rst_reg_n`` alone
keeps the configuration and both staging registers. A ``PROPOSAL_CONFIG`` or
``CLASSIFIER_CONFIG`` write acts from the next use of each field, so a row or
candidate under evaluation can use the old value in some steps and the new one
in later steps.

A read samples its register in the core domain, after the request has crossed
into it and before the acknowledge crosses back. A counter therefore returns
its count in some ``clk_core`` cycle between ``reg_req`` rising and ``reg_ack``,
and an event in that window may or may not be included. For
``DETECTION_STALLS`` this means that a read lies between the number of stall
cycles seen at the ports up to the rising edge of ``clk_reg`` that takes
``reg_req`` and the number seen up to the edge that drives ``reg_ack``. Writing ``FRAME_BEATS`` or ``FRAME_LINES`` takes effect at the next
``isp_sof``; a value outside its range gives undefined frame checks.

At every moment the counters satisfy
``TILES_PASSED = CANDIDATES_ISSUED + CANDIDATES_DROPPED + CANDIDATES_REFUSED + waiting``,
where ``waiting`` is the number of candidates held in the queue, the pending
row and the head register.

Weight loading
~~~~~~~~~~~~~~

Each network has a 256-bit staging register. A write to part p of word k
stores ``reg_wdata`` in bits 32p+31:32p of the staging register. A write to
part 7 then writes the whole staging register to word k of the network's
weight memory, and its ``reg_ack`` returns only after that memory write.
Parts that were not written since the previous commit keep their earlier
staged value, and ``rst_core_n`` clears both staging registers to 0. Weight
addresses read 0.

The commit takes the memory's next free cycle. Each network leaves one within
16 core cycles whether it is running, stalled, idle, or its ISP or detection
side is in reset, so the port never hangs. A row or candidate reads a weight
word at each use. Each use of the word takes the old or the new value, so one
row or candidate can use both, and no use after the first use of the new value
takes the old one. The order between a commit and a network's use of
the same word is free.

Detection port
--------------

The detection port is a valid/ready master. A record is transferred at a rising
edge of ``clk_core`` where ``det_valid`` and ``det_ready`` are both high.
``det_data`` is stable while ``det_valid`` is high and ``det_ready`` is low,
and ``det_valid`` never falls before the transfer except by ``rst_core_n``.
Records leave in the order in which their candidates were issued.

.. list-table:: Detection record
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - frame number of the candidate, modulo 256 (the first frame after reset is 0)
   * - 55:48
     - tile row ty (the patch's top half-resolution row is 8 ty)
   * - 47:40
     - tile column tx (the patch's left half-resolution column is 8 tx)
   * - 39:32
     - class, the index of the largest classifier output (0 to 31)
   * - 31:24
     - score, that output's value (signed)
   * - 23:0
     - 0

A record is emitted for an evaluated candidate whose score is at least the
detection threshold. Back-pressure on ``det_ready`` stalls the classifier once
its output record cannot be placed. The head of the candidate queue is still
tested in every cycle, so candidates whose rows are overwritten during a stall
are dropped and counted instead of evaluated on stale rows.

Record latency
~~~~~~~~~~~~~~

The latency of a record is counted in rising edges of ``clk_core`` from the
``clk_isp`` edge that transfers the last beat of its tile row (line 16 ty + 31
of the frame) to the edge after which ``det_valid`` is high. It is between
1,741 + tx and 1,741 + tx + 8 cycles when all of the following hold:

- the tile is the only one of its tile row that passes,
- tx is at most ``FRAME_BEATS`` / 8 - 5,
- no beat of the frame comes sooner after the one before it, counted in
  ``clk_core`` cycles, than at the nominal clocks (5 ns against 943 ps),
- every earlier candidate has been evaluated, and its record taken, before
  that beat,
- ``det_ready`` is high and the classifier is enabled from that beat to the
  record, and no weight is committed meanwhile.

A tile row's candidates leave once the last quarter-resolution word of the row
is written to the proposal network's line buffer (``u_proposal.feature[0]``),
whose one port the quarter step shares with the pass that is scoring the row.
The quarter step takes only the cycles that the pass leaves free. On a row that
it scores, the pass takes the port for one cycle to read a block's sums just
before each block's score, which runs 4 cycles without the port, and after
every fourth score for 3 cycles to read its window; its next access comes 33
cycles later. When ``FRAME_BEATS`` / 8 is even, the last word completes a
line-buffer word and is written at once, and the write can wait up to 3 cycles:
the latency is 1,741 + tx to 1,741 + tx + 3. When ``FRAME_BEATS`` / 8 is odd,
the last word is the first half of a line-buffer word, so the quarter step
first reads back the pair averages of the half-resolution row above, which
takes 4 cycles, and then writes. The read can wait up to 3 cycles and the write
up to 3, but together they wait at most 4 (1 for the block sums, then 3 for the
window), so the latency is 1,741 + tx + 4 to 1,741 + tx + 8. Where the pass
stands when the last word comes moves with ``FRAME_BEATS``, with the beat
timing of the whole last line and with the clock ratio.

A tile further right is still being scored when its row completes, so its
record leaves later, by about 40 cycles for each further tile column at the
full beat rate. A waiting or busy classifier adds its own time. The beat
crosses a synchronizer, so a ``clk_core`` edge that meets the ``clk_isp`` edge
may fall on either side of it.

Resets
------

Each reset input is asserted asynchronously and released synchronously in its
own domain. A reset must be held low for at least 8 cycles of the slowest
clock, 80 ns at the nominal clocks, with all three clocks running. Resets may
be asserted and released in any order and overlap in any way.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - ports held idle while it acts
   * - ``rst_isp_n``
     - the ISP side of the beat FIFO and, through a synchronized copy, the
       core side of that FIFO and the frame in progress, which is abandoned
     - ``isp_ready`` low
   * - ``rst_reg_n``
     - the register port on both sides of its crossing; an access in progress
       is abandoned without ``reg_ack``
     - ``reg_ack`` low, ``reg_rdata`` 0
   * - ``rst_core_n``
     - every core register: configuration, counters, queue, scheduler, both
       networks' sequencers, the detection output, the core side of both
       crossings; through synchronized copies, the ISP side of the beat FIFO
       and the register side of the register port
     - ``det_valid`` low, ``isp_ready`` low, ``reg_ack`` low

No port completes a transfer at any clock edge after its reset input falls, or
after the reset of a domain behind it falls: ``isp_ready`` is gated by the ISP
and core resets, ``reg_ack`` by the register and core resets, and ``det_valid``
by the core reset. The gating acts within 1 ns of the reset input falling, so a
transfer at an edge less than 1 ns after the fall may or may not complete, and
one at any later edge does not.

Memory contents are not cleared by any reset. A reset never alters a memory
word that is not being written: every register that drives a memory's enable,
write enable or address is reset synchronously from a reset whose assertion is
also synchronized, so reset takes effect at a clock edge and never inside one.
A weight commit whose request is in flight when ``rst_core_n`` or ``rst_reg_n``
falls may or may not be written, and it is not acknowledged.

After a reset is released, each port resumes within 8 cycles of the slower of
its own clock and ``clk_core``. A request present in the first cycle after the
release is handled normally: a beat waits for ``isp_ready``, and a register
access waits for its acknowledge.

Test mode
---------

``scan_mode`` high bypasses the reset synchronizers and enables the scan
chains; ``scan_en`` high shifts them. Both must be 0 in functional operation.
``scan_out`` is 0 while ``scan_mode`` is 0.
