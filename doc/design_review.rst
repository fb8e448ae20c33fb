Design review
=============

Before design work, concrete cases were worked through the plan step by step: area and pin counts against
the floorplan, timing budgets across the interfaces and corners, the clock and power plans, and the
design's own hazards. Each case that broke the plan is a row below. A second pass over the plan added
cases S1 to S5. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers it. Bench runs are named by
their ``+test=`` argument (``tb/ellsworth_plt_tb.sv``), and model tests by their name in
``tests/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read-modify-write costs a bank two cycles, and a CU keeps its buffer macro until its runs end.
       Text CUs whose colors share a bank, or a background color on every beat, need up to 1,090 cycles of
       counting, and the interval grows to about 2,090.
     - high
     - Ingest follows the run unit through the macro with a rotated word order, and equal colors in a beat
       are merged. The counting itself is bounded by the color table (H4).
     - ``workload`` (four CU kinds in both traverse directions and escape-heavy vertical CUs, interval
       within 1,700)
   * - R2
     - With limit 8 and pass order (0,0,0), (200,200,200), (3,0,0), a fix-up against the newest seed
       alone opens a third entry where the model joins entry 0.
     - high
     - Distances to every color in flight are computed beside the tree and selected by opening order at
       the decision, in the same ten cycles.
     - ``cluster``, ``test_seed_rule_puts_third_color_in_entry_0``
   * - R3
     - After a slice start, the 16x16 candidates of a 32x32 area are matched against the 32x32 palette,
       which a decoder coding four 16x16 CUs never holds.
     - high
     - The predictor follows arrival order and the record carries every palette entry with its reuse flag,
       so the entropy coder codes the predictor syntax from the final decision.
     - ``predictor``
   * - R4
     - At QP 0 a component of 255 quantizes to 408, which a 24-bit write-back stores as 152.
     - medium
     - Escapes are written back and sent as three 9-bit components.
     - ``escapes``, ``test_quantize_values``
   * - R5
     - A probe bound with a stash rejects a 13-color CU whose colors share one home row.
     - medium
     - No stash. The color table that replaced the hashed banks takes every color up to the 256th in the
       next entry, so no set of colors is refused.
     - ``cluster``, ``test_shared_home_row_is_palette_coded``
   * - R6
     - After an even number of writes a core reset leaves request and acknowledge equal, so the core runs
       on defaults. A beat right after the reset starts a CU before the copy lands.
     - high
     - A four-phase handshake, a copy requested after every core reset with ``pix_ready`` low until it
       lands, defaults sent after every register reset, status reads refused during a core reset.
     - ``core_reset``, ``apb_reset``
   * - R7
     - A stray ``pix_first`` splits a CU, so two CUs give three records and every later cost is paired with
       the wrong candidate.
     - high
     - CUs are framed by beat count, ``pix_first`` is checked and counted, and after a core reset beats are
       dropped until an opening beat, whose record has the restart flag.
     - ``framing``, ``core_reset``
   * - R8
     - Predictor size 8 with palette size 32 writes 8 of 20 new entries, and the record reads stale words.
     - high
     - The next predictor always takes the whole palette, and a predictor size below the palette size is
       refused.
     - ``predictor``, ``apb``
   * - R9
     - With ``ec_ready`` in a flop of its own, the output moves a beat every other cycle.
     - medium
     - The ready inputs drive the output register enables through a two-entry skid buffer.
     - ``stalls``, ``workload``
   * - R10
     - Sign-off adds the fakeram clock energy (2.69 mW a macro at 1 GHz) to the specification's macro
       powers, and a grid sized for 18 mW misses 2% drop.
     - medium
     - Each macro's clock is gated by its enable and the grid is sized for both.
     - sign-off ``power`` and ``ir``
   * - R11
     - About 78 of the 107 ``pix_`` pins face the back of a CU-buffer macro placed against the west edge.
     - medium
     - An ingest column at least 14 um wide along the west edge, with the macros east of it.
     - ``scripts/check_floorplan.py`` in CI
   * - S1
     - Two pass-1 centroids coincide, every pass-2 tie goes to the lower entry, and the upper entry is
       divided by a count of zero.
     - medium
     - An entry with no pass-2 colors is dropped and the rest renumbered without gaps.
     - ``cluster``, ``test_pass_two_entry_without_colors_is_dropped``
   * - S2
     - After an escape-heavy vertical CU the run unit holds the CU-buffer port until about cycle 1,030,
       leaving the histogram about 630 cycles.
     - high
     - Ingest has priority on the port for freed words, and the run unit waits.
     - ``workload`` (escape-heavy vertical CU followed by 256 random colors)
   * - S3
     - A long ``ec_ready`` stall keeps stage 3 reading its palette from the predictor macro while the next
       CU's match reads the same macro.
     - high
     - Stage 3 reads from the macro recorded with its CU and has priority on the port. The next match only
       reads that macro, so it waits without changing the result.
     - ``predictor`` (holds of 480 to 1,000 cycles before a 32-color record, then a two-color CU, so that
       the record's palette reads meet the next match)
   * - S4
     - Rows depend on cache evictions, so the same pixels give different palettes under different stalls.
     - high
     - Rows are taken at allocation in pixel order, and a row held in the cache counts as occupied.
     - ``stalls`` (random input gaps, compared with the model)
   * - S5
     - After a core reset, mode decision pairs the next cost with a CU that was dropped.
     - high
     - A restart marker 0xFFFFFFFE goes out on ``cost_data`` first, and the block resumes only at a beat
       with ``pix_first`` and ``pix_slice_start``.
     - ``core_reset``

Power recovery
--------------

The plan for release 1.2 (``runs/b1.rst``, last section) changes enables and the clock tree, so it was
reviewed the same way, from the requirements, the specification and the plan alone. Rows P1 to P5 are the
faults shown, with what was changed or run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating the distance units and the minimum tree puts clock gates into the cluster loop. A path from
       the ungated broadcast register to a gated difference register, or from a gated tree stage to the
       ungated decision, shares only the top of the tree, so about 400 ps of clock path at SS carry 5% OCV
       on each side (about 40 ps of setup, 24 ps more hold at FF), and the enable ``query_valid`` must
       reach 32 gates across the array 90 to 160 ps before their flops' clock. The array is busy 79% of
       the cycles, so the saving is only about 0.37 mW.
     - medium
     - The array's distance units load every cycle (``query_load`` and ``sum_load`` tied high) and the
       minimum tree is unchanged. The divider and the bin-stage registers keep their enables, about 5.2 mW
       with the tree. The pair units later lost theirs too (run a1).
     - run a1 (setup and hold at SS and FF on the cluster loop, against b1)
   * - P2
     - The pair units compare the first colors of a pass with stages that hold no valid bin, which now
       keep the last colors of the previous CU or of a CU dropped by a core reset. The function stays the
       model's only if every such read is masked by an ungated valid or open bit, and the workload streams
       each pass without gaps, so it mostly exercises steady streams.
     - medium
     - No change. Every held value is masked by ``history_open``, which ``start`` clears, or by the
       stage valid bits, which are not gated.
     - Probe: every new enable's else branch inverts the register each cycle instead of holding it; all
       12 bench runs pass. The same bench fails all 12 runs when ``pair_above`` is inverted while valid.
       An enable one stage late on the pair pipeline is not seen by the bench (listed in
       ``doc/checks.rst``).
   * - P3
     - The tree settings were judged on TT slack and TT slew from placement estimates. Port clock arrival
       (50 ps from the mean at every corner), setup at SS and hold at FF in both modes were not measured,
       and earlier runs show that the estimates do not predict the port check (p3 read 77.9 ps at
       ``cost_data[11]``). The gated flops move to other branches and shift the mean.
     - medium
     - The settings go through the full flow and sign-off before release.
     - run a1 (sign-off ``clocks``, ``slack`` and the port budgets)
   * - P4
     - Trial x1 built 540 BUFx4 for 15,854 flops, so "clusters of at most 20 flops, each on a BUFx4" is not
       what it built.
     - low
     - Recounted on x1: 296 BUFx4 drive 5,720 flops (19.3 each), the clustered nets. The leaves of the
       small gated nets stay BUFx12 (1,284 drive 9,659 flops) and BUFx8 (74 drive 639). The plan says so.
     - ``runs/b1.rst``
   * - P5
     - The saving is recomputed as 1,265 flop-clock equivalents (1.64 mW), not 1,290, and the distance
       unit count as 1,184 flops. The leaf share leaves out the new gates' own subtrees, and clones of new
       gates are not counted.
     - low
     - The estimate is corrected in ``runs/b1.rst`` and the saving is measured at the tree stage of run
       a1.
     - run a1

Histogram color table and core reset handshake
----------------------------------------------

Crowded color sets of screen content (a red and green grid, the web-safe colors, colors sharing one hash
bucket) made the hashed banks probe for up to 166,140 cycles a CU, so the histogram became a color table
in flops with the counts in the banks. The core reset also became a four-phase handshake toward the
register side, and each beat now carries the settings of its port transfer. This plan was reviewed from
the requirements and the specification alone. Rows H1 to H10 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The specification's table of run p3 shows 77.9 ps of port clock arrival at ``cost_data[11]``
       against 50 ps, with ``clk`` and the ``cost_`` registers both at the south edge.
     - high
     - No change. That table is the case that led to the present tree settings, and sign-off's port skew
       check passed in the signed-off runs since (42.8 ps in run r4).
     - run g2 (sign-off ``clocks``: 30.0 ps at SS on ``clk``, 239 port registers, none over)
   * - H2
     - The pass formed a bin three cycles after the bank read, so a bin read took 11 cycles to its
       accumulator update against at most ten.
     - medium
     - The bin is formed from the bank outputs in the cycle they arrive, so a bank read is two cycles from
       its bin, and the loop is ten cycles again.
     - ``cluster``, ``workload`` (interval 1,668 cycles)
   * - H3
     - After a core reset the answer and the withdrawal of a settings request cross on separate
       synchronizers and can arrive a cycle apart, so the core could take a copy raised before the reset
       and open a CU with it.
     - medium
     - The core serves a settings or status request only once it has seen it low since the answer.
     - ``core_reset``, ``apb`` pass with it. No run fails without it, since in simulation both
       synchronizers pass a change on the same edge (listed in ``doc/checks.rst``).
   * - H4
     - The die was sized for the RTL of release 1.0, and the color table adds about 2,700 um2 of flops
       and compares, so the starting utilization is far above 46%.
     - medium
     - The outline stays fixed as the specification requires. The specification gives the synthesized
       size (80,813 cells) and the starting utilization (53.5%), and ``scripts/check_floorplan.py`` holds
       the die to the frozen outline and reports the figure.
     - run g1 (synthesis and floorplan; placement at 58.5%, global route without overflow)
   * - H5
     - If a bank set its touched flag with the write, a second item of the same entry two cycles later
       would find it clear and overwrite the count, so a one-color CU would count 1,016.
     - low
     - The flag is set in the cycle it is looked up, as the specification now says.
     - ``basic`` (a one-color 32x32 CU paced by idle cycles, counted 1,023)
   * - H6
     - The specification released the bins only at the end of pass 2, which a CU that is not
       palette-coded never runs.
     - low
     - Such a CU releases the bins as it enters stage 2, as the design does, and the specification says
       so.
     - ``framing``, ``cluster`` (CUs of 257 colors followed by more CUs)
   * - H7
     - The worst-case section still gave the busiest hashed bank 580 cycles of its port.
     - low
     - Removed. Counting takes at most 512 cycles plus the pipeline.
     - ``workload``
   * - H8
     - One 32x32 and four 16x16 evaluations need about 5,741 cycles by the stage-start rules, not
       1,670 + 4 x 900, because a 16x16 CU after a 32x32 waits for its run unit.
     - low
     - The specification gives the workload run's figure, 5,576 cycles, 68% of the core at 1080p60.
     - ``workload``
   * - H9
     - The floorplan table gives no place to the color table, and the bank pins face one another.
     - low
     - No change. The placer spreads the table's 7,008 flops over a strip of about 130 x 50 um along the
       south edge (x 46 to 175 um, y 9 to 60 um), away from the banks. Run g2 routed that placement to 0
       markers in 3 h 57 min and met setup by 19.9 ps, so the table was not given a region.
     - runs g1 (placement) and g2 (routing, sign-off)
   * - H10
     - A 2 um margin around a 214.38 x 164.70 um die gives a core of 33,808 um2, not 33,724.
     - low
     - No change. The rows snap the core to 210.28 x 160.38 um, 33,724 um2.
     - ``scripts/check_floorplan.py``
