Ellsworth-PLT interface
=======================

``ellsworth_plt`` takes 16x16 and 32x32 candidate CUs as 8-bit 4:4:4 pixels, derives a palette for each,
maps every pixel to a palette index or to escape and codes the index map as runs. Each CU gives exactly one
record on the entropy-coder link and one cost on the mode-decision link, in the order the CUs arrived. This
note gives everything that can be seen at the ports and registers. The algorithms that decide the record's
content are in the specification, and the Python model (``model/plt_model.py``) follows both.

Ports
-----

Every link is valid/ready. A beat moves in a cycle where both are high, and a sender keeps valid and data
stable until the beat moves.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``pclk``
     - in
     - 1
     -
     - register clock, any frequency up to 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - register reset, active low, synchronized inside
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1
     - clk
     - pixel link handshake
   * - ``pix_data``
     - in
     - 96
     - clk
     - four pixels, pixel *i* in bits 24i+23 to 24i, each R (high byte), G, B
   * - ``pix_first``
     - in
     - 1
     - clk
     - marks the opening beat of a CU
   * - ``pix_cu_size``
     - in
     - 1
     - clk
     - 0 for 16x16 (64 beats), 1 for 32x32 (256 beats), read at the opening beat
   * - ``pix_qp``
     - in
     - 6
     - clk
     - QP for escape quantization (0 to 51), read at the opening beat
   * - ``pix_slice_start``
     - in
     - 1
     - clk
     - empties the palette predictor before this CU, read at the opening beat
   * - ``ec_valid``, ``ec_ready``
     - out, in
     - 1
     - clk
     - record link handshake
   * - ``ec_data``
     - out
     - 64
     - clk
     - record beat
   * - ``ec_last``
     - out
     - 1
     - clk
     - high on the last beat of a record (the trailer)
   * - ``cost_valid``, ``cost_ready``
     - out, in
     - 1
     - clk
     - cost link handshake, one beat per CU
   * - ``cost_data``
     - out
     - 32
     - clk
     - estimated bits of the CU
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address of a 32-bit register
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32
     - pclk
     - write and read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - pclk
     - transfer done, transfer refused
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk
     - scan chains (shift mode only)

A pixel beat *n* of a CU holds raster pixels 4n to 4n+3 of that CU. For a CU of width W the pixel at
position *p* is at x = p mod W, y = p div W.

Both reset pins and every handshake between ``clk`` and ``pclk`` pass two-flop synchronizers. The counts of
cycles and edges in this note take each synchronizer to pass a change at the second rising edge of its
clock after the change. A synchronizer whose first flop settles late passes it one edge later.

CU framing
----------

The opening beat of a CU sets its size, QP and slice start. The CU then takes exactly 64 or 256 beats,
whatever ``pix_first``, ``pix_cu_size``, ``pix_qp`` and ``pix_slice_start`` say on the later beats.
``pix_first`` is checked, not obeyed. The CU has a framing error when its opening beat has ``pix_first``
low, or when any later beat has it high. Such a CU is framed as usual, gives a record that is marked not
palette-coded, and is counted in ``ERRORS`` 15:0. It also sets bit 11 and counts in ``ERRORS`` 31:16 when it
has more than 256 colors.

Each CU takes the settings that the core holds when its opening beat is accepted. A register write
therefore takes effect from a later CU. Which CU that is, when the write lands close to an opening beat,
is free. A write reaches the core at most five ``pclk`` cycles and three ``clk`` cycles after it
completes, or seven and five when every synchronizer on the way settles late. A write followed by 64
``clk`` cycles without an opening beat therefore always applies to the next CU while ``pclk`` runs at
121 MHz or faster. With a slower ``pclk``, the same holds for a write followed by seven ``pclk`` cycles and
then six ``clk`` cycles without an opening beat.

Records
-------

A record is a sequence of 64-bit beats. Bits 63 to 60 give the beat kind. Fields not listed are 0.

.. list-table:: Header (kind 1), the first beat of every record
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - size (1 for 32x32)
   * - 6:1
     - QP
   * - 7
     - slice start
   * - 8
     - palette-coded
   * - 9
     - restart, set on the first record after a core reset
   * - 10
     - framing error
   * - 11
     - more than 256 distinct colors
   * - 12
     - traverse, 1 for vertical
   * - 18:13
     - palette size K (0 when not palette-coded)
   * - 25:19
     - predictor entries in use before this CU (P)
   * - 36:26
     - number of escape pixels (E)
   * - 52:37
     - CU sequence number, counted from 0 after each core reset

.. list-table:: Palette entry (kind 2), K beats in palette order
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - color (R in 23:16, G in 15:8, B in 7:0)
   * - 24
     - reused from the predictor
   * - 30:25
     - predictor position of the reused entry, else 0
   * - 35:31
     - palette index

.. list-table:: Run beat (kind 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 59
     - token valid
   * - 58
     - escape valid
   * - 57:31
     - escape value: R in 57:49, G in 48:40, B in 39:31 (9 bits each)
   * - 16
     - token mode, 0 for an index run, 1 for a copy-above run
   * - 15:6
     - run length minus 1
   * - 5:0
     - palette index of an index run (32 for escape), 0 for copy-above

When token valid is 0, bits 16:0 are 0. When escape valid is 0, bits 57:31 are 0.

.. list-table:: Trailer (kind 4), the last beat, with ``ec_last``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - cost, equal to the CU's beat on ``cost_data``
   * - 47:32
     - number of run tokens

The run unit visits the pixels in scan order, one scan position *t* at a time. A run beat is sent for each
position that has something to carry. Its token is the run that ended at position t-1, and its escape value
belongs to the pixel at position *t*. After the last position, one more run beat carries the last run. A CU
that is not palette-coded gives a header (K = 0, E = 0, traverse 0) and a trailer with cost 0xFFFFFFFF.

The palette order is the order a decoder sees. Entries reused from the predictor come first, in predictor
order, then the new entries. Run tokens carry palette indices. Runs depend only on which pixels share an
index, so the entropy coder may renumber the palette (for instance after mode decision keeps another
candidate) by remapping the index field alone.

Costs
-----

``cost_data`` carries one beat per CU in CU order, equal to the trailer's cost. The value 0xFFFFFFFF means
not palette-coded. After every core reset, the first beat on ``cost_data`` is the restart marker
0xFFFFFFFE, sent before the cost of the first CU accepted after the reset. The marker is sent as soon as
the reset ends, whether or not a CU follows. Mode decision drops every cost it still expects when it sees
the marker.

Registers
---------

Registers are 32 bits at byte addresses. An address that is not a multiple of four is unmapped. An
ordinary access completes in its first access cycle. A write with a value outside the legal range, a write
to a read-only register and any access to an unmapped address complete with ``apb_slverr`` high and change
nothing. A refused read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Legal writes
   * - 0x000
     - ``ID``
     - RO
     - 0x504C5401
     -
     - none
   * - 0x004
     - ``CLUSTER_LIMIT``
     - RW
     - 9:0 distance above which clustering opens an entry
     - 24
     - 0 to 765
   * - 0x008
     - ``ESCAPE_LIMIT``
     - RW
     - 9:0 distance above which a pixel is an escape
     - 48
     - 0 to 765
   * - 0x00C
     - ``PALETTE_MAX``
     - RW
     - 5:0 maximum palette size
     - 32
     - 1 to 32, and not above ``PRED_SIZE``
   * - 0x010
     - ``PRED_SIZE``
     - RW
     - 6:0 predictor size
     - 64
     - ``PALETTE_MAX`` to 64
   * - 0x014
     - ``RUN_COST``
     - RW
     - 7:0 index run, 15:8 copy-above run, 23:16 escape (bits)
     - 0x00180207
     - bits 31:24 zero
   * - 0x018
     - ``STATUS``
     - RO
     - 15:0 records sent, 16 a CU in flight, 22:17 palette size K of the last record sent
     - 0
     - none
   * - 0x01C
     - ``ERRORS``
     - RO
     - 15:0 framing errors, 31:16 CUs with more than 256 colors
     - 0
     - none

The limits compare with a sum of absolute differences over R, G and B. A range check sees the whole
32-bit write data. The counters of ``STATUS`` and ``ERRORS`` wrap at 16 bits and clear on a core reset.
Each count in ``ERRORS`` takes its CU before that CU's trailer moves on ``ec_``.

Reads of ``STATUS`` and ``ERRORS`` fetch the values from the core and wait with ``apb_ready`` low. With
``clk`` at 1.0 GHz such a read takes at most five access cycles, or six when ``rst_n`` falls while it waits.
The core takes one snapshot for each such read, so all fields of a read come from the same core cycle. The
snapshot is taken in a core cycle between the read's setup phase and its completion.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bits
     - Field
     - After a core reset
     - Changes
   * - 15:0
     - records sent
     - 0
     - counts one for each record whose trailer moves on ``ec_``
   * - 16
     - a CU in flight
     - 0
     - high from a CU's opening beat until its trailer and its cost have both moved
   * - 22:17
     - palette size K of the last record sent (0 to 32)
     - 0
     - takes K from the header of each record whose trailer moves on ``ec_``, 0 for a record that is not
       palette-coded, in the same core cycle as the record count
   * - 31:23
     - reserved
     - 0
     - always 0

Bit 16 is first seen by a snapshot of the fourth core cycle after the cycle in which the opening beat moves
at the port, and last by one of the third cycle after the later of the trailer and cost transfers. An
opening beat can wait in the ingest register only behind a CU that still holds the histogram or the CU-buffer
macro it needs, so bit 16 is already high while it waits.

Because the record count and the palette size change in the same core cycle, a read that counts N records
always shows the K of the N-th record since the last core reset, and 0 when N is 0. After a core reset the
palette size stays 0 until the next trailer moves, and a ``presetn`` reset alone leaves it as it was.

Resets
------

Each reset acts on its own domain only. A low pulse on a reset pin that spans fewer than two rising edges
of its clock may be ignored, and every other one acts as below, however short.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Every CU in flight is dropped. ``pix_ready``, ``ec_valid`` and ``cost_valid`` are 0 while the reset
       lasts. The predictor is emptied, and the counters and the palette size in ``STATUS`` clear.
       Registers keep their values.
   * - ``rst_n`` released
     - The core fetches a full copy of the settings, which holds every write completed before ``rst_n``
       rose. ``pix_ready`` stays 0 until the copy lands, at most eight ``pclk`` cycles after the later of
       the two releases, or ten when ``rst_n`` fell while the register side still answered the previous
       core reset. Beats are then accepted and dropped until one with ``pix_first`` and
       ``pix_slice_start`` both high, which opens the first CU. Its record has the restart flag. Records
       and costs of the dropped CUs are never sent. ``cost_data`` sends the restart marker first.
   * - ``presetn`` low
     - Registers return to their reset values. ``apb_ready`` stays 0, so no transfer completes.
   * - ``presetn`` released
     - The register file leaves reset on the third ``pclk`` edge after ``presetn`` rises (the third
       ``clk`` edge in test mode). An access started earlier waits with ``apb_ready`` low until that edge,
       and an ordinary access whose setup phase is sampled at that edge or later completes in its first
       access cycle. A ``STATUS`` or ``ERRORS`` read whose setup phase is sampled before the sixth ``pclk``
       edge after ``presetn`` rises (the ninth ``clk`` edge in test mode) can complete with ``apb_slverr``
       and data 0. Other accesses complete normally, and a ``STATUS`` or ``ERRORS`` read near a core reset
       has the outcomes below. CUs opened before ``presetn`` rises keep the core's copy. The reset values
       then reach the core as a write does that completes when the register file leaves reset.

A core reset reaches the register side through synchronizers in both directions, so a ``STATUS`` or
``ERRORS`` read near one has the outcomes below. Edges are rising edges of the register clock, which is
``pclk``, or ``clk`` in test mode.

.. list-table::
   :header-rows: 1

   * - Read
     - Outcome
   * - Setup phase sampled while ``rst_n`` is low, or at the first edge after ``rst_n`` rises
     - ``apb_slverr`` and data 0
   * - Waiting when ``rst_n`` falls in its first access cycle
     - ``apb_slverr`` and data 0
   * - Waiting when ``rst_n`` falls in a later access cycle
     - ``apb_slverr`` and data 0, or, if the core had already taken its snapshot for that read, a normal
       completion with the snapshot, which holds the counters as they were before the reset
   * - Setup phase sampled at the sixth edge after ``rst_n`` rises and at the seventh edge after it
       falls (the thirteenth in test mode), or later, and no sooner after ``presetn`` rises than the row
       for ``presetn`` released allows
     - Completes normally
   * - Setup phase sampled after the first edge after ``rst_n`` rises, but before the edges above
     - Either outcome

A read whose setup phase is sampled at the fourth edge of the register clock after ``rst_n`` falls (the
seventh in test mode), or later while it stays low, completes in its first access cycle with
``apb_slverr`` and data 0.

These counts hold when ``rst_n`` falls no sooner than a read would complete normally after the previous
core reset. A reset that follows sooner reaches the register side later.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Meeting requests
     - Outcome
   * - Register write while CUs are in flight
     - The CUs in flight keep their settings. The write applies from a later opening beat, as above.
   * - Two writes before the core took the first
     - The core receives the final values. It may or may not see the intermediate ones.
   * - Status read during a core reset
     - Completes with ``apb_slverr`` and data 0, as in Resets.
   * - Ingest and the run unit on one CU-buffer macro
     - Ingest writes only words that the run unit has passed. When both want the port in the same cycle,
       ingest goes first and the run unit waits. No data is lost either way.
   * - Record output and predictor match on one predictor macro
     - The record's palette read goes first, and the match of the next CU waits. The match only reads that
       macro, so the result does not depend on the order.
   * - ``ec_ready`` and ``cost_ready`` held low
     - The block stalls without loss. Records and costs come out complete and in order. Ingest stops
       (``pix_ready`` low) once every stage is full.

Throughput
----------

A worst-case 32x32 CU can start every 1,700 cycles in steady state. A record's header leaves as soon as its
CU enters the run stage, so with ``ec_ready`` high the gap between two headers is the time that the slowest
stage spent on the later CU. The testbench's sustained workload reports the largest such gap between
consecutive worst-case CUs. Opening beats are a poor measure, because an opening beat is taken into the
ingest register as soon as the previous CU's last beat is written, which follows the run unit two CUs
back. Their gaps swing by several hundred cycles around the same mean.
