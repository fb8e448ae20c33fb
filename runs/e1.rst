Run e1: ECO on the routed p2 database, stopped
==============================================

An ECO script, run through the flow's ``run`` target on p2's ``5_3_fillcell.odb``, was to mend what p2's
sign-off run found without routing the block again. It was not committed; what it did and what it showed
are recorded here, since it decided that the fixes go into the flow instead.

What it did, in one OpenROAD session with the functional constraints as sign-off reads them (scan enable
held at 0):

- read the database, removed the fill, extracted the routed wires with the platform's RC rules and read
  them at both corners; the session then read the same worst setup (+33.88 ps) and hold (-3.74 ps) as
  sign-off at SS;
- took out the 15 delay buffers ahead of the test clock mux, swapped the ten SRAM clock gates to ICGx4 and
  put seven BUFx12 beside far groups of sinks on the four leaf clock nets;
- ``repair_design`` found one slew violation; hold repair in func put in 46 cells, from -12.4 ps (after
  the clock edits) to +5.0 ps on estimated parasitics; setup repair found nothing to do;
- legalized the 65 new and resized cells with every other cell locked (at most 9.7 um of movement), took
  the wires off the 129 nets whose pins had changed and started ``global_route -end_incremental`` and
  ``detailed_route``.

The router read 847,881 guides, which is every net, not the 129 changed ones, and its first iteration
counted 858,003 markers at 30% of the die, at 34 GB on twelve threads. The session was stopped there.
A second session was to repair hold in shift, since OpenSTA cannot take back the first mode's port
delays with ``-reference_pin``, and would have needed a second routing pass of its own.

What it decided: the clock edits, the fanout limit and the shift-mode hold repair go into the clock-tree
stage and a stage after it, ahead of global routing, in run p3. The ECO stage on the routed database stays
to be written for the last violations of a run that is otherwise clean.
