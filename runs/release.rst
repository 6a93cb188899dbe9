Release 1.2
===========

Release 1.2 repairs four faults of release 1.1's top-level RTL that are seen
at the ports (doc/plan.rst, section RTL freeze), each with a bench run that
fails on 1.1's RTL, and signs off the static IR drop at SS with the chip's
bump pads as the top's sources (runs/top_ir.rst). It holds no spare cells.

Build
-----

A clean clone whose build folder began empty. The tile was built there at
commit 5c70b72 (tile_route_7) and the top from synthesis at 75e2970
(top_route_20), whose inputs up to the ECO are those of the release commit
97ecf60. The top's ECO was then run again three times on copies of that
routed database, in clones at b2929bf, 60f84c3 and 97ecf60, as the hold
step's scope grew (top_route_21 to top_route_23, runs/top_route.rst). The
release top is top_route_23: ``make THREADS=8 idg_top-gds idg_top-views``
in the clone at 97ecf60 rebuilt it from its ECO on, and content stamps found
every earlier stage current. Sign-off and the own checks ran in that clone.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - idg_tile
     - idg_top
   * - ``signoff run --release`` (clone at 97ecf60)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

Both runs compared the lock and passed it. ``signoff/pending`` is empty. The
top's ``record`` compared against top_route_21's figures, within 2%, and
``signoff run --record --only placement,routing,slack,power,size,exceptions,constrained``
on top_route_23 then renewed ``runs/signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - tile_route_7
     - top_route_23
   * - setup, func, SS / TT / FF (ps)
     - +4.5 / +76.0 / +104.5
     - +4.4 / +119.8 / +182.2
   * - setup, shift, SS (ps)
     - +3,106.1
     - +310.0
   * - hold, func and shift, SS / TT / FF (ps)
     - +17.8 / +11.4 / +2.9
     - +12.8 / +7.7 / +2.2
   * - TNS
     - 0
     - 0
   * - clock skew, latency at SS, clock slew at TT (ps)
     - 38.8, 212.8, 20.4
     - 42.7, 477.4, 32.9
   * - static IR drop at SS, VDD and VSS
     - 0.40% (2.49 mV), 0.44% (2.77 mV)
     - 1.79% (11.3 mV), 1.89% (11.9 mV)
   * - power at SS
     - 13.11 mW
     - 172.98 mW (169.39 mW in tiles and SRAMs)
   * - placed cells, utilization
     - 19,997, 69.6%
     - 25,275, 65.7%
   * - router markers, DRC, LVS
     - 0, PASS, PASS
     - 0, PASS, PASS

Own checks
----------

All in the same clone, on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func SS
     - PASS: setup +4.3 ps, hold +12.8 ps, skew 67.8 ps, tile insertion
       235.4 to 235.5 ps
   * - flat timing, func FF
     - PASS: hold +0.8 ps (``s_scr_tdata[102]`` into ``u_scr_q0.u_ram``),
       skew 51.7 ps, insertion 139.9 ps
   * - flat timing, shift SS and FF
     - PASS: setup +323.7 ps (SS), hold +12.8 ps (SS) and +1.3 ps (FF)
   * - chain hops, hold at FF
     - feeder +57.5, tile to tile +82.2, U-turn +142.9, return +61.6 and
       +79.7, last tile into the bus +29.6, return bus +13.0 ps
   * - check-channels
     - PASS: 2.232 um in each row (six channels), 8.088 um between the rows;
       0 cells in channels beyond the 10 spine buffers
   * - check-floorplan
     - PASS: tile starting utilization 57.91%; 393 stream pins west to east
       as ``s_vis``, ``s_scr``, ``m_sg``; pin sides at both levels
   * - check-slvt
     - PASS: tile 7.4% (1,480 of 19,997), top 5.7% (1,444 of 25,275)
   * - check-chain-pins
     - PASS: 1,218 partner pairs within one track, 3,248 tile pins on top
       tracks
   * - check-scan-tile, check-scan-top
     - PASS: 2 and 20 chains shifted (1,210 and 1,211 flops in each tile,
       689 to 690 in the top's own), non-inverting, no chain ending on a
       synchronizer's first stage
   * - check-reset-x
     - PASS: 7 checks at the tile and 14 at the top
   * - check-faults
     - PASS: each check failed on its broken input
   * - handoff-files, handoff-faults
     - PASS: pin order at both levels; views within 2 ps at SS and FF
       (1,222 and 1,478 figures); both checks failed on broken inputs

Spare-cell builds (not released)
================================

The spare cells at both levels (doc/plan.rst, section Spare cells) were
built and not released: no ``make signoff`` on a build with them ended with
every check passing at both levels, and release 1.2 was built without them.
The builds, made while the flow placed spares by default:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit it began from
     - Result
   * - first build, a clean clone, build folder empty
     - c03d42a
     - tile (tile_route_6): every sign-off check passed but ``record``
       (setup +22.7 ps against the recorded +4.5 ps). Top (top_route_17):
       every sign-off check passed but ``record`` (cell area) and
       ``levels`` (the tile's report). Own checks: ``check-spares`` failed
       at the top (reach 35.1 um against 30), ``flat-timing`` failed hold at
       FF (-1.0 and -2.8 ps), ``check-faults`` stopped on a FIRM spare flop
       that its channel fault tried to move; every other own check passed
   * - second build, a clean clone, build folder empty
     - 050b97d
     - tile byte for byte the first build's; ``signoff run --release``
       from the checkout at 8757c47 on this build: SIGNOFF PASS, 28 checks.
       Top rebuilt from global placement at ab12ea0 (new spare places) and
       from its ECO at 7052cac (top_route_18, setup -67.6 ps at SS in the
       flow's final report, stopped) and at 9d76828 (top_route_19)

What each failure changed:

- ``record``: the tile's slack (050b97d) and the top's placement figures
  (a17f1fe) were recorded from the first build.
- The top's reach: the places were chosen again on the first build's placed
  registers (ab12ea0).
- Flat hold at FF on the stream inputs into the SRAMs: a wider hold session
  (7052cac) broke setup at SS (top_route_18); delay buffers at the SRAM pins
  took its place (8757c47, 9d76828).
- ``check-faults``: the channel faults set the cells that they move PLACED
  first, and check-spares prints the first ten faults of each item
  (fce4346). ``make check-faults`` at 901058f on the second build's
  databases (tile_route_6, top_route_19): every check, both spare faults
  included, failed on its broken input with the line that names it.

The last top of the second build (top_route_19, runs/top_route.rst) ended
with setup -12.8 ps at SS on one endpoint and 14 scan-enable pins over the
slew limit at FF in the flow's final report, and was stopped before
sign-off. The spare cells then gave way to the repairs of release 1.2.

Release 1.1
===========

Release 1.1 corrects the channels of release 1.0: the channel between the
tile rows is 8.088 um (10.78 um in 1.0, against the specification's 10 um),
and no cell but the clock spine's buffers stands in a channel. The tile is
that of release 1.0, byte for byte (runs/top_route.rst, top_route_16).

Build
-----

The clone of top_route_14, whose build folder began empty: the tile was
built there at commit 2c6b2e6 and the top from synthesis at 1775b89, both
with the inputs of the release commit up to the top's detailed route. The
clone was then brought to commit 5c33105, and ``make THREADS=8
SIGNOFF_JOBS=12 signoff`` rebuilt the top from its ECO on (content stamps
found every earlier stage current), signed off both levels and ran every own
check. It ended with exit status 0. The top's run is top_route_16; the tile
is tile_route_5's design, built again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - idg_tile
     - idg_top
   * - ``make signoff`` (clone at 5c33105)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release`` (checkout at 5c33105, same build)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --record`` (same)
     - SIGNOFF PASS, 27 checks; wrote ``signoff.csv``
     - SIGNOFF PASS, 29 checks; wrote ``signoff.csv``

In the clone ``lock`` was not applicable; the ``--release`` runs compared
the lock and passed it. ``signoff/pending`` is empty.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - idg_tile
     - top_route_16
   * - setup, func, SS / TT / FF (ps)
     - +4.5 / +76.0 / +104.5
     - +6.5 / +144.6 / +208.5
   * - setup, shift, SS (ps)
     - +3,106.1
     - +298.5
   * - hold, func and shift, SS / TT / FF (ps)
     - +17.8 / +11.4 / +2.9
     - +14.1 / +11.5 / +3.8
   * - TNS
     - 0
     - 0
   * - clock skew, latency at SS, clock slew at TT (ps)
     - 38.8, 212.8, 20.4
     - 60.3, 475.3, 32.0
   * - static IR drop
     - 0.44% (3.09 mV)
     - 1.61% (11.29 mV)
   * - power
     - 16.09 mW
     - 197.3 mW (193.2 mW in tiles and SRAMs)
   * - placed cells, utilization
     - 19,997, 69.6%
     - 24,900, 65.7%
   * - router markers, DRC, LVS
     - 0, PASS, PASS
     - 0, PASS (0 markers), PASS 7 of 7

Own checks
----------

All from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func SS
     - PASS: setup +6.5 ps, hold +14.1 ps, skew 66.4 ps, tile insertion
       235.4 to 235.5 ps
   * - flat timing, func FF
     - PASS: hold +1.5 ps, skew 45.8 ps, insertion 139.9 ps
   * - flat timing, shift SS and FF
     - PASS: setup +305.0 ps (SS), hold +14.1 ps (SS) and +1.9 ps (FF)
   * - chain hops, hold at FF
     - feeder +44.9, tile to tile +82.2, U-turn +137.6, return +61.5 and
       +82.6, last tile into ``post`` +44.9, return bus +8.6 ps
   * - check-channels
     - PASS: 2.232 um in each row (six channels), 8.088 um between the rows,
       U-turn column 10.818 um; 0 cells in channels beyond the 10 spine
       buffers; 98 well ties, 0 fill, 0 decap listed apart
   * - check-floorplan
     - PASS: tile starting utilization 57.91%; 393 stream pins west to east
       as ``s_vis``, ``s_scr``, ``m_sg``; pin sides at both levels
   * - check-slvt
     - PASS: tile 7.4% (1,480 of 19,997), top 5.1% (1,261 of 24,900)
   * - check-chain-pins
     - PASS: 1,218 partner pairs within one track, 3,248 tile pins on top
       tracks
   * - check-scan-tile, check-scan-top
     - PASS: 2 and 20 chains shifted, non-inverting, no chain ending on a
       synchronizer's first stage
   * - check-reset-x
     - PASS: 7 checks at the tile and 14 at the top
   * - check-faults
     - PASS: each check, the channel check included, failed on its broken
       input
   * - handoff-files, handoff-faults
     - PASS: pin order at both levels; views within 2 ps at SS and FF
       (1,222 and 1,494 figures); both checks failed on broken inputs

Release 1.0
===========

Build
-----

``make THREADS=8 SIGNOFF_JOBS=14 signoff`` on a fresh clone of commit
31520a2, with an empty build folder, took 10,290 s and ended with exit
status 0. During the run, before the sign-off step, the clone was brought to
commit 9f87bac, which only empties ``signoff/pending`` (the two rows of
top_route_5 no longer failed on top_route_8, and a row with nothing under it
fails). No flow or design file differs between the two commits. The run
names are tile_route_5 and top_route_9.

The top's final DEF and netlist are byte for byte those of top_route_8,
built from the same flow on top_route_5's routed database; the tile's
views and netlist are those of tile_route_4.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - idg_tile
     - idg_top
   * - ``make signoff`` (clean clone)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release`` (commit 09a247f)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --record`` (clean clone)
     - SIGNOFF PASS, 26 checks; wrote ``signoff.csv``
     - SIGNOFF PASS, 28 checks; wrote ``signoff.csv``

In the clone the command found no specification lock beside the checkout,
so ``lock`` was not applicable there; the ``--release`` runs were made from
the project's own checkout at commit 09a247f, on the same build folder, and
passed it (2 of 2 items). ``signoff/pending`` is empty.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - tile_route_5
     - top_route_9
   * - setup, func, SS / TT / FF (ps)
     - +4.5 / +76.0 / +104.5
     - +3.6 / +142.8 / +196.7
   * - setup, shift, SS (ps)
     - +3,106.1
     - +293.4
   * - hold, func and shift, SS / TT / FF (ps)
     - +17.8 / +11.4 / +2.9
     - +17.0 / +15.1 / +8.4
   * - TNS
     - 0
     - 0
   * - clock skew, latency at SS, clock slew at TT (ps)
     - 38.8, 212.8, 20.4
     - 56.5, 499.0, 36.4
   * - static IR drop
     - 0.44% (3.09 mV)
     - 1.54% (10.8 mV)
   * - power
     - 16.09 mW
     - 197.3 mW (193.2 mW in tiles and SRAMs)
   * - placed cells, utilization
     - 19,997, 69.6%
     - 25,040, 65.7%
   * - router markers, DRC
     - 0, PASS
     - 0, PASS

Own checks
----------

All from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func SS
     - PASS: setup +6.4 ps, hold +17.0 ps, skew 62.2 ps, tile insertion
       235.3 to 235.5 ps
   * - flat timing, func FF
     - PASS: hold +4.5 ps, skew 56.5 ps, insertion 139.8 to 140.0 ps
   * - flat timing, shift SS and FF
     - PASS: setup +296.6 ps (SS), hold +17.0 ps (SS) and +4.2 ps (FF)
   * - chain hops, hold at FF
     - feeder +53.7, tile to tile +81.1, U-turn +146.0, return +60.5 and
       +83.2, last tile into ``post`` +10.3, return bus +10.6 ps; tile-to-tile
       skew 8.2 ps
   * - check-floorplan
     - PASS: tile starting utilization 57.91%; 393 stream pins west to east
       as ``s_vis``, ``s_scr``, ``m_sg``; pin sides at both levels
   * - check-slvt
     - PASS: tile 7.4% (1,480 of 19,997), top 5.1% (1,283 of 25,040)
   * - check-chain-pins
     - PASS: 1,218 partner pairs within one track, 3,248 tile pins on top
       tracks
   * - check-scan-tile, check-scan-top
     - PASS: 2 and 20 chains shifted, non-inverting, no chain ending on a
       synchronizer's first stage
   * - check-reset-x
     - PASS: 7 checks at the tile and 14 at the top, every watched output
       known after reset
   * - check-faults
     - PASS: each check failed on its broken input
   * - handoff-files
     - 24 files in ``build/handoff`` with ``MANIFEST.tsv``; pin order PASS at
       both levels; views check PASS at SS and FF at both levels (1,222 and
       1,494 figures within 2 ps)
   * - handoff-faults
     - PASS: pin order and views checks failed on their broken inputs
