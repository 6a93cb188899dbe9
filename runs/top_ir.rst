Static IR drop from the bumps
=============================

Release 1.1 signed off the top's static drop with its M9 pins, the whole
straps, as ideal sources, at the sign-off command's typical corner. That
leaves out the drop along the block's own M8 and M9 mesh from wherever the
chip's bumps land, and the figure (1.61%, 11.29 mV) set no bump pitch. These
runs take as sources the M9 strap segments under bump pads, written by
``scripts/bump_sources.tcl``, at SS (0.63 V, 100 C).

Both levels come from the build of commit 75e2970, whose tile is the tile of
release 1.2. Sign-off is signoff 1.6d, ``--only power,ir`` at the top and
``--only power,ir,lvs`` at the tile. The top counts each tile with the power
of the tile's own run, and finds that run by the digest of the tile's GDS,
which a report records only when one of its checks reads the GDS. The tile's
run therefore includes ``lvs``, and both runs read the same copy of the tile.

Tile
----

The tile keeps its M6 supply pins as sources, since the top's grid feeds it
there.

.. list-table:: Tile at SS
   :header-rows: 1

   * - Figure
     - Value
   * - power
     - 13.11 mW (16.09 mW at TT in release 1.1)
   * - drop/VDD
     - 0.40% (2.49 mV), limit 0.5%
   * - drop/VSS
     - 0.44% (2.77 mV), limit 0.5%

Top
---

The top draws 173.0 mW at SS on the bench's workload, 169.4 mW of it in
the tiles and the SRAMs. Every pattern below puts each pad over a crossing
of an M8 pair and an M9 pair, since the mesh takes a pad's current there.
The patterns with a pitch for each rail come from the generator's first
form, which put each rail on a square grid of its own and offset the VSS
grid by whole strap pitches. The alternate-column pattern came from a
variant of it with a pad at every crossing of each column's net. The
checkerboards are those of the committed generator, on a grid of sites over
the strap pairs.

.. list-table:: Top at SS, limit 2.5%
   :header-rows: 1
   :widths: 46 14 20 20

   * - Sources
     - Pads (VDD, VSS)
     - drop/VDD
     - drop/VSS
   * - whole M9 straps, as in release 1.1
     - none
     - 1.55% (9.75 mV)
     - 1.62% (10.2 mV)
   * - 16 um pads, each rail at 86.4 um, VSS offset 43.2 um
     - 12, 9
     - 6.17% (38.8 mV)
     - 10.27% (64.7 mV)
   * - 16 um pads, each rail at 64.8 um, VSS offset 21.6 um
     - 20, 20
     - 3.56% (22.5 mV)
     - 4.30% (27.1 mV)
   * - 16 um pads, each rail at 43.2 um, VSS offset 21.6 um
     - 48, 42
     - 2.76% (17.4 mV)
     - 2.47% (15.6 mV)
   * - 16 um pads, VDD and VSS in alternate columns, every crossing
     - 96, 84
     - 2.27% (14.3 mV)
     - 2.27% (14.3 mV)
   * - 10 um pads, 43.2 um checkerboard
     - 24, 24
     - 3.92% (24.7 mV)
     - 4.33% (27.3 mV)
   * - 10 um pads, 21.6 um checkerboard
     - 90, 90
     - 1.79% (11.3 mV)
     - 1.89% (11.9 mV)
   * - 16 um pads, 21.6 um checkerboard
     - 90, 90
     - 1.78% (11.2 mV)
     - 1.83% (11.5 mV)

The worst instance is a tile in every run, for example ``u_tile5`` on VDD
and ``u_tile0`` on VSS with the 21.6 um checkerboard. The whole-strap run
shows that the path from the straps down through M7 into the tiles' M6 pins
takes about 1.6% by itself. The M8 and M9 straps are 1.6 um wide at 0.4 ohm a
square in sign-off, so a bump feeds one strap of a weak mesh, and the spread
from the bumps has less than a point of the share left. Only a bump over
every strap pair meets it. Placing the two rails in alternate columns, with
the same number of bumps, costs about half a point against the checkerboard.

We keep 10 um pads on the 21.6 um checkerboard (``make idg_top-bumps``,
``signoff/idg_top.bumps.toml``). The top's configuration as committed, run
without another bump map, reads the same::

    PASS  ir           2 of 2 items passed, 220 s
            pass drop/VDD: 1.7917 % (at most 2.5), 11.3 mV at u_tile5 (214.038, 214.752)
            pass drop/VSS: 1.8857 % (at most 2.5), 11.9 mV at u_tile0 (75.762, 140.04)
            note: static, with ideal supplies: VDD at the 622 points of power.sources; VSS at the 623 points of power.sources

The two levels then add up to 2.19% on VDD and 2.33% on VSS, within 3%. A coarser bump pitch needs wider M8 and M9
straps, which is a change of the layout.

The release top (top_route_23, runs/top_route.rst), which differs from the
top of 75e2970 in the ECO's delay buffers, gave the same figures in its
``--release`` run: VDD 1.7917% (11.3 mV), VSS 1.8857% (11.9 mV).

Not covered: SRAM power is their Liberty's and the 4 mW
that the specification takes for each, so the top's figures are estimates,
and the activity comes from a run without cell delays, so glitch power is
left out.
