Tile routing
============

tile_route_1
------------

The first routed ``idg_tile`` took the tile from its clock tree (tile_cts_2)
through global routing with timing repair, detailed routing, fill, extraction
and the GDS stream, all at eight threads. Global routing used the stock
adjustment of a quarter of each layer's tracks on M2 to M6 and ended with no
overflow at 24% usage. The detailed router reached zero violations after four
guide iterations in about 12 minutes.

::

    [INFO GRT-0018] Total wirelength: 108422 um
    Total           565147        135872           24.04%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 77819 um.
    Total number of vias = 189301.

The first sign-off run on it failed routing, DRC and LVS. Its note named the
cause, which was ours: the final stage extracted parasitics before it wrote
the database and the DEF, and extraction drops the router's patches (the
small pieces of metal added for minimum area). The database then held 8,018
M2 minimum-area violations and 13,495 missing V1 enclosures, and five wires
of the database were missing from the GDS. The final stage now writes the
database, the DEF and the netlist first, and the same routed tile passed
routing, LVS and DRC.

.. list-table::
   :header-rows: 1

   * - Check
     - extraction first
     - database first
   * - routing
     - FAIL (13 of 18 items)
     - PASS
   * - lvs
     - FAIL (gds/wires: 5 missing)
     - PASS
   * - drc
     - FAIL (14,376 markers judged)
     - PASS (the deck on 36 of 49 windows)

The timing views for the top did not change, because both runs extract the
same routed database: the LEF and the three Liberty files are byte for byte
equal.

Sign-off figures of tile_route_1 (one corner loaded at a time, extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +10.4 ps
   * - hold slack, func and shift, FF
     - +2.4 ps
   * - clock skew
     - 35.9 ps
   * - clock latency at SS (mean arrival at the port registers)
     - 211.5 ps
   * - port register skew
     - 19.5 ps
   * - clock slew
     - 21.7 ps
   * - power (workload, TT)
     - 13.64 mW
   * - static IR drop
     - 2.75 mV (0.39%)
   * - placed cells, utilization
     - 20,077, 69.7%
   * - SLVT share of the routed cells (fill included)
     - 7.7%

Not checked here: the tile inside the top (flat timing) and the chain hops.

tile_route_2
------------

The tile was built again from its floorplan with M6 on the shifted grid
(offset 20 nm), which moved its M6 chain pins by 4 nm. Its outline, cell
count and tree stayed as they were. The router again finished with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_1
     - tile_route_2
   * - setup slack, SS (ps)
     - +10.4
     - +12.3
   * - hold slack, FF (ps)
     - +2.4
     - -0.98 (one endpoint)
   * - router violations
     - 0
     - 0
   * - wire length (um)
     - 77,819
     - 77,823
   * - clock skew (ps)
     - 35.9
     - 39.0
   * - static IR drop
     - 0.39%
     - 0.46%
   * - power (mW, tile bench from tile_route_2 on)
     - 13.64
     - 16.09

The hold miss is ``ret_in_re[38]`` into ``ret_out_re[38]``. Hold is repaired
at global routing with 5 ps of margin, and the routed wire on this path took
more than that. The flow's own final report read -2.9 ps on it. The next
pass repairs hold on the routed tile by ECO; rebuilding the tile now would
change its views and send the top back to synthesis.

tile_route_3
------------

This run rebuilt the tile from its clock tree with two changes to the flow.
Hold is now repaired in one session for each corner and mode that sign-off
times (FF, TT and SS, each in ``func`` and ``shift``), after the tree and
after global routing, with the slow functional scene last so that it repairs
the setup that the hold buffers cost. The new ECO stage (5_3_eco) then times
the routed tile with its own extracted wires in the same six scenes,
repairs what is left with 3 ps of hold and 5 ps of setup margin, and routes
the tile again along the updated guides.

Each scene session writes one line of figures before and after its repair
(``reports/STAGE_CORNER_MODE_*.txt``). The fast functional scene does almost
all of the work:

.. list-table::
   :header-rows: 1

   * - Stage, FF func
     - Hold before (ps)
     - Hold after (ps)
     - Cells added
   * - clock tree (placement wires)
     - -39.8 (439 endpoints)
     - +9.7
     - 1,530
   * - global routing
     - +3.7
     - +6.6
     - 3
   * - ECO (extracted wires)
     - +1.1
     - +4.1
     - 1

The other five scenes added three cells between them. The ECO's one buffer
was enough to send the tile through the router again, since the router
cannot add a net to a routed block. With the old wires left in place it laid
every net a second time over them (479,831 markers on a trial copy), so the
ECO route removes every signal wire and lays the tile again from the guides.
That took 5 minutes here and ended with no violation.

A full route moves every wire, and setup at SS came out 12 ps below what the
ECO session measured before it (+16.5 ps), while hold at FF kept +2.9 ps.

.. list-table:: Sign-off, tile_route_3 (SIGNOFF PASS, 28 checks)
   :header-rows: 1

   * - Figure
     - tile_route_2
     - tile_route_3
   * - setup slack, func SS / TT / FF (ps)
     - +12.3 / +68.7 / +98.9
     - +4.5 / +76.0 / +104.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +16.9 / +11.9 / -0.98
     - +17.8 / +11.4 / +2.9
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - clock skew, latency at SS (ps)
     - 39.0, 212.8
     - 38.8, 212.8
   * - static IR drop
     - 0.46%
     - 0.44% (3.09 mV)
   * - power (mW, tile bench)
     - 16.09
     - 16.09
   * - placed cells, utilization
     - 20,006, 69.6%
     - 19,997, 69.6%

The tile views for the top were written from this database, one corner a
session.

tile_route_4
------------

The tile was built again from an empty build folder on the flow of commit
0c87ba4, which adds to the ECO stage of tile_route_3 an electrical repair
before the second route and a last round of Vt swaps (one scene a session,
footprints kept, so that the wires stay). Every stage up to the ECO's
repair sessions gave the figures of tile_route_3 to the picosecond (FF func
hold -39.8, +9.7 ps after 1,530 buffers at the tree; +1.1 to +4.1 ps with one
buffer in the ECO), and the electrical repair and the swap round changed no
cell.

Its first sign-off run failed routing, DRC and LVS: 8,032 M2 minimum-area
markers, 13,498 missing V1 enclosures and one database wire missing from the
GDS, with the tool's note that no wire had a patch. The swap sessions
extracted parasitics in the session that then wrote the database, and
extraction drops the router's patches, the fault that the final stage had
already been cleared of. Extraction in the ECO now runs in a session of its
own (``flow/extract.tcl``) that reads the database and writes only the SPEF,
and the ECO route lays the block again even where no net changed, since the
repair sessions still extract in the session that writes. Rebuilt from the
ECO stage (the route took 750 s), the tile's LEF and its three Liberty views
came out byte for byte as before, and sign-off passed:

.. list-table:: Sign-off, tile_route_4 (SIGNOFF PASS, 27 checks)
   :header-rows: 1

   * - Figure
     - tile_route_4
   * - setup slack, func SS / TT / FF (ps)
     - +4.5 / +76.0 / +104.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +17.8 / +11.4 / +2.9
   * - setup slack, shift SS (ps)
     - +3,106
   * - router violations, DRC
     - 0, PASS (36 of 49 windows)
   * - clock skew, latency at SS, clock slew at TT (ps)
     - 38.8, 212.8, 20.4
   * - static IR drop
     - 0.44% (3.09 mV)
   * - power (mW, tile bench at TT)
     - 16.09
   * - utilization
     - 69.6%

``make check-scan-tile`` shifted both chains (1,210 and 1,211 flops) on this
database.

tile_route_6
------------

The tile with 16 spare groups (doc/plan.rst, section Spare
cells), built from an empty build folder at commit c03d42a with ``make
THREADS=8 SIGNOFF_JOBS=12 signoff`` in a clean clone (44 minutes to the
views), and again at commit 050b97d, which changed only the record of its
figures (see runs/release.rst, Spare-cell builds). The stages up to global
placement are those of tile_route_5; the spare stage then placed 320 cells
in 16 groups of 2.35 by 1.08 um on the grid of four by four (reports/spares.txt).

The placement was read before routing (``make spare-maps`` on the final
database gives the same figures as on the placed one, ``idg_tile_spares.png``).
The lanes' accumulate registers fill the upper middle of the core, and five
groups stand among them; the chain stage registers stand in a column in the
middle and along the south. The near-critical setup paths (446 endpoints
under 100 ps at SS on the final database, 2,027 cells) cluster around the
south-west groups, on the return chain's select:

.. list-table:: Tile groups against the loops (tile_route_6, final database)
   :header-rows: 1

   * - Group
     - Centre (um)
     - Accumulate registers within 5 um
     - Chain registers within 5 um
     - Near-critical cells within 5 um
     - Worst slack among them (ps)
   * - g00 to g04
     - south and south-west
     - 0
     - 0 to 24
     - 50 to 160
     - +25.6 (g01)
   * - g05 to g08, g11, g12
     - middle and edges
     - 0 to 8
     - 0 to 9
     - 0 to 16
     - +28.8 (g05)
   * - g09
     - 24.8, 41.6
     - 37
     - 0
     - 0
     - 
   * - g10
     - 41.5, 41.6
     - 17
     - 14
     - 21
     - +27.4
   * - g13
     - 24.8, 57.8
     - 12
     - 0
     - 48
     - +73.0
   * - g14
     - 41.5, 57.8
     - 59
     - 17
     - 50
     - +27.4
   * - g15
     - 57.6, 57.8
     - 35
     - 4
     - 1
     - +32.7

Timing came out at or above tile_route_5's at every stage: setup +20.0 ps
after placement (+20.0), +13.3 ps after global routing (+10.1), +21.2 ps after
the ECO's first repair (+16.5) and +25.2 ps in the flow's final report
(+8.0), so no group was moved off a loop. The worst setup path is the
return chain's select, ``ret_in_valid`` into ``ret_out_im[12]``, as in
tile_route_5.

.. list-table:: Sign-off, tile_route_6 (signoff run --release from the project's checkout at 8757c47 on the second build: SIGNOFF PASS, 28 checks)
   :header-rows: 1

   * - Figure
     - tile_route_6
     - tile_route_5
   * - setup slack, func SS / TT / FF (ps)
     - +22.7 / +81.8 / +108.5
     - +4.5 / +76.0 / +104.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +12.7 / +8.3 / +0.7
     - +17.8 / +11.4 / +2.9
   * - setup slack, shift SS (ps)
     - +3,073
     - +3,106
   * - clock skew, latency at SS, clock slew at TT (ps)
     - 38.8, 210.8, 20.6
     - 38.8, 212.8, 20.4
   * - static IR drop
     - 0.43% (3.04 mV)
     - 0.44% (3.09 mV)
   * - power (mW, tile bench at TT)
     - 16.12
     - 16.09
   * - placed cells, utilization
     - 20,126, 70.2%
     - 19,997, 69.6%
   * - router violations, DRC
     - 0, PASS
     - 0, PASS

Hold is thinner at every corner. The worst hold path at FF is a return
chain input, ``ret_in_re[13]`` into ``ret_out_re[13]`` (+0.7 ps), whose
register stands 4 um east of group g14; in tile_route_5 it was
``ret_in_re[34]`` (+2.9 ps). The ECO repairs hold to 3 ps and its last
round of Vt swaps to 1 ps on the flow's own extraction, and sign-off read
this endpoint 0.3 ps below the flow's figure. The first sign-off run, on
the record of 1.1, failed only its ``record`` check: setup +22.7 ps lay
beyond the 17.8 ps band around the recorded +4.5 ps. ``signoff run --only
slack --record`` renewed the tile's slack figures (commit 050b97d), and the
run with ``--release`` then passed every check, ``record`` and ``lock``
included. The tile's LEF is byte for byte that of releases 1.0 and 1.1
(``26f44c43``): the spares change no pin.

tile_route_7 (release 1.2)
--------------------------

The tile of release 1.2, without spare cells, built from an empty build
folder at commit 5c70b72 (``make THREADS=8``, 44 minutes to the views). Its
RTL and flow settings are those of tile_route_5, and so are its results:
the LEF is byte for byte the same (``26f44c43``), and every sign-off figure
that ``runs/signoff.csv`` held for release 1.1 came out equal (setup
+4.546 ps, hold +2.896 ps, 12,581 timed endpoints, 2,895.8 um2 of cells,
78,108 um of wire).

Power and static IR drop now come from the SS corner, which the
specification names (runs/top_ir.rst): 13.11 mW on the tile's bench, and a
drop of 0.40% (2.49 mV) on VDD and 0.44% (2.77 mV) on VSS from the M6 pins.
Release 1.1 gave 16.09 mW and 0.44% at TT.
