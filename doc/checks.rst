Own checks
==========

The ``signoff`` command judges the block. These scripts cover what it leaves to the project. Each was run
once on a deliberately broken copy of its input, in a scratch folder outside the repository, and failed
as shown. A script that cannot run (a missing file or tool, a crash, an unparsed report) exits with a
failure, never with a pass.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Seen to fail on
   * - ``scripts/check_floorplan.py``
     - the die against the frozen outline of the configuration, with the starting utilization reported,
       keep-out, pin sides, macro places and orientation, scan chains, routing layers, on a placed database
       and the flow settings (run in CI)
     - ``pix_data[5]`` moved to the north edge ("pin pix_data[5] is on the north edge, not west"), one
       index-map macro flipped to MY (three failures), and a configuration whose ``DIE_AREA`` is 216.00 x
       166.32 um ("die 214.380 x 164.700 um is not the frozen outline")
   * - ``scripts/scan_shift_sim.py``
     - shifts patterns through all 16 chains of a netlist, finds each chain's length and polarity, and
       requires lengths within one flop
     - one scan input rewired to skip two flops (lengths 57 to 59), and one scan input tied to 0 ("0
       responses to a single one")
   * - ``scripts/four_state_sim.py``
     - a four-state simulation in Icarus in which no control output is unknown after reset
     - ``ec_last`` left out of the reset in a copy of ``plt_output`` ("unknown at clk cycle 42"), and
       Yosys missing from the path
   * - ``scripts/flat_timing.py``
     - that the netlist is flat, one level of kit cells and the four fakeram kinds, so flat timing is the
       block's own timing
     - a netlist with an added submodule instance, and a missing file
   * - ``scripts/check_targets.py``
     - utilization, SLVT share, keep-out, pin sides and the worst-case CU interval from the workload's
       log
     - a database copy with a cell moved into the keep-out, ``pix_valid`` moved to the east edge and half
       the LVT cells swapped to SLVT (31.2%), and bench logs without the figure line or with 1,800 cycles.
       ``tests/test_check_targets.py`` (CI) repeats the two bench-log cases
   * - ``flow/views/load_abstract.tcl``
     - the LEF abstract against the database: die size, every signal pin with its direction, layer and
       edge, the supply pins on M9 only, M1 to M7 obstructed around the keep-out and open inside it, M8
       obstructed over the whole outline
     - a widened LEF (75 faults), and a LEF with a pin removed, VDD moved to M8, the M3 obstruction removed
       and an M9 obstruction added (6 faults). Since the keep-out opening, also an abstract that obstructs
       M1 to M7 over the whole outline, as release 1.0's did ("the abstract obstructs the keep-out (0, 0)
       to (25, 25) um on M1", one fault for each of M1 to M7)
   * - ``flow/views/load_netlist.tcl``
     - each hand-off netlist links in OpenROAD with the database's instance and port counts
     - a netlist with one instance removed (81,834 against 81,835)
   * - ``flow/views/load_sdc.tcl``
     - each hand-off SDC stands alone (no ``source``, no environment variable, no ``at_mean_arrival``) and,
       read in OpenSTA with the hand-off netlist and SPEF at SS and FF, gives for every interface the
       worst setup and hold slack of the port summary made from ``constraints/``
     - views of release 1.0's clock-tree database, read without parasitics: the functional SDC with its
       ``clk`` reference register changed to another flop (18 of 22 interface lines differ, by 8 ps at
       FF), and the same file with a ``source`` line added
   * - ``flow/views/load_model.tcl``
     - each Liberty model reads in OpenSTA, has the LEF's pins and has setup, hold and clock-to-output arcs
     - a pin missing from the LEF, and a Liberty syntax error

Release 1.1 added the ``STATUS`` palette size as an ECO on the frozen design, and its ECO stages checked
their own steps: the patch applying with no fuzz, a fixed order of the new scan inputs, the router's rule
check in two tilings, a clean rule check of the frozen layout over the change's box, and the routing and
merge checks of the cut-down copy. These scripts stand at commit e2406a9, where this note lists each
check with the bad input it failed on, and runs e5 and r4 record them (``runs/e5.rst``, ``runs/r4.rst``).
The tree at head builds the field from ``rtl/``, so these checks are not part of its flow.

``model/plt_model.py --check`` regenerates the bench vectors and compares them with the committed ones. It
failed on a copy with one digit of ``expect_ec.hex`` changed and on a copy with a wrong register read
value.

Port rules under load
---------------------

Three groups of bench traffic test rules of the interface note that the earlier runs did not reach. Each
failed on the RTL before its mend, in a scratch copy, and passes now.

- Settings of an opening beat (``apb_reset``, 20 rounds at its end). A CU's opening beat waits behind a
  CU that holds the histogram while a write, or a ``presetn`` pulse, lands. Before the mend the first
  such record came out with ``CLUSTER_LIMIT`` 300 (K = 3) where 24 was held at the opening beat (K = 24),
  and 21 of 48 records differed. With the color table in, the old ``plt_ingest`` still fails the run.
- Core reset against the register side (``core_reset`` segments 6 to 14, ``apb`` segments 1 to 3).
  Writes during which ``rst_n`` falls, followed by a newer write, and ``STATUS`` and ``ERRORS`` reads
  with a reset pulse timed in ps from the register clock. Before the mend the CU after the reset took the
  older value (K = 32 where 1 was due), and reads across a pulse completed normally with cleared counters.
- Crowded color sets (``workload``). Six worst-case 32x32 CUs of a red and green grid, the web-safe colors
  with 40 others and a set that shares one bucket of two hash functions. On the hashed histogram the run
  stopped at the watchdog (317,520 cycles). With a longer bound its largest gap between headers was
  166,140 cycles.

Weaknesses of these tests, found in their writing or in review:

- The rounds of ``apb_reset`` do not check for themselves that each write lands while the opening beat
  still waits. Traces of the hashed design showed margins of 150 to 270 cycles, and the run still fails
  with the old ingest unit. A mutant that drops the ``in_cu`` term of the skid buffer's settings load
  passes the bench, because it differs only for a write within about 30 cycles of an opening beat, where
  the interface leaves the CU free.
- Inputs that meet a short core reset fail on the old RTL only in functional mode, and only at some clock
  phases. The edge counts in the interface note hold for a reset that follows the previous one after it
  has settled.
- The core serves a request only once it has seen it low since the reset answer. No run fails without
  that guard, because in simulation both synchronizers pass a change on the same edge, while on silicon
  they can differ by a cycle.
- A hand mutant that lets the register side load a copy while it sees the core in reset is not caught,
  because the copy is withdrawn again and nothing changes at the ports.

Surviving mutants
-----------------

The ``mutants`` check of run p3 leaves three survivors in the draw over all modules, and a repeat on the
same RTL leaves the same three. Run alone on the RTL of release 1.0, once with lock, design and bench and
once with coverage as well, the check catches 27 of 30 mutants over all modules and 18 of 20 in control
logic both times. Its survivors are those three and two in the draw over control logic, 93 and 102. A
survivor is answered with a better test, never with a change to the design or the draw. For these five no
test at the ports can fail, for the reasons below, so they stand as survivors and the bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no test at the ports fails
   * - 3
     - ``queue_count != 2'd2`` stuck at 1 in ``place_load`` (``rtl/plt_predictor.sv``)
     - In PLACE the predictor writes only the macro that is not current. Stage 3 reads its palette from
       the macro recorded when its CU entered stage 3, which is the current one, because the predictor
       starts a CU only after the CU before has moved to stage 3 and flips ``current`` only at the end of
       its own CU. The write grant is therefore never refused in PLACE, every queued entry is written in
       the next cycle, and the queue never holds two entries. The condition is always true.
   * - 16
     - ``next_threshold[9]`` inverted in follow mode (``rtl/plt_ingest.sv``)
     - The threshold rises by 512 pixels for the first beats of a CU (0 to 119 after a horizontal
       traverse, 0 to 95 after a vertical one) and for the last row or column group, and falls by 512 for
       the beats between. Beats are taken in order, so every lowered beat waits behind a raised one that
       needed 992 (or 896) pixels, which is past its own correct threshold. No word is written before the
       run unit has passed it, and every output is unchanged. Only ``pix_ready`` rises later: in the
       mutants check's workload run the workload takes 27,940 cycles against 27,791, and the CU interval
       stays at 1,674. The specification bounds only the interval, so a failing test would need a figure
       that the specification does not give.
   * - 32
     - output of entry 1 of the pixel queue inverted, bit 1 (``rtl/plt_index.sv``)
     - The entry is a flop that holds its value through a multiplexer, so with its output inverted the
       stored bit toggles in every cycle that does not write it. The entry is read once, when its pixel's
       result returns from the distance array five cycles after the query. That latency is fixed
       (``LANES`` = 32, no stall), so the read always falls on a cycle in which the bit has its written
       value, and the escape, the index and every output are unchanged.
   * - 93
     - bit 1 of the next ``phase`` inverted, both at ``start`` and when counting (``rtl/plt_index.sv``)
     - The phase now counts 2, 1, 0, 3 from ``start`` instead of 0, 1, 2, 3. It still repeats every
       four cycles, so the first word is read two cycles late and every later read, result, write-back
       and the done pulse keep their spacing. Index assignment of every CU ends two cycles later and
       every output value is unchanged. Only the timing moves: a record header leaves up to two cycles
       later for each CU of a sequence limited by stage 2, the workload run takes 27,819 cycles against
       27,791, and the CU interval is 1,676 against 1,674. The specification bounds only the interval
       (1,700 cycles), so a failing test would need a figure that the specification does not give.
   * - 102
     - ``!fetch_valid`` stuck at 1 in ``fill_end`` (``rtl/plt_predictor.sv``)
     - FILL now ends in the cycle in which the last old entry returns from the macro, not the cycle
       after. FILL writes only the macro that is not current, whose grant is never refused (as for
       mutant 3), so that entry is still written in the same cycle and ``fill_count``, ``in_use`` and the
       macro come out as before. The predictor only raises ``done`` one cycle early. Index assignment
       of the same CU starts with it and needs more than 256 cycles even for a 16x16 CU (64 words, one
       every fourth cycle), while the predictor needs at most about 200 (64 match reads, up to 32
       cycles lost to record reads, 32 placements and 64 fill reads). Stage 2 waits for both, so no
       output changes in any cycle. The mutant would lose the entry only if that last write were
       refused.

Mutant 32 was also simulated outside the check. The bench, built on a scratch copy of the RTL with the
mutant written out as a toggling bit, passes ``escapes``, ``workload`` and ``basic``, while the same copy
with the bit inverted only where it is read fails ``escapes`` at its first escape beat in that entry.

Mutants 93 and 102 were simulated the same way, each written into a scratch copy of the RTL and run
through all twelve bench runs with a checksum of every output port in every ``clk`` cycle. Both pass
every run.

- Mutant 102 gives the same checksum as the design in all twelve runs, although its changed condition
  is met 114 times. In a copy of the design no write is refused in PLACE or FILL, ``hold_valid`` never
  rises, and index assignment ends at least 106 cycles after the predictor in each of the 160 coded CUs of
  the twelve runs. The coverage check agrees: the hold branches (``rtl/plt_predictor.sv`` lines 215, 287
  and 338) are the only ones of the predictor that the bench never reaches.
- With the write grant forced low in the cycle of the last fetch of FILL, the design still passes every
  run with unchanged checksums, because the held entry is written a cycle later. The mutant with the same
  refusal fails all twelve runs. In the ``predictor`` run its first error is a header that counts 4
  predictor entries in use against 5.
- Mutant 93 changes the checksum of every run by timing alone. Its record headers leave 0 to 47 cycles
  later than the design's, and the ``workload`` run reports ``FIGURE cu_interval_cycles 1676``.

With the color table and the core reset handshake (commit d38f8ba), the check caught 27 of 30 mutants over
all modules and 16 of 20 in control logic. Survivors 3 and 16 are the ones above, and 92 and 99 are
mutants 93 and 102 of the earlier draw under new numbers. Three survivors are new, and for none of them
can a test at the ports fail in simulation:

- 19, ``status_ack`` stuck at 1 in the statement that clears it when the request falls
  (``rtl/plt_settings.sv``). In the netlist the stuck net is the acknowledge where it holds itself, so
  the acknowledge follows the synchronized request and no longer waits until the request has been seen
  low since the reset answer. The snapshot still waits. The mutant differs only after a core reset that
  meets a waiting status read, while the old request is still high at the core. Its acknowledge rises no
  earlier than ``core_in_reset``, which rises in the cycle after the first reset cycle, because the
  acknowledge is held low until the reset ends. A request is high at the core only while the answer to
  the previous reset is low there, so an earlier answer never holds ``core_in_reset`` back. Both signals
  cross on identical two-flop synchronizers, so the register side sees ``core_in_reset`` first or at the
  same edge and cancels the read, as the design does. The false acknowledge falls in the cycle in which
  ``core_in_reset`` falls, so no later read sees it either. A scratch co-simulation of ``plt_apb`` and
  ``plt_settings`` against the mutant, with core resets of one to four cycles every 1 to 60 cycles and
  back-to-back register accesses, gave the same port values in 2.4 million accesses over six seeds in
  both clock modes, although the two acknowledges differed in about 600,000 core cycles of each
  functional run. With ``core_in_reset`` delayed by one ``clk`` cycle on its way to the register side,
  the mutant answers reads that the design cancels, without an error and with stale data. A
  synchronizer that resolves a ``pclk`` edge late would do the same on silicon, so this is a real fault
  that only a bench with synchronizer delay could show.
- 106, ``next_index[2]`` stuck at 1 at ``start`` (``rtl/plt_predictor.sv``). The mutated multiplexer
  input is the hold path of ``next_index`` in a ``start`` cycle, so bit 2 is set where the design keeps
  the old value. ``next_index`` is read only by ``place_load`` in PLACE, and the predictor enters PLACE
  only from MATCH, at the edge at which ``match_end`` loads ``next_index`` from ``reused_count``. The
  value written at ``start`` is therefore always overwritten before it is read, and the mutant is
  equivalent. A scratch proof by k-induction (SymbiYosys, with the macro outputs left free) shows on the
  RTL that neither ``place_load`` nor PLACE occurs between a ``start`` and that load. It fails at once on
  a copy that skips the load when ``slice_start`` is high.
- 109, ``!overflow_set`` stuck at 1 in ``keep`` (``rtl/plt_histogram.sv``). It lets a CU that has
  already overflowed write entry 0 of the table. That CU is never read back and its bins are cleared on
  release, so at most ``count_done`` moves by a cycle or two, which no port shows.

STATUS palette size
-------------------

The palette size field of ``STATUS`` is a 6-bit register in ``plt_output`` (``sent_palette_size``) and six
bits of the status snapshot in ``plt_settings``. The ``mutants`` check on the RTL with the field draws no
mutant in its lines (27 of 30 caught over all modules with 3 proved equivalent, 18 of 20 in control logic,
and the survivors 3, 16, 32, 93 and 102 all lie elsewhere). The obvious mutants of the field were
therefore written into scratch copies of the RTL outside the repository, and the whole bench was run on
each with ``signoff run signoff/ellsworth_plt.toml --only bench``. Every one fails the bench.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Mutant
     - Failing runs
     - First failure
   * - one bit of the register stuck at 0 (six mutants, bits 0 to 5)
     - both ``core_reset`` runs, and ``apb``, ``apb_reset`` or ``framing`` for the bits their reads set
     - ``status_palette_size``, for instance "K 23 with 8 records, expected 31" for bit 3
   * - one bit stuck at 1 (six mutants)
     - both ``core_reset`` runs and ``apb``, plus ``apb_reset`` and ``framing`` for bits 0, 3, 4 and 5
     - ``apb_read_mismatch`` and ``status_palette_size``
   * - written on every beat that moves on ``ec_``
     - both ``core_reset`` runs
     - "K 32 with 4 records, expected 3" while the 32x32 record is sent
   * - written on the header beat
     - both ``core_reset`` runs
     - the same as for every beat
   * - written in the cycle the trailer moves, one cycle ahead of the record count
     - ``core_reset``
     - "K 0 with 2 records, expected 1", in one round of the held records
   * - no clear on the core reset
     - both ``core_reset`` runs
     - ``apb_read_mismatch`` on the read 30 cycles after the release, and "K 3 with 0 records, expected 0"
   * - snapshot bits follow the register instead of the snapshot
     - ``core_reset``
     - "K 0 with 4 records, expected 1", three times in the held-record rounds

The mutant that writes the register in the trailer's own cycle is caught by a single read whose snapshot
falls in the one cycle where it differs, so a one-cycle skew against the count is not caught in general.
``tests/test_model.py`` fails (``test_status_palette_size``) on a copy of the model that keeps the palette
size across a core reset.

The bench was also run on release 1.0.1's RTL, which has no palette size field, in a scratch copy of the
project. Five runs fail, the first in ``apb`` with "read of 0x018 gave 00000005 expected 00280005", so the
bench and its cases check the field.

Held registers
--------------

The clustering unit's pipeline registers that load only with a valid bin (divider, pair pipeline, weighted
color, bin counts) must never be read while they hold. A probe in a scratch copy of the tree replaced every
new hold with an inversion of the register each cycle, and all 12 bench runs passed,
with the CU interval at 1,674 cycles. The same bench fails all 12 runs when ``pair_above`` is inverted
while its stage is valid, so it sees the pair pipeline. An enable one stage late on the pair pipeline
(``stage_valid[PAIR_STAGE]`` for ``stage_valid[PAIR_STAGE-1]``) passed all 12 runs. Within a pass the bins
arrive without gaps, so the two enables differ only at the first and last bin, where the held value is
either masked or equal, and the bench cannot tell them apart. This is listed as a weakness of the bench.
The probe ran on run a1's RTL, in which the pair units held too. They load every cycle since commit
72c9f4c, so the probe covered more held registers than the tree now has, and it was not run again. The
probe is not part of the tree.

