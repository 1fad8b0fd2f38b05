Foehn-ROI design review
=======================

Foehn-ROI is the region-of-interest detector of the camera SoC: a proposal
network scores tiles of a quarter-resolution frame, and a classifier network
evaluates the queued candidates on half-resolution patches held in a 24-row
buffer. Its plan was reviewed before design work by reviewers who had no part
in it. They worked concrete cases through it and reported faults with their
failing cases. Rows DR1 to DR10 come from the review of the architecture, and
rows R1 to R4 from the review of the Foehn-ROI plan. Each fix is in the plan or
the Foehn-ROI interface. The runs named below are testbench runs of the Foehn-ROI plan
(Verification plan), and every one passes on the RTL of commit ca4e0a8
(signoff bench, 17 of 17 items). DR9 is held by the floorplan check on every
placed run (43.1% in P4), and DR10 by the clock check on the final layout,
which read 352.8 ps of insertion (over the 350 ps limit) and 61.3 ps of skew
at SS on run F1 (runs/f1_whole_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With a four-row score lag, a tile row could be issued for about three
       row times, 49 evaluations, so a dense scene gave 3.1 to 3.6 candidates
       a line time against 6 to 8.
     - high
     - The proposal network is vertically causal and scores a tile row within
       one row time. The window runs until the write row passes top + 22, and
       the queue is sized with batch arrivals and the deadline (plan, Queue
       sizing).
     - ``overload``, ``workload``
   * - DR2
     - 100 of 119 tiles pass in one tile row while the classifier takes about
       16. The overflow was lost uncounted or stalled the proposal network and
       then the ISP.
     - high
     - A tile that cannot be held is refused and counted. The proposal network
       never waits for the queue.
     - ``overload``
   * - DR3
     - ``det_ready`` low for 33 rows. A head tested only at issue wraps in a
       6-bit compare, looks new and is evaluated on overwritten rows.
     - high
     - Sequence numbers are 6 bits modulo 48 and the age is taken modulo 48.
       The head is tested every cycle and dropped at once when stale, also
       while the classifier is stalled or disabled.
     - ``backpressure``
   * - DR4
     - ``rst_isp_n`` held low during a weight load. A commit that waits for a
       row boundary never happens and ``reg_ack`` never returns.
     - high
     - The commit takes the macro's next free cycle, which each network
       leaves within 16 core cycles in every state. ``reg_ack`` follows the
       write, within 24 ``clk_reg`` cycles.
     - ``reset_isp``, ``registers``
   * - DR5
     - A reset falls 1 ns before a ``clk_isp`` edge with ``isp_valid`` high.
       ``isp_ready`` is still high, the beat counts as sent and is lost.
       ``reg_ack`` and ``det_valid`` behave alike.
     - high
     - Handshake outputs are gated by the asynchronously asserted outputs of
       the reset synchronizers of every domain behind the port, and
       ``reg_rdata`` is registered in the register domain. The interface
       states a 1 ns window.
     - ``reset_isp``, ``reset_reg``, ``reset_core``, ``resets``
   * - DR6
     - At 24 to 31 lanes a 32-channel layer takes two passes, about 3,800
       cycles a candidate, and the 5% tolerance allowed 2,660 at 24 lanes.
     - medium
     - Allowed lane counts divide every layer's channel count, which leaves
       32. Cycles are tabulated and bounded by 2,617.
     - ``workload`` (``candidate_cycles``)
   * - DR7
     - Tiles at x mod 16 = 8 need two words of one bank, read in two cycles, so
       the fetch takes six cycles against five.
     - medium
     - Slot and word are computed at prefetch. Even and odd words of a row lie
       in the two banks of a pair and are read in the same cycle.
     - ``positions``
   * - DR8
     - Sixteen 9-bit pair sums do not fit 128 bits, so the stored path is not
       the 2x2 mean (a = 1, b = 0, c = 2, d = 1).
     - medium
     - The plan and the model define the half-resolution pixel as the two-step
       value, each step rounding half up.
     - ``downscale``
   * - DR9
     - With 15 um channels the south row reached 227 um and the classifier's
       corner would have held its cells at 121% density.
     - medium
     - 6 um hard-blocked channels with nets over the macros on M5 to M7, the
       south row ending near 191 um, no two 84 um macros in one x range, and
       the array in the north band near the clock root.
     - CI floorplan check, placed density at most 70% in the array region
   * - DR10
     - The far corner is 311 um from the clock pin. An LVT wire tree with up to
       three gates gave about 430 ps of insertion against 350.
     - medium
     - LVT tree with its trunk on M6 and M7 at double width and spacing, a
       latency budget per segment, at most one gate on any clock path, and the
       array near the root.
     - clock script, insertion and skew at every corner after the tree and on
       the extracted layout
   * - R1
     - A binary sequence number wraps at a power of two, and the row slot
       (number mod 24) jumps at the wrap.
     - high
     - Sequence numbers count modulo 48, a multiple of 24, and the age is
       taken modulo 48.
     - ``frames`` (the sequence wraps several times)
   * - R2
     - A plain 64-entry queue with its head register takes 65 candidates plus
       the 16 issued while a row is scored, about 5.1 a line time in a full
       scene.
     - high
     - A pending row of one bit per tile column ahead of the queue. A tile is
       refused only when the pending row still holds an earlier tile row.
     - ``overload`` (served per tile row), plan Queue sizing
   * - R3
     - From the second frame on, tile rows no longer start on multiples of 8,
       so a patch can span three bank pairs.
     - high
     - Patch row r is read from slot (T + r) mod 24, and the fetch handles two
       or three pairs. The write queue is sized for reads and writes that
       share a pair.
     - ``frames`` (``FRAME_LINES`` = 40, 20 half-resolution rows a frame)
   * - R4
     - A reset asserted asynchronously into flops that reset synchronously can
       change a memory's address or enable inside a cycle and corrupt a word.
     - high
     - ``reset_sync`` has a second output, asserted at a clock edge, that
       resets the functional flops and every register that drives a memory.
       The asynchronous output only gates the port handshakes.
     - ``reset_core``, ``registers`` (weights intact after a core reset
       during traffic), sign-off crossings check of the reset scheme

RTL simulation cannot show the hazard of R4, since it resets all flops on one
edge. The runs above check that the weights survive, and the crossings check
covers the reset structure.

ECO 1 review
------------

The plan of ECO 1 (the ``DETECTION_STALLS`` counter at 0x018, added on
release 1.3's routed database) was reviewed against the requirements, the
Foehn-ROI plan and the built design in the same way. Each fix is in the plan
of the ECO, the Foehn-ROI interface (Register map) or the ECO's script and
configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC1
     - A gate on a leaf net is one stage too deep (about 360 to 370 ps
       extracted against 350), a gate behind a gate copy loses stall cycles,
       and a gate with 17 flops breaks the 16-register rule.
     - high
     - The new gates are copies of at most 16 registers, placed by their
       flops, with their clock input on the net level that feeds the leaf
       drivers, padded to the leaf target, and their test enable on
       ``scan_en``. The low half's 17 flops take two copies.
     - clock check at every corner and mode on the ECO's layout
   * - EC2
     - A counter one edge late is the same at the ports, since a read samples
       within a window.
     - medium
     - The interface states the read window, and the testbench bounds every
       read by a port monitor's count at the request and at the acknowledge.
       Faults that the ports expose are planted instead.
     - ``backpressure``, ``workload``, faults ``stall_ignores_valid``,
       ``stall_counts_transfer``, ``stall_misses_first``
   * - EC3
     - Reset runs without back-pressure see 0 throughout.
     - medium
     - Records flow under random back-pressure before each reset, and for
       ``rst_isp_n`` and ``rst_reg_n`` also while they act. A read in the
       first cycle after each reset ends is bounded.
     - ``reset_isp``, ``reset_reg``, ``reset_core``, ``resets``, faults
       ``stall_cleared_by_isp_reset`` and ``stall_kept_by_core_reset``
   * - EC4
     - A release run that reuses a kept build rests on a database that its
       commit was not shown to produce.
     - medium
     - Release 1.4 comes from one ``make signoff`` of a clean checkout on an
       empty build folder, which rebuilds release 1.3 and then the ECO.
     - the release run of 1.4
   * - EC5
     - The nets that the ECO routes globally are not compared with
       extraction.
     - low
     - The wire-delay correlation runs on those nets against the ECO's own
       extraction.
     - correlation on the ECO's layout

EC2 and EC3 are held by the patched testbench on the patched RTL: all 17
runs pass, and each of the five faults fails it (signoff's faults check on
the ECO's configuration, 5 of 5, on working run E4 and again in run F14).
On ECO 1 of run F14, the layout of release 1.4, the clock check passes at
every corner and mode (insertion 320.8, 254.9 and 221.5 ps, skew 43.4, 43.8
and 47.9 ps at SS, TT and FF), with three new gate copies of 9, 8 and 16
registers on bottom tree nets, and sign-off's clocks check passes (clock-pin
slew 52.0 ps at TT): that is EC1. EC4 is held by run F14 itself: one
``make signoff SIGNOFF_ARGS=--record`` of commit 4b5168b on a clean checkout
with an empty build folder rebuilt release 1.3 and then the ECO, and the
ECO's release run used that build folder and checkout. EC5's check, the
correlation on the 20 nets over 50 um that the ECO routed globally, ran
against the ECO's own extraction on F14 and misses its target (10.0% within
10%, 45.0% by latest load), as the block's own does; it is in the
correlation row of the open items.
