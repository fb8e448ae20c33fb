Release 1.1 ECO
===============

Release 1.1 added the palette size K of the last record to ``STATUS`` (bits 22:17) as an ECO on the frozen
design's routed database. The files in this folder built and signed off that ECO at commit e2406a9, where
``make signoff`` ran them with the ECO's sign-off configuration, kept here in ``eco/signoff/`` (at that
commit it stood in ``signoff/``).

The layout at head is built as one design from ``rtl/``, which holds the change, so the flow, CI and
``make signoff`` no longer use these files. They run only from a checkout of e2406a9.

.. list-table::
   :header-rows: 1

   * - File
     - Role at e2406a9
   * - ``status_palette_size.patch``
     - the change to the RTL, model, testbench and cases, applied to a copy of the tree
   * - ``source_design.py``
     - points the copy's ``design.json`` at the patched sources
   * - ``cones.py``
     - compares the patched netlist with the frozen one and plans the cells to build
   * - ``palette_size.tcl``
     - builds the planned cells on the frozen layout and places them
   * - ``func_hold.tcl``
     - hold repair of the changed paths
   * - ``route_nets.tcl``
     - routes the changed nets on a copy cut down to the region of the change
   * - ``wires.tcl``
     - passes wiring between sessions as a DEF's NETS section
   * - ``route_merge.tcl``
     - puts the new wires into the full layout and checks them there
   * - ``start_check.tcl``
     - the router's check of the frozen layout, against which the merged wires are judged
   * - ``signoff/ellsworth_plt_eco.toml``, ``signoff/ellsworth_plt.common.toml``
     - the ECO's sign-off configuration and the part it shared with the frozen design's
