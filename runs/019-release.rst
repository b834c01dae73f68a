Run 019: release run of the work after release 1.0 (in progress)
===============================================================

What ran
--------

``make signoff -j 4`` at 12 threads (the Makefile's default) in a fresh clone of commit COMMIT, with an empty
build folder. The run is meant as release 1.1's release run: one uninterrupted clean ``make signoff`` of one
commit.

What changed since run 018
--------------------------

- Commits 5bad60a and 0584954: a threshold trim after routing, in the frozen flow (``flow/trim.tcl``, after
  the shift repair) and in the ECO (``eco/trim.tcl``, after its route). Setup at SS is repaired on the routed
  extraction by LVT-to-SLVT swaps alone, which keep every wire, to 50 ps on the frozen database (the kit
  update's cost was 40.5 ps on run 018) and to 5 ps on the ECO's (run 018's ECO ended at -5.2 ps). Cells with
  less than 15 ps of hold on a path through them at FF are left alone; the swaps are made in a session of
  their own by master swap, and the stage stops if a routed net loses its wires (``runs/018-grt-balance.rst``
  has the trials on run 018's databases).
- Commit d076158: the routed repair splits register clock pins over 55 ps of clock slew onto BUFx4 before its
  balancing passes, which then bring each split buffer to the ungated mean like a gate. In runs 017 and 018
  the split came after the balancing, and its registers were the latest of the block.
- Commit 0fa34fd: the plan of placed cells brought to run 018's count (63,500 within 10%).
- The record (``runs/signoff.csv``) was renewed from run 018's final database and its trimmed ECO database.
