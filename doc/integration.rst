=============================
Vouvray-IDG integration notes
=============================

Vouvray-IDG is delivered as one hard macro, ``idg_top``, for the imaging
processor, which carries eight of them beside its FFT engines and HBM
controllers. The macro contains eight placed copies of the hardened tile
``idg_tile`` and nine SRAMs of the ASAP7 platform. It runs at 1.125 GHz in
functional mode and at 200 MHz in scan shift. Its starting outline is about
360 x 265 um and is fixed at RTL freeze. The ports and registers are
specified in *Vouvray-IDG interface*, and the floorplan, clocking and budgets
in *Vouvray-IDG plan*.

Views
=====

The Makefile builds every view from a clean checkout with the installed tools.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Level
     - Content
   * - GDS
     - ``idg_top``, ``idg_tile``
     - final layout. The top's GDS contains the tiles and the SRAM macros
   * - LEF
     - ``idg_top``, ``idg_tile``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``idg_top``, ``idg_tile``
     - timing models at SS (0.63 V, 100 C) and FF, one file per corner
   * - netlist
     - ``idg_top``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``idg_top``
     - extracted parasitics, maximum RC for SS and minimum RC for FF
   * - SDC
     - ``idg_top``
     - constraints for the ``func`` and ``shift`` modes

The Liberty models rest on the SRAMs' typical-only Liberty with a 10% derate,
so their figures on the SRAM paths are estimates.

Pins
====

- South edge: 393 stream pins in the data mover's pin order. From west to
  east they are ``s_vis``, ``s_scr`` and ``m_sg``, each with ``tdata`` from
  bit 0 to bit 127 followed by ``tvalid``, ``tready`` and ``tlast``. The
  neighbour must place its pins in the same order. Layers and offsets are
  those of the LEF.
- West edge: ``clk``, ``rst_n``, ``axil_phase``, ``axil_rst_n``, the
  AXI4-Lite slave and the scan ports. Their order is free and is given by the
  LEF.
- No pins on the north and east edges.

Clocking
========

- ``clk`` comes from the chip's clock tree. The macro balances its own tree
  and reports the insertion delay in its Liberty model.
- The AXI4-Lite master runs on a clock at half the rate of ``clk`` whose
  rising edges fall on rising edges of ``clk``. The chip's clock controller
  drives ``axil_phase`` high in each ``clk`` cycle that starts at a rising
  edge of that clock and low in the others. The macro forms its own
  ``axil_clk`` from it, which then rises on the master's edges.
- ``axil_phase`` is timed as a ``clk`` input, and the AXI4-Lite ports against
  ``axil_clk``, with the delays in *Vouvray-IDG plan*, section Budgets. The
  stream ports have budgets for an abutting neighbour.
- ``axil_phase`` must keep toggling whenever the host uses the AXI4-Lite port
  or applies ``axil_rst_n``. Held low, it stops the slave. Held high, it
  runs the slave at 562.5 MHz on edges that need not be the master's.
- ``scan_en`` must be held at 0 in functional operation.

Resets
======

``rst_n`` resets the core and ``axil_rst_n`` the AXI4-Lite slave. Both are
asynchronous at the pins and are synchronized inside. What each does alone and
its minimum length are given in *Vouvray-IDG interface*, section Resets.

- ``rst_n`` must also reset the neighbours' stream endpoints, the senders of
  ``s_vis`` and ``s_scr`` and the receiver of ``m_sg``. After a core reset the
  first beat on each stream starts a new packet, and a packet that was half
  sent must not continue.
- The AXI4-Lite master must be reset together with ``axil_rst_n``, because a
  transaction in progress is dropped.
- ``CTRL.run`` survives a core reset, so with the run bit set passes resume as
  soon as the neighbours send new ones.

Power
=====

The macro's supplies ``VDD`` and ``VSS`` are on an M8 and M9 mesh at the top
level, and nothing else uses M8 or M9. The tiles and the SRAMs are fed from it
inside the macro. The specification's 3% static drop per rail is split as
2.5% for the top level and 0.5% inside a tile, at the workload's power with
4 mW for each SRAM. The top's sources are the M9 strap segments under the bump
pads. The bump pitch will be set from the ``ir`` run, which has not been run
yet.

Not yet delivered
=================

No view has been built yet. The views, the final pin offsets, the outline, the
bump pitch, the scan chain lengths and the sign-off results come with the
first full pass of the flow through sign-off, and this note will then give
their figures.
