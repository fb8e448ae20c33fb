Run r3: release check of 1.1, SIGNOFF FAIL on one routing marker
=================================================================

The fresh clone of run r2, whose build folder r2's ``make final`` had filled from empty at commit 17af236,
was moved to commit 8c4d632 and ran ``make signoff``. Between the two, committed files changed (the ECO
scripts, the Makefile's ECO section, the ECO configuration and the documents), but none of the frozen
stages' inputs, and every frozen stage read "inputs unchanged". The ECO's stages then ran from
``change_synth`` on, with the frozen design's sign-off beside them on 3 cores.

Results
-------

- Frozen design, ``signoff/ellsworth_plt.toml``: **SIGNOFF PASS**, 29 passed, ``record`` within 2% of
  runs/signoff.csv.
- ECO, ``signoff/ellsworth_plt_eco.toml``: **SIGNOFF FAIL**, 29 passed, ``routing`` failed::

     fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _052577_ and _052580_ at 86.728 159.165 um

  ``frozen``, ``equiv``, ``rtl``, ``slack``, ``drc``, ``lvs``, ``goals`` and ``record`` passed.

The ECO stages did not repeat run e4. The same 497 nets were routed on the cut-down copy, but the
router's markers by pass were 838, 62, 26, ... 0 against e4's 804, 34, 32, ... 0, and the full-layout
check then read six markers on rerouted nets (against one in e4), all of kinds that the frozen layout
shows in the same box, so ``eco/route_merge.tcl`` let them pass. Sign-off reads one of them, a corner
spacing between two new wires on M2, as a miss. In e4 a corner spacing between two new wires on M3 passed
sign-off.

Cause and next step
-------------------

- The router on the cut-down copy is not repeatable at a fixed thread count, unlike the full route of runs
  r1 and r2, so one commit can give a clean and a failing layout. (Found later, in runs e5 and e5b: the
  router was given a different layout, since ``eco/palette_size.tcl`` sorted the scan inputs by object
  handle; from the same input it repeats. See ``e5.rst``.)
- The merge check's rule (a marker on a rerouted net passes when the frozen layout shows its kind in the
  box) is too loose for corner spacing between new wires.
- The next attempt routes every net of a full-layout marker on a rerouted net again, as the held nets in
  markers already are, until the check reads none on rerouted nets.

The own scripts and views of this run were still running when the session's runs were stopped, so they
are not reported here. The miss stands in signoff/pending.
