Foehn-ROI plan
==============

Foehn-ROI is the region-of-interest detector of the surveillance camera SoC. It
receives 1080p60 luma from the ISP, scores every tile of a quarter-resolution
copy with a small proposal network, queues the tiles that pass, and evaluates
the 16x16 half-resolution patch of each queued tile with a larger classifier
network. It is one flat block on ASAP7 with 14 SRAM macros, closed at 943 ps in
the core clock. The ports and registers are in the Foehn-ROI interface note.
This plan is the specification of the function, the memories, the clocking and
the floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - memories
   * - ``isp_rx``
     - isp, core
     - valid/ready slave, 16-beat asynchronous FIFO, frame and line checks
     -
   * - ``downscale``
     - core
     - two-step averages to half and quarter resolution, row sequence numbers
     -
   * - ``row_buffer``
     - core
     - 24 half-resolution rows, write queue, patch reads
     - 6 x 256x128
   * - ``proposal_net``
     - core
     - 16-lane INT8 network over quarter resolution, one score per tile
     - 2 x 256x128, 1 x 64x256
   * - ``candidate_queue``
     - core
     - 64-entry FIFO, pending row, head register
     - 1 x 64x28
   * - ``scheduler``
     - core
     - tests the head every cycle, issues or drops it
     -
   * - ``patch_fetch``
     - core
     - patch row reads, pair select, byte rotate
     -
   * - ``classifier_net``
     - core
     - ``CLASSIFIER_MACS``-lane INT8 network on the patch, record build
     - 2 x 256x128, 2 x 256x64
   * - ``detection_out``
     - core
     - skid buffer, valid/ready master
     -
   * - ``register_port``, ``control_regs``
     - reg, core
     - request/acknowledge slave, four-phase crossing, registers, weight staging
     -

All arithmetic below is on integers. ``>>`` is an arithmetic shift right, which
rounds toward minus infinity, and ``clamp(v, lo, hi)`` limits v to the range.

Image sizes
-----------

With W = ``FRAME_BEATS`` and L = ``FRAME_LINES`` the full-resolution frame is
4W x L pixels, the half-resolution frame 2W x L/2 and the quarter-resolution
frame W x L/4. At the reset values (480, 1080) these are 1920x1080, 960x540 and
480x270.

Downscaling
-----------

Each half-resolution pixel is computed from a 2x2 block of full-resolution
pixels in two steps, each rounding half up. For a and b on the even line and c
and d below them on the odd line::

    u = (a + b + 1) >> 1
    v = (c + d + 1) >> 1
    h = (u + v + 1) >> 1

This is not the rounded 2x2 mean (a = 1, b = 0, c = 2, d = 1 gives 1 from the
mean and 2 here), and the reference model computes the same two steps. Each
quarter-resolution pixel is computed from a 2x2 block of half-resolution pixels
by the same formula.

The even line of a half-resolution row stores its values u in the row's slot of
the row buffer, and the odd line reads them back and stores h in their place.
The quarter step does the same in the proposal network's line buffer.

Row sequence numbers
~~~~~~~~~~~~~~~~~~~~

Every half-resolution row written to the row buffer gets a sequence number
modulo 48. The write row is the number of the row now being written (or next to
be written). It starts at 0 after ``rst_core_n``, advances by one when a row's
odd line completes, and advances by one more when a frame is abandoned after the
even line of a row. Frames follow each other with no gap or jump in the numbers.

A row is stored in slot (sequence number mod 24). Because 48 is a multiple of 24,
the slot order continues across the wrap of the sequence number. The row buffer
holds the 23 rows before the write row intact, and the slot of the write row is
being overwritten.

Row buffer
----------

The six banks form three pairs. Pair p holds slots 8p to 8p+7. A row is 2W
pixels, at most 60 words of 16 pixels. Even words lie in the pair's first bank
and odd words in its second, so word w of the row in slot s is at address
30 (s mod 8) + (w >> 1) of bank 2 (s >> 3) + (w mod 2).

Patch reads have priority over writes. A write that finds its pair busy waits
in a four-entry write queue. A word of 16 half-resolution values takes 8 beats,
about 42 core cycles at the ISP's full rate, and costs one access on the even
line and two (read and write) on the odd line. A candidate's first layer reads
16 patch rows, at most one in each cycle, so a write waits at most 16 cycles and
at most one more word arrives meanwhile. Two entries would do, and four leave a
margin for a second candidate's reads following at once.

Patch fetch
~~~~~~~~~~~

A candidate's patch is 16 rows of 16 pixels with its top-left pixel at row
sequence number T and column x = 8 tx. Patch row r lies in slot (T + r) mod 24.
Tile rows start on any sequence number, because frames follow each other
without alignment, so a patch spans two or three pairs. Word w = x >> 4 holds
the first pixel, and when x mod 16 is 8 the row continues in word w + 1, which
lies in the other bank of the same pair and is read in the same cycle.

.. list-table:: Fetch pipeline
   :header-rows: 1

   * - cycle
     - patch fetch
     - weight path
   * - 0
     - head register tested against the write row, grant or drop; per-bank
       address and enable registers loaded from the head's slot and word
     - weight address register
   * - 1
     - read of both banks of one pair
     - weight macro read
   * - 2
     - 3:1 pair select of the 2 x 128 bits, register
     - 256-bit weight register at the array
   * - 3
     - byte rotate by x mod 16 over the two words, register
     -
   * - 4
     - operand register at the array
     -

A patch row is thus at the array's operand register at most five cycles after
its read is issued, for x mod 16 of 0 and of 8 alike.

Proposal network
----------------

The proposal network runs over the quarter-resolution frame Q (W columns, L/4
rows) with 16 lanes, one for each channel of its first layer. Pixels outside
the frame read 0.

Layer 1 is a vertically causal 3x3 convolution with 16 output channels::

    a1 = B1[c] + sum over dy = 0..2, dx = -1..1 of W1[c][dy][dx] * Q[y - dy][x + dx]
    F[c][y][x] = clamp(a1 >> S1, 0, 255)

Pooling averages F over blocks of 4x4 pixels, for block columns 0 to W/4 - 1 and
block rows 0 to L/16 - 1 (rounded down)::

    P[c][by][bx] = (sum over the block of F[c]) >> 4

Tile (tx, ty) covers blocks tx, tx + 1 in rows ty, ty + 1, that is the 8x8
quarter-resolution pixels from (4 tx, 4 ty), or the 16x16 half-resolution patch
from (8 tx, 8 ty). There are W/4 - 1 tile columns (119) and L/16 - 1 tile rows,
rounded down (66). Its score is::

    s = B2 + sum over j, i = 0..1 and c = 0..15 of W2[j][i][c] * P[c][ty + j][tx + i]
    score = clamp(s >> S2, -128, 127)

and the tile passes when the proposal enable is set and score is at least the
proposal threshold. A tile's score depends on no row below the tile, and it is
computed as soon as the last quarter-resolution row of block row ty + 1 has been
through layer 1, in order of tx. The tile's last half-resolution row is 8 ty + 15,
so its score is known within one half-resolution row time after that row ends.

Proposal weights
~~~~~~~~~~~~~~~~

Word k of the 64x256 weight memory holds 32 bytes; byte n is bits 8n+7:8n.

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 8
     - W1 for tap t = 3 dy + (dx + 1): byte c is W1[c][dy][dx], bytes 16 to 31 unused
   * - 9
     - B1: bits 16c+15:16c hold B1[c] (signed 16 bits)
   * - 10 to 13
     - W2 for position 2 j + i: byte c is W2[j][i][c]
   * - 14
     - bits 15:0 hold B2 (signed 16 bits)
   * - 15 to 63
     - unused

Weights are signed 8-bit values and pixels and features unsigned 8-bit values.
S1, S2 and the threshold are in ``PROPOSAL_CONFIG``.

Classifier network
------------------

The classifier evaluates the 16x16 patch X of a candidate with
``CLASSIFIER_MACS`` lanes. Each cycle the two weight macros give 256 bits, one
byte to each lane, and one activation byte is broadcast to every lane, so lanes
differ by output channel. Every layer has 32 output channels.

Layer C1 is a 4x4 convolution with stride 4, giving 4x4 positions::

    c1 = B1[o] + sum over ky, kx = 0..3 of W1[o][ky][kx] * X[4 oy + ky][4 ox + kx]
    A1[o][oy][ox] = clamp(c1 >> T1, 0, 255)

Layer C2 is a 2x2 convolution with stride 1 on A1, giving 3x3 positions::

    c2 = B2[o] + sum over ky, kx = 0..1 and i = 0..31 of W2[o][ky][kx][i] * A1[i][oy + ky][ox + kx]
    A2[o][oy][ox] = clamp(c2 >> T2, 0, 255)

Layer C3 weighs the sum of A2 over its nine positions::

    c3 = B3[o] + sum over i = 0..31 and the nine positions p of W3[o][i] * A2[i][p]
    z[o] = clamp(c3 >> T3, -128, 127)

The class is the index of the largest z (the lowest index on a tie) and the
score is its z. A record is emitted when the score is at least the detection
threshold in ``CLASSIFIER_CONFIG``.

Classifier weights
~~~~~~~~~~~~~~~~~~

Word k of the classifier weights is 256 bits: bits 127:0 are word k of
``weights[0]`` and bits 255:128 word k of ``weights[1]``. Byte n of the word
feeds lane n.

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 15
     - C1 tap t = 4 ky + kx: byte o is W1[o][ky][kx]
   * - 16 to 143
     - C2 tap t = 32 (2 ky + kx) + i, at word 16 + t: byte o is W2[o][ky][kx][i]
   * - 144 to 175
     - C3 input i at word 144 + i: byte o is W3[o][i]
   * - 176, 177
     - B1: word 176 + (o >> 4), bits 16 (o mod 16) + 15 : 16 (o mod 16)
   * - 178, 179
     - B2, laid out as B1
   * - 180, 181
     - B3, laid out as B1
   * - 182 to 255
     - unused

Cycles per candidate
~~~~~~~~~~~~~~~~~~~~

A layer needs one cycle for each output position, input tap and pass, and a
pass covers ``CLASSIFIER_MACS`` output channels. The allowed values of
``CLASSIFIER_MACS`` are those from 24 to 32 that divide 32, the output channel
count of every layer, so that no pass runs partly empty. That leaves 32 alone.

.. list-table::
   :header-rows: 1

   * - ``CLASSIFIER_MACS``
     - C1 cycles
     - C2 cycles
     - C3 cycles
     - multiply cycles
     - bound on ``candidate_cycles``
   * - 32
     - 16 x 16 = 256
     - 9 x 128 = 1,152
     - 9 x 32 = 288
     - 1,696
     - 1,900

The weight-word layout above holds for 32 lanes. Bias loads, the requantize
and write-back of each position and the patch fetch add cycles, and the
sequencer must keep one candidate within 1,900 cycles from issue to issue while
the queue is never empty, well under the bound of 2,617 (six candidates in a
15,704-cycle line time). The testbench's workload run measures it as
``candidate_cycles``.

Candidate queue and scheduler
-----------------------------

A passing tile becomes a candidate with its tile column, tile row, frame number
and the sequence number T of its top half-resolution row. The queue holds 64
candidates in its 64x28 macro, and the head register holds one more, with the
slot and word of its first patch row already computed.

The proposal network never waits for the queue. A passing tile enters the queue
when the queue has room and no candidate is pending. Otherwise it is marked in
the pending row, a register of one bit for each tile column of the tile row now
being scored. Pending tiles enter the queue in column order as places free up.
A passing tile that finds the pending row holding tiles of an earlier tile row
is refused and counted in ``CANDIDATES_REFUSED``.

The scheduler tests the head in every cycle, whether or not the classifier can
take it. With the write row R, the head's age is (R - T) mod 48.

- An age of at most 22 means that all 16 rows of the patch are held and that
  row T + 23 has not begun, so they stay held for at least one more row time.
  The head is issued when the classifier is enabled and free.
- An age of 23 or more means that the slot of row T can be overwritten as soon
  as the current row completes. The head is dropped at once and counted in
  ``CANDIDATES_DROPPED``.

The pending row is tested the same way, and when it is stale its tiles are
dropped one per cycle and counted.

The row of slot T is overwritten only when the write row reaches T + 24. From an
issue at age 22 that takes the rest of row T + 22 and all of row T + 23, at least
2W beats of the ISP port (about 5,100 core cycles at W = 480 and about 680 at the smallest W of 64),
and the classifier reads all 16 patch rows within its first layer, about 300
cycles after issue.

No queued candidate can age past 47, where the modular age would wrap. Tops
enter the queue in order, the head is tested in every cycle, and a stale head is
replaced within a few cycles, so the queue empties of stale candidates within
about 200 cycles, far less than one row time.

Throughput
~~~~~~~~~~

At 1080p60 a line time is 15,704 core cycles and a half-resolution row time
31,407. Tile row k's top row is 8k and its last 8k + 15, so its scores are known
by the start of row 8k + 17, and its candidates can be issued until the write
row passes 8k + 22. That is a window of at least six row times (188,442
cycles), or 99 issues at 1,900 cycles. A tile row of 119 passing tiles fits in
the queue and the pending row, so a scene in which every tile passes delivers at
least 99 candidates every 8 row times, 6.2 a line time, and drops at most 20.

The queue depth and the drop rate at lower pass rates are derived in the section
Queue sizing below.

Clocks and resets
-----------------

The three clocks are mutually asynchronous. ``isp_rx`` crosses beats with a
Gray-pointer FIFO of 16 entries, and ``register_port`` crosses requests and
replies with a four-phase handshake of two-stage synchronizers whose data is
held stable. Each reset input enters a ``reset_sync`` in every domain that it
clears, giving two outputs: one asserted asynchronously and released after two
clock edges, which only gates the port handshakes, and one asserted and released
at clock edges, which resets the functional flops and every register that drives
a memory. The second output follows the first by at most three cycles, which the
minimum reset length of 8 cycles of the slowest clock covers.

Functional flops reset synchronously, since ASAP7 has no scan flop with an
asynchronous reset. Only the ``reset_sync`` flops have an asynchronous reset,
stay outside the scan chains and are bypassed by ``scan_mode``.

Clock gating is in every unit: a ``clock_gate`` per unit and per classifier lane
group in RTL, each an ICG cell whose test enable is ``scan_en``. No clock path
passes more than one gate.

Queue sizing
------------

The candidate queue is loaded in batches. A tile row of up to 119 tiles is
scored in the half-resolution row time after its last row, that is during row
top + 16, and this happens once every 8 row times. Its candidates can be issued
until the write row passes top + 22. We size the row window, the queue and the
pending row for this pattern at 1080p60 line times (15,704 core cycles a line,
31,407 a half-resolution row) and 1,900 cycles an evaluation.

Row window and score lag
~~~~~~~~~~~~~~~~~~~~~~~~

A patch covers 16 rows and tile rows start every 8 rows. With N rows held, a
tile row can wait N - 17 row times after its last row before the write row
passes its top + (N - 2), the last row at which a fetch still has a whole row
time before the slot of its top row is rewritten. Of these, the score lag takes
the first. The proposal network is vertically causal and scores a tile row
within one row time, so with N = 24 the window is 7 row times less the lag,
between 6 row times (all scores at the end of row top + 16) and 7 (the first
score at its start). That is 99 to 115 issues at 1,900 cycles against the 119
that a full tile row needs.

N = 24 also makes the windows of successive tile rows abut. Tile row k + 1 is
scored in row 8k + 24, just as the candidates of tile row k go stale, so the
classifier can be kept busy and the queue never holds two tile rows at once.
Six macros hold exactly 24 rows (three pairs of 8 slots, 30 words of each row
in each bank, 240 of 256 words), and 32 rows would take eight. With the lag of
four rows of the first plan the window was about three row times (DR1 in the
Foehn-ROI design review).

Queue model
~~~~~~~~~~~

We use the discrete-time finite-buffer queue of the reference documents: the
output buffer of "Performance Analysis of an ATM Switch with Multiple Paths"
(Section 3.2.1), and the Geom(N)/D/1/B queue with binomial arrivals of
"Switching Theory: Architecture and Performance in Broadband ATM Networks"
(Section 9.4.7 and the Appendix, Synchronous Queues). A slot is one evaluation
(1,900 cycles). At each slot boundary the classifier takes the oldest waiting
candidate, and then the tiles scored in that slot arrive, each passing with the
pass rate, up to the capacity B. The number waiting follows::

    Q(t) = min(max(Q(t-1) - 1, 0) + A(t), B)

We extend it in three ways:

- Arrivals come only in the 17 slots of the scoring row. A(t) is binomial over
  the tiles scored in slot t, not over a fixed number of sources.
- No issue follows slot 115, the last boundary before the write row passes
  top + 22 (219,849 cycles after the scoring row starts). What still waits
  then is dropped.
- Each tile row starts with an empty queue, because the candidates of the tile
  row before it are stale by then.

B is 64 + 1 + 119 with the pending row and 64 + 1 without it. We take two
profiles of score times: spread evenly over the scoring row in column order,
and all at its end, which is the bound that the proposal network guarantees.
The counts below are the expected values of this slotted model, computed
exactly and not by sampling.

The tables are generated by ``scripts/queue_model.py``.

.. list-table:: Queue, head register and pending row, per tile row
   :header-rows: 1

   * - pass rate
     - passing
     - served
     - dropped
     - refused
     - a line time
     - served, late scores
     - dropped, late scores
     - a line time, late scores
   * - 10%
     - 11.9
     - 11.9
     - 0.0
     - 0.0
     - 0.74
     - 11.9
     - 0.0
     - 0.74
   * - 25%
     - 29.8
     - 29.8
     - 0.0
     - 0.0
     - 1.86
     - 29.8
     - 0.0
     - 1.86
   * - 50%
     - 59.5
     - 59.5
     - 0.0
     - 0.0
     - 3.72
     - 59.5
     - 0.0
     - 3.72
   * - 84%
     - 100.0
     - 100.0
     - 0.0
     - 0.0
     - 6.25
     - 97.8
     - 2.1
     - 6.11
   * - 100%
     - 119.0
     - 115.0
     - 4.0
     - 0.0
     - 7.19
     - 99.0
     - 20.0
     - 6.19

.. list-table:: Queue and head register without the pending row, per tile row
   :header-rows: 1

   * - pass rate
     - passing
     - served
     - dropped
     - refused
     - a line time
   * - 10%
     - 11.9
     - 11.9
     - 0.0
     - 0.0
     - 0.74
   * - 25%
     - 29.8
     - 29.8
     - 0.0
     - 0.0
     - 1.86
   * - 50%
     - 59.5
     - 59.5
     - 0.0
     - 0.0
     - 3.72
   * - 84%
     - 100.0
     - 81.0
     - 0.0
     - 19.0
     - 5.06
   * - 100%
     - 119.0
     - 81.0
     - 0.0
     - 38.0
     - 5.06

A tile row spans 16 line times, so the rate a line time is the served count
divided by 16. With the pending row, nothing is refused at any pass rate, and
a scene in which every tile passes delivers 6.2 to 7.2 candidates a line
time. Only the densest scenes drop candidates: 4 of 119 with spread scores and
20 with late ones, and about 2 of 100 at 84% with late scores.

Without the pending row, the queue and the head register hold 65 candidates,
and about 16 are issued while the row is scored. A full scene then gets 81
served and refuses the rest, about 5.1 a line time. This is case R2 of the
Foehn-ROI design review. The stationary Geom(8)/D/1/65 queue at the same mean
load (0.90) predicts a loss of 2.3e-8, because it spreads the load evenly and
has no deadline. That is why the batches and the deadline are modelled here.

Queue depth
~~~~~~~~~~~

The queue and the head register alone hold every tile row of up to 81 passing
tiles (68% of 119), and the pending row takes the rest. A plain queue for a
full tile row would need about 103 entries (119 less the 16 issued while it is
scored), which means a 128-word macro. We keep the kit's 64-word macro and add
119 flops.

The pending row must be empty before the next tile row is scored, or its tiles
would be refused. It empties once no more than 65 candidates wait, which in a
full scene comes after 54 issues, about 3.3 row times into the tile row with
spread scores and 4.3 with late ones. At the deadline at most 20 candidates still
wait, all in the queue, and they are dropped as they go stale. So the pending row is empty when the next tile row is
scored, and no tile is refused at or below 1080p60. At a higher line rate a
window holds fewer evaluations, so more candidates are dropped. When more than
65 still wait at a deadline, the first tiles of the next row can be refused.
Both are counted.

Floorplan
---------

The block is placed as one flat level. Its outline is held at 275.4 x 183.6 um
(50,563.4 um2), a 3:2 rectangle with the wide side north and south. The outline
was set at RTL freeze for 53% starting utilization (cells and macros over the
core area) and is no longer derived from each netlist, so a new netlist moves
only the starting utilization.

.. list-table:: Area at the start, run S4
   :header-rows: 1

   * - item
     - size, um
     - count
     - area, um2
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 10
     - 14,044.8
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 2
     - 1,404.5
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.1
   * - ``fakeram7_64x28``
     - 14.63 x 6
     - 1
     - 87.8
   * - gates
     -
     - 52,298
     - 4,360.4
   * - flops
     -
     - 13,831
     - 4,034.0
   * - clock gates
     -
     - 113
     - 29.7
   * - buffers and ties
     -
     - 4,256
     - 307.7
   * - total
     -
     - 70,512
     - 25,824.9

The 66,256 logic cells of run S4 are its gates, flops, clock gates and macros.
Buffers and ties are not counted as logic cells, but their area is part of the
starting utilization. Cell areas are the kit's Liberty areas, which equal the
cells' footprints. Macro areas are LEF footprints, because the macros' Liberty
models give only 16,728.0 um2 for the 14 of them.

The core lies 2.16 um (eight rows) inside the die on every side, so that its
edges fall on the row and M4 grids. Its height is a multiple of eight rows
(2.16 um), which keeps the pins of macros placed flush with the north edge on
M4 tracks. The core is 271.08 x 179.28 um (5,020 sites of 0.054 um by 664 rows
of 0.27 um), or 48,599.2 um2. Run S4's cells and macros cover 25,824.9 um2 of
it, so the starting utilization is 53.14%. At exactly 53% the 3:2 core would be
664.9 rows high, and the outline takes the nearest multiple of eight. The
floorplan check reports the starting utilization against 53% with a tolerance
of 0.01, so a netlist must start between 52% and 54%. It also checks the die
against the held outline and the area goal of 50,564 um2.

Logic by unit
~~~~~~~~~~~~~

The flat netlist keeps no hierarchy, so the split by unit and kind comes from a
second synthesis of the RTL of run S4 by ``scripts/area_breakdown.py``
(``python3 scripts/area_breakdown.py`` after ``make tech``). It elaborates with
the hierarchy kept and then runs the steps of the flow's synthesis for run S4
without flattening, with the same adder map, flop mapping, clock-gate inference
and ABC settings, so each unit is mapped as a module of its own. The naming,
tie and port-buffer steps are left out, since they add no logic cell. Before
mapping, every word-level cell is given a kind:

- arithmetic: adders, subtractors, magnitude comparators, equality between two
  signals, every cell of a classifier lane, and the proposal network's Booth
  rows and carry-save compression, which the RTL writes out as gates
- multiplexers: multiplexers, case selects and shifters
- other logic: the rest, such as decoders and reductions, the clock gates, and
  the enable and reset gating that mapping adds to flops

Every net from one kind to another is kept through ABC, and each gate is
counted with the kind of the kept net that it feeds. Gates that feed no kept
net (flop enables and resets among them) are other logic. Memories are the
macros in the SRAM wrappers, at their LEF footprints. The tables are generated
by ``scripts/area_breakdown.py``.

.. list-table:: Logic cells by unit
   :header-rows: 1

   * - unit
     - flops
     - arithmetic
     - multiplexers
     - other logic
     - memories
     - total
   * - ``u_isp_rx``
     - 752
     - 176
     - 1,773
     - 370
     - 0
     - 3,071
   * - ``u_downscale``
     - 289
     - 426
     - 28
     - 471
     - 0
     - 1,214
   * - ``u_row_buffer``
     - 911
     - 1,194
     - 2,465
     - 888
     - 6
     - 5,464
   * - ``u_proposal``
     - 4,580
     - 8,625
     - 7,309
     - 1,373
     - 3
     - 21,890
   * - ``u_candidate_queue``
     - 283
     - 204
     - 692
     - 998
     - 1
     - 2,178
   * - ``u_scheduler``
     - 9
     - 84
     - 9
     - 23
     - 0
     - 125
   * - ``u_patch_fetch``
     - 957
     - 79
     - 2,031
     - 1,990
     - 0
     - 5,057
   * - ``u_classifier``
     - 4,996
     - 16,017
     - 4,771
     - 6,403
     - 4
     - 32,191
   * - ``u_detection_out``
     - 83
     - 2
     - 130
     - 213
     - 0
     - 428
   * - ``u_register_port``, ``u_control_regs``
     - 1,024
     - 433
     - 867
     - 1,361
     - 0
     - 3,685
   * - top level and reset synchronizers
     - 15
     - 0
     - 15
     - 12
     - 0
     - 42
   * - sum of the units
     - 13,899
     - 27,240
     - 20,090
     - 14,102
     - 14
     - 75,345

.. list-table:: Area by unit, um2
   :header-rows: 1

   * - unit
     - flops
     - arithmetic
     - multiplexers
     - other logic
     - memories
     - total
   * - ``u_isp_rx``
     - 219.3
     - 16.9
     - 128.3
     - 28.7
     - 0.0
     - 393.2
   * - ``u_downscale``
     - 84.3
     - 42.9
     - 2.3
     - 29.3
     - 0.0
     - 158.7
   * - ``u_row_buffer``
     - 265.6
     - 109.1
     - 185.3
     - 57.1
     - 8,426.9
     - 9,044.0
   * - ``u_proposal``
     - 1,335.5
     - 841.7
     - 537.2
     - 105.4
     - 4,365.1
     - 7,184.9
   * - ``u_candidate_queue``
     - 82.5
     - 20.7
     - 53.9
     - 83.6
     - 87.8
     - 328.6
   * - ``u_scheduler``
     - 2.6
     - 7.9
     - 0.7
     - 1.7
     - 0.0
     - 12.9
   * - ``u_patch_fetch``
     - 279.1
     - 7.2
     - 142.8
     - 138.5
     - 0.0
     - 567.5
   * - ``u_classifier``
     - 1,456.8
     - 1,448.1
     - 373.6
     - 445.2
     - 4,213.4
     - 7,937.1
   * - ``u_detection_out``
     - 24.2
     - 0.2
     - 11.2
     - 15.9
     - 0.0
     - 51.5
   * - ``u_register_port``, ``u_control_regs``
     - 298.6
     - 44.2
     - 68.2
     - 83.0
     - 0.0
     - 494.0
   * - top level and reset synchronizers
     - 5.2
     - 0.0
     - 1.0
     - 0.6
     - 0.0
     - 6.9
   * - sum of the units
     - 4,053.8
     - 2,538.9
     - 1,504.4
     - 989.2
     - 17,093.2
     - 26,179.4

The units sum to 75,345 logic cells and 9,086.2 um2 without the macros, which
is 13.7% and 7.9% above the flat netlist of run S4 (66,256 cells, 8,424.1 um2).
The flop counts differ by only 68 (13,899 against 13,831). Most of the excess
is the cost of the kept nets, because they stop ABC from merging logic across
kinds. Mapped whole, without kept nets (option ``--whole-units``), the units
sum to 68,674 cells and 8,586.2 um2, 3.6% and 1.9% above the flat netlist. The
tables are for comparing units and kinds, and the flat netlist remains the
measure of the block.

Where the estimate was low
~~~~~~~~~~~~~~~~~~~~~~~~~~

This plan first estimated about 50,000 logic cells and 8,000 um2. Run S4 has
66,256 cells, 33% more, but only 8,424.1 um2 of logic without the macros, 5%
more. The mapped cells are smaller than the estimate assumed (0.127 um2 on
average against 0.16 um2), so the estimate was low mainly in the count. The
numbers point to the following:

- Multiply-accumulate. The 32 classifier lanes take 22,573 cells in the
  hierarchical run (705 a lane). Of these, 15,213 are arithmetic and 3,744 are
  flops, 117 a lane. The proposal network's 16 Booth lanes, adder trees and
  accumulators add 8,625 arithmetic cells. Arithmetic is 36% of the cells of
  the hierarchical run but 28% of its logic area (2,538.9 um2).
- Multiplexers. They take 20,090 cells (27%): 7,309 in the proposal network,
  4,771 in the classifier, 2,465 in the row buffer, 2,031 in the patch fetch
  and 1,684 in the ISP port's FIFO, whose 16 entries are flops.
- Flops. The 13,831 flops of run S4 are 21% of the cells but 48% of the logic
  area (4,034.0 um2), at 0.29 um2 each.
- Pipelining for timing. Run S1, before the pipelining, had 11,050 flops and
  63,972 logic cells. Run S4 has 2,781 more flops but only 2,284 more logic
  cells, about a seventh of the excess, so the first RTL was already 28% over
  the estimate.
- Scan flops are not in the count. Synthesis maps plain
  ``DFFHQNx1_ASAP7_75t_L`` flops, and the scan swap after the floorplan
  replaces 13,816 of them (all but the reset synchronizers' last stages) with
  ``SDFHx1`` cells, 0.073 um2 larger. That adds about 1,007 um2 (2.1 points of
  utilization) to placement but no cell, and is most of the rise from 53.14% at
  the start to 56.06% placed in run P5.
- The pending row and the queue registers are small. The candidate queue is
  2,178 cells and 240.8 um2 of logic, of which 283 cells are flops, the
  pending row's 119 among them.

Macros
~~~~~~

Every macro has its pins on its west edge on M4, so macros are only flipped
(R0 keeps the pins west, MY turns them east) and never rotated. Each pin edge
faces the logic that uses it or, across a channel, the pin edge of its
neighbour. A channel is 6 um wide and hard-blocked for cells, and so is every
gap between macros of less than 14 um, a row too short for a tap. Every macro
also has a halo of 3.0 um east and west and 1.08 um north and south. Channel
nets leave on M5 to M7, partly over the macros, which block only M1 to M4, and
the hold buffers and first registers stand at the channel's mouth. The tall
macros are 84 um in a core 179.28 um high, so no two 84 um macros may share an
x range.

::

    north   proposal logic    clk_core      classifier array   [CW0][CW1][CA1]
                                                                         [CA0]
    west    ISP and register ports   scheduler, queue   patch fetch   detections  east
    south   [PW][PF0 PF1][RB0 RB1][RB2 RB3][RB4 RB5]     record build, detection_out
                                                          scan ports

.. list-table:: Macro placement (lower-left corner in core coordinates)
   :header-rows: 1

   * - macro
     - instance
     - x, um
     - y, um
     - orientation
     - pin edge faces
   * - PW
     - ``u_proposal.weights``
     - 0.00
     - 0.00
     - MY
     - PF0
   * - PF0
     - ``u_proposal.feature[0]``
     - 39.26
     - 0.00
     - R0
     - PW
   * - PF1
     - ``u_proposal.feature[1]``
     - 56.00
     - 0.00
     - MY
     - RB0
   * - RB0
     - ``u_row_buffer.bank[0]``
     - 78.73
     - 0.00
     - R0
     - PF1
   * - RB1
     - ``u_row_buffer.bank[1]``
     - 95.47
     - 0.00
     - MY
     - RB2
   * - RB2
     - ``u_row_buffer.bank[2]``
     - 118.21
     - 0.00
     - R0
     - RB1
   * - RB3
     - ``u_row_buffer.bank[3]``
     - 134.95
     - 0.00
     - MY
     - RB4
   * - RB4
     - ``u_row_buffer.bank[4]``
     - 157.68
     - 0.00
     - R0
     - RB3
   * - RB5
     - ``u_row_buffer.bank[5]``
     - 174.42
     - 0.00
     - MY
     - south-east logic
   * - CW0
     - ``u_classifier.weights[0]``
     - 205.63
     - 93.12
     - R0
     - classifier array
   * - CW1
     - ``u_classifier.weights[1]``
     - 228.37
     - 93.12
     - R0
     - back of CW0, across a channel
   * - CA0
     - ``u_classifier.activation[0]``
     - 251.10
     - 93.12
     - R0
     - back of CW1, across a channel
   * - CA1
     - ``u_classifier.activation[1]``
     - 251.10
     - 135.12
     - R0
     - back of CW1, across a channel
   * - Q
     - ``u_candidate_queue.store``
     - 145.75
     - 95.04
     - R0
     - queue writers, the scheduler's reads come round

The positions follow from the held outline. The floorplan script finds each macro by query and places it by these
rules, snapped to the site grid. The instance names are those of the
architecture, at the level of their wrappers.

- The south row runs west to east in data-flow order and ends at x = 191 um.
  Pin edges face each other in pairs across a channel (PW and PF0, PF1 and RB0,
  RB1 and RB2, RB3 and RB4), the other neighbours stand back to back, and RB5
  faces the open south-east corner, so the row needs four channels. PW is
  46.8 um tall, and its channel ends at its top.
- The classifier weights and activations fill the north-east corner from
  x = 205 um, clear of the south row. Their pin edges face west toward the
  classifier array, CW0 directly and the others across a channel from the back
  of their western neighbour.
- The classifier array sits in the north band west of its memories, from about
  x = 110 to 205 um and y = 110 um to the north edge, next to the clock root.
  Its placed density must stay at or below 70%.
- The queue macro stands 10.8 um above the south row, 10.8 um east of the
  middle of the row buffer with its pins toward the writers on the west, with room below it for the registers at the channel mouths. The
  scheduler and the per-bank registers sit there too, and the patch fetch
  between the row buffer and the classifier array.
- The proposal logic and the downscaler sit in the north-west above PW and the
  feature macros, with ``isp_rx`` and the register port along the west edge.
  The record build and ``detection_out`` fill the south-east corner beside the
  east edge.

Pins
~~~~

Pins on the west and east edges are on M4 and those on the north and south
edges on M5. Each group is kept in port order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
   * - west
     - ``clk_isp``, ``rst_isp_n``, ``isp_*``
     - 38
     - from above PW to the middle of the edge
   * - west
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - 81
     - from the middle of the edge to the top of the core
   * - east
     - ``det_valid``, ``det_ready``, ``det_data``
     - 66
     - from the bottom of the core to below the north-east macros
   * - north
     - ``clk_core``, ``rst_core_n``
     - 2
     - middle of the edge, side by side
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - east of the macro row

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry the supplies only. The clock
trunk uses M6 and M7 under a double-width, double-spacing rule, and the rest of
the tree uses the default rule.

The grid has four levels:

- rails on M1 and M2 along the cell rows
- straps on M5, M6 and M7 over the whole core and over the macros, where the
  M5 straps land on the macros' M4 supply bars
- a mesh on M8 and M9, whose M9 straps are the block's supply pins
- via stacks at every crossing of adjacent levels

Static drop must stay within 3% of 0.63 V per rail at SS, which is 18.9 mV on
VDD and 18.9 mV on VSS. The macros are counted at 4 mW for each 256x128 and
2 mW for each other macro, 48 mW in all. The cells' power comes from the
workload run's activity, and until the first power report we size the grid for
50 mW of cells. That is about 156 mA in each rail. We split the drop between
the levels as follows, and the static IR check on the routed layout judges the
sum.

.. list-table:: IR budget per rail at SS
   :header-rows: 1

   * - level
     - drop, mV
   * - M9 pins and the M8/M9 mesh
     - 4.0
   * - M5 to M7 straps and their vias
     - 6.0
   * - M1/M2 rails and the via stacks to M5
     - 6.0
   * - macro supply pins (V4 to M4)
     - 2.9
   * - total
     - 18.9

Clock tree and timing budgets
-----------------------------

The core clock enters at the middle of the north edge, and its root buffer
stands just inside. The tree uses LVT buffers and inverters only (the
requirements also allow RVT). Its trunk runs on M6 and M7 at 0.16 um width
and 0.072 um spacing. The deck forbids an even multiple of the minimum width
on both layers (M6.W.3, M7.W.3), so double width is not allowed, and 0.16 um is
the narrowest wide entry of the layers' width table. Wires wider than 0.033 um
need the 0.072 um spacing. The clock gates are the RTL's
``clock_gate`` instances (one per unit and per classifier lane group), and
synthesis infers register-enable gating only where no RTL gate stands, so no
clock path passes more than one gate. The 14 SRAM clock pins are added to the
register tree after it is built. Each carries 25 fF in the kit's model, about
fifty flop clock pins, so each gets its own leaf buffer at the top of its pin
edge, balanced to the same target. The memory buffers are ``BUFx16f`` cells,
because the ``BUFx12f`` leaf buffer left the classifier's activation memories
as the latest sinks of the tree. Insertion delay must be at most 350 ps and
skew at most 80 ps at every corner, because the NoC bridge and the vision DSP
take their trees from the same root.

Latency budget
~~~~~~~~~~~~~~

The farthest sinks are the south corners of the core, half its width plus its
height from the root, 136 + 179 = 315 um. The first plan took the trunk at
double width (0.064 um), where a 100 um segment of M6 has about 590 ohm and
18 fF. The 0.16 um trunk has about 240 ohm there, scaled by width, so the
figures below are on the safe side. An LVT buffer of the ``BUFx12f_ASAP7_75t_L`` class
driving it and the next buffer (about 20 fF) takes about 30 ps at SS in the
kit's Liberty, and the wire adds about 7 ps. With 5% OCV we budget 40 ps for
each 100 um of trunk. With the kit's default clock wire (about 51 ohm/um) a
segment takes about 70 ps, which is where the first plan's estimate of 226 ps
to the far corner came from (DR10 in the Foehn-ROI design review).

.. list-table:: Latency to the far corner at SS
   :header-rows: 1

   * - segment
     - length
     - budget, ps
   * - ``clk_core`` pin to the root buffer
     - under 5 um
     - 25
   * - trunk on M6 and M7, a buffer every 100 um
     - up to 311 um
     - 125
   * - clock gate, at most one
     -
     - 50
   * - branch and leaf buffers, two levels on M4 and M5
     - up to 40 um
     - 70
   * - last wire and sink pin
     -
     - 10
   * - total
     -
     - 280
   * - left under 350 ps
     -
     - 70

We build the tree to a target of 290 ps at SS with every sink within 40 ps of
it (250 to 330 ps), which meets the skew cap with 20 ps left for the extracted
layout. Sinks near the root, the classifier array among them, get their delay
from extra buffer levels. At TT and FF the cells are faster while the wires are
not, so skew is checked at each corner and not scaled from SS.

Tree levels
~~~~~~~~~~~

The tree is built by the flow's own builder, level by level from the port.
The root buffer drives four first-level buffers in the middle of the core, one
for each quarter, so that each quarter's trunk has a driver of its own. Below
them, a buffer for each quarter, then sixteen and then 128 buffers feed the
leaf drivers, eight or nine to each. A leaf driver is a ``BUFx12f`` for up to
24 free registers, a copy of the unit's clock gate (``ICGx3``) for up to 16 gated
registers, or the buffer of one memory, and no group spans more than 40 um
(32 um for a gated group). A gate copy drives more slowly than the leaf
buffer, and on run F1 every clock pin over 60 ps at TT sat behind a gate with
17 to 25 registers. The gate copies are made at placement, right after global
placement, from the same grouping, so that placement's repair buffers the
enable nets that the block will have and its timing reads them. The tree
stage splits a group again only where legalization has spread it beyond
32 um. Leaf drivers that are more than 30 ps early get ``BUFx4``
pads of about 28 ps each at their input, never more than their lead, since a
padded group that overshoots sets the insertion delay of the whole tree.

The budget below holds the latest sink to 310 ps at SS in the placement
estimate, which leaves 20 ps for extraction under the 330 ps that we aim at on
the routed layout (the limit is 350 ps). On run F1 the routed tree read 29 ps
more than its estimate, with the trunk at double width. The estimate takes the
trunk at the minimum width, so the wide trunk reads faster once extracted. The
last column is the latest arrival at each level's input in the estimate of
trial run F2 (``scripts/check_clock.tcl`` on its tree database, SS, func mode).

.. list-table:: Core clock latency by level at SS
   :header-rows: 1

   * - level
     - cells
     - budget at the input, ps
     - run F2, mean and latest, ps
   * - root buffer (``BUFx24``)
     - 1
     - 15
     - 10.2, 10.2
   * - first level (``BUFx24``)
     - 4
     - 65
     - 58.3, 58.4
   * - quarter buffers (``BUFx24``)
     - 4
     - 120
     - 109.6, 119.5
   * - level 4 (``BUFx16f``)
     - 16
     - 170
     - 153.4, 171.4
   * - level 7 (``BUFx12f``)
     - 128
     - 215
     - 193.8, 217.4
   * - leaf drivers, after their pads
     - 1,070
     - 270
     - 248.9, 281.2
   * - register and memory clock pins
     - 13,187
     - 310
     - 285.7, 302.8

The latest sink of run F2 arrives at 302.8 ps with 33.3 ps of skew, against
324.0 ps and 37.1 ps in the tree estimate of run F1. Its latest leaf drivers
are 11 ps over their budget, and they are the padded groups.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the domain's registers,
because the neighbours are balanced to the same root. The constraints add the
domain's mean insertion delay to each external delay, so the tree's own
latency is not charged to the port. Port registers stand near their edge, and
their clock arrival is held within 40 ps of the domain's mean. What is left for
the logic at each port follows.

.. list-table::
   :header-rows: 1

   * - port
     - period
     - external delay
     - left for the logic
     - used by
   * - ISP inputs
     - 5 ns
     - 2.25 ns
     - 2,657 ps
     - input wire, first FIFO register
   * - ``isp_ready``
     - 5 ns
     - 2.25 ns
     - 2,682 ps
     - clock to output, reset gating, output wire
   * - register inputs
     - 10 ns
     - 4 ns
     - 5,907 ps
     - input wire, first register
   * - register outputs
     - 10 ns
     - 4 ns
     - 5,932 ps
     - clock to output, reset gating, output wire
   * - ``det_ready``
     - 943 ps
     - 470 ps
     - 380 ps
     - input wire, skid buffer load enable
   * - ``det_valid``, ``det_data``
     - 943 ps
     - 470 ps
     - 405 ps
     - clock to output, reset gating, output wire
   * - every port in shift mode
     - 10 ns
     - 4 ns
     - 5,907 ps in, 5,932 ps out
     - chain ends

An input leaves the period less the external delay, 28 ps of setup
uncertainty, 25 ps of register setup and 40 ps for the port register's clock.
An output leaves the same without the setup. The detection port is the only
tight one. ``det_ready`` goes straight to the skid buffer's registers and never
to the classifier's stall logic, which is taken from the skid buffer's state.
The output path uses about 160 ps (clock to output 80 ps, the reset gate 35 ps
and up to 60 um to the east pins 45 ps). Every port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. The minimum external delay is 0,
so an input needs at least 10 ps of hold uncertainty plus its register's
lateness against the mean, which hold repair adds at the input.

A reset input must reach the handshake outputs that it gates within 1 ns
(the window stated in the Foehn-ROI interface, Resets). The constraints bound
every path from a reset input to one core period (943 ps), which keeps the
gating inside that window.

Uncertainty and OCV
~~~~~~~~~~~~~~~~~~~

Setup uncertainty is 28 ps and hold uncertainty 10 ps on every clock, in both
modes. Before the tree is built the clocks are ideal and every sink sees the
same edge, while the tree will spread the sinks over the 80 ps window of the
latency budget (250 to 330 ps), so a path may lose up to 80 ps to skew. The
constraints before the tree therefore carry 28 + 80 = 108 ps of setup
uncertainty, and the reports of synthesis and placement are read with it. Timing is signed off at SS, 0.63 V, 100 C for setup and at FF for hold,
with 5% OCV on cells and wires and extracted parasitics. The hold buffers of
the macro channels stand at the channel mouths. Scan shift paths run from Q to
SI directly and get hold repair at FF like any other path.

Tight loop
~~~~~~~~~~

The issue decision, the five-cycle patch fetch and the 256-bit weight path are
budgeted gate by gate at 943 ps. The figures are LVT cells at SS from the kit's
Liberty: a scan flop has about 80 ps from clock to output and 25 ps of setup, a
2-input gate 25 to 30 ps, an AND-OR or 2:1 mux 40 ps, and a buffered wire about
40 ps for each 50 um on M5 and M6 with wide buses. The kit's SRAM models have a
single typical table (218 ps from clock to output, 50 ps setup), and the
constraints derate the macros by 10%, which gives 240 ps. Rows that include a
macro are therefore estimates. Paths between regions take the full 80 ps of
skew, paths inside a region 40 ps, and every data path carries 5% OCV.

.. list-table:: Budget per cycle, ps
   :header-rows: 1

   * - path (fetch cycle)
     - data path
     - setup, uncertainty, clock, OCV
     - total
     - left
   * - head and write row to the per-bank registers (0)
     - clock to output 80, age (R - T) mod 48 against 22 200, grant 40,
       fan-out to six banks' registers up to 90 um 150, load select 40
     - 25 + 28 + 80 + 26
     - 669
     - 274
   * - per-bank registers to the macro pins (0 to 1)
     - clock to output 80, wire under 10 um 10
     - 50 + 28 + 40 + 5
     - 213
     - 730
   * - row-buffer read to the pair select register (2)
     - macro 240, wire from the far pair up to 70 um 60, 3:1 one-hot AND-OR 60
     - 25 + 28 + 80 + 6
     - 499
     - 444
   * - byte rotate (3)
     - clock to output 80, select fan-out to 128 muxes 60, four mux levels 160
     - 25 + 28 + 40 + 15
     - 408
     - 535
   * - rotate register to the operand register at the array (4)
     - clock to output 80, wire up to 100 um 90
     - 25 + 28 + 80 + 9
     - 312
     - 631
   * - weight address register to the weight macros (0 to 1)
     - clock to output 80, wire up to 60 um 50
     - 50 + 28 + 80 + 7
     - 295
     - 648
   * - weight read to the 256-bit weight register (2)
     - macro 240, wire from the channels across the array up to 70 um 70
     - 25 + 28 + 80 + 4
     - 447
     - 496
   * - activation broadcast to the lanes
     - clock to output 80, 16:1 byte select 160, fan-out of 8 bits to 32
       lanes over 80 um 110
     - 25 + 28 + 40 + 18
     - 461
     - 482

The issue decision is the tightest path and leaves about 270 ps. The drop path
shares its first 320 ps and then only loads the next head from the prefetch
register. The RTL goes further than this budget: the age test is computed a
cycle ahead from the write row and the top row that the head register will
hold, and registered, so the grant is one gate from registers and no subtract
runs into it. The shift amount x mod 16 is 0 or 8 for every tile, but the
rotate is budgeted at four levels to leave room. The budget assumes that each
lane registers its weight and activation bytes before its multiplier, so
neither the 256-bit weight wires nor the broadcast share a cycle with
arithmetic. In a row with a macro the 5% OCV applies to the other cells and
wires, since the macro's delay carries its own 10%.

Placement of the pipelined netlist (run P3) showed two paths that the budget
above did not cover, and the RTL was changed for both. The proposal network's
four-word input queue was read through a 4:1 multiplexer over 82 bits ahead
of the 9-bit vertical average (82 of the 136 failing endpoints). It now shifts
towards entry 0, so the head is a register. The classifier's requantization
took the one-hot lane-group select, the shift and the clamp in one cycle (41
endpoints). The selected group's sums are now registered first, so each group
is written one cycle later, and the writeback and the record build follow it
by the same cycle.

Verification plan
-----------------

The self-checking testbench drives the ports only and
compares every record and counter with the reference model. The sign-off
command allows twelve runs of at most 40 seconds together, so the runs use
short frames (``FRAME_LINES``, ``FRAME_BEATS``) except where a line time is the
point of the run. Every run also checks, at every cycle, that
``TILES_PASSED = CANDIDATES_ISSUED + CANDIDATES_DROPPED + CANDIDATES_REFUSED +
waiting`` and that no port completes a transfer while the logic behind it is
in reset.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``workload``
     - frames at 1080p60 line times, full-width lines, thresholds at which
       every tile passes, so the queue never empties
     - records against the model, ``FIGURE candidate_cycles`` printed and at
       most 2,617, activity for power
   * - ``reset_isp``
     - ``rst_isp_n`` alone for the minimum length, at random phases in
       mid-traffic and inside beat transfers; all 512 proposal and 2,048
       classifier weight parts written while it is held low; a beat in the
       first cycle after release; the reset about three core cycles behind
       the beat that completes a tile row
     - no beat accepted after the reset falls, the frame abandoned and counted
       once, each ``reg_ack`` within 24 ``clk_reg`` cycles, scores after the
       load against the model, the completed tile row still scored
   * - ``reset_reg``
     - ``rst_reg_n`` alone, inside accesses at each phase of the four-phase
       crossing; an access in the first cycle after release
     - the access abandoned without ``reg_ack``, configuration kept, traffic
       unaffected, the next access handled normally
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic and during weight commits; accesses
       in the first cycle after release
     - ``det_valid``, ``isp_ready`` and ``reg_ack`` low while it acts,
       counters and queue cleared, scores after the reset against the model
       with the old weights
   * - ``resets``
     - all three resets at the minimum length, together and overlapping in
       random orders, from a random start state and at each cycle of a
       transfer between clocks
     - no transfer after a reset falls, every port resumed within 8 cycles of
       its slowest clock, records against the model
   * - ``registers``
     - every register, unnamed and weight addresses, partial weight words,
       commits while the networks run, stall and idle, a core reset during
       traffic
     - reset values, reads, ``reg_ack`` within 16 ``clk_reg`` cycles (24 for
       a commit), staged parts kept, weights intact after ``rst_core_n``
   * - ``backpressure``
     - ``det_ready`` low for 40 half-resolution rows or more with candidates
       flowing, then released, and random ``det_ready``; the classifier
       enabled when its tile row is 22 rows old
     - stale heads dropped and not evaluated, records and
       ``CANDIDATES_DROPPED`` against the model, ``det_data`` stable while
       stalled, records in issue order
   * - ``overload``
     - tile rows with 100 and with 119 passing tiles at 1080p60 line times
     - served, dropped and refused per tile row printed and against the model
       (at least 96 of 119 served, none refused), ``isp_ready`` never low
   * - ``malformed``
     - short and long lines, an early ``isp_sof``, beats before the first
       ``isp_sof`` and after the last line, one-beat lines inside a frame and
       where an odd line would start
     - ``FRAMES_ABANDONED`` and ``FRAMES_DONE``, queued candidates still
       evaluated, the partly written row never used, the write row
   * - ``downscale``
     - random pixels, thresholds at which every tile passes and every
       candidate gives a record; signed proposal weights with the threshold
       at and one above the score of the tile beside the top and right-hand
       padding; C2 sums just over 32,767 in every lane
     - ``TILES_PASSED`` and every record against the model's two-step
       averages, zero padding, the clamp of every lane
   * - ``frames``
     - many frames with ``FRAME_LINES`` = 40 (20 half-resolution rows a
       frame), so the sequence number wraps several times
     - patches across two and three pairs, frame numbers, records against the
       model
   * - ``positions``
     - tiles at x = 0, 8 and 936, and frames at the smallest ``FRAME_BEATS``
       (64)
     - the patch fetch's assertion of at most five cycles from issue to
       operand, records against the model

Sign-off runs these on the RTL and on the netlists, with coverage and mutants.
The project's own scripts cover the rest, and each has been seen to fail on a
bad input:

- Scan shift (``scripts/scan_shift.py``). Icarus shifts L zeros, L ones and 3L
  random bits through each of the eight chains of a netlist in shift mode and
  compares ``scan_out`` with the input delayed by the chain length and its
  inversion parity. Each chain is simulated with the cells behind its flops'
  scan, enable and clock pins, with every D pin at X, so an enable that fails
  to reach a flop shows as X at ``scan_out``. Its negative run swaps two scan
  inputs in chain 2 and drops a flop from chain 7's list, and must fail on
  exactly those chains. CI runs it on the globally placed netlist, sign-off
  on the routed one.
- Unknown outputs (``scripts/four_state.py``). Yosys elaborates the RTL
  without optimization (every flop, memory and X kept) and Icarus simulates it
  with every flop and memory unknown at the start, the resets held and
  released, a few register accesses and idle cycles. ``isp_ready``,
  ``reg_ack``, ``det_valid``, ``scan_out`` and ``reg_rdata`` must be known at
  every clock edge after release, ``det_data`` while ``det_valid`` is high,
  and every clock-gate enable and enabled memory control too. Its negative
  runs leave out the core reset, and the detection port's reset.
- Flat timing. The block is one level, so the sign-off timing run is already
  flat, and no separate script is needed.
- Floorplan (``scripts/check_floorplan.tcl``). It holds the placed design and
  the flow's settings to the floorplan and scan targets: outline and starting
  utilization, keep-outs and channel widths, pin sides, macro orientations and
  the x-range rule, chains, routing layers, and placed density in the
  classifier array region. CI runs it on the global placement, legalized
  without repair, and ``make signoff`` on the placed design.
- Clock (``scripts/check_clock.tcl``). It reads insertion delay and skew at
  every corner and mode on the extracted layout, the number of gates on each
  clock path, the cells of the tree, and the SLVT share (at most 35% of
  instances). If the constraints limit the slew on clock paths, it also reads
  the slew at every pin of the tree.
- Correlation (``scripts/correlate_wires.tcl``, ``scripts/stage_margins.tcl``).
  They compare global-route wire delay with OpenRCX on nets over 50 um and
  each stage's slack with routed, extracted slack on the 200 worst endpoints
  (never more than 20 ps optimistic). A net counts as correlated when the
  global-route wire delay to each of its loads is within 10% of the extracted
  one, and 90% of the nets must count. Beside that share the script prints the
  share of nets whose latest load alone is within 10%, which is not the
  target.
- Queue model. ``scripts/queue_model.py`` regenerates the tables of Queue
  sizing.

Mutants that no run can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a surviving mutant leaves the ports unchanged, we prove it in
``formal/`` rather than write a test. Each proof has a task with a change
that does reach the ports, which must fail. Four survivors of the draw with
seed 2 are not proved there, for the reasons below.

- Mutants 0 and 32 change how the lowest pending tile is found in columns 16
  to 31 of the pending row (mutant 0) and whether that group can be the
  lowest busy one (mutant 32). A tile is marked pending only when the queue
  holds 64 candidates that have not reached the head, and the queue then
  holds only its own tile row, because the tile row before it went stale a
  whole row time before this one was scored. Those 64 candidates have lower
  columns, so no pending tile lies below column 64, and groups 0 to 3 of the
  pending row are never set.
- Mutant 30 sets bit 7 of the proposal network's fill row when an abandon
  leaves the quarter queue. The fill row is read only when a pass starts, and
  it is loaded again when the next row starts to fill. A pass could start
  between the two only if the row had been filled completely without its
  pass starting, which the row rate rules out: a pass takes about 11 W core
  cycles and starts with the first word of its row, and the next row starts
  about 16 W cycles later. After a wide frame a narrow one can see its first
  passes delayed, but only on rows 0 to 2 of a frame, which score no tile
  row. On the network alone, with free inputs, the change does reach its
  outputs, so it has no proof of the kind above.
- Mutant 7 tests the pending row against (write_row - 23) instead of
  (write_row - 22). Pending tiles at age 23 then enter the queue as places
  free up, instead of being dropped one per cycle, and the scheduler drops
  them at the head in the same row time. Counters and records are the same.
  Only the time at which the pending row and the queue have emptied moves,
  from about 200 to about 360 cycles after the row change for a full queue
  and 55 pending tiles. The plan asks only that the queue empties of stale
  candidates in far less than a row time (at least 680 cycles), which both
  meet, so no check that the plan supports can tell them apart.

RTL freeze
----------

The RTL is frozen at commit ca4e0a8 (``rtl/`` and ``models/`` as they stand
there). That commit holds the last changes that placed timing asked for, the
proposal queue's head register and the split requantization (Clock tree and
timing budgets). After the freeze an RTL change needs a reason from a report,
a review or a failing test, and the commit that makes it names that reason.

One change has followed the freeze, at commit 81549ae. A frame abandoned by a
short odd line in the last row of a tile row had that tile row scored when the
abandon reached the proposal network in the cycle that the row's pass started.
The run frames now sends such a line (17 beats), which failed on the frozen
RTL, and a pass no longer starts in the cycle of an abandon of its row.
Testbench, constraints and flow may still change.
