Ellsworth-PLT integration
=========================

``ellsworth_plt`` is a flat ASAP7 hard block with ten SRAM macros inside. It runs on two clocks, ``clk``
at 1.0 GHz and ``pclk`` at 200 MHz, takes its supplies on M9 straps across the whole outline, and has its
signal pins on all four edges, grouped by interface. Each of the eight encoder cores holds one instance.

The clock and port budget tables below are head's (run g2). The other figures are from release 1.0.1
(commit f3d88d1): the final database of run r1, which rebuilt
release 1.0's layout (run p4) from its own commit, and the sign-off run and views of r1
(``runs/r1.rst``), which gave SIGNOFF PASS. Release 1.1 (commit e2406a9) added the palette size to
``STATUS`` as an ECO on this layout (run e4). Its outline, pins and placement of the frozen cells are those
of 1.0.1, and the figures that it changes are listed under Release 1.1 near the end of this note.

The tree at head holds release 1.1's function with the same pins and outline, built as one design from
``rtl/``, with the histogram rebuilt as a color table and a four-phase core reset handshake toward the
register side. Run g2 routed head's layout and its sign-off run passed every check but the two release
1.2 power goals (``runs/g2.rst``), so head is not signed off. Head's figures from run g2 differ from
release 1.0.1's: 80,803 cells after synthesis and 87,896 placed (61.8% of the core with the macros),
16 scan chains of 1,269 flops each, mean ``clk`` arrival at the flops 459.2 ps at SS and 268.9 ps at FF,
mean ``pclk`` arrival 201.1 ps and 109.5 ps, port clock arrival within 30.0 ps of the mean at SS, and
50.34 mW at the workload with 1.21% of static drop on VDD and 1.30% on VSS. The clock and port budget
tables below are run g2's. The scan, power and view figures further down are release 1.0.1's and were not
rewritten for head. The reset rules under Resets
are head's.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 214.38 x 164.70 um (35,308 um2), origin at the lower left corner
   * - Core
     - 2 um inside the outline on every side
   * - Monitor keep-out
     - (0, 0) to (25, 25) um for the chip's process and thermal monitor, with a 2 um halo, so the block's
       layout holds no cell and no shape on M1 to M7 from (0, 0) to (27, 27) um
   * - Signal layers
     - M1 to M7 inside, pins on M4 to M7
   * - Supply layers
     - M8 straps inside and M9 straps as the supply pins, both also over the keep-out

The abstract (``ellsworth_plt.lef``) obstructs M1 to M7 over the whole outline except the keep-out from
(0, 0) to (25, 25) um, which it leaves open, obstructs M8 over the whole outline, and leaves M9 open for
the supply pins. The chip routes nothing over the block below M9 outside the keep-out.

The kit's technology LEF has no overlap layer, so the abstract's footprint is the full rectangle and the
chip's placer sees the keep-out as part of the block. The chip places the monitor by script as a fixed
instance with its lower left corner on the block's origin (block in R0; the keep-out turns with the
block), after the block, and leaves that one overlap out of its placement check. The monitor and its
connections must stay on M1 to M7 inside the keep-out, since the block's M8 and M9 straps cross it. Its
wires leave the keep-out to the west or south, outside the block, because the abstract obstructs M1 to M7
around it. The 2 um halo inside the block keeps the block's own shapes clear of the monitor.

Pins
----

The pins are fixed. ``flow/pins.txt`` holds the layer, center and size of every signal pin as release
1.0 placed them, written by ``scripts/pin_file.py`` from that release's database, and the flow places
the pins from it. The edge and layers of each interface are below. The table ``doc/pins.csv``, written
by ``scripts/pin_table.py`` from the delivered abstract, gives every pin's edge, layer and center along
the edge, measured from the lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``pix_valid``, ``pix_ready``, ``pix_data[95:0]``, ``pix_first``, ``pix_cu_size``, ``pix_qp[5:0]``,
       ``pix_slice_start``
     - M4, M6
   * - East
     - ``ec_valid``, ``ec_ready``, ``ec_data[63:0]``, ``ec_last``
     - M4, M6
   * - South
     - ``clk``, ``rst_n``, ``cost_valid``, ``cost_ready``, ``cost_data[31:0]``
     - M5
   * - North
     - ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - M5, M7
   * - Top of the block
     - ``VDD``, ``VSS``
     - M9, see `Supplies`_

.. csv-table:: Signal pins of release 1.0
   :file: pins.csv
   :header-rows: 1

Every input that switches enters through a buffer next to its pin, and every output leaves from one. The
block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output.

Clocks
------

Port timing counts from the mean clock arrival at the block's registers, so the chip should balance the
clock at the ``clk`` and ``pclk`` pins against the mean insertion delay below. The insertion delay of a
sink is taken midway between its early and late arrival, which takes out the 5% derates. Clock gates are not
counted as sinks. These are the figures of ``clock_summary.txt`` (run g2, functional mode, routed
parasitics). The means equal sign-off's mean clock arrival of run g2 to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Count
     - Mean SS (ps)
     - Range SS (ps)
     - Mean FF (ps)
     - Range FF (ps)
   * - ``clk``
     - 1.0 ns
     - flops
     - 20,141
     - 459.2
     - 407.4 to 499.4
     - 268.9
     - 238.1 to 296.0
   * - ``clk``
     - 1.0 ns
     - SRAMs
     - 10
     - 319.1
     - 295.7 to 335.3
     - 181.2
     - 168.3 to 188.9
   * - ``pclk``
     - 5.0 ns
     - flops
     - 163
     - 201.1
     - 193.5 to 208.8
     - 109.5
     - 105.7 to 113.4

The spread over the ``clk`` flops is 92.0 ps at SS and 58.0 ps at FF, and over the ``pclk`` flops 15.3 ps
and 7.7 ps. The SRAM clocks are gated by their chip enables and arrive earlier than the flops' clocks.
Their figures rest on the typical-only SRAM views and are estimates.

``clk`` and ``pclk`` are asynchronous. The block takes no clock from the chip other than these two, and
drives no clock out. The constraints keep 30 ps of setup and 8 ps of hold uncertainty on ``clk``, and
100 ps of each on ``pclk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Active
     - Inside
     - Timing
   * - ``rst_n``
     - ``clk``
     - low
     - two-flop synchronizer, then a synchronous reset of every core flop
     - pin to synchronizer within 1.0 ns
   * - ``presetn``
     - ``pclk``
     - low
     - two-flop synchronizer, then a synchronous reset of the register file
     - pin to synchronizer within 1.0 ns

Because every flop has a synchronous reset, a reset acts only while its clock runs. The reset reaches the
logic on the third rising edge of its clock after the pin goes low, and leaves it on the third edge after
the pin goes high. A reset acts when its pin is low over at least two rising edges of its clock, and may
be ignored when shorter. Every reset that acts has the outcomes that the interface note gives, however
short. The chip can assert and release either reset at any time, asynchronously to both clocks, and each
acts on its own domain only. At power-up:

- start ``clk`` and ``pclk``, with ``test_mode`` and ``scan_en`` at 0;
- hold ``rst_n`` and ``presetn`` low for at least four cycles of ``pclk``, which covers three edges of
  either clock;
- release both, in either order.

``pix_ready`` stays low after the core reset until the core has taken a copy of the register settings
across the crossing, at most eight ``pclk`` cycles after the later of the two releases, or ten after a core
reset that closely follows another. What each reset does alone, also during traffic, is given in the
interface note, section Resets.

Port budgets
------------

The chip gets the external part of each period, counted from the block's mean clock arrival
(``constraints/func.sdc``). Every minimum delay is 0, so an input must not change before the block's mean
clock arrival, and the block holds each output until then. The block uses its own part less the slack. The slack is the
worst over the interface's ports, measured by ``flow/views/ports.tcl`` on run g2 in functional mode with
routed parasitics and both corners loaded (``port_summary.txt``, which also holds the shift mode). The
budgets refer to the register nearest the mean clock arrival at both corners at once, as the hand-off SDC
files do, so a slack can differ by a few tenths of a ps from sign-off's, which picks that register at each
corner (in release 1.0.1, ``cost_ready`` read 17.9 ps here and 18.2 ps in sign-off).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Period (ps)
     - External (ps)
     - Block (ps)
     - Setup slack SS (ps)
     - Hold slack FF (ps)
   * - Pixel inputs
     - west
     - 1,000
     - 450
     - 550
     - 130.8
     - 17.1
   * - ``pix_ready``
     - west
     - 1,000
     - 450
     - 550
     - 304.6
     - 91.2
   * - ``ec_ready``
     - east
     - 1,000
     - 400
     - 600
     - 85.5
     - 32.0
   * - Record outputs
     - east
     - 1,000
     - 400
     - 600
     - 362.6
     - 48.0
   * - ``cost_ready``
     - south
     - 1,000
     - 550
     - 450
     - 40.4
     - 17.7
   * - Cost outputs
     - south
     - 1,000
     - 550
     - 450
     - 121.6
     - 32.5
   * - APB inputs
     - north
     - 5,000
     - 2,000
     - 3,000
     - 1,776.0
     - 22.0
   * - APB outputs
     - north
     - 5,000
     - 2,000
     - 3,000
     - 2,405.4
     - 42.8
   * - ``scan_in``
     - north
     - 1,000
     - 200
     - 800
     - 160.2
     - 7.2
   * - ``scan_out``
     - north
     - 1,000
     - 200
     - 800
     - 500.2
     - 34.5

The block's part includes the clock uncertainty. A pixel input, for example, takes 550 - 131 = 419 ps of
its 550 ps inside the block at SS. ``cost_ready``, which reaches a clock gate of the cost output, is the
tightest input with 40.4 ps left. The resets have no clock budget. The path from each reset pin to its
synchronizer is bounded to 1.0 ns whatever the clock latencies, and takes 619 ps of it at SS (381.3 ps of
slack, run g2).

Scan
----

The block has full scan in 16 chains. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, through a
column of the layout, chain 0 at the west edge and chain 15 at the east. The 16,006 flops of run r1 are
balanced to one flop: chains 0 to 5 hold 1,001 flops and chains 6 to 15 hold 1,000. Each link runs from
the inverted output of one ``SDFH`` flop to the scan input of the next, so a chain of odd length (chains
0 to 5) gives its data out inverted.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
   * - ``test_mode``
     - 0
     - 1, which also puts the register file on ``clk`` through the test clock multiplexer
   * - ``scan_en``
     - 0
     - 1
   * - ``clk``
     - 1.0 GHz
     - 100 MHz shift clock
   * - ``pclk``
     - 200 MHz
     - unused

In shift every port has a fifth of the 10 ns period outside the block (2.0 ns of input and of output
delay, ``constraints/shift.sdc``), and the tester drives both resets on the shift clock. ``test_mode``
and ``scan_en`` are static in each mode.

Supplies
--------

The supply pins are the block's M9 straps, 1.6 um wide, running north to south from y = 2.151 to
162.549 um, with VDD and VSS alternating every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Strap centers (x, um)
   * - ``VDD``
     - 19
     - 9.452 + 10.8 k, k = 0 to 18
   * - ``VSS``
     - 20
     - 4.052 + 10.8 k, k = 0 to 19

The IR analysis (``signoff/ellsworth_plt.toml``, table power) assumed the chip's bumps above the block:
16 um pads at a 50 um pitch for each rail. Each bump feeds the M9 straps of its rail that pass under it, at
three points 6 um apart along each strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centers (um)
     - Straps fed (x, um)
   * - ``VDD``
     - x = 25, 75, 125, 175 and y = 25, 75, 125 (12 bumps)
     - 20.252, 31.052, 74.252, 128.252, 171.452
   * - ``VSS``
     - x = 50, 100, 150, 200 and y = 50, 100, 150 (12 bumps)
     - 47.252, 101.252, 144.452, 155.252, 198.452

With ideal sources at those points, the block's own static drop in run r1 is 1.45% on VDD (10.2 mV at
0.70 V) and 1.21% on VSS (8.5 mV). The specification allows 2% per rail in all. The drops of the levels
add, so the chip's bumps, package and any grid between them and the feed points may drop at most 0.55% on
VDD (3.8 mV) and 0.79% on VSS (5.5 mV). A chip that feeds the straps elsewhere or with fewer bumps must run
the block's drop again with its own points. These drops rest on the SRAM powers below and are estimates.

Power at the testbench's sustained workload (run r1 sign-off, typical corner, 0.70 V, functional mode at
1.0 GHz, 27.8 us of traffic, in which the worst-case CU interval is 1,674 cycles):

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 10.14
   * - Registers
     - 9.93
   * - Logic
     - 7.13
   * - SRAMs
     - 25.30
   * - Total
     - 52.50

Leakage is 1.43 mW of the total. The SRAM figure is the specification's estimate of 18.0 mW for the ten
macros plus the clock energy of their typical-only Liberty views, so it and the total are estimates.

Views
-----

``make views`` builds the views from the final database into ``build/views/`` and then reads each back in
the tool that uses it, failing on the first view that does not load or does not match the database. At
head this is the database that ``make final`` builds from the tree, the same one that ``make signoff``
signs off. The views of release 1.0.1 came from release 1.0's database (commit f3d88d1), and those of
release 1.1 from the ECO's final database (commit e2406a9). ``make views-only`` does the same on the
database that is there, without checking that the flow's stages are up to date, and ``FINAL_ODB`` names
another database. The views are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Size (run r1)
     - Read back by
   * - ``ellsworth_plt.gds``
     - layout, a copy of the flow's ``6_final.gds``
     - 108 MB
     - not read back
   * - ``ellsworth_plt.lef``
     - abstract from ``write_abstract_lef``: outline as its size, pins on their edges and layers, supply
       pins on M9, obstructions on M1 to M7 around the keep-out and on M8 over the whole outline
     - 52 kB
     - OpenROAD, after the kit's technology and cell LEFs; checked against the database for size, every
       pin with its edge and layer and supply straps on M9, and for the keep-out open on M1 to M7
   * - ``ellsworth_plt.v``
     - netlist without fill, tap and decap cells
     - 10 MB
     - OpenROAD ``read_verilog`` and ``link_design``, instance and port counts against the database
   * - ``ellsworth_plt_physical.v``
     - netlist with every placed cell and the supply connections
     - 20 MB
     - as above
   * - ``ellsworth_plt_SS.lib``, ``ellsworth_plt_FF.lib``
     - timing models from ``write_timing_model``, functional mode
     - 264 kB each
     - OpenSTA, pins against the abstract and setup, hold and clock-to-output arcs present
   * - ``ellsworth_plt.spef``
     - parasitics from ``extract_parasitics`` with the kit's rules, for every corner
     - 123 MB
     - OpenSTA, with the netlist, under each SDC below
   * - ``ellsworth_plt_func.sdc``, ``ellsworth_plt_shift.sdc``
     - each mode's constraints, standing alone: the reference register of each port budget written in by
       name, ``scan_en`` and ``test_mode`` held as the mode holds them, clocks propagated
     - 4.3 kB, 1.9 kB
     - OpenSTA, with the netlist and the SPEF at SS and FF: the worst setup and hold slack of every
       interface equals the port summary's from ``constraints/``
   * - ``clock_summary.txt``, ``port_summary.txt``
     - the clock and port figures of this note, at SS and FF, the ports in both modes
     - 2 kB
     - not read back

Each timing model is written in a session of its own with one corner loaded: the kit's SS or FF
libraries for the three threshold voltages, as the flow lists them, and the typical views of the four
SRAMs. With several corners loaded, the fast model would take the slow clock-to-output and hide hold at
the chip. The models are made from a copy of ``constraints/func.sdc`` without ``set_driving_cell``,
because ``write_timing_model`` adds an input's driving cell to every arc from that input and the clock
pin's to every arc of the block, while the chip times its own drivers into the model's pins. They hold the
functional mode with ``test_mode`` and ``scan_en`` at 0, so the shift mode is timed flat, from the netlist,
the SPEF and the shift SDC.

For run r1 every view loaded and matched the database. The abstract is 214.38 x 164.70 um with 327 signal
pins and 19 VDD and 20 VSS straps on M9, obstructed on M1 to M7 around the open keep-out and on M8 whole.
The netlists link with 76,438 and 186,154 instances, and each model has the 327 signal pins with 173
setup, 171 hold and 149 clock-to-output arcs. Read with the netlist and the SPEF at SS and FF, both SDC
files give all 22 interface lines of the port summary (11 interfaces at two corners) to 0.1 ps.

The kit has one set of extraction rules, so one SPEF serves every corner, as in sign-off. Chip timing
reads it once for each corner.

The hand-off SDC files are written by ``flow/views/ports.tcl`` from ``constraints/func.sdc`` and
``constraints/shift.sdc``. The project's constraints refer each port budget to the register nearest the
mean clock arrival through sign-off's ``at_mean_arrival`` procedure. The script loads the final
database with both corners, reads the mode's constraints, and writes the register that the procedure chose
into the copy as a ``-reference_pin`` of that name (run r1: ``u_predictor.pick_entry[27]$_DFF_P_/CLK`` for ``clk`` in both modes and
``u_apb.registers[17]$_SDFFE_PP1P_/CLK`` for ``pclk``). Functional mode holds ``scan_en``
and ``test_mode`` at 0 by case analysis, and shift holds ``test_mode`` at 1 and times ``scan_en`` as an
input. The files source nothing and read no environment variable.

Estimates
---------

The SRAMs have typical views only, derated by 10% in the constraints. These figures rest on them and are
estimates:

- the SRAM clock insertion delays, in this note and in the timing models;
- the power of the SRAMs, the total power and the IR drop;
- the slack of every path into or out of an SRAM inside the block.

Release 1.1
-----------

The ECO of run e4 (``runs/e4.rst``) adds 133 cells to the frozen layout in free sites, removes 15 and
routes 479 nets again. Sign-off's ``frozen`` check found the pins, pin order, outline and placement of
every frozen cell unchanged. ``make views-only`` on the ECO's final database wrote every view and loaded it
back: the abstract of 214.38 x 164.70 um with 327 signal pins and the keep-out open on M1 to M7, the two
netlists with 76,556 and 186,245 instances, each Liberty model with 173 setup, 171 hold and 149
clock-to-output arcs, and both SDC files equal to the port summary on all 22 interface lines. The figures
that differ from release 1.0.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (run r1)
     - 1.1 (run e4)
   * - APB inputs, setup slack SS, hold slack FF
     - 1,720.0 ps, 13.6 ps
     - 1,709.7 ps, 12.9 ps
   * - APB outputs, setup slack SS, hold slack FF
     - 2,469.6 ps, 36.0 ps
     - 2,463.6 ps, 36.5 ps
   * - ``cost_ready``, setup slack SS (port summary, sign-off)
     - 17.9 ps, 18.2 ps
     - 17.8 ps, 15.2 ps
   * - ``clk`` flop sinks
     - 15,842
     - 15,854
   * - ``pclk`` insertion SS, mean and range
     - 192.5 ps, 184.4 to 202.4 ps
     - 192.9 ps, 184.7 to 203.2 ps
   * - scan flops, chain lengths
     - 16,006, 1,000 and 1,001
     - 16,018, 1,001 and 1,002
   * - placed cells, standard-cell area
     - 76,428, 12,535 um2
     - 76,546, 12,547 um2
   * - power at the workload, IR drop VDD and VSS
     - 52.50 mW, 1.45% and 1.21%
     - 52.51 mW, 1.45% and 1.21%

The ports.tcl figure for ``cost_ready`` and sign-off's differ by 2.6 ps in 1.1, against 0.3 ps in 1.0.1.
The cause is the reference register of the ``clk`` budgets, not the parasitics. ``flow/views/ports.tcl``
loads SS and FF together and takes the register nearest the mean clock arrival at both, as the hand-off
SDC does: ``u_predictor.matched[27]`` in e4's database. Sign-off times SS alone and takes
``u_run.beat_queue[1][17]``, which arrives 2.6 ps later at SS (447.9 against 445.4 ps), so the input's
budget starts 2.6 ps later. A probe session on e4's database and SPEF with SS alone took the same
register as sign-off and read +15.24 ps, equal to sign-off, and with SS and FF together it read +17.80 ps.
On the frozen database the two choices were ``u_ingest.pin_beat[12]`` (+18.19 ps) and
``u_predictor.pick_entry[27]`` (+17.86 ps). The port summary now names its reference registers. The chip should budget with sign-off's 15.2 ps. In 1.1 chains 10 and 11 hold
1,002 flops and the other chains 1,001, so every chain but those two gives its data out inverted. Release 1.1
is commit e2406a9, signed off by its release check (run r4, ``runs/r4.rst``). At that commit, ``make
signoff`` from an empty build folder rebuilt the frozen design and the ECO, gave SIGNOFF PASS for both, and
wrote and loaded every view on the ECO's final database. r4's ECO sign-off gave the same worst setup
(+15.236 ps) and hold (+7.092 ps), cell counts and power as e4's, and its port summary the same
``cost_ready`` figure (17.8 ps). The other figures in the table above are e4's and were not read again
from r4's views.

Sign-off status
---------------

Release 1.0.1 is signed off: the sign-off run of run r1 passed every check in both modes at SS, TT and FF
with nothing pending, and the project's own checks and the views passed. The figures of that run equal
those in ``runs/signoff.csv``. Release 1.1 is signed off by run r4: the frozen design and the ECO each gave
SIGNOFF PASS with nothing pending, and the own checks and views passed on the ECO's database. Release 1.1
is the last signed-off release. The tree at head is not signed off: its sign-off run (run g2) failed only
the release 1.2 power goals, 50.34 mW against 48.4 mW and 24.29 mW of own logic against 23.066 mW, which
stand in ``signoff/pending``.
