Metal-only ECO trials
=====================

A metal-only ECO maps a netlist patch onto the spare cells of a released
final database, so that no cell is added, moved or resized and the fill
stays (doc/plan.rst, section Spare cells). ``flow/eco_metal.tcl`` does it in
a folder of its own: ``make LEVEL-metal-eco METAL_PATCH=FILE`` copies the
level's final database there as ``start.odb``, applies the patch between
``global_route -start_incremental`` and ``-end_incremental`` (so that the
touched nets get new guides), refuses any change to a cell's master, place,
orientation or status, lays the block's signal wires again along their
guides (the router cannot add a net to a routed block, see the ECO stage of
``Makefile``), only reports antennas (a diode would be a new cell), and
writes the database, DEF and netlist; then the SPEF in a session of its own,
the GDS and the three Liberty views and the LEF. ``make LEVEL-metal-signoff``
runs sign-off's ``frozen``, ``equiv``, ``routing``, ``drc``, ``lvs`` and
``slack`` checks with the level's metal variant
(``signoff/LEVEL.metal.toml``): the level's own configuration on the ECO's
folder, with ``[frozen]`` started from ``start.odb`` and keeping
``base_layers``, ``pins``, ``pin_order`` and ``outline``.

Each trial patch changes no function: one register's output net is
re-driven through a spare buffer. ``make metal-trial-patch-LEVEL`` writes it
(``tests/metal/LEVEL.trial.tcl``, by ``scripts/metal_trial_patch.tcl``),
choosing the register whose distance to the given spare buffer comes nearest
the plan's reach without passing it, among those whose output keeps at least
200 ps of setup slack at SS. The trials ran on copies of the release run's
databases (``build/metal``) and were not released.

tile_metal_1
------------

The tile of the first spare-cell build (tile_route_6, commit c03d42a; the same
tile was built again at 050b97d). Patch: the output net ``_00893_`` of
``g_lane[1].u_lane.term_im[7]``, 18.0 um from ``spare_g05_buf_a`` with
659.8 ps of setup slack at SS, re-driven through that buffer. The stage
freed the buffer's input from ``spare_g05_lo``, made the net
``_00893__eco1`` and moved its three loads (a scan input and two gates) onto
it. The router ended with 0 violations. ``make THREADS=4``.

.. list-table:: Sign-off of tile_metal_1 (signoff 1.6d, --only frozen,equiv,routing,drc,lvs,slack)
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS: base layers, pins, pin order and outline unchanged; 0 cells
       added, removed, resized or moved; 7,620 nets rerouted
   * - equiv
     - PASS: 203 outputs and 2,446 registers proved equal to the
       synthesized netlist
   * - routing
     - PASS: 0 opens, shorts and rule violations
   * - drc
     - PASS (36 of 49 windows)
   * - lvs
     - PASS, 7 of 7 items
   * - slack
     - PASS: setup +21.2 ps at SS (+22.7 ps before), hold +2.5 ps at FF
       (+0.7 ps before)

The 7,620 rerouted nets are the cost of laying the block's wires again: the
patch touched three nets, but the router lays every signal wire anew and
many come out on other tracks, so every metal and via mask of the tile
changes. A metal-only fix that keeps most masks would need the held nets
made special around the route, which the stage does not do.

top_metal_1
-----------

The top of the first spare-cell build (top_route_17, commit c03d42a), whose
spare places were replaced afterwards; the trial shows the stage at the top
level and has to be made again on the released top. Patch
(``tests/metal/idg_top.trial.tcl``): the output net ``_01658_`` of
``u_post.r_im4[2]``, 29.8 um from ``spare_g02_buf_a`` (a group in the strip
below row 1, beside ``post``) with 656.1 ps of setup slack at SS, re-driven
through that buffer; the net's two loads (a hold buffer and a gate) moved
to ``_01658__eco1``. The router ended with 0 violations. ``make
THREADS=4``; the top read the tile's views and GDS of tile_route_6.

.. list-table:: Sign-off of top_metal_1 (signoff 1.6d, --only frozen,equiv,routing,drc,lvs,slack)
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS: base layers, pins, pin order and outline unchanged; 0 cells
       added, removed, resized or moved; 10,942 nets rerouted
   * - equiv
     - PASS: 173 outputs, 2,784 registers and 3,081 macro inputs proved
       equal to the synthesized netlist
   * - routing
     - PASS: 0 opens, shorts and rule violations
   * - drc
     - PASS (the deck's sample of windows)
   * - lvs
     - PASS, 7 of 7 items (the tiles traced to their pins, the SRAMs as
       their LEF pins)
   * - slack
     - PASS: setup +2.8 ps at SS (+5.2 ps before), hold +2.8 ps at FF
       (+1.3 ps before)

As in the tile, the block's signal wires were laid again, so most of its
metal masks change. Setup at SS lost 2.4 ps over the whole block from the
second route, not from the patched net, whose paths keep over 600 ps.
