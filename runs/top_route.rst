Top routing
===========

top_route_1
-----------

The first routed ``idg_top`` went from the tree of top_cts_5 through global
routing with repair, detailed routing, fill, extraction and the GDS stream,
at eight threads, on the views of the routed tile (tile_route_1). Global
routing ended with no overflow at 10% usage and setup at +0.3 ps. A first
detailed routing on the tree of top_cts_4 was stopped after ten iterations
(35 minutes), because it stood at 2,741 violations and lost only a few a
pass. The router is now stopped after sixteen iterations on the top, and
this run ended at 2,732.

::

    [INFO DRT-0199]   Number of violations = 10196.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 4017.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 2835.    (iteration 4)
    [INFO DRT-0199]   Number of violations = 2732.    (iteration 16)

Nearly all of them sit on the abutments of the rotated row, where the chain
pins of ``u_tile4`` to ``u_tile7`` face each other:

::

    violation type: Short     srcs: net:fwd_vis\[492\] inst:u_tile6
        bbox = (178.2290, 232.0000) - (178.3440, 232.0320) on Layer M6
    violation type: Short     srcs: net:fwd_vis\[492\] net:VDD
        bbox = (178.2400, 231.9490) - (178.2720, 232.0430) on Layer M7

Cause: with the platform's tracks (M4 at 12 nm on a 48 nm pitch, M6 at
16 nm on 64 nm) a tile turned by 180 degrees cannot keep both its M4 and
its M6 pins on the top's tracks. The floorplan kept M4, so the rotated
row's M6 chain pins sat 24 nm off the M6 tracks (measured by
check-chain-pins), and the router reached them with jogs that short to the
tiles' obstructions and to the M7 straps above. Fix for the next pass: M6
moves to a 20 nm offset at both levels, which makes M4 and M6 agree modulo
8 nm. The tile's height (66.984 um) already meets the rotation rule on both
layers with that offset, so the outline stays.

Sign-off of top_route_1 (the whole run, build/signoff/idg_top):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - slack, setup, func, SS
     - FAIL
     - -26.2 ps, 50 endpoints, inside ``post``
   * - slack, hold, func, FF
     - FAIL
     - -36.4 ps, 512 endpoints, stream inputs into the SRAM data pins
   * - clocks, port registers
     - FAIL
     - 63.3 ps from the mean at SS (44.5 ps allowed), 9 of 201
   * - clocks, slew at TT
     - FAIL
     - 219.7 ps (60 ps allowed), 115 of 2,758 pins, one leaf of ``post``
   * - electrical
     - FAIL
     - 9.8 ns of slew on one tie-low net with 203 loads
   * - routing, lvs
     - FAIL
     - the router's markers above, one short through VDD
   * - structure, crossings
     - FAIL, then PASS
     - two constant response bits, 48 ignored visibility bits and the two
       reset synchronizers needed their entries, added after this run
   * - placement, size, equiv, grid, parasitics, corners, constrained,
       exceptions, sdc, power, macros, bench, coverage
     - PASS
     -

The hold misses into the SRAMs were left by the flow's repair, which holds
SS and FF in one session. There the generated ``axil_clk`` mixes the two
corners, and hold repair met paths into the AXI4-Lite registers at -170 ps
that do not exist with FF alone, stopped with RSZ-0064 and inserted one
buffer. Read with FF alone after global routing, the AXI4-Lite paths had
+8.8 ps.

Flat timing (``make flat-timing``) on top_route_1 and tile_route_1:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - tile insertion (ps)
   * - func, SS
     - -28.0
     - -16.4
     - 244.7
     - 236.0 to 247.2
   * - func, FF
     - +216.4
     - -30.8
     - 186.8
     - 140.9 to 147.1
   * - shift, SS
     - +337.1
     - -17.4
     - 244.7
     - 236.0 to 247.2
   * - shift, FF
     - +547.3
     - -30.1
     - 186.8
     - 140.9 to 147.1

The skew runs over every register and SRAM clock pin, tiles included. The
top's own registers are spread by the tree builder, which balances them
against the tiles' inner registers only as a group, so the 100 ps target is
far off. Not checked: antennas (the kit has no rules).

top_route_2
-----------

The top was built again from synthesis on tile_route_2, with M6 on the
shifted grid at both levels (row 2 rose by 2.16 um to the next origin that
keeps its M4 and M6 chain pins on track, and the die grew to 327.402 x
250.830 um), one tie cell for each of the 203 loads of the former single
tie-low cell, and leaf clusters of 30 um at most. check-chain-pins then found
every one of the 3,248 tile pins on a top track. The router converged in six
iterations and 27 minutes:

::

    [INFO DRT-0199]   Number of violations = 6493.
    [INFO DRT-0199]   Number of violations = 467.
    [INFO DRT-0199]   Number of violations = 262.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_1
     - top_route_2
   * - routing
     - FAIL, 2,732 router markers
     - PASS
   * - lvs
     - FAIL, one short through VDD
     - PASS
   * - electrical
     - FAIL, 9.8 ns on the tie net
     - PASS
   * - setup, func, SS
     - -26.2 ps, 50 endpoints
     - -20.0 ps, 16 endpoints
   * - hold, worst of both modes, FF
     - -36.9 ps, 572 endpoints
     - -23.2 ps, 140 endpoints
   * - port registers from their mean
     - 63.3 ps at SS (FAIL)
     - PASS
   * - clock slew at TT
     - 219.7 ps, 115 pins
     - 203.1 ps, 105 pins
   * - drc
     - FAIL, 108 markers at the same abutments
     - PASS (172 of 858 windows)
   * - static IR drop
     - 1.49%
     - 0.74%
   * - power
     - 197.3 mW
     - 196.9 mW

Flat timing on top_route_2 and tile_route_2:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - tile insertion (ps)
   * - func, SS
     - -21.7
     - -20.2
     - 136.5
     - 236.3 to 249.0
   * - func, FF
     - +180.5
     - -18.3
     - 114.7
     - 140.8 to 148.1
   * - shift, SS
     - +318.8
     - -20.2
     - 136.5
     - 236.3 to 249.0
   * - shift, FF
     - +536.1
     - -18.3
     - 114.7
     - 140.8 to 148.1

The remaining setup misses lie inside ``post``, and the hold misses on scan
hops inside ``post`` and on the AXI4-Lite write data, which the flow's hold
repair, run with SS and FF in one session, did not reach. The 105 ``post``
clock pins with 203 ps of slew at TT hang on leaves that the 30 um cluster
limit did not shorten. Not checked: antennas (the kit has no rules).

top_route_3
-----------

The top was built again from synthesis on the views of tile_route_3, with
three changes. Hold is repaired in one session for each corner and mode
after the tree and after global routing, and by the new ECO stage on the
routed database (see tile_route_3). The top's own tree changed in
``flow/top/cts_after.tcl``:

- The tree builder forms sink clusters only on nets of about 200 sinks and
  more, so each of post's gated branches (69 to 149 sinks) had leaves driving
  registers up to 118 um apart. Every leaf net is now regrouped in 30 um
  squares of at most 24 sinks, clock gates included.
- The eight tile clock pins leave the clock net during the tree, as the SRAMs
  do, and hang on a spine of seven BUFx12 along the channel between the rows.
- The top's branches get delay buffers up to the tile pin arrival plus the
  tile view's clock-tree path (217.8 ps at SS), measured after the root wire
  is buffered.

At the tree stage (one corner a session, estimated wires) no clock pin was
over 60 ps at TT, and the spread of the top's registers and SRAMs against
the tiles' registers fell from 135.4 to 69.2 ps at SS and from 103.7 to
53.8 ps at FF.

Hold repair one scene a session:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before (ps)
     - Hold after (ps)
     - Cells added
   * - tree, FF func
     - -39.9 (1,113 endpoints)
     - +7.7
     - 2,367
   * - tree, FF shift
     - -38.0 (55 endpoints)
     - +10.0
     - 325
   * - global routing, FF func
     - -14.2 (106 endpoints)
     - +5.1
     - 229
   * - ECO, FF func
     - -19.0 (41 endpoints)
     - +3.0
     - 78
   * - ECO, FF shift
     - -13.5 (23 endpoints)
     - +3.0
     - 98

The slow functional session after the tree found setup at -74.6 ps on 26
endpoints, which the fast sessions' hold buffers had cost, and repaired it to
+13.5 ps. After the ECO's second route the detailed router again ended with
no violation.

.. list-table:: Sign-off, top_route_3
   :header-rows: 1

   * - Figure
     - top_route_2
     - top_route_3
   * - setup, func, SS / TT / FF (ps)
     - -20.0 / +147.2 / +193.4
     - +10.3 / +148.9 / +198.5
   * - hold, func and shift, SS / TT / FF (ps)
     - -24.4 / -21.9 / -23.2
     - +4.0 / +4.9 / +3.5
   * - top clock skew, latency at SS (ps)
     - 124.5, 438.8
     - 55.9, 499.3
   * - clock slew at TT
     - 203.1 ps on 105 pins
     - 36.0 ps worst (PASS)
   * - electrical
     - PASS
     - FAIL, signal slew on 5 pins at SS and 13 at FF in ``post``
   * - routing, drc, lvs
     - PASS
     - PASS (router 0, drc 172 of 858 windows)
   * - static IR drop
     - 0.74%
     - 1.54% (10.8 mV)
   * - power
     - 196.9 mW
     - 197.3 mW

The slew misses are new. ``u_post.r_re3[23]`` in the strip below row 1 drives
its scan hop to ``u_post.r_re3[22]`` 72 um away in the spine channel (392 ps
at SS), and a scan-enable repeater that repair placed in the channel drives
24 flops in the strip (328 ps at FF). The flow repaired slew only at global
routing, before the hold buffers of the later sessions and before the ECO's
second route. A check with the flow's own extraction also found one endpoint
at -0.1 ps of hold at FF in shift, where sign-off read +3.5 ps: the second
route had moved it by 3.1 ps. Both led to the ECO changes of top_route_5.

top_route_4
-----------

A trial of the return-bus placement planned for the second stage, on the flow
of top_route_3: ``ret_post_*`` and ``u_ret_post_gate`` were fixed in the strip
between the SRAM band and row 1 over the gap between the screen pairs
(global placement diverged with a region, GPL-0304, so the cells were fixed
row by row). Scan chain 19 then ended there, and ``scan_out[19]`` missed setup
by 67 ps at SS after global routing, which repair could not close. The run
was stopped in its ECO and the placement withdrawn (see the plan, section
Return bus).

top_route_5
-----------

The top was built again from an empty build folder on the views of
tile_route_4 (byte for byte those of tile_route_3), with the ECO of commit
0c87ba4 and the extraction fix of tile_route_4. The ECO's route repairs slew
and capacitance on the extracted wires of both corners first, with 10% of
slew margin at the top, since the second route moves every wire again; a
last round of Vt swaps, one scene a session, then mends what that route
left. The stages up to the ECO's repair sessions gave the figures of
top_route_3 (``reports/*_hold.txt`` of each scene):

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before (ps)
     - Hold after (ps)
     - Cells added
   * - tree, FF func
     - -39.9 (1,113 endpoints)
     - +7.7
     - 2,367
   * - tree, FF shift
     - -38.0 (55 endpoints)
     - +10.0
     - 325
   * - global routing, FF func
     - -14.2 (106 endpoints)
     - +5.1
     - 229
   * - global routing, FF shift
     - -1.0 (4 endpoints)
     - +5.1
     - 20
   * - ECO, FF func
     - -19.0 (41 endpoints)
     - +3.0
     - 78
   * - ECO, FF shift
     - -13.5 (23 endpoints)
     - +3.0
     - 98
   * - swap round, FF func (after the second route)
     - -5.4 (8 endpoints)
     - -1.7 (2 endpoints)
     - 9 swaps

The ECO route's electrical repair found 6 slew misses, resized one cell and
added 6 buffers; the second route (1,107 s) ended with no violation. After
it the flow's own extraction still read 16 pins over the FF slew limit, and
the swap round left 15.

The sign-off run on this database passed placement, size, structure, grid,
design, equiv, parasitics, crossings, corners, bench, macros, coverage,
gatesim, constrained, exceptions, sdc, power, routing, lvs, ir, rtl, drc
(3 of 3 items), mutants, levels (the tile at SIGNOFF PASS) and goals, and
failed on two classes:

- electrical, slew at FF (func and shift): 15 scan-enable pins of
  ``u_post.r_re3`` and ``u_post.r_im3`` at up to 326.6 ps, against 320 ps.
  Their 24 loads sit in the strip below row 1 near (84 to 93, 100) um, and
  the leaf repeater that drives them, ``wire8495`` (BUFx16f, added by the
  ECO's repair in place of ``wire8051``), stands in the spine channel at
  (104.5, 172.8) um, 72 um north of them. The repair re-buffered the net at
  its driver's end, so the long wire into the strip stayed.
- hold at FF (func and shift): -1.7 ps on 2 endpoints, worst
  ``u_post.r_im2[16]`` to ``u_post.r_im2[17]`` (a scan hop), which the
  swap round reduced from -5.4 ps but could not close with Vt swaps alone.

The clock slew at TT and the top's level, earlier open items, passed, so
their pending rows go. With the two misses listed as pending, a second run
with ``--record`` gave SIGNOFF OPEN (27 checks passed; slack and electrical
open) and wrote its figures to ``signoff.csv``.

.. list-table:: Sign-off and flat timing, top_route_5
   :header-rows: 1

   * - Figure
     - top_route_3
     - top_route_5
   * - setup, func, SS / TT / FF (ps)
     - +10.3 / +148.9 / +198.5
     - +9.8 / +148.1 / +197.4
   * - hold, func and shift, SS / TT / FF (ps)
     - +4.0 / +4.9 / +3.5
     - +2.2 / +3.7 / -1.7 (2 endpoints)
   * - top clock skew, latency at SS, clock slew at TT (ps)
     - 55.9, 499.3, 36.0
     - 67.7, 500.7, 35.5
   * - electrical
     - FAIL, 5 pins at SS and 13 at FF
     - FAIL, 15 pins at FF (326.6 ps), none at SS
   * - static IR drop, power
     - 1.54%, 197.3 mW
     - 1.54% (10.8 mV), 197.3 mW
   * - flat timing, setup SS / hold SS / hold FF (ps)
     - not run
     - +13.2 / +2.2 / -1.7 (the same 2 endpoints)
   * - flat skew SS / FF, tile insertion at SS (ps)
     - not run
     - 74.0 / 65.6, 235.3 to 235.5

Flat timing (``make flat-timing``, both modes) gave every chain hop a
positive hold slack at FF: feeder to ``u_tile0`` +57.4 ps, tile to tile
+81.1, the U-turn +146.0, the return hops +60.5 and +83.2, the last tile into
``post`` +8.4 and the return-bus stages +7.9 ps; the tile-to-tile skew
measured on the hops was at most 8.2 ps at FF. Skew and insertion delay now
meet their limits of 100 and 350 ps.

The next step is a load-side split in the ECO: for a net whose extracted
slew misses, a buffer at the centre of its loads, placed before the second
route, and a hold buffer for the two scan hops.

top_route_6
-----------

The ECO of top_route_5 with two changes, on the same routed database
(``5_2_route.odb`` of top_route_5):

- ``flow/eco_split.tcl``, a session before the ECO's route. It extracts the
  database in a session of its own, lists the load pins whose slew at SS or
  FF is within 10% of the 320 ps limit, clusters them by net within 15 um,
  and gives a cluster a repeater (BUFx4, LVT) at its centre when the cluster
  lies more than 30 um from the driver and the repeater would take four loads
  or more. A lone far load stays with repair_design, whose repeaters along a
  long wire serve it better. On this database it found one net: ``net8049``,
  24 scan-enable loads of ``post`` at (88.9, 100.6) um, 93.9 um (Manhattan)
  from ``wire8051``; the repeater was legalised at (89.26, 100.44) um. The
  strip around the loads is 1 to 19% full, so the repeater stays beside them.
- The ECO's hold margin raised from 3 to 10 ps in every scene, because the
  second route of top_route_5 took 8 endpoints at FF from +3.0 to -5.4 ps.

The margin cost too much:

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ps)
     - After (ps)
     - Cells added
   * - ECO, FF func hold
     - -19.0 (41 endpoints)
     - +10.0
     - 325
   * - ECO, FF shift hold
     - -4.8 (16 endpoints)
     - +10.0
     - 153
   * - ECO, SS func setup
     - -27.7 (19 endpoints)
     - +7.4
     - 0

After the second route the swap round read setup at -32.5 ps at SS on 22
endpoints (worst ``u_vis_in.header_error``), and the resizer's Vt-swap
sequence (``repair_timing -sequence vt_swap``) stopped with signal 11 in the
global router's callback (``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``). The run stopped there; make deleted the ECO's
database, so the path was not read further.

top_route_7
-----------

The hold margin back at 3 ps, and one more FF session in the shift mode at
10 ps (``idg_top_ECO_SCAN_HOLD_MARGIN``), after the SS setup session. The
shift mode times every flop-to-flop path, the scan hops among them, and its
setup has about 300 ps to spare at SS.

- The ECO sessions gave the figures of top_route_5 (FF func hold -19.0 to
  +3.0 ps with 78 cells, FF shift -13.5 to +3.0 with 98, SS setup +1.2 to
  +14.0), and the shift session at 10 ps added 290 cells.
- The split session found the same net and placed the same repeater.
- After the second route (1,254 s, no violation) the swap round found 3 setup
  misses at SS, and the resizer's Vt swap stopped with signal 11 again.

The crash was then reproduced on the final database of top_route_5 with a
setup margin of 20 ps (7 endpoints). With the global router's incremental
mode opened first, the swap ran, but 20 nets of the swapped cells lost their
wires (27,768 of 28,023 signal nets wired before, 27,748 after). The swap
round now swaps for setup by a procedure of its own in ``flow/eco_swap.tcl``:
on each failing path the logic cell with the longest delay that has a faster
flavour takes it. On the same test it took setup from +13.5 to +20.0 ps with
9 swaps, and every wire stayed (27,768 nets wired).

top_route_8
-----------

The ECO of commit 31520a2 (the shift session at 10 ps, the split session and
the swap round's own setup procedure), on the routed database of
top_route_5. The sessions up to the second route repeated top_route_7 (the
same cells, the same repeater at (89.26, 100.44) um). After the second route
(1,832 s, with the run held to seven cores beside the release build; no
violation) the swap round gave:

.. list-table::
   :header-rows: 1

   * - Scene
     - Before
     - After
   * - SS func, slew and setup
     - setup -13.9 ps (3 endpoints), 1 slew pin
     - setup +7.1 ps, no slew pin (1 swap for slew, 6 for setup)
   * - FF func, slew and hold
     - hold +8.4 ps, no slew pin
     - unchanged
   * - FF shift, hold
     - hold +5.1 ps
     - unchanged

The sign-off run on this database passed every check that judges the top
itself: slack, electrical, clocks, drc, lvs, routing and the rest, after the
two pending rows were removed (their items no longer failed, and a pending
row with nothing under it fails). Setup func SS / TT / FF +3.6 / +142.8 /
+196.7 ps, shift SS +293.4 ps; hold SS / TT / FF +17.0 / +15.1 / +8.4 ps in
both modes; top skew 56.5 ps, latency 499.0 ps at SS, clock slew 36.4 ps at
TT; 25,040 placed cells, utilization 65.7%. It failed levels and record for
a reason of this run alone: the tile's GDS had been streamed again in this
build folder, so no tile run had judged that file, and without the tile's
own power the top's power read 68.5 mW in place of about 197 mW. The release
build (``runs/release.rst``) signs both levels off from an empty folder.

top_route_10 and top_route_11
-----------------------------

The top with closed channels (``runs/top_channels.rst``). top_route_10 ran on
the tile's post-tree views up to the second route of the ECO and was then
stopped to free the cores for the release run. top_route_11 is the release
run, on the final tile views.

Both ECOs were read again for the two steps that served ``post`` in the
spine channel:

- The load-group repeaters of ``flow/eco_split.tcl`` found no net in
  top_route_10 (``eco split: 0 repeaters``), because no group of loads lies
  far from its driver once ``post`` is out of the channel. The top no longer
  runs them (commit 5b4e706), and top_route_11 ran without them.
- The FF shift session at 10 ps still acts. Before it, shift-mode hold stood
  at +3.5 ps in top_route_10 and +3.4 ps in top_route_11, and it added 171
  and 188 cells. The second route moves hold by several picoseconds (8
  endpoints from +3.0 to -5.4 ps in top_route_5), so the session stays.

ECO sessions of top_route_11, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Scene
     - Before
     - After
   * - FF func, hold
     - -10.1 ps (31 endpoints)
     - +3.4 ps, 39 cells
   * - FF shift, hold
     - -1.1 ps (1 endpoint)
     - +3.4 ps, 3 cells
   * - SS func, setup and hold
     - setup -4.4 ps (1 endpoint)
     - +5.8 ps
   * - FF shift, hold at 10 ps
     - +3.4 ps
     - +10.0 ps, 188 cells

The build folder of top_route_11 began empty, in a clean clone of commit
53eb5d2, where ``make`` built the tile. The clone was then brought forward
and ``make signoff`` started again each time, so that every stage ran again
whose inputs' content had changed: the top from its floorplan at f0e214a,
from its global route at b3c4954 (the tile too, from its global route) and
from its ECO at 5b4e706. No flow or design file changed after 5b4e706. The
sign-off command and the own checks then ran side by side on that folder,
in place of the sequence of ``make signoff``.

After the ECO the swap round and the final stage ran as usual (second route
with no violation). Sign-off of top_route_11 (``signoff run --release`` from
the project's checkout on the release build folder) ended in SIGNOFF FAIL:
28 checks passed, ``slack`` and ``lvs`` failed.

::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.007769 ns (at least 0), s_vis_tdata[0] to
          u_vis_in.header_error$_SDFFE_PN0P_/D; 1 of 8362 endpoints miss
    FAIL  lvs          6 of 7 items passed
          fail wells: 10 n-wells reach no tap (fill every row):
          134.568,177.8625 um, 89.154,177.8625 um, 110.916,177.8625 um, ...
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_9 (release 1.0)
     - top_route_11
   * - setup, func, SS / TT / FF (ps)
     - +3.6 / +142.8 / +196.7
     - -7.8 / +134.8 / +207.0
   * - setup, shift, SS (ps)
     - +293.4
     - +304.1
   * - hold, both modes, SS / TT / FF (ps)
     - +17.0 / +15.1 / +8.4
     - +16.3 / +9.3 / +6.8
   * - clock skew, latency at SS, clock slew at TT (ps)
     - 56.5, 499.0, 36.4
     - 59.9, 473.4, 30.7
   * - port skew (ps)
     - 29.9
     - 33.5
   * - static IR drop
     - 1.54% (10.8 mV)
     - 1.61% (11.29 mV)
   * - power
     - 197.3 mW
     - 197.3 mW
   * - placed cells, utilization
     - 25,040, 65.7%
     - 24,819, 65.6%
   * - router markers, DRC
     - 0, PASS
     - 0, PASS

Flat timing of top_route_11 across the eight tiles:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - func SS
     - FAIL: setup -47.1 ps at 50 endpoints (input ports into the top's
       registers), hold +16.3 ps, skew 94.3 ps, tile insertion 235.4 to
       235.5 ps
   * - func FF
     - PASS: hold +6.8 ps, skew 48.3 ps, insertion up to 139.9 ps
   * - shift SS and FF
     - PASS
   * - chain hops, hold at FF
     - feeder +19.9, tile to tile +82.1, U-turn +133.9, return +61.5 and
       +82.1, last tile into ``post`` +43.4, return bus +9.6 ps

Causes:

- Wells. The hard blockages of the spine channel keep fill out of its rows,
  so each spine buffer stands in an n-well of its own, away from the rows'
  well ties. Release 1.0 had fill there. A spine buffer must abut a well tie,
  or the channel rows must be filled.
- Setup at SS. The tree step balances the top's registers to the tiles on
  placement estimates. At the tree the top's registers came to 546 to 574 ps
  and the tiles' pins to 302 ps plus the view's 218 ps, so the step gave the
  spine two delay buffers (tile pins 354 ps). After routing the top's own
  registers arrive about 90 ps earlier than estimated, for instance
  ``u_vis_in.header_error`` at 452 ps in flat timing, while the spine's
  buffers came out near their estimate (``u_tile0`` clock pin 329 ps). The
  tiles' registers therefore arrive up to 94.3 ps after the top's at SS.
  Port budgets count from the mean clock arrival of all registers, which
  the tiles' registers dominate in flat timing, so the top's input paths
  lose that difference (-47.1 ps); the top alone loses part of it (-7.8 ps).

The tiles' scan paths in the top alone, read at SS in an OpenSTA session on
the final database with its SPEF and the functional SDC: every tile scan
input keeps at least +95.1 ps (``u_tile2/scan_in[1]``), every scan output
at least +5.8 ps (``scan_out[8]``). The spine's two delay buffers take
about 60 ps at SS. Without them the scan inputs would keep about +35 ps and
the flat input ports gain about as much as they miss, but hold from the
tiles into the top at FF would lose about 35 ps (the exit into ``post`` holds
+43.4 ps). These are estimates from the figures above; no run was made
without those buffers.

The well fix was tried on a copy of top_route_11's final database, outside
the flow: a TAPCELL_ASAP7_75t_L placed against 11 of the 12 spine buffers
(the twelfth had no free site on either side), the GDS streamed again, and
``signoff run --only lvs`` on that copy passed all 7 items, wells included.
The flow does not place these ties yet, and the copy was not timed or
routed again.

Picture of the routed top: ``idg_top_route_11.png``.

top_route_12 to top_route_14
----------------------------

Three runs on the closed channels, each started from a finding of the one
before. All at THREADS=8 unless said otherwise.

top_route_12 (commit 999f76d, on top_route_11's placement, which came out
byte for byte the same): the tree step fixes each spine buffer against a
well tie of its own, and the spine takes no delay buffers. At the tree the
tile pins stayed at 301.5 to 302.2 ps (354 ps in top_route_11) and the top's
leaves at 545.3 to 572.6 ps. ``signoff run --only
slack,lvs,clocks,electrical,routing``:

- ``lvs`` PASS, 7 of 7: the wells of the spine channel reach their ties.
- ``slack`` FAIL: setup at SS -6.4 ps on ``s_vis_tdata[2]`` to
  ``u_vis_in.header_error``; hold +2.5 ps. The input's stem carried four
  hold buffers ahead of the SRAM write data and of the header check. Three
  came from the tree and global-route stages; the fourth (``hold8986``,
  19 ps at SS) came from the ECO's 10 ps FF shift session, which ran after
  the SS setup session and covered every endpoint of the shift mode, the
  SRAM inputs included. The ECO's own SS session had left +8.0 ps before it.
- Flat timing: func SS -0.6 ps (``scan_out[12]`` from ``u_tile6``), func FF
  hold -4.3 ps and shift FF hold -4.9 ps (``s_scr_tdata[108]`` into
  ``u_scr_q1``), skew 66.6 ps at SS and 46.1 ps at FF (94.3 ps at SS in
  top_route_11).
- Placement estimates against routed arrivals at SS: the top's leaves came
  out about 56 ps earlier than estimated (estimate about 560 ps, sign-off's
  port reference 504.4 ps), the tile pins about 24 ps earlier (302 ps
  against 273 to 283 ps).

top_route_13 (commit 47fbccf, THREADS=4, a copy stopped after global
routing): the return bus's second stage fixed at the input of ``post``
(plan, section Return bus). Setup at SS after global routing -12.5 ps on
``scan_out[8]`` from ``u_tile4``: four of the seven 60 um segments of its
repeater chain lay on M2 (40 to 49 ps each, 29 ps on M4 and M6), and the
nets ranked about 1,400th of 27,182 by slack when global routing began, on
placement estimates (+33.6 ps). A second copy with 10% critical nets in
place of 2% left them on M2 and put ``scan_in[9]`` into ``u_tile4`` at
-9.9 ps. The change was reverted (4e8cf18).

top_route_14 (commit 1775b89): top_route_12 with the 10 ps FF shift
session limited to the scan hops by ``constraints/idg_top.scan_hops.sdc``
(the scan inputs of flops and tiles and the scan output ports; 8,757 other
endpoints taken out of that session alone). Its build folder began empty in
a clean clone: the tile was built there at commit 2c6b2e6, whose tile
inputs are those of 1775b89, and the top from synthesis at 1775b89. Up to
global routing the top's databases are byte for byte those of top_route_12.
``signoff run --release`` on the top, from the project's checkout at
1775b89 with that build folder: SIGNOFF PASS, 30 checks passed (frozen,
antenna, rebuilt and faults not applicable), the lock compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_11
     - top_route_14
   * - setup, func, SS / TT / FF (ps)
     - -7.8 / +134.8 / +207.0
     - +8.3 / +143.5 / +203.1, TNS 0
   * - setup, shift, SS (ps)
     - +304.1
     - +298.3
   * - hold, both modes, SS / TT / FF (ps)
     - +16.3 / +9.3 / +6.8
     - +13.4 / +11.0 / +3.8
   * - clock skew, latency at SS, clock slew (ps)
     - 59.9, 473.4, 30.7
     - 60.4, 475.1, 31.9
   * - port skew (ps)
     - 33.5
     - 31.4
   * - static IR drop
     - 1.61% (11.29 mV)
     - 1.61% (11.29 mV)
   * - power
     - 197.3 mW
     - 197.3 mW
   * - placed cells, utilization
     - 24,819, 65.6%
     - 24,900, 65.6%
   * - router markers, DRC, LVS
     - 0, PASS, FAIL (wells)
     - 0, PASS, PASS

Own checks on top_route_14, run side by side on its build folder: check-floorplan,
check-slvt (tile 7.4%, top 5.1%), check-chain-pins (3,248 pins on track,
1,218 pairs), check-channels (2.232 um in the rows, 8.088 um between them,
U-turn column 10.818 um; no cell in a channel but 10 spine buffers, and 98
well ties), check-scan-tile and check-scan-top (2 and 20 chains),
check-reset-x (7 and 14 runs) passed. ``make flat-timing`` failed (below).
``make check-faults`` and ``make handoff-files`` passed (every broken input
failed its check; the views within 2 ps, 1,222 tile and 1,494 top figures);
``make handoff-faults`` passed. ``signoff run --release`` on the tile from the same
checkout and build folder: SIGNOFF PASS, 28 checks (setup +4.5 ps, hold
+2.9 ps, 16.094 mW, the figures of tile_route_5).

Picture of the routed top: ``idg_top_route_14.png``.

Flat timing of top_route_14 (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - func SS
     - FAIL: setup -4.2 ps at one endpoint, ``scan_in[5]`` into the first
       flop of a chain of ``u_tile2``; hold +13.4 ps; skew 66.5 ps; tile
       insertion 235.4 to 235.5 ps
   * - func FF
     - PASS: hold +1.6 ps, skew 46.1 ps, insertion 139.9 ps
   * - shift SS and FF
     - PASS: setup +305.3 ps at SS, hold +1.7 ps at FF
   * - chain hops, hold at FF
     - feeder +45.3, tile to tile +82.1, U-turn +138.0, return +61.5 and
       +82.6, last tile into ``post`` +44.9, return bus +8.5 ps

The failing path is a scan path that the functional mode times against the
355 ps port budget, as the configuration gives every scan port in func. Its
buffer in the strip below row 1 drives about 70 um of plain wire (31 fF) up
the channel between ``u_tile1`` and ``u_tile2`` to the tile's pin, and the
tile's input hold buffer (``hold2110``, BUFx2) then takes 144.9 ps with the
wire. The top alone, timed through the tile's view, kept at least +57.9 ps
on the tiles' scan inputs in top_route_12 (``u_tile2/scan_in[1]`` +57.9 ps).
Reasoning, not measured: the gap of about 62 ps suggests that the view's
setup arc does not carry what the slow edge at the pin costs inside the
tile, and the views check compares the views at slews that the check
chooses, not at this one. Not fixed in this round; a stronger buffer in the
strip, or a scan buffer nearer the pin, would address it.

top_route_15
------------

Commit 4865120, in a clean clone with an empty build folder, at THREADS=8:
the tile was built there at commit 8ce56d4, whose tile inputs are those of
4865120 (its LEF, Liberty views, netlist and DEF byte for byte those of
release 1.0, GDS digest ``e2090526``), and the top from synthesis, by
``make signoff``. The floorplan put the scan buffers of the four middle
tiles at the foot of the channel between the tiles nearest to each pin, in
place of right below the pin, and made every tile scan buffer a BUFx12f.

Why: in top_route_14 the wire from the buffer of ``u_tile2``'s
``scan_in[1]`` ran 32 um east along the strip on M4, 70 um up the channel
between ``u_tile2`` and ``u_tile3`` on M3 and 32 um west along the spine
channel on M4 (read from the DEF), 31 fF in all, and took 72 ps at SS with a
slew of 222.8 ps at the tile's input hold buffer. A global routing of
top_route_14's tree with a test net from the strip to the spine channel at
the same x took the channel too, not M7 over the tile, though M7 is free
there but for the supply straps: the global router laid no guide inside a
tile on any layer. In the flat SS session on top_route_14's wires, that
buffer resized from a BUFx4 to a BUFx12f (SL) gained 21.7 ps.

Results:

- Flat timing at SS passed: func setup +2.4 ps (worst now
  ``s_vis_tdata[2]`` into ``u_vis_in.header_error``), shift +314.0 ps. The
  tiles' scan inputs no longer led.
- ``signoff run`` on the tile: SIGNOFF PASS, 27 checks.
- ``signoff run`` on the top: SIGNOFF FAIL, slack only: setup at SS
  -8.1 ps on ``s_vis_tdata[2]`` into ``u_vis_in.header_error``; hold
  +1.4 ps. The input's stem carried five hold buffers (88.6 ps at SS), two
  from the tree, two from global routing and one from the ECO's FF hold
  sessions.
  The ECO's SS session took the path from -17.5 ps to +5.1 ps, the second
  route left it at -15.4 ps, and the last Vt swaps at -0.9 ps in the flow's
  own view.
- Flat timing at FF failed on hold: -4.8 ps at 71 endpoints in func and
  -4.2 ps at 62 in shift, the stream inputs into the SRAM write data
  (``s_scr_tdata[110]`` into ``u_scr_q1``, ``s_vis_tdata[27]`` into
  ``u_vis0``). The ports are budgeted from the register nearest the mean
  clock arrival; across the flat design that is a tile register (260.5 ps
  at FF, 497.3 ps at SS), while the top alone takes one of ``post``
  (506.9 ps at SS), so input paths lose hold and gain setup in flat timing.
  top_route_14 had held these at +1.6 ps.

Both misses are input paths that held only a few picoseconds in
top_route_14 too (+8.3 ps and +1.6 ps), and the new placement moved them.
The floorplan change was reverted (36d50f5), and the scan buffers are now
resized in the ECO on top_route_14's routed database instead
(``flow/top/eco_scan_buffers.tcl``, top_route_16).

A copy of the same commit built at THREADS=4 gave the same figures at
global routing (33,316 cells, setup +6.0 ps, hold -161.4 ps before repair)
and the same flat timing.

top_route_16 (release 1.1)
--------------------------

Commit 5c33105, THREADS=8, in the clean clone of top_route_14: its build
folder began empty, the tile was built there at 2c6b2e6 and the top from
synthesis at 1775b89, whose inputs up to the detailed route are those of
5c33105 (the floorplan change of top_route_15 is reverted). The clone was
brought to 5c33105 and ``make THREADS=8 SIGNOFF_JOBS=12 signoff`` rebuilt
what changed: the top from its ECO on (the copy of the routed database, the
ECO's sessions, the new scan buffer step, the second route, the Vt swaps,
fill, GDS and views), then sign-off of both levels and every own check.

The ECO's sessions before the new step, in the flow's own view: SS setup
+8.0 ps before and after, FF func hold -0.4 to +3.0 ps, FF shift -16.5 to
+3.3 ps, the scan hops +3.7 to +10.0 ps. The step
(``flow/top/eco_scan_buffers.tcl``) resized 28 of the 32 tile scan buffers
to BUFx12f in their own Vt flavour (the four of ``u_tile3`` and
``u_tile4``'s scan inputs were BUFx12f already), legalized them with every
other cell locked (3.0 um at most) and left their 56 nets to the second
route. After it, the last Vt swaps held SS setup at +6.5 ps, FF hold +3.8 ps
in func and +3.5 ps in shift, in the flow's own view.

``make signoff``: SIGNOFF PASS for ``idg_tile`` (27 checks) and for
``idg_top`` (29 checks; ``lock`` not applicable in the clone). From the
project's checkout at 5c33105 on the same build folder, ``signoff run
--release`` gave SIGNOFF PASS for both levels (tile 28 checks, top 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_14
     - top_route_16
   * - setup, func, SS / TT / FF (ps)
     - +8.3 / +143.5 / +203.1, TNS 0
     - +6.5 / +144.6 / +208.5, TNS 0
   * - setup, shift, SS (ps)
     - +298.3
     - +298.5
   * - hold, both modes, SS / TT / FF (ps)
     - +13.4 / +11.0 / +3.8
     - +14.1 / +11.5 / +3.8
   * - clock skew, latency at SS, clock slew (ps)
     - 60.4, 475.1, 31.9
     - 60.3, 475.3, 32.0
   * - port skew (ps)
     - 31.4
     - 31.2
   * - static IR drop
     - 1.61% (11.29 mV)
     - 1.61% (11.29 mV)
   * - power
     - 197.3 mW
     - 197.3 mW
   * - placed cells, utilization
     - 24,900, 65.6%
     - 24,900, 65.7%
   * - router markers, DRC, LVS
     - 0, PASS, PASS
     - 0, PASS (0 markers on 172 of 858 windows), PASS 7 of 7

The worst setup at SS is now ``u_post.high_im1[1]`` to ``u_post.r_im2[6]``;
``s_vis_tdata[2]`` to ``u_vis_in.header_error`` leads at TT.

Flat timing (``make flat-timing``), every run PASS:

.. list-table::
   :header-rows: 1

   * - Run
     - top_route_14
     - top_route_16
   * - func SS
     - setup -4.2 ps (FAIL), hold +13.4 ps, skew 66.5 ps
     - setup +6.5 ps, hold +14.1 ps, skew 66.4 ps
   * - func FF
     - hold +1.6 ps, skew 46.1 ps
     - hold +1.5 ps, skew 45.8 ps
   * - shift SS, shift FF
     - setup +305.3 ps, hold +1.7 ps
     - setup +305.0 ps, hold +1.9 ps
   * - tile insertion, SS / FF (ps)
     - 235.4 to 235.5 / 139.9
     - 235.4 to 235.5 / 139.9
   * - chain hops, hold at FF (ps)
     - feeder +45.3, tile to tile +82.1, U-turn +138.0, return +61.5 and
       +82.6, into ``post`` +44.9, bus +8.5
     - feeder +44.9, tile to tile +82.2, U-turn +137.6, return +61.5 and
       +82.6, into ``post`` +44.9, bus +8.6

In a session on the flat SPEF of this run, ``scan_in[5]`` into ``u_tile2``
(the failing path of top_route_14) holds +100.0 ps at SS. The second route
laid its plain wire again, 31 um on M2 along the tile's south edge, 67 um on
M3 up the channel and 32 um on M4 to the pin, 9.9 fF in place of 31.0 fF,
and the BUFx12f drives it with 17.9 ps of wire delay in place of 72.0 ps.
The tiles' scan pins now hold at least +28.0 ps at SS (``u_tile3``'s
``scan_out[1]``, +35.1 ps in top_route_14). The flat FF hold of +1.5 ps is
the stream inputs into the SRAM write data, as in top_route_14 and
top_route_15 (README, open list).

Own checks from the same ``make signoff``, all PASS: check-floorplan (tile
utilization 57.91%, 393 stream pins in order), check-slvt (tile 7.4%, top
5.1%, 1,261 of 24,900), check-chain-pins (3,248 pins on track, 1,218
pairs), check-channels (2.232 um six times, 8.088 um between the rows,
U-turn column 10.818 um; no cell in a channel but the 10 spine buffers, and
98 well ties, 0 fill, 0 decap), check-scan-tile and check-scan-top (2 and
20 chains), check-reset-x, check-faults, handoff-files and handoff-faults
(release.rst, Release 1.1).

The tile is that of release 1.0: LEF, Liberty views, netlist and DEF byte
for byte the same (``26f44c43``, ``ec9dc4df``, ``d94480e0``, ``2009f0b1``,
``b0c0484c``, ``f3bf50ac``), GDS digest ``e2090526`` with the dates zeroed.

Picture of the routed top: ``idg_top.png``.

The tile under top_route_11
---------------------------

The shared flow files changed in this round (the legalizer's reach, the
keep-out hook of the floorplan and the global router's level arguments), so
the tile was built again: once from an empty build folder at commit 09a247f
(release 1.0), and once at commit b3c4954, from its floorplan and from its
global route on. Neither sets any of the new settings. The files compare
as follows (SHA-256, GDS by ``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - File
     - 09a247f
     - b3c4954
   * - ``idg_tile.lef``, ``idg_tile_ss.lib``, ``idg_tile_tt.lib``,
       ``idg_tile_ff.lib``, ``6_final.v``, ``6_final.def``
     - byte for byte the same (``26f44c43``, ``ec9dc4df``, ``d94480e0``,
       ``2009f0b1``, ``b0c0484c``, ``f3bf50ac``)
     - the same
   * - ``6_final.gds``
     - ``f40e5c36``
     - ``e4b0d4b6``; with the date records zeroed both ``e2090526``
   * - ``6_final.spef``
     - ``f9191490``
     - ``6c582ca3``; the same but for its ``*DATE`` line

``signoff run --release`` on that tile gave SIGNOFF PASS with 28 checks:
setup +4.5 ps and hold +2.9 ps, 16.094 mW, the figures of tile_route_5.

top_route_17 (first spare-cell build)
-------------------------------------

The top of the first spare-cell build: a clean clone at commit c03d42a,
build folder empty at the start, ``make THREADS=8 SIGNOFF_JOBS=12 signoff``,
on the tile of tile_route_6. The spare stage placed 21 groups (420 cells) at
the places chosen on top_route_16's placed registers for a reach of 27 um to
a group's centre. The placement on the new tile's views differed from
top_route_16's: setup stood at -21.3 ps on one endpoint after placement
(+0.1 ps in top_route_16) and +0.1 ps after global routing, and at
+7.8 ps after the ECO's first SS session (+8.0 ps).

Sign-off (signoff 1.6d, from the clone, no lock beside it): SIGNOFF FAIL,
27 checks passing, ``levels`` and ``record`` failing. ``levels`` failed on
the tile's report, whose only failure was its own ``record`` (mended in
050b97d); the top's ``record`` failed on its cell area, 3,486.3 um2 against
the 3,393.1 um2 recorded for 1.1, beyond the 2% band (renewed in a17f1fe).
Every other check passed, structure, equiv, rtl, gatesim, crossings, drc and
lvs among them.

.. list-table:: top_route_17 against top_route_16
   :header-rows: 1

   * - Figure
     - top_route_17
     - top_route_16
   * - setup slack, func SS / TT / FF (ps)
     - +5.2 / +139.5 / +200.7
     - +6.5 / +144.6 / +208.5
   * - hold slack, both modes, SS / TT / FF (ps)
     - +13.8 / +7.3 / +1.3
     - +14.1 / +11.5 / +3.8
   * - setup slack, shift SS (ps)
     - +299.4
     - +298.5
   * - clock skew, latency at SS, clock slew at TT, port skew (ps)
     - 46.2, 481.1, 39.6, 25.3
     - 60.3, 475.3, 32.0, 31.2
   * - static IR drop, power
     - 1.62% (11.31 mV), 197.6 mW
     - 1.61% (11.29 mV), 197.3 mW
   * - placed cells, utilization
     - 25,797, 65.8%
     - 24,900, 65.7%

Two own checks failed on it:

- ``check-spares``: the reach at the top was 35.1 um, from
  ``m_sg_tdata[34]`` (``drain``, at 255.0, 5.4 um, between the accumulator
  SRAMs) to group g09, against the plan's 30 um; at placement on release
  1.1's tile that register had stood within reach. Every other item passed.
  The places were chosen again on this build's placed registers
  (commit ab12ea0, doc/plan.rst, section Spare cells).
- ``flat-timing``: hold at FF -1.0 ps (func, 1 endpoint) and -2.8 ps (shift,
  7 endpoints), all stream inputs into SRAM write data, the worst
  ``s_scr_tdata[113]`` into ``u_scr_p0.u_ram``, which the top alone read at
  +9.3 ps with its extracted wires. Setup at SS (+9.4 ps), skew (66.7 ps) and
  the tiles' insertion (235.7 ps) passed. The ECO's extra FF session now
  keeps those paths at 16 ps (commit 7052cac).

The top's tree and checks otherwise held: chain trace and shift of all 20
chains (1,226 and 1,227 flops in each tile, 700 in each top chain),
check-spares' other items, and the tile's own checks.

top_route_18
------------

The second spare-cell build: a clean clone at commit 050b97d, build folder
empty at the start, ``make THREADS=8 SIGNOFF_JOBS=12 signoff``. Its tile
came out byte for byte that of the first build (LEF, Liberty views, netlist,
DEF and database; GDS equal with its dates zeroed; SPEF but for its date).
During the top's detailed route the run was stopped and the clone brought to
commit ab12ea0 (the top's spare places chosen again); ``make`` then rebuilt
the top from its global placement on, the tile's stages being current. Its
ECO ran at commit 7052cac (the clone brought forward again before the ECO;
a17f1fe between them only renewed a recorded figure), whose extra FF
session kept the stream inputs' paths into the SRAMs at 16 ps of hold.

That session added 356 cells and put them on the input stems: ten hold
buffers in series on ``s_vis_tdata[0]``, ahead of ``u_vis_in``'s header
logic as well as the SRAM pins. It ran after the SS setup session, and the
flow's final report read setup -67.6 ps at SS (20 endpoints, TNS -606.9 ps),
all from ``s_vis_tdata[0]`` into ``u_vis_in.header_error``,
``u_vis_in.last_index_q`` and ``u_feeder.vis_last_index``; the last round
of Vt swaps took it from -103.8 ps. The run was stopped before sign-off.
The session is back to the scan hops alone, and delay buffers now go at the
SRAM pins themselves (commit 8757c47, ``flow/top/eco_sram_hold.tcl``).

top_route_19
------------

top_route_18's routed database (the second spare-cell build), its ECO run again
at commit 9d76828: the scan hops' FF session back at the hops alone, and the
new step ``flow/top/eco_sram_hold.tcl`` after it. The step timed the shift
mode at FF on the routed database's extraction, with only the SRAM pins of
paths from the stream inputs in its hold check, found 432 of them under
16 ps (worst -7.2 ps) and put 790 ``BUFx2`` delay buffers (regular Vt) at
those pins in three rounds; legalization moved none more than 3.4 um. Its
extraction carries no wires for the nets that the earlier repair sessions
of the same ECO made (712 unrouted nets in the scan hops' session), so it
read those paths shorter than they are and very likely added more buffers
than flat timing needs.

The flow's final report then read setup -12.8 ps at SS (one endpoint,
``s_vis_tdata[0]`` into ``u_vis_in.header_error``) and 14 pins over the
320 ps slew limit at FF, the scan-enable pins of ``u_feeder``,
``subgrid_count``, ``tbl_rdata`` and ``pass_count`` registers and two
repeaters (up to 356.8 ps). The setup path is the one listed among the
known weaknesses since release 1.1: the input stem of ``s_vis_tdata[0]``
carries the hold buffers of the ordinary FF sessions (five on the stem
here), which the SRAM write data needs and the header logic pays for at SS.
The run was stopped before sign-off, when the session had to end; neither
flat timing nor sign-off was run on it. The top with spares is therefore
not closed (README, open list).

top_route_20 (first build of release 1.2)
-----------------------------------------

The top with the repaired RTL of release 1.2 (``feeder`` and ``axil_regs``)
and no spare cells, built in a clean clone whose build folder began empty:
the tile at commit 5c70b72 (tile_route_7, runs/tile_route.rst) and the top
from synthesis at 75e2970, ``make THREADS=8``. The flow is that of release
1.1. After global routing setup stood at -21.5 ps at SS on 58 endpoints, all
into ``post_acc_wdata`` from the accumulator reads; after detailed routing
and the ECO the flow read +10.1 ps.

Sign-off (``make signoff`` in the clone): every check passed but ``slack``
and ``levels``. ``levels`` failed on the tile's ``record`` (the record still
held the spare-cell tile's slack). ``slack`` failed hold at FF in both
modes::

    fail hold/func/FF: -0.006227 ns (at least 0), s_scr_tdata[122] to u_scr_q1.u_ram/wd_in[122]; 13 of 8358 endpoints miss
    fail hold/shift/FF: -0.006427 ns (at least 0), s_scr_tdata[122] to u_scr_q1.u_ram/wd_in[122]; 13 of 11141 endpoints miss

Flat timing at FF read the same paths at -18.8 ps (func) and -19.4 ps
(shift). Sign-off budgets the stream inputs from ``u_post.pixel1[8]``, whose
clock arrives at 274.5 ps at FF, and flat timing from a tile register about
12 ps earlier. The SRAM clock arrives at 317.3 ps, so the write data needs
about 101 ps of path at FF against 94.6 ps here. The flow's own FF sessions
had repaired hold to 3 ps: they budget the ports from their own mean, which
the step below measured at ``m_sg_tdata[41]`` (288.0 ps). Every other own
check passed on this build.

top_route_21
------------

top_route_20's routed database, its ECO run again at b2929bf with the hold
step at the SRAM pins (``flow/top/eco_sram_hold.tcl``) set to 30 ps in its
own reading. It found 145 SRAM pins under 30 ps (worst +7.3 ps) and put 242
``BUFx2`` delay buffers at them. A first try at 18 ps (29 pins, 42 buffers)
was stopped in its second route, once the offset of the step's port
reference against sign-off's was measured.

Sign-off (``signoff run --record``): SIGNOFF PASS, 29 checks. Setup +3.4 ps
at SS, hold +2.6 ps at FF. Flat timing passed at SS (setup +0.2 ps, on
``scan_out[6]`` in func mode, whose path crosses the channels from
``u_tile3``) and in func mode at FF (hold +0.8 ps), and failed in shift
mode at FF::

    FAIL flat shift ff: hold slack -2.4 ps at 4 endpoints
    s_axil_wdata[28] to tbl_wdata[28]   -2.4 ps
    s_axil_wstrb[2]  to tbl_wstrb[2]    -1.7 ps
    s_axil_wdata[29] to tbl_wdata[29]   -1.5 ps
    s_axil_wdata[25] to tbl_wdata[25]   -0.2 ps

The step read these at +23.7 to +26.0 ps, so its reading lies about 26 ps
above flat timing's. The step now also takes the register inputs that the
AXI4-Lite inputs reach, at 34 ps (top_route_22).
