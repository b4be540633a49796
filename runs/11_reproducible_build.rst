Reproducible build
==================

Release 1.0 was judged on stages cached in the working build. A clean
checkout of commit b6416cb (documentation only after the release commit
9b2d524), with an empty build folder, ``SIGNOFF_JOBS=8`` and the Makefile's
thread counts, rebuilt every stage from the RTL in five hours (run
``rebuild-b6``) and did not give the released figures. We found the first
stage at which two builds of one commit part, fixed its cause, and then built
one commit twice from clean checkouts to compare every stage.

The clean rebuild
-----------------

``make signoff`` at b6416cb ended in SIGNOFF FAIL (slack and electrical
failed, clocks open):

=================================  ======================  ===========================
Figure                             release 1.0 (cached)    ``rebuild-b6``
=================================  ======================  ===========================
setup at SS after the ECO stage    +10.4 ps                +4.35 ps (no setup swap)
hold at SS / TT / FF               +11.3 / +9.1 / +3.0 ps  +7.3 / +8.3 / -0.18 ps
slew                               one SI pin at 0.322 ns  met
clock slew at TT                   69.2 ps at 2 pins       102.3 ps at one pin
port skew, ``pix_clk``             34.0 ps worst           36.7 ps worst
own clock tree check, skew         0.113 ns                0.109 ns
placed cells                       112,394                 112,795
IR drop / power                    1.98% / 121.2 mW        1.98% / 121.35 mW
first detailed-route pass          25,296 violations,      25,200 violations,
                                   118 minutes             133 minutes, 42.4 GB
=================================  ======================  ===========================

The hold miss at FF is the path from ``scan_pix_in[26]`` to the SI pin of
``u_output.g_fifo[2].entry[1][68]``, in both modes. The ECO stage swapped that
register to RVT, read +0.1 ps, found no cell left on the path and passed the
database on with seven hold endpoints under its 3 ps margin. The slew pin of
release 1.0 met in the rebuild, so both electrical rows of the pending list
failed as stale. The clock slew moved to another register on a trunk net
(``u_candidate_store.u_cand_d45.g_centre.g_copy[0].centre[24]``).

Where two builds part
---------------------

The rebuild's stage hashes (first 20 hex digits of each database's SHA-1, as
the flow's elapsed table prints them) against the working build that release
1.0 came from:

=======================  ======================  ======================
Stage                    working build           ``rebuild-b6``
=======================  ======================  ======================
``1_synth``              6ecd4381799b0aab48d3    6ecd4381799b0aab48d3
``2_1_floorplan``        c13fbafc0ccc34137f35    c13fbafc0ccc34137f35
``2_2_floorplan_macro``  a6fc2474...             differs
``2_4_floorplan_pdn``    07d729ff...             d1b7f8e64dab4158e5af
=======================  ======================  ======================

Two floorplans of one synthesis in the same folder then also gave two macro
placements (``0191a6d2...`` and ``c2f99a44...``). The macro step's hook
(``flow/floorplan.tcl``) fills the two bus-stage fence groups from a list of
register handles that ``lsort -unique`` sorted, and a handle's text is its
memory address, which changes from run to run. The fence group's member
order feeds the placer, so every later stage differed. The hook now sorts the
registers by name (commit ba28d87). Two floorplans from one synthesis then
gave one hash at each step (``2_2`` 2f3299905ee83908add7, ``2_3``
d82bc24ea209f4e13fa9, ``2_4`` 469d3f7586fffbac56ae).

We read the other hooks for the same kind of order (``array names``, walks
over a dict, ``glob``, ``lsort``). None sorts on a handle's text. They sort by
location or by name, and ``lsort`` is stable, so ties keep the database's own
order. Every stage takes eight threads, except detailed routing with
fourteen, and the thread counts are pinned on the stock flow's command line.
Each stage's key is a hash of its input files' content and the key of the
stage before it, so a file whose date changes and content does not reruns
nothing. The two builds below are the test of all this.

Margins that survive a rebuild
------------------------------

With a few picoseconds of slack the verdict flipped between builds, so each
stage now keeps its own margin and says so when it cannot:

- Repair before routing aims at 10 ps of setup slack (``SETUP_SLACK_MARGIN``),
  since the rebuild ended 6 ps below the cached build at SS.
- Each path from a scan input port gets 100 ps of hold delay at placement
  (``SCAN_INPUT_HOLD_MARGIN``, ``flow/place_repair.tcl``). Sign-off holds
  these inputs with a minimum input delay of 0 at FF, and in the rebuild the
  ECO stage mended the last of them to 0.1 ps. In a trial on ``full-f3``'s
  placement this took 65 buffers on 28 paths, with every such path at
  154.5 ps or more of hold slack and setup at -3.6 ps after detailed
  placement (before the tree).
- The ECO stage fails (``FLW-0751``) when its figures after the stage leave
  any endpoint under its setup or hold margin, or any slew, capacitance or
  clock slew violation. On ``eco-e6``'s figures it names the one slew pin and
  the two clock pins, and ``make eco-negative`` shows it failing a database
  with seven hold endpoints under the margin.

Two builds of commit 52a351c
----------------------------

Runs ``repro-a`` and ``repro-b`` are two clean clones of commit 52a351c in two
folders, each with an empty build folder under ``/var/cache``, built side by
side with ``make global-route`` (eight threads each, 78 minutes, 3.5 GB peak).
The hashes are the first 20 hex digits of each database's SHA-1:

==========================  ======================  ======================
Stage                       ``repro-a``             ``repro-b``
==========================  ======================  ======================
``1_synth``                 87df3685a4ebd57ca898    87df3685a4ebd57ca898
``2_1_floorplan``           0f8874f962c7df32a1d6    0f8874f962c7df32a1d6
``2_2_floorplan_macro``     8e578abe63cad3e0324c    8e578abe63cad3e0324c
``2_3_floorplan_tapcell``   9cc733262b951f1c628a    9cc733262b951f1c628a
``2_4_floorplan_pdn``       4fa01c992ce25ff88444    4fa01c992ce25ff88444
``3_1_place_gp_skip_io``    929d03df9135c6a310c2    929d03df9135c6a310c2
``3_2_place_iop``           903b140ba2fe4fdc8077    903b140ba2fe4fdc8077
``3_3_place_gp``            b357e3ba6b95535c1eab    b357e3ba6b95535c1eab
``3_4_place_resized``       f49773c1f28817161e65    f49773c1f28817161e65
``3_5_place_dp``            b50cecda7279c625e152    b50cecda7279c625e152
``3_place``                 4ff3617a7b7a728f8ff5    4ff3617a7b7a728f8ff5
``4_1_cts_tree``            04e8b36f8a2dd3aac3e8    04e8b36f8a2dd3aac3e8
``4_cts``                   dcb81d410ffd7ebcf0c3    dcb81d410ffd7ebcf0c3
``5_1_grt``                 b7ff0749a16cfdbf4ced    1c8bcec0bab68fbd9aab
==========================  ======================  ======================

Every stage through the clock tree repeats. The global-route databases differ
in about 1.7 MB of their 120 MB, while the DEF written from each, the route
guides and the preferred access point of every pin are identical, and the two
stage logs differ only in run times.

The difference lies in one field that OpenROAD keeps but does not expose. Each
access point of the block holds a list of the instance pins that prefer it,
and ``dbITerm::setAccessPoint`` appends to that list on every call, without
removing the pin from the list of the point it preferred before. The stage's
pin access runs on eight threads, and the global router's incremental updates
after each repair (``updateDirtyPAData``) rewrite a changed instance's pins
together with its neighbours in the row. Next to one new hold buffer
(``hold24959``) build ``repro-a`` rewrote two abutting cells once more than
``repro-b`` did, and ``repro-b`` rewrote a third cell once more, so 12 of the
15,054 lists hold one entry more in one build (32 bytes in all). Every pin's
preferred access point is the same in both. With every list sorted and
duplicates removed, the two databases were byte-identical. Across the block
the lists hold 397,674 entries for 379,123 pins, of them 12,974 duplicates and
5,690 stale entries.

No setting of the stage reaches this list, and neither Tcl nor Python can read
or rewrite it, so we could not make ``5_1_grt`` repeat byte for byte. Whether
one thread for the router's updates would make it repeat was not tried; it
would cost up to 15 minutes on this 38-minute stage, and one thread for the
whole pin access about an hour. Whether the difference reaches detailed
routing, which runs its own pin access, was not tested, because a second
detailed route needs the machine to itself for two hours.

Two builds of commit 33b26a4
----------------------------

After the clock tree stage changed (``runs/12_clock_tree_and_scan.rst``), both
clones were rebuilt from the clock tree stage on, and a trial of the same
stage in a third folder (``cts-t1``) came first. All three gave one
``4_1_cts_tree`` (04e8b36f8a2dd3aac3e8, as before, since the builder's part is
unchanged) and one ``4_cts`` (7b1e908c6e4fb424ba5b). The stages before the
tree were kept: their files did not change, and we renamed their stamps by
hand to the keys without the checkout's path.

Global route then differed as before (``d6c64a85099acbc21108`` and
``e16840e0463ec807df1c``), with identical DEF, guides and stage logs apart
from run times. Build ``full-g1`` carries on from the first of the two.

The stage keys held the RTL files' absolute paths, so each clone's keys
differed although the files were the same. They now take the paths relative
to the checkout (commit 33b26a4), and two checkouts in two folders give one
set of keys.
