Dracaenite-ZSU integration notes
================================

Dracaenite-ZSU (``zsu``) is a hard block for the chip's image generator. It
runs the stencil pass of depth-fail shadow volumes on one 4x multisampled
tile at a time, and the chip carries two of them. You place it as a
3:2 rectangle with its own supply ring and TopMetal1 supply stripes, and you
connect it to the rasterizer, the tile memory hub, the shading block and the
AHB-Lite fabric. The function of every port and register is specified in the
Dracaenite-ZSU interface, and the block's construction in the Dracaenite-ZSU
design specification.

Ports by edge
-------------

Every input is registered beside its pin, and every ready and valid output
comes straight from a flop. The block is timed with an ``sg13g2_buf_4``
driving each input and the loads listed below on each output.

.. list-table::
   :header-rows: 1
   :widths: 9 41 12 22 16

   * - edge
     - ports
     - clock
     - delay outside the block
     - output load
   * - west
     - ``rast_valid``, ``rast_ready``, ``rast_data[127:0]``
     - ``core_clk``
     - 3.0 ns
     - 10 fF
   * - north
     - ``hub_ld_valid``, ``hub_ld_ready``, ``hub_ld_data[127:0]``,
       ``hub_ul_valid``, ``hub_ul_ready``, ``hub_ul_data[127:0]``
     - ``core_clk``
     - 4.1 ns
     - 20 fF
   * - east
     - ``shd_valid``, ``shd_ready``, ``shd_data[31:0]``
     - ``core_clk``
     - 3.4 ns
     - 10 fF
   * - south
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``,
       ``ahb_hresp``
     - ``ahb_hclk``
     - 8 ns
     - 10 fF
   * - south
     - ``core_clk``, ``ahb_hclk``, ``core_rst_n``, ``ahb_hresetn``
     -
     -
     -
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``ahb_hclk`` for chain 11, ``core_clk`` for the rest
     - a quarter of the period
     - 10 fF

The west pins sit at the mouths of the three channels of the west lane, the
east pins at those of the east lane, and the hub pins over the central
corridor. The south pins are grouped near the center.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - functional
     - scan shift
     - relation
   * - ``core_clk``
     - 133.3 MHz (7.5 ns)
     - 25 MHz (40 ns)
     - a quarter of the DDR3-1066 controller's rate
   * - ``ahb_hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``core_clk``

The two clocks meet only inside the register file, through a four-phase
handshake with two-flop synchronizers, so you need no timing relation between
them at chip level.

The insertion delay from the ``core_clk`` pin to every sink in the block is
at most 3.0 ns at the slow corner, macros and spare flops included, and its
skew at most 0.6 ns. Balance it at the shared tap with the rasterizer and
shading blocks, because the port delays above assume balanced clocks at both
ends of each link. The measured insertion delay of each revision will be
taken from runs/ and is carried in the Liberty view.

Resets
------

The reset rules, including each reset's minimum length and what a transfer
does in the cycle of assertion, are given in the Dracaenite-ZSU interface,
section "Resets". For the chip this means:

* Either reset may be asserted alone. An AHB reset leaves the tile in
  progress running.
* A core reset abandons the tile in progress. The hub and the rasterizer
  must then start over with a full LOAD of the next tile, the hub's unload
  receiver and the shading block must discard any part of a tile that they
  had received, and AHB accesses during the core reset end with ERROR. The
  software must write CTRL.ENABLE again, because the reset clears it.
* Release ``ahb_hresetn`` synchronously to ``ahb_hclk``, as AHB-Lite
  requires.
* In scan shift the reset synchronizers are bypassed, so hold both resets
  high while you shift.

Tile sequence
-------------

Every tile passes through LOAD, RUN, DRAIN and OUTPUT, as described in the
Dracaenite-ZSU interface, section "Tile sequence". The blocks around the unit
must follow these rules:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - block
     - rules
   * - software
     - Writes SAMPLE_POS if the reset grid is not wanted, then sets
       CTRL.ENABLE. The unit starts a tile whenever it is idle with ENABLE
       set. Clearing ENABLE lets the current tile finish.
   * - tile hub
     - Loads 768 beats per tile in pair order. Explicit pixels must be loaded
       split (SPLIT = 1), and PLANES must never be 3. Either fault sets
       STATUS.LOAD_ERR. Takes 256 unload beats per tile.
   * - rasterizer
     - Sends the tile's faces while ``rast_ready`` is high. Ends every tile
       with a beat that carries the last-of-tile flag, with zero coverage if
       no face touches the tile, because RUN never ends otherwise. Anchors the
       face at the even pixel's center as a 26-bit signed depth, with slopes
       in depth units per 1/16 pixel.
   * - shading
     - Takes 64 mask beats per tile. Their order against the unload beats is
       free.

Two units on alternate tiles
----------------------------

The two units are identical instances built from the same views. They share
no state, so each needs its own links, its own AHB select and its own
address window, and every face of a tile must go to the unit that loaded
that tile. Both units are balanced to the same clock tap.

Each unit spends at least 768 + F + 256 cycles on a tile of F face beats
(LOAD, RUN and OUTPUT), plus a few cycles for DRAIN and the phase changes.
With the two units alternating, one unit's RUN hides the other's LOAD and
OUTPUT only when F is about 1,024 or more. For smaller tiles the hub links
set the rate at about one tile per (1,024 + F) / 2 cycles, assuming the hub
serves both units at full rate.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes (VDD and VSS).
The block uses no TopMetal2, and the whole layer over it belongs to the chip.
Connect the stripes with horizontal TopMetal2 straps. The block's IR analysis
assumes straps at a 150 um pitch crossing the stripes, and it feeds the
stripes only at those crossings. With a wider pitch the block's figure no
longer holds and must be run again.

The static drop limit of 3% per rail covers the block from its TopMetal1
stripes down to the cells. The drop in your TopMetal2 straps and above adds
to it, so your chip budget must leave the block its share. The measured drop
will be taken from runs/.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - 133.3 MHz and 50 MHz
   * - scan shift
     - 1
     - 1
     - both at 25 MHz

Only these two modes are timed. The block has twelve chains on
``scan_in[11:0]`` and ``scan_out[11:0]``. A chain holds at most 600 flops and
never mixes clocks. Chain 11 carries the 108 ``ahb_hclk`` flops and chains 0
to 10 the 5,257 ``core_clk`` flops, spare flops included, 477 or 478 to a
chain (run R7). The SRAM BIST inputs are tied inactive, so the macros are
tested only through tile load and unload.

With ``test_mode`` at 1 both reset synchronizers are bypassed, so
``core_rst_n`` and ``ahb_hresetn`` reach the flops of their domain directly,
and ``scan_en`` opens every clock gate. Hold both resets high while you
shift.

Revisions
---------

Both revisions are delivered. Rev A ships without the two changes below, and
rev B adds them as a metal-only respin of rev A:

* A decrement of a zero stencil count leaves it at zero.
* CTRL bit 1 (TIE_FAIL) becomes read-write, and when set at LOAD start a
  depth tie fails.

Rev B has the same footprint, pins and layers below Metal1 as rev A, so it
drops into a chip respin that keeps its base masks. In rev A, CTRL bit 1
reads 0 whatever is written, so software can tell the revisions apart by
writing the bit and reading it back.

Hand-off views
--------------

The Makefile builds every view from the checkout for each revision.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - view
     - content
     - revisions
   * - GDS
     - the full layout
     - A and B
   * - LEF
     - abstract with pins, obstructions and the TopMetal1 supply stripes
     - A and B (same footprint and pins)
   * - Liberty
     - timing model at the slow and the fast corner
     - A and B
   * - netlist
     - Verilog netlist with scan and spare cells
     - A and B
   * - SPEF
     - extracted parasitics at each corner
     - A and B
   * - SDC
     - constraints for the functional and scan shift modes
     - A and B
   * - spare-cell map
     - position and type of every spare cell
     - A, and B with the cells it used
   * - base-layer XOR
     - comparison of every layer below Metal1 between the revisions
     - B against A

The figures that these views carry (slack, insertion delay, IR drop, area)
are measured results and will be taken from runs/.
