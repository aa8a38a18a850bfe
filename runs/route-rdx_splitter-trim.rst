route-rdx_splitter-trim
=======================

The splitter's west end, where the detailed route of run route-rdx_splitter-leads stalled, and the tree stage's hold
buffers there (``make route LEVEL=rdx_splitter THREADS=8`` at 1c0ac08 and 202987d, with scratch sessions on the tree
stage's databases).

Cause
-----

The tree stage's port budgets take a register near the mean as their reference pin when the constraints are read.
Read before the port leaves were set, that pin was not near the final mean, so the first trial read the constraints
after them. It gave 4,657 hold buffers against 4,568 and a global route that overflowed by 63 at the west margin, and
was not kept.

The hold buffers themselves were the cause. On the tree stage's database, read fresh at FF, the 518 west inputs had
47.4 ps of hold slack (median) against the repair's 10 ps margin, and 390 of them had two or more HB4xp67. The tree
stage's own session read less: at its end ``west_data[511]`` read 33.8 ps there and 51.2 ps in a fresh session on
the same database. Why the two sessions differ was not found. Of the 4,657 hold buffers, 1,387 stood in the west
20 um. The area of the cells in 4 um bins:

.. list-table::
   :header-rows: 1

   * - database
     - x = 4 to 12 um
     - x = 24 to 60 um
   * - place stage
     - 48 to 78%
     - 36 to 62%
   * - tree stage, trimmed in its own session (4,462 hold buffers)
     - 90 to 104%
     - 36 to 62%
   * - tree stage, trimmed in a fresh session and padded (4,195)
     - 62 to 91%
     - 36 to 62%

A second flaw showed in the reports. The placement estimate leaves the nets of an ideal clock without wires, and the
route stage and the tree-stage reports read the constraints on that estimate before propagating the clock. In the
report's order the band's register mean read 328 ps at SS, against 609 ps with the clock's wires, so the reference
pin stood far from the mean once the wires were read. The tree stage's hold report had shown the west inputs timed
from a reference at 489.4 ps for that reason.

Fix
---

- ``flow/hold_trim.tcl`` takes a hold buffer out where, at both corners and for every register input it reaches,
  the worst hold path's slack less its delay keeps the margin and 5 ps. At most one goes per register input, and hold
  is repaired again. Run in the tree stage's own session, it found 108 to take out. In a fresh session after the tree
  stage (``flow/hold_trim_session.tcl``) it found 782 and took 492, and the repair after it added 119.
- ``WEST_PADDING`` gives every cell in the band's west 24 um a site of padding on each side before the tree stage's
  last legalization.
- ``PROPAGATE_FIRST`` propagates the clock before the route stage's first estimate, at the splitter and the top. The
  tree-stage reports do the same. The group's route stage is unchanged, since it is signed off.
- The splitter's global route may leave 30 overflowing gcells to the detailed router.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold buffers
     - in the west 20 um
     - cells in the west 20 um
     - global route
   * - run route-rdx_splitter-leads
     - 4,568
     - 1,387
     - 4,136
     - -43.8 ps, no overflow
   * - trim in the tree stage's session
     - 4,462
     - 1,294
     - 4,050
     - -86.1 ps, no overflow
   * - trim in a fresh session, padding
     - 4,195
     - 843
     - 3,300
     - -43.5 ps, overflow 24 (x = 10 to 20 um, one horizontal track), before PROPAGATE_FIRST

The detailed route on the in-session trim read 48,402 and 19,511 violations after iterations 1 and 2, as the stalled
route before it had (48,910 and 19,069), and was stopped for the padded tree.

With the clock propagated first, the tree stage's reports read setup -65.8 ps at SS and hold +11.8 ps at SS and
+9.9 ps at FF, where they had read -87.9 ps and -13.3 ps at SS.

The detailed route of the padded tree read 57,355 and 21,112 violations after its first two iterations, against
48,402 and 19,511 on the tree trimmed in its own session, and was running at landing. After the second iteration
5,345 of its 20,856 markers lay in the west 20 um, against 3,310 of 19,511 on that tree. The padding spreads the west
cells into x = 10 to 20 um, where the global route had overflowed, so the next tree keeps the fresh-session trim and
narrows or drops the padding. Not run on this tree: the rest of the detailed route, the ECO
rounds, the final stage and sign-off. The tree stage's port skew report (40.3 ps at SS, 27.2 ps at FF) is written
before the trim and the padding, and the padding can move the west end's clock buffers by a few sites, so port skew
was not measured on the padded tree.
