============================
Repeatable builds of the top
============================

Three builds of the top from the same inputs at eight threads gave different
databases from global route on: 500, 398 and 415 hold cells at global route,
and setup slacks of +25.1, +16.0 and +23.9 ps at the end (runs "top hold
margin" at 0db1f24, "release 1.0" at b817c8c, and a rebuild from a clean
checkout at 0475fab). The slice repeated exactly in every build. This record
finds the first difference, gives its cause and the fix, and compares two
builds of the fixed flow stage by stage.


Finding the first difference
============================

Two builds of the top, A and B, ran side by side with the flow of 0475fab at
eight threads from floorplan to global route. Both read the synthesis netlist
and the slice views of run "release 1.0", so their inputs equal that run's.
Each stage database was dumped with ``flow/digest.tcl``: instances with
master, location, orientation and status, the pins of each net, the route
guides, and the wires, each part sorted, with a SHA-256 hash of each part.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Stage
     - A, B and "release 1.0"
     - Difference
   * - floorplan, global placement, placement
     - equal hashes in all parts
     - none
   * - clock tree
     - connections equal, instances differ
     - 5 cells between A and B, 10 between A and "release 1.0", all in
       orientation only (``MY`` against ``R0``, ``MX`` against ``R180``)
   * - global route
     - all parts differ
     - 459, 500 and 398 hold cells

The clock-tree logs give the cause. The last step of the stage before the
reports, ``optimize_mirroring``, flipped a different number of cells in each
build::

   A                  [INFO DPL-0020] Mirrored 24265 instances
   B                  [INFO DPL-0020] Mirrored 24264 instances
   release 1.0        [INFO DPL-0020] Mirrored 24263 instances

Three checks then placed the difference in that one step:

- The clock-tree stage ran once more, C, stopped just before the mirroring.
  Its database equals A's and B's with the orientations left out.
- ``optimize_mirroring`` ran in three fresh OpenROAD sessions at eight
  threads, each on C's database as read. All three mirrored 24,264 cells and
  gave equal hashes.
- Global route ran twice more from A's clock-tree database. Both runs equal
  A's global route in every part (459 hold cells).

In the flow, the step ran at the end of a session, after clock-tree
synthesis, clock balancing and multi-threaded timing repair. There its
result varied between builds although its input did not, and on a database
just read it repeats. What inside the step depends on the session's history
was not examined. The placement stage called it the same way and repeated in
every build so far, so the fix treats both calls alike.


Fix
===

Commit 25b89e7 moves ``optimize_mirroring`` to the start of the next
session: the clock-tree stage mirrors the placed database as read, and the
global-route stage mirrors the clock-tree database as read. The placement
and clock-tree stages no longer mirror at their end. The step takes the same
time as before. Each stage also writes its digest to its log and to
``reports/STAGE_digest.txt``::

   digest cts instances 63787 92d3a658...
   digest cts connections 56477 a8ba79d6...

A stage's reports now describe its database before the next stage's
mirroring. The slice's databases did not change: its final database under
the new flow equals that of run "release 1.0" in every part.


Two builds of the fixed flow
============================

Two builds of both levels ran with the fixed flow at eight threads from
empty build folders: the second build, at 25b89e7 (``make gds
LEVEL=lro_top``, beside other work), and the build of run "release 1.0.1"
at 69bb086. The commits between them change no input of any stage, and
``make gds LEVEL=lro_top NUM_THREADS=8`` at 69bb086 on the second build's
folder found every stage up to date. The table gives the first eight hex
digits of each part's hash in the top's digests (``reports/STAGE_digest.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Stage
     - Instances
     - Connections
     - Guides
     - Wires
   * - floorplan
     - 2b5b99cf
     - a56abb97
     - 01ba4719
     - 5dc254ec
   * - global placement
     - da633dac
     - 70afb8df
     - 01ba4719
     - 5dc254ec
   * - placement
     - 8c189934
     - 825c56ac
     - 01ba4719
     - 5dc254ec
   * - clock tree
     - e9d1b5b3
     - a8ba79d6
     - 01ba4719
     - 5dc254ec
   * - global route
     - 572c9b5b
     - f8653c3d
     - b2f3ddd1
     - 5dc254ec
   * - detailed route
     - 572c9b5b
     - f8653c3d
     - b2f3ddd1
     - 4daa7ba4
   * - ECO
     - 32435889
     - f8653c3d
     - b2f3ddd1
     - 4daa7ba4
   * - final
     - bb259bca
     - 352114ee
     - b2f3ddd1
     - 4daa7ba4

Both builds gave these hashes in every part, for both levels and every stage
(16 digest reports each, compared file by file).

The detailed router and the ECO repeated as well, so neither needs a single
thread. Both builds also equal run "release 1.0" from global route on: its
databases, dumped afterwards with the same script, give the same hashes at
global route, detailed route, ECO and final, so the fixed flow rebuilds the
database that release 1.0 signed off. Its placement and clock-tree databases
differ only because the old flow mirrored at the end of those stages. Both
builds inserted 12,003 hold cells at the tree stage and 398 at global route,
and the clock-tree and global-route stages mirrored 15,285 and 24,264 cells.
The slice's digests are equal in the two builds at every stage as well.

The builds A and B, and the runs before this fix, show that equal results
at one stage are not proof for the next: A's and B's clock-tree databases
differed in five cells, and their global routes then in 459 and 500 hold
cells. The digests in each stage's log let the next release run be compared
with this one stage by stage.
