Run e3: the STATUS palette-size ECO on release 1.0's layout, not completed
==========================================================================

The STATUS change (bits 22:17, palette size K of the last record sent) is made as an ECO on release 1.0's
final database, rebuilt by run r1. ``make change`` at commit b2d8229 ran ``eco/cones.py`` and
``eco/palette_size.tcl`` on it. The run was stopped in the first pass of detailed routing, so there is no
routed ECO database, no timing on extracted wires and no sign-off yet.

Netlist change
--------------

``eco/cones.py`` compared the release's synthesized netlist with the new RTL's. Registers keep their RTL
names in both, and cells of the new cones that the release already computes (same function on the same
inputs) are read from the layout instead of being built again.

::

   12 new registers, 6 readers, 70 cells to build, 48 leaves
   new: sent_palette_size[0..5] status_data[17..22]
   readers: apb_rdata[17..22]

The 70 cells are the six AND gates and inverters behind the new registers and the rebuilt read
multiplexer of ``apb_rdata[22:17]``, which now selects between two status words for these bits. The
six readers' old multiplexer cells then drove nothing, and the script removed them (15 cells).

``eco/palette_size.tcl`` put each new register on the clock net of the nearest register that shares its
clock gate in the new netlist (``status_records`` for the palette size, ``status_data`` for the snapshot),
so the tree gained no level. The twelve flops went into the ten chains of 1,000 flops and then two of the
others, leaving 14 chains of 1,001 flops and 2 of 1,002.

Placement and scan hold
-----------------------

The start's cells were locked, the fill cells removed, and the detailed placer put the new cells into free
sites within 5.7 um of their starting points (no placement failures). Timed in shift at the flow's two
corners on placement estimates, 14 of the 24 scan inputs on new links were below the shift-hold stage's
5 ps margin and 9 were negative, the worst at -37.4 ps, since each new link crosses between clock branches.
The script puts a hold cell beside each such scan input and grows it until the link meets the margin. The
same script without that step, tried first on a global-routed copy of the start, gave the same readings:

::

   ECO: scan link into u_cluster.u_array.lane_distance[217] hold -37.4
   ...
   ECO: eco_hold_... HB4xp67_ASAP7_75t_L before u_cluster.u_array.lane_distance[217], hold 1.0
   ECO: eco_hold_... HB4xp67_ASAP7_75t_L before sent_palette_size[1], hold 13.2
   ECO: eco_hold_... HB4xp67_ASAP7_75t_L before u_cluster.u_array.lane_distance[218], hold 9.2

14 hold cells went in. The link into ``lane_distance[217]`` stays 4 ps below the margin with the largest
hold cell, on placement estimates. In all, the ECO adds 96 cells (12 flops, 70 logic cells, 14 hold cells)
and removes 15.

Routing
-------

Incremental global routing touched 171 nets, against the start's 75,845. Guides were cleared on the 75,689
routed nets that the change leaves alone, so the detailed router read 2,731 guides, only those of the
touched nets. Its first pass still works across the whole block. A first attempt reached 10% in 7.5
minutes with no marker, sharing the machine with r1's sign-off run, and was stopped to keep memory for that
run. A second attempt from the same plan (the same 171 nets and 2,731 guides) ran beside r1's views:

::

       Completing 30% with 1129 violations.
       elapsed time = 00:14:44, memory = 28476.24 (MB).
       Completing 50% with 1129 violations.
       elapsed time = 00:24:48, memory = 27926.49 (MB).

It was ended there by the end of the working session, so whether the later passes clear the 1,129 markers
is not known. Run e2's probe, with guides cleared the same way and no extraction in the session, showed
1,190 markers at 40% of its first pass.

Still open
----------

- Detailed routing of the touched nets to zero markers, and the count of nets rerouted.
- The flavour-swap stages in both modes on extracted wires, the finishing stage and the ECO's sign-off with
  ``[frozen]``, ``equiv`` and ``rtl``.
- The scan shift simulation on the ECO netlist.
- The release check of 1.1 from an empty build folder.
