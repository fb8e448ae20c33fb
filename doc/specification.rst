Ellsworth-PLT specification
===========================

Ellsworth-PLT is the palette encoder of our HEVC screen-content encoder core. For every 16x16 and 32x32
candidate CU it derives a palette of up to 32 colors, maps each pixel to a palette entry or to escape,
quantizes the escapes and codes the index map as runs. It hands a record to the entropy coder and an
estimated bit cost to mode decision. The block is ``ellsworth_plt``, one flat ASAP7 block at 1.0 GHz with
ten SRAM macros. Each of the eight encoder cores of the transcoder holds one instance.

The ports, registers, record format and reset behaviour are in ``interface.rst``. This note covers the
function, the pipeline, the sizes and the physical plan.

Function
--------

We give each step exactly, because the Python model (``model/plt_model.py``) and the RTL must agree bit
for bit. A color has R in bits 23:16, G in 15:8 and B in 7:0. SAD(a, b) is the sum of absolute
differences of the three components (0 to 765).

Histogram
~~~~~~~~~

The histogram holds up to 256 bins, each a color and a count that saturates at 1,023. Each distinct color
takes the next bin (0, 1, 2 and so on) at its first pixel in raster order, so the bins depend on the pixels
alone, whatever the stalls. The 257th distinct color marks the CU as not palette-coded. A pass reads the
bins in the order they were taken.

Clustering
~~~~~~~~~~

Pass 1 starts with no entries and reads every bin (c, n) in pass order. A color opens a new entry, with
itself as the seed, when no entry is open, or when its smallest SAD to the seeds is above
``CLUSTER_LIMIT`` and fewer than ``PALETTE_MAX`` entries are open. Otherwise it joins the entry with the
smallest SAD, and the lower index wins a tie. Each entry sums color times count per component and the
count. The centroid of each component is floor((2 sum + count) / (2 count)), the count-weighted mean
rounded half up.

Pass 2 reads the bins again against the pass-1 centroids and opens nothing. An entry that ends pass 2 with
no colors is dropped, and the others are renumbered in order without gaps. This happens when two pass-1
centroids coincide, since every tie then goes to the lower entry. The pass-2 centroids of the K remaining
entries form the palette in cluster order.

Index assignment
~~~~~~~~~~~~~~~~

Every pixel, in raster order, goes to the nearest palette entry, and to the lower cluster index on a tie,
before the predictor moves reused entries first. A pixel whose distance is above ``ESCAPE_LIMIT`` is an
escape (index 32). An escape is quantized per component with the flat forward scales of the standard:

   q = (v x scale[QP mod 6] + 2^(shift - 1)) >> shift, shift = 14 + QP / 6,
   scale = 26214, 23302, 20560, 18396, 16384, 14564

At QP 0 a component of 255 gives 408, so an escape takes 9 bits per component.

The unit counts horizontal transitions H (a pixel whose left neighbour has another index) and vertical
transitions V (likewise with the pixel above). Escape counts as one index. The traverse is vertical when
V < H, else horizontal.

Predictor
~~~~~~~~~

The predictor holds up to 64 colors, P of them in use. A core reset empties it, and so does a CU with
slice start, before that CU and whatever its outcome. For a palette-coded CU, each predictor entry in
order takes the lowest untaken palette entry of exactly its color, if there is one, and is marked reused.
The palette order is the reused entries in predictor order, then the other entries in cluster order. The
next predictor holds the whole palette in palette order, followed by the unused old entries in order, up
to ``PRED_SIZE`` entries. A CU that is not palette-coded leaves the predictor as it was.

The predictor follows the CUs in arrival order, because mode decision does not tell the block which
candidate it keeps. Its reuse flags serve the cost estimate, and the record carries every entry with its
flag, so the entropy coder codes the predictor syntax from the final decision.

Runs
~~~~

The run unit scans the index map in snake order, by rows for a horizontal traverse (even rows left to
right, odd rows right to left) and by columns for a vertical one (even columns downwards). The pixel
"above" a scan position is the one at the same place in the previous row or column. A run is coded as an
index run or a copy-above run. Its estimated cost is the programmed start cost of its mode plus eg(L) =
2 floor(log2 L) + 1 bits for a length L.

At the start of a run both modes are candidates, copy-above only when the pixel equals the one above.
Each following pixel keeps a candidate alive while it matches (the run's index, or the pixel above). The
run grows while either candidate lives. When neither does, the run is emitted in the mode that lived
longest. When both lived to the end, copy-above is chosen if its start cost is not above the index run's.
The next run starts at the pixel that broke the last one, so the unit never steps back and takes one pixel
a cycle.

The CU cost is P + 24 (K - R) + 6 bits for the palette (R entries reused), plus every run's cost, plus
``RUN_COST`` escape bits for each escape pixel.

Pipeline
--------

Three CUs are in flight, each in its own stage.

1. Ingest and histogram (CU k+1). Beats are written into the free CU-buffer macro, one word per beat, and
   every pixel is counted.
2. Palette and index (CU k). Pass 1, division, pass 2, division, then index assignment of every pixel,
   with the predictor match beside it.
3. Runs and output (CU k-1). The run unit reads the index map and the escapes and the record goes out.

A CU keeps its CU-buffer macro until the run unit has passed its last pixel, because index assignment
writes the quantized escapes back into it. The two macros alternate between CUs. The index map is a
ping-pong pair, and the histogram is free once pass 2 ends.

Ingest follows the run unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two 32x32 CUs, ingest of CU k+1 does not wait for the run unit of CU k-1 to leave the macro. It
writes each beat into a word that the run unit has already passed. A horizontal traverse frees whole rows
(eight words) in order, and a vertical one frees groups of four columns (32 words). Ingest writes its
beats in the order the words were freed. For a vertical traverse that order is the word address (five row
bits, then three column bits) rotated left by three bits, so each CU carries a rotation of 0 to 7 steps,
one more than its predecessor's after a vertical traverse. Every unit addresses the macro through its
CU's rotation.

Beat n may be written once the run unit has passed 32 (n div 8 + 1) pixels after a horizontal traverse, or
128 (n div 32 + 1) after a vertical one. Ingest has priority on the macro's port, so escape reads of the
run unit wait and ingest is never starved. After or before a 16x16 CU, and after a CU that is not
palette-coded, ingest waits for the run unit to finish and the rotation returns to 0.

Histogram rate
~~~~~~~~~~~~~~

Equal colors within a beat are merged into one item at the first pixel's position, with a count of 1 to 4.
The bin colors sit in a table of 256 entries in flops, each with a valid bit. Two lookup ports compare one
item each with every valid entry, so the items of a beat are looked up two at a time in pixel order. A beat
of one or two items takes one cycle and a beat of three or four takes two, so a CU of 1,024 pixels is
counted in at most 512 cycles plus the pipeline, whatever its colors.

The lookup is pipelined in three stages:

- Lookup. Each port's item is held in one register for every 32 entries, so that the compares are driven
  locally. It is compared with every valid entry, and the matches of each group of 16 entries are
  registered.
- Decide. The group matches are encoded into a hit and an entry. An item that misses takes the next entry,
  port 0 before port 1.
- Write. New entries are written to the table, and every item goes to a bank.

Entries in the decide and write stages are not in the table yet, so each item is also compared with the
items in those stages and takes their entry on a match. Back-to-back items of a new color therefore share
one entry.

The counts are kept in the four 256x34 banks. Row e of each bank holds the color of entry e and a partial
count that saturates at 1,023. The item of port p goes to bank 2p + phase, where the phase changes every
cycle, so each bank takes at most one item every other cycle. The bank looks up the row's touched flag,
and sets it, in the cycle after the decision, reads the row in the next cycle and writes the sum in the one
after, so its reads and writes alternate and never collide. The flag is looked up a cycle ahead of the read so that the
macro enable comes from a flop. There is a touched flag for each bank and entry (1,024 flops), and an
untouched row is written with the item's count without a read. The flags and the table's valid bits are
cleared on release, at the end of pass 2, or as a CU that is not palette-coded enters stage 2.
``count_done`` follows ``cu_end`` once the last write has landed.

A pass reads row e of all four banks in one cycle, entry 0 in the cycle of ``pass_start``. In the cycle
that the macro outputs arrive, the bin is formed from the color of a touched bank and the sum of the
touched partial counts, saturated at 1,023, so a bank read is two cycles from its bin. The first bin
leaves four cycles after ``pass_start``, the others follow one a cycle, and the pass ends the cycle after
the last bin.

Worst-case interval
~~~~~~~~~~~~~~~~~~~

The worst case is a 32x32 CU with 256 distinct colors that opens all 32 entries. ``LANES`` is the number
of entries compared per cycle.

.. list-table::
   :header-rows: 1

   * - Stage 2 step
     - LANES = 32
     - LANES = 16
   * - Pass 1 (one color a cycle, 10-cycle loop)
     - 266
     - 522
   * - Centroid division (three dividers, one entry a cycle)
     - 45
     - 45
   * - Pass 2
     - 266
     - 522
   * - Centroid division
     - 45
     - 45
   * - Index assignment (1,024 pixels)
     - 1,036
     - 2,060
   * - Hand-over between CUs
     - 10
     - 10
   * - Interval
     - 1,668
     - 3,204

Only 32 lanes meet the 1,700-cycle interval, so ``LANES`` is 32. The stage-2 figure leaves 32 cycles, 2%.

The histogram of CU k+1 becomes free about 620 cycles into stage 2 of CU k and must be complete by about
cycle 1,660, which leaves it more than 1,000 cycles for 1,024 pixels. Counting takes at most 512 cycles
plus the pipeline for any set of colors. By cycle 620 the run unit of CU k-1 has freed at least half of its
macro, so ingest runs at the histogram's pace for the first half and then follows the run unit, ending by
about cycle 1,100. When every pixel of CU k-1 is an escape and the traverse is vertical, the run unit reads
the port every cycle, and ingest priority stretches the run unit by the 256 ingest writes to about 1,300
cycles, which still fits.

The bench's workload run (``+test=workload``) measures 1,668 cycles between headers for every worst-case
32x32 CU, with 256 random colors and with the crowded sets alike: a red and green grid in steps of 16, the
216 web-safe colors with 40 others, and 256 colors that share one bucket of two hash functions.

A 1080p60 stream has 121,500 32x32 areas a second, and each needs one 32x32 and four 16x16 evaluations. In
the same run, one worst-case 32x32 CU followed by four 16x16 CUs of 256 distinct colors, all opening 32
entries, takes 5,576 cycles from the header before the area to its last header: 1,668 cycles for the
32x32 CU and 1,068, 1,040, 900 and 900 for the 16x16 CUs. At that rate the areas take 68% of the core at
1.0 GHz.

Clustering loop
~~~~~~~~~~~~~~~

The path from a bin read to its accumulator update takes ten cycles: bank read, bin select, color
broadcast, distance, three levels of the minimum tree, decision, index fan-out and accumulate. An entry
opened at the decision must be seen by every color behind it, and up to six colors are in flight between
broadcast and decision. Beside the minimum tree, the unit computes the distance from each color to each
color ahead of it. At the decision these distances are selected by the opened bits of the colors ahead,
in opening order, and a later entry wins only with a strictly smaller distance, which keeps the
lower-index rule. Pass 1 therefore costs no extra cycles.

The run unit's choice depends on its own state from the cycle before, so that loop closes in one cycle.
The run costs are registered constants, and the estimate uses adders and compares only.

Units
-----

Every module is one file, ``rtl/plt_*.sv``. SRAMs, clock gates, the test clock multiplexer and the
synchronizers sit behind wrappers. The first synthesis of the whole design gave 68,762 standard cells, and
the RTL frozen for release 1.0 gave 70,734 (run p1), against about 50,000 in the first estimate. The color
table that replaced the hashed histogram banks brings the synthesized design to 80,813 cells (run g1), so
the planned size is now about 81,000 cells. The clustering unit (32 distance units, the fix-up, accumulators and
dividers) takes about 26,000 cells. The histogram, synthesized alone, takes about 35,000 cells, 8,800 of
them flops, with 6,900 flops in the color table and its lookup registers and 1,024 touched flags.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``plt_ingest``
     - pixel port registers, CU framing, tag, CU-buffer writes and the follow rule
   * - ``plt_cu_buffer``
     - two 256x128 macros, port priority
   * - ``plt_histogram``
     - merge, color table and lookup, four 256x34 banks with touched flags, pass reads
   * - ``plt_distance_array``
     - 32 distance units and the minimum tree
   * - ``plt_cluster``
     - both passes, seed fix-up, accumulators, dividers, final table
   * - ``plt_index``
     - index assignment, escape quantization, transition counts
   * - ``plt_index_map``
     - two 256x32 macros, four indices a word
   * - ``plt_predictor``
     - two 64x28 macros, matching, palette order, next predictor
   * - ``plt_run``
     - snake scan, run choice, cost
   * - ``plt_output``
     - record and cost formatting, output port registers, palette size of the last record sent
   * - ``plt_sequencer``
     - stage starts, CU tags, buffer ownership, counters
   * - ``plt_settings``, ``plt_apb``
     - register file and both clock-domain crossings

Clocks and resets
-----------------

``clk`` drives one tree from the south edge. The SRAM clocks are gated by their chip enables and hang on
the register tree. Synthesis inserts integrated clock gates (``ICGx1``) on every register group with an
enable, and their test enable is tied to ``scan_en``.

Most of a flop's power is its clock, so a register that only a valid stage reads loads only with that
stage's valid. In the clustering unit this covers the divider steps, the pair pipeline beside the minimum
tree, the weighted color and the bin counts. The distance array, its minimum tree and the pair units load
every cycle. The array and the tree are busy most of the time and sit inside the clustering loop, where a
clock gate would put the loop's registers on separate branches of the tree. The pair units share the
array's distance unit, and load ports on that module cost 3,456 cells after synthesis (run a1).

The tree builder groups the flops of each large clock net in clusters of at most 20 within 30 um, each
driven by a BUFx4, and keeps BUFx12 and BUFx8 for the trunk (``flow/config.mk``). The stock choice, a
BUFx12 for every ten flops, spent most of the tree's power in leaf buffers that toggle every cycle
(``runs/b1.rst``).

``pclk`` drives only the register file. In test mode a clock multiplexer puts that domain on ``clk``, so
every flop shifts on one clock.

Both resets are synchronized by two flops in their own domain, and every flop uses a synchronous reset, so
every flop can be a scan flop. Settings cross from the register domain by a four-phase level handshake on
a shadow copy that stays stable while the request is high. Status crosses back the same way. Every
crossing is bounded to 1.0 ns.

The core reset reaches the register side by a third four-phase handshake. ``plt_settings`` raises
``core_in_reset`` once the previous answer (``core_reset_seen``) has fallen, and holds it until the answer
rises and the reset has ended, so a reset of any length is seen. In the cycle that raises the answer,
``plt_apb`` cancels a waiting status read, withdraws a waiting settings copy and marks the registers for a
new copy, which it sends once the flag falls. From its reset until the answer arrives the core takes no
copy and no snapshot. A request raised before a reset is therefore never served after it, and a snapshot
whose acknowledge the reset cleared holds still while that acknowledge may still cross.

For each ``STATUS`` or ``ERRORS`` read the core copies all the status fields in one cycle into a snapshot
(``status_data`` in ``plt_settings``), and the register file reads only that snapshot. The fields are the
record count, the busy flag, the palette size of the last record sent and the two error counts.
``plt_output`` keeps that palette size in a 6-bit register (``sent_palette_size``), cleared by the core
reset. The register takes the header's K of the record in stage 3 when ``record_sent`` is high, which is
the cycle after the trailer moved and the same cycle in which the sequencer counts the record. A snapshot
therefore never pairs a record count with the palette size of another record.

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the flops of each clock, so the flops at the ports
must be clocked near that mean. Every port register must lie within 5% of its clock's period of the mean
(50 ps on ``clk``, 250 ps on ``pclk``) at every corner. Sign-off measures this (its port skew check),
and a port register is counted as sign-off counts it, in functional mode with the constraints' case
analysis and path exceptions:

- A port register is a flop whose setup check is reached from an input port other than a clock, or which
  starts a path to an output port that has an output delay. It belongs to the clock that reaches it.
- Paths under a delay bound (``set_max_delay``, which covers the two resets) and false paths make no port
  register.
- Clock gates and SRAM macros are never port registers.
- The mean is taken over every flop of the clock, port register or not. Each flop's arrival is midway
  between its early and its late arrival.

The scan ports keep a budget in functional mode, so the first flop behind each ``scan_in`` and the last
flop of each chain are port registers too, wherever stitching has placed them. In run p3 the chain ends
add 27 flops on ``clk`` to those behind the pixel, entropy-coder and cost ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival
     - Worst from the mean
     - Limit
   * - ``clk``
     - 236
     - 417 ps
     - 77.9 ps at ``cost_data[11]``, 8 registers over
     - 50 ps
   * - ``pclk``
     - 96
     - 179 ps
     - 38.2 ps at ``apb_rdata[5]``
     - 250 ps

The figures are from the sign-off run of run p3 at the slow corner. The project's own target script
counted 209 port registers in p3, because it looked only at the pixel, entropy-coder and cost ports and
took the mean over the port registers alone. Since sign-off measures this target, the script no longer
checks it.

Scan
----

All flops are swapped to ``SDFH`` scan flops after synthesis and stitched by location after global
placement into 16 chains balanced to one flop, running north to the scan pins. No chain ends on a
synchronizer's first stage. ``SDFH`` has only an inverted output, so chains may invert.

In shift, ``test_mode`` is high and the register-bus flops take ``clk`` through the test clock mux. The
following rules keep every shift path within one clock tree's skew:

- The mux's ``clk`` input is tapped from the core tree at the point where the register-bus flops then
  see ``clk`` at the core's mean arrival. The tree builder never balances that input as a leaf of its own.
- A chain links flops of one clock branch (the same clock gate, or the clock root) wherever the placement
  allows, and crosses between branches only between groups of such flops.
- Each chain shifts through its register-bus flops first, so it crosses between the two trees once.
- ``scan_en`` is timed in shift as an input at the shift period, which checks the functional
  constraints' multicycle on it.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall, sized to 46% utilization at the start for the RTL
frozen for release 1.0 and fixed since. The macros take 5,187 um2 and the synthesized standard cells then
took about 10,340 um2 (run p1), so the instances took 15,529 um2 and the core 33,724 um2. With a 2 um margin
the die is 214.38 x 164.70 um (35,308 um2). The present netlist, with the color table, starts at 18,039 um2,
53.5% of the core (run g1).

Utilization is the area of the placed instances other than fill and decap cells (standard cells, tap and
tie cells, and macros) over the core area, as the sign-off run reports it. At the start the instances are
those of the synthesized netlist. Both own layout checks take the figure from ``scripts/utilization.py``.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
   * - Monitor keep-out
     - southwest die corner, 25 x 25 um, hard placement blockage and routing blockage on M1 to M7, 2 um halo
   * - ``pix_`` pins
     - west edge above the keep-out, on M4 and M6
   * - Ingest registers
     - a column at least 14 um wide along the west edge, beside the ``pix_`` pins
   * - CU-buffer pair (16.72 x 84 um each)
     - west, above the keep-out and east of the ingest column, pins facing a 20 um channel between them
   * - Histogram banks (8.93 x 42 um each)
     - a 2 x 2 group east of the CU buffer, pins facing the array
   * - Distance array, accumulators, dividers
     - the middle
   * - Predictor pair (14.63 x 6 um each)
     - north of the array, near the register file
   * - Index-map pair (8.36 x 42 um each)
     - east of the array, pins facing west
   * - Run unit and ``ec_`` registers
     - between the index map and the east edge
   * - ``cost_`` registers
     - south edge, east of the middle
   * - ``clk``, ``rst_n``
     - south edge, middle
   * - APB, test and scan pins
     - north edge

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. The grid runs from the M1 rails through M2, M5 and M6
straps to an M7, M8 and M9 mesh. Macros join through M5 to their M4 pins. No shape of M1 to M7 enters the
keep-out, and M8 and M9 pass over it. The static drop is within 2% per rail with the macros at the
specification's powers: 4 mW for each 256x128, 1.5 mW for each 256x34 and 256x32, and 0.5 mW for each
64x28, 18 mW in all. Sign-off adds the fakeram Liberty's own clock energy, 1.345 pJ an edge or 2.69 mW a
macro clocked every cycle, which gating the macro clocks by their enables keeps down. The feed points are
the chip's bumps, 16 um pads at a 50 um pitch for each rail, fed where the M9 straps of their rail pass
under each pad.

RTL freeze
----------

The RTL was frozen at commit fede0ef. Since then it has changed only to add the palette size field of
``STATUS``, for release 1.1. In the sign-off of run p4, coverage by the bench is 99.3% of lines and 99.0%
of branches, and the bench catches 27 of 30 drawn mutants over all modules and 18 of 20 in control logic.
Run r4 gives the same figures with the field. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.
