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
     - utilization, keep-out, pin sides, macro places and orientation, scan chains, routing layers, on a
       placed database and the flow settings (run in CI)
     - ``pix_data[5]`` moved to the north edge ("pin pix_data[5] is on the north edge, not west"), and one
       index-map macro flipped to MY (three failures)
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
     - utilization, SLVT share, clock arrival at the port registers, keep-out, pin sides and the
       worst-case CU interval from the workload's log
     - a database copy with a cell moved into the keep-out, ``pix_valid`` moved to the east edge and half
       the LVT cells swapped to SLVT (31.2%), and bench logs without the figure line or with 1,800 cycles

``model/plt_model.py --check`` regenerates the bench vectors and compares them with the committed ones. It
failed on a copy with one digit of ``expect_ec.hex`` changed and on a copy with a wrong register read
value.
