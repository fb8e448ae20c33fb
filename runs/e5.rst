Runs e5 and e5b: why the ECO did not repeat, and two runs of the corrected scripts
===================================================================================

Run r3 built the STATUS palette-size ECO again from the scripts and the frozen database of run e4 and got
other wires (router markers by pass 838, 62, 26 ... 0 against e4's 804, 34, 32 ... 0), one of which
failed sign-off. These runs find the cause, correct it, and show that two runs from the same frozen
database now give the same wires.

Cause: an order taken from object handles
-----------------------------------------

e4's build folder (the working checkout, base linked to r2's frozen database) and r3's (the clone of r2)
both still held every ECO stage's output. They were compared file by file with ``sha256sum`` and ``diff``:

.. list-table::
   :header-rows: 1

   * - Output
     - e4 against r3
   * - frozen ``6_final.odb`` (the start of both)
     - equal (e4's base was a link to r2's folder, the one r3 ran in)
   * - ``eco_plan.tcl`` (``eco/cones.py``), ``eco_cells.txt``, ``eco_touched.txt``
     - equal
   * - ``5_2_eco_shift.odb`` (``eco/palette_size.tcl``)
     - equal
   * - ``eco_endpoints.txt`` (``eco/palette_size.tcl``)
     - the same 40 lines, eight of them in another order
   * - ``5_2_eco_placed.odb`` (``eco/func_hold.tcl``)
     - different: hold cells ``eco_func_hold_11`` to ``_30`` have other sizes and places
   * - ``eco_route_before.def`` (the cut-down copy), ``eco_wires.txt``
     - different

``eco/palette_size.tcl`` wrote the scan inputs of ``eco_endpoints.txt`` through ``lsort -unique`` on the
list of database pins. In Tcl these are handle strings that hold the object's memory address, which
changes from session to session, so the sort order did too. ``eco/func_hold.tcl`` walks that list in
order, numbers its hold cells in that order and legalizes them one round at a time, so the cells came out
with other names, sizes and places, and from there the cut-down copy and the router's input differed. The
other candidates were ruled out:

- ``eco/cones.py`` iterates Python sets only inside ``any()`` or through ``sorted()``, and its plan was
  equal in e4 and r3 (and in e5 and e5b below) without PYTHONHASHSEED set.
- Tcl dicts keep insertion order, and every other list of the ECO scripts is built from the database's
  own iteration (``getNets``, ``getInsts``) or sorted by name. ``grep lsort`` over eco/ and flow/ finds no
  other sort of handles.
- Names that the database or a counter gives (``eco_func_hold_N``, ``eco_net_N``) follow the order of the
  lists above, so they repeat once the lists do.
- Thread counts: r3's make log shows ``openroad -threads 12`` for its five routing sessions and
  ``-threads 8`` for the other three, as in e4's stages, whose keys hold the count. The router's CPU to
  wall time in its later passes was about 9 in r3, where the frozen sign-off shared the cores, and about
  11 in e4 and e5. Sharing the cores changes the time, and the input comparison above shows where the
  results parted before the router started.
- The start database was the same file.

So the router was not at fault: it was given a different layout. ``eco/palette_size.tcl`` now writes the
scan inputs in the order in which the chains took them, each once (commit 882eb42).

Repeat: e5 and e5b at commit 882eb42
------------------------------------

Both ran ``make change`` from ``change_synth`` (e5 in the working checkout's build folder, e5b with
``BUILD`` set to a second folder), each with its base linked to r2's frozen database, at the same thread
counts. e5b was stopped after ``change_wires``.

.. list-table::
   :header-rows: 1

   * - Output
     - e5 against e5b
   * - ``eco_plan.tcl``, ``eco_cells.txt``, ``eco_touched.txt``, ``eco_endpoints.txt``, ``eco_nets.txt``
     - equal (``sha256sum``)
   * - ``5_2_eco_shift.odb``, ``5_2_eco_placed.odb``
     - equal (``md5sum``)
   * - ``eco_route_before.def`` (the cut-down copy: 20,025 held nets, 28,094 cells)
     - equal
   * - router markers by pass
     - 800, 43, 34, 2, 2, 0 in both; the region's rule check counted no marker (377 left out at tile
       edges) in both
   * - ``eco_wires.txt`` (DEF routing of the 497 routed nets), ``eco_route_after.def``
     - equal (``cmp`` and ``sha256sum``)

The same ``cmp`` on e5's ``eco_wires.txt`` against r3's reports "differ: byte 593, line 1", so the
comparison tells two different layouts apart. e5b's router took 23.8 minutes beside the scratch checks
below; e5's took 22.6.

e5's own later stages did not run at this commit: ``change_check`` was killed for memory (33.7 GB in its
first check, beside e5b's router) and led to the change below, which also changes ``eco/wires.tcl`` and
so every ECO routing stage's key. The ECO with the final scripts runs in the release check, run r4.

Merge check against sign-off
----------------------------

``signoff help layout`` says that a bare ``drt::check_drc`` reports false markers at its tiles' edges and
that sign-off leaves those out. The check tiles the layout in 7 x 7 gcells (3.99 um here). All 363
markers that it read in the frozen layout over r3's box lie within 42 nm of a tile edge; the one marker
that sign-off failed in r3 lies 426 nm from the nearest. ``rule_check`` in ``eco/wires.tcl`` now runs the
check twice, the second time with the gcell grid moved by half a tile, and counts a marker where a run
reports it more than 0.1 um from its own tile edges. On r3's merged layout the two runs reported 362 and
125 markers; 485 lay at their run's tile edges, and the remaining two were the same marker, the M2 corner
spacing of r3, which both runs reported 0.43 and 0.93 um from their tile edges.

``eco/route_merge.tcl`` no longer lets a marker pass because the frozen layout shows one of its kind.
Every marker that counts sends each of its nets, new or held, back to ``eco/route_nets.tcl``, which routes
them on a cut-down copy of the merged layout, and the merge runs again, up to three rounds. Put through
these rounds in a scratch build, r3's wires gave 1 marker in round 1 (``_052577_`` and ``_052580_`` routed
again on a copy of 70 squares in under two minutes) and none in round 2.

The first version checked the whole box in one call. Over e5's box it took 33.7 GB and the kernel killed
it beside e5b's router; a 40 x 40 um box took 8.6 GB in 25 s. The check now runs in pieces of at most
12 x 12 tiles. With the pieces, r3's wires were put through the rounds again: round 1 counted the same
marker (421 left out at tile edges against 485 in one piece; why the pieces report fewer edge markers
was not looked into) and routed the same two nets again, and round 2 counted none; the three sessions took 12.9
minutes. ``eco/start_check.tcl`` on the frozen layout over e5's box widened by 3 um counted no marker (484
left out at tile edges) in 6.1 minutes.
