Dracaenite-ZSU integration notes
================================

Dracaenite-ZSU (``zsu``) is a hard block for the chip's image generator. It
runs the stencil pass of depth-fail shadow volumes on one 4x multisampled
tile at a time, and the chip carries two of them. You place it as a
3:2 rectangle of 2,370 by 1,580 um with its own supply ring and TopMetal1
supply stripes, and you connect it to the rasterizer, the tile memory hub,
the shading block and the AHB-Lite fabric. The function of every port and
register is specified in the Dracaenite-ZSU interface, and the block's
construction in the Dracaenite-ZSU design specification.

Figures marked R37 come from run R37, the release run of release 1.3
(5985dc1), and those marked R35 or R30 from releases 1.2 and 1.1. R37 built
the layout from an empty build folder (the same files as a second clone of
the same commit), made rev B from it, and signed off both revisions
(``SIGNOFF PASS``) with ``--record``, the kit's extra DRC rules included,
and with ``--release``, with every project check passed. Rev B's layers
below Metal1 match those of rev A. Release 1.3 replaces release 1.2 as a
pair: its antenna diodes (`Layout rules`_) add cells below Metal1, so its
base layers differ from release 1.2's, and its rev B pairs only with its own
rev A. The checksums of releases 1.2, 1.1 and 1.0.1 are kept under
`Hand-off views`_ for chips built on them.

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

Pin map
~~~~~~~

The table below is generated from the final database of R30 by
``scripts/pin_table.tcl`` (run it with ``ZSU_ODB`` set to the database). It
is identical to the tables of R8, R12, R13, R16, R18, R20 and R26, because
the outline and the pins are frozen.
Positions are the pin centers in um along the edge, measured from the die's
lower left corner, so they are y values on the west and east edges and x
values on the north and south edges. West and east pins are 1.0 by 0.2 um on
Metal3 at a 0.42 um track, and north and south pins 0.2 by 1.0 um on Metal4
at a 0.48 um track. The bits of a bus are in order along the edge. The valid
and ready pins of the west and east links stand among their data bits.

.. list-table:: Pins of R30
   :header-rows: 1
   :widths: 10 34 12 10 34

   * - edge
     - port
     - layer
     - pins
     - position (um)
   * - west
     - ``rast_data[127:0]``
     - Metal3
     - 128
     - 192.36 to 1383.90
   * - west
     - ``rast_valid``
     - Metal3
     - 1
     - 1192.80
   * - west
     - ``rast_ready``
     - Metal3
     - 1
     - 1197.42
   * - north
     - ``hub_ld_valid``
     - Metal4
     - 1
     - 755.04
   * - north
     - ``hub_ld_ready``
     - Metal4
     - 1
     - 757.92
   * - north
     - ``hub_ld_data[127:0]``
     - Metal4
     - 128
     - 761.28 to 1183.20
   * - north
     - ``hub_ul_valid``
     - Metal4
     - 1
     - 1186.56
   * - north
     - ``hub_ul_ready``
     - Metal4
     - 1
     - 1189.92
   * - north
     - ``hub_ul_data[127:0]``
     - Metal4
     - 128
     - 1193.28 to 1614.72
   * - east
     - ``shd_data[31:0]``
     - Metal3
     - 32
     - 202.86 to 1373.40
   * - east
     - ``shd_valid``
     - Metal3
     - 1
     - 1199.52
   * - east
     - ``shd_ready``
     - Metal3
     - 1
     - 1216.74
   * - south
     - ``ahb_hrdata[31:0]``
     - Metal4
     - 32
     - 1014.24 to 1073.76
   * - south
     - ``ahb_hwdata[31:0]``
     - Metal4
     - 32
     - 1075.68 to 1135.20
   * - south
     - ``ahb_haddr[11:0]``
     - Metal4
     - 12
     - 1137.12 to 1158.24
   * - south
     - ``ahb_htrans[1:0]``
     - Metal4
     - 2
     - 1160.16 to 1162.08
   * - south
     - ``ahb_hsize[2:0]``
     - Metal4
     - 3
     - 1164.00 to 1167.84
   * - south
     - ``ahb_hsel``
     - Metal4
     - 1
     - 1169.76
   * - south
     - ``ahb_hwrite``
     - Metal4
     - 1
     - 1171.68
   * - south
     - ``ahb_hready``
     - Metal4
     - 1
     - 1173.60
   * - south
     - ``ahb_hreadyout``
     - Metal4
     - 1
     - 1175.52
   * - south
     - ``ahb_hresp``
     - Metal4
     - 1
     - 1177.44
   * - south
     - ``ahb_hresetn``
     - Metal4
     - 1
     - 1179.36
   * - south
     - ``ahb_hclk``
     - Metal4
     - 1
     - 1181.28
   * - south
     - ``core_rst_n``
     - Metal4
     - 1
     - 1183.20
   * - south
     - ``core_clk``
     - Metal4
     - 1
     - 1185.12
   * - south
     - ``test_mode``
     - Metal4
     - 1
     - 1187.04
   * - south
     - ``scan_en``
     - Metal4
     - 1
     - 1188.96
   * - south
     - ``scan_in[11:0]``
     - Metal4
     - 12
     - 1190.88 to 1212.00
   * - south
     - ``scan_out[11:0]``
     - Metal4
     - 12
     - 1213.92 to 1235.04

The west pins sit at the mouths of the three channels of the west lane and
the east pins at those of the east lane, so the gaps between their runs are
the macro rows. The hub pins lie over the central corridor, and the south
pins are grouped around the die's vertical center line.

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

``core_clk`` enters at the south pin at x = 1,185.12 um, on the die's center
line. The pin drives a single load, the root ``sg13g2_buf_16`` of the block's
clock trunk, which stands just inside the core above the pin. The trunk runs
up the central corridor and branches into the three channels, ending at six
taps on the west and east side of each channel, and every tap sits behind
the same seven ``sg13g2_buf_16`` stages. Below each tap the tool's tree of
``sg13g2_buf_2`` to ``sg13g2_buf_16`` buffers, each sized for its own net,
and copies of the clock gates reach the registers. Each bank's clock gate
hangs straight from its tap, behind ``sg13g2_buf_2`` delay stages, so that
the bank's macro clocks arrive slightly ahead of the registers that capture
the macro outputs. That margin is the bank lead.

The specification allows at most 3.0 ns of insertion delay at the slow
corner from the pin to every sink, macros and spare flops included, 0.6 ns
of skew, and a bank lead of 0 to 0.3 ns. Drive the pin from the tap that you
share with the rasterizer and shading blocks, and balance the tap so that
their registers and the block's port registers are clocked together, because
the port delays above assume balanced clocks at both ends of each link. The
Liberty view carries the block's clock latency at each corner, so you balance
against that view. ``make check-clock-tree`` measured the extracted final
database of release 1.3 in R37:

.. list-table:: ``core_clk`` tree of release 1.3 (R37)
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - latest sink
     - skew
     - bank lead
   * - slow
     - 2.560 ns
     - 0.461 ns
     - 0.105 to 0.275 ns
   * - typical
     - 1.606 ns
     - 0.282 ns
     - 0.053 to 0.163 ns
   * - fast
     - 1.089 ns
     - 0.187 ns
     - 0.025 to 0.101 ns

Release 1.2 (R35) read 2.548, 1.610 and 1.091 ns latest sink, 0.436, 0.277
and 0.182 ns skew, and bank leads of 0.102 to 0.273 ns at the slow corner.
Release 1.3 builds its clock tree in the same way; its layout differs from
release 1.2's after the clock tree stage, and the figures moved by
25 ps at most. The cause of each move was not traced. If your chip
balanced its tap to an earlier release, balance it again to release 1.3's
Liberty views, which carry these latencies. The worst clock-pin slew is
76.5 ps at the typical corner (R37), against sign-off's limit of
150 ps.

Every figure is within its limit. The project checks measure ``core_clk``
only. The latency of ``ahb_hclk`` is in the Liberty view.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The Dracaenite-ZSU interface,
section "Resets", gives what each reset clears and what a transfer does in
the cycle of assertion. For the chip this means:

* Hold each reset low for at least four cycles of ``core_clk`` and four
  cycles of ``ahb_hclk``, with both clocks running, so that both sides of the
  register handshake see it.
* Release ``ahb_hresetn`` synchronously to ``ahb_hclk``, as AHB-Lite
  requires. An access in the first cycle after its release is taken.
* After ``core_rst_n`` is released, the AHB side sees the core in reset for
  up to four ``core_clk`` and four ``ahb_hclk`` cycles, and an access in that
  window may end with ERROR. Let software wait that long before its first
  access, or retry an access that ends with ERROR.
* Either reset may be asserted alone. An AHB reset leaves the tile in
  progress running.
* A core reset abandons the tile in progress. The hub and the rasterizer
  must then start over with a full LOAD of the next tile, the hub's unload
  receiver and the shading block must discard any part of a tile that they
  had received, and AHB accesses during the core reset end with ERROR. The
  software must write CTRL.ENABLE again, because the reset clears it.
* The SRAM contents survive a reset, and every tile loads them again.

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
       split (SPLIT = 1), and a planar pixel's PLANES must never be 3. Either
       fault sets STATUS.LOAD_ERR. Takes 256 unload beats per tile, each
       without waiting for the shading link.
   * - rasterizer
     - Sends the tile's faces while ``rast_ready`` is high. Ends every tile
       with a beat that carries the last-of-tile flag, with zero coverage if
       no face touches the tile, because RUN never ends otherwise. Anchors the
       face at the even pixel's center as a 26-bit signed depth, with slopes
       in depth units per 1/16 pixel.
   * - shading
     - Takes 64 mask beats per tile, each without waiting for the unload
       link. Their order against the unload beats is free within the bounds
       of the interface, section "Unload and mask beats".

Two units on alternate tiles
----------------------------

The two units are identical instances built from the same views. They share
no state, so each needs its own links, its own AHB select and its own
address window, and every face of a tile must go to the unit that loaded
that tile. Feed both from the same ``core_clk`` tap, so that one set of port
budgets holds for both.

Each unit spends at least 768 + F + 256 cycles on a tile of F face beats
(LOAD, RUN and OUTPUT), plus 18 cycles (17 in the zero-coverage case given
in the Dracaenite-ZSU interface, section "Tile sequence") for DRAIN and the
phase changes.
With the two units alternating, one unit's RUN hides the other's LOAD and
OUTPUT only when F is about 1,024 or more. For smaller tiles the hub links
set the rate at about one tile per (1,024 + F) / 2 cycles, assuming the hub
serves both units at full rate.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes, 4.0 um wide.
Each rail has a stripe every 60 um, and the VDD and VSS stripes alternate
30 um apart across the core. A ring of Metal5 and TopMetal1, 5.0 um wide,
runs in the 40 um margin. The block uses no TopMetal2, and the whole layer
over it belongs to the chip.

You must bring horizontal TopMetal2 straps across the block that connect to
the stripes. The block's IR analysis feeds each rail only where such a strap
crosses one of its stripes, with straps at a 150 um pitch: VDD straps at
y = 75, 225, ... 1,425 um and VSS straps at y = 150, 300, ... 1,500 um from
the die's lower edge. The feed points are listed in signoff/zsu_power.toml,
which ``make power-sources`` writes from the power grid. With a wider pitch
the block's figure no longer holds and must be run again. Where your straps
are wider than 5 um and run side by side for over 50 um, keep them 5 um
apart (the kit's TM2.bR).

The specification limits the static drop to 3% per rail, and that limit is
shared between the levels because their drops add. The block takes its drop
from the TopMetal1 stripes down to the cells, which was 0.039% (0.468 mV) on
VDD and 0.039% (0.464 mV) on VSS in rev A of R30, and no higher in rev B
(0.058% and 0.041% in R26).
Your TopMetal2 straps and everything above them must stay within the rest of
the chip's budget.

Layout rules
------------

Sign-off's drc runs the kit's KLayout decks on the block's GDS and allows
no marker: the main deck, and the kit's extra rules (its maximal rule set),
which sign-off splits into six groups: the front-end, resistor, MIM, pad and
seal rules (179 rules), the metal, via, fill and slot rules (88), and the
latch-up rules LU.a, LU.d, LU.d1 and LU.c with LU.c1. The SRAMs are the
kit's and are checked as black boxes, so every marker would lie in the
block's own layout. Release 1.3's rev A and rev B passed both with no
marker in R37 (862 rules; drc 3 h 24 min and 3 h 31 min). The sign-off of each
revision with ``--record`` in ``make signoff`` and ``make release`` runs the
extra rules, and its drc line is the one in the release record. Sign-off's
``--release`` runs leave the extra rules out at this size.

Antennas are judged twice. Sign-off's antenna check runs on each layout,
and the project check ``make check-antenna-strict`` runs a copy of the kit's
antenna deck, made at run time, that counts the SRAMs' own metal and gates and lets a driver or diode
protect a gate only from the metal layer that joins the two. Every gate's
cumulative ratio must stay under 200, as the kit's rule and the technology
LEF give; a ratio up to 220 stands and is listed. Each SRAM signal input,
and each gate that an SRAM output drives, has an ``sg13g2_antennanp`` diode
in front of it on its net. Release 1.3 has no gate at or over 200 in either
revision (R37). Release 1.2's layout breaks the rule at ten SRAM inputs
(ratios of 224 to 268, R36), because it has no such diodes.

Density is not checked. The block carries no metal or active fill of its
own, and the chip fills around and over it. Fill the chip, the block's area
included where your fill flow may, and judge the kit's density rules on the
filled chip. The block's own densities of Activ, GatPoly and the metals were
not measured.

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

Only these two modes are timed. With ``test_mode`` at 1 both reset
synchronizers are bypassed, so ``core_rst_n`` and ``ahb_hresetn`` reach the
flops of their domain directly, and ``scan_en`` opens every clock gate. Hold
both resets high while you shift.

The twelve chains run from ``scan_in[n]`` to ``scan_out[n]``. A chain never
mixes clocks, and spare flops are on the chains like every other flop.

.. list-table:: Chains in R30
   :header-rows: 1
   :widths: 30 30 40

   * - chain
     - clock
     - flops
   * - 0 and 5
     - ``core_clk``
     - 480 each
   * - 1 to 4, 6 to 10
     - ``core_clk``
     - 481 each
   * - 11
     - ``ahb_hclk``
     - 108

That is 5,397 scan flops. The SRAM BIST inputs are tied inactive, so the
macros are tested only through tile load and unload.

Every scan input has its own ``sg13g2_buf_2`` input buffer beside the pin
(``scan_in_buffer0`` to ``scan_in_buffer11`` in R30), which feeds its chain,
on chains 1, 4, 6, 7, 8, 9 and 10 through an ``sg13g2_buf_8`` repeater.
On ``scan_in[0]``, ``[2]`` and ``[5]`` the hold repair put a delay cell
(``sg13g2_dlygate4sd3_1``) between the pin and that buffer, so those three
pins see the input of the delay cell. In R26 ``scan_in[11]`` had one too.

Spare cells
-----------

The block holds 150 spare groups (R30), placed so that every standard cell
lies within 100 um of one. A group contains two ``sg13g2_sdfrbpq_1`` flops on
a ``core_clk`` leaf and a scan chain, one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1`` and
``sg13g2_a21o_1``, two ``sg13g2_inv_1``, and the tie cells that hold their
inputs. Spare cells are named ``spare_GROUP_ROLE``, and ``make check-spares``
writes their map (group, cell, master, position) to
``build/zsu/spare_cells.csv``. In R30 they take 4.52% of the standard-cell
area of the final database, and 4.86% at placement.

A later change of the block's function is made in metal only, on the block's
own routed database. The change disconnects the inputs of the spare cells
that it needs from their tie nets, connects them and their outputs into the
logic, and routes the new nets. No instance is added, moved or resized, so
every layer below Metal1 stays as it was, and you receive the result as new
views with the same footprint and pins.

Revisions
---------

Both revisions are delivered. Rev A ships without the two changes below, and
rev B adds them as a metal-only respin of rev A:

* A decrement of a zero stencil count leaves it at zero.
* CTRL bit 1 (TIE_FAIL) becomes read-write, and when set at LOAD start a
  depth tie fails.

Rev B does not go through the flow again. ``make revb-layout`` runs
``eco/revb.tcl`` on rev A's routed database, which rewires spare cells for the
two changes as described under `Spare cells`_, and writes rev B's database,
GDS, parasitics and netlist to ``build/zsu_revb/``. In the rev B layout of
R30 the change uses 31 spare cells (8 for the zero stop and 23 for the tie
option), as listed in ``build/zsu_revb/revb_gates.txt``. Where rev A leaves
a tie site less than 0.8 ns, the change also takes a spare ``sg13g2_or2_1``
to drive the slow wire behind it (three on R15, none on R16, R18, R20, R25
or R30). ``make revb-xor``
compares every layer below Metal1 of the two GDS files. Rev B has its own
sign-off configuration, ``signoff/zsu_revb.toml``, which ``make signoff-revb``
runs from a copy of the sources patched to rev B. It holds rev B's instances,
clock tree, pins, outline and base layers to those of rev A.

Rev B has the same footprint, pins, supply stripes and layers below Metal1 as
rev A, so it drops into a chip respin that keeps its base masks. The ID
register reads 0x5A530100 in both revisions. To tell them apart, software
writes 0x2 to CTRL while the unit is idle, reads CTRL back (0x0 in rev A,
0x2 in rev B) and then writes 0x0.

Hand-off views
--------------

Each revision has the same set of views, written from its own final
database. The first checksum table holds the views of both revisions of
release 1.3, as R37 wrote them from rev A's final database and the rev B
database made from it in the same run. The next hold release 1.2's views of
R35, release 1.1's of R30 and release 1.0.1's of R26, for chips built on
them; release 1.0.1's GDS and SPEF files carry dates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - view
     - file
     - content
   * - GDS
     - ``zsu.gds``
     - the full layout, SRAMs merged
   * - abstract LEF
     - ``zsu.lef``
     - footprint, pins, obstructions and the TopMetal1 supply stripes
   * - Liberty
     - ``zsu_slow.lib``, ``zsu_typ.lib``, ``zsu_fast.lib``
     - timing model at the slow, typical and fast corner
   * - scan netlist
     - ``zsu.v``
     - Verilog netlist with scan chains and spare cells
   * - SPEF
     - ``zsu_slow.spef``, ``zsu_typ.spef``, ``zsu_fast.spef``
     - parasitics from the kit's one, nominal rule set. The slow file has a
       capacitance unit of 1.12 pF and the fast file one of 0.88 pF, so
       they carry the maximum and minimum wire capacitance that sign-off
       times. The Liberty models were written from these files.
   * - SDC
     - ``zsu_func.sdc``, ``zsu_shift.sdc``
     - constraints of the functional and the scan shift mode

Two builds of one commit write the same views, so you can check a rebuild
against the checksum table file by file. For releases 1.1 and 1.2 every view
was compared so; for release 1.3 two clones wrote the same final database,
scan netlist, DEF, GDS and SPEF files (R37), and the LEF, Liberty and SDC
views were written by the release run alone.
The flow writes the GDS without dates: KLayout reads the merged layout that
ORFS writes and writes it again as ``final.gds`` with zero in the date fields
of the library and of every cell, and keeps the library name (``LIB``), the
1 nm database unit, the cells and the shapes. The three SPEF files carry the
header line ``*DATE "not recorded"`` in place of the time at which OpenROAD
wrote them. The LEF, Liberty, netlist and SDC views carry no date. To compare
two builds with each other, run ``make compare-build OTHER=DIR`` with the
other checkout. It compares the final DEF, the GDS and the three SPEF files
byte for byte, and where the GDS files differ it runs an XOR on every layer
(``scripts/base_xor.py --every-layer``) to show which layers differ.

The GDS and SPEF views of release 1.0.1 and earlier carry the date on which
they were written, so a rebuild of those commits gives other checksums for
them. Compare such a GDS by the checksum of the final DEF and by its XOR on
every layer, and such a SPEF with its ``*DATE`` line (line 3) left out.

The views are made by these targets:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - result
   * - ``make handoff``
     - rev A views in ``build/zsu/handoff/``
   * - ``make revb-layout``
     - rev B database, GDS, parasitics and netlist in ``build/zsu_revb/``,
       made from rev A's routed database
   * - ``make revb-xor``
     - comparison of every layer below Metal1 of rev B with rev A, in
       ``build/zsu_revb/base_xor.txt``
   * - ``make handoff-revb``
     - rev B views in ``build/zsu_revb/handoff/``
   * - ``make release``
     - rev A built and rev B made from it (each stage only where its inputs
       changed), both signed off for release, with the comparison and every
       view of both

The checksums below are written by ``scripts/handoff_table.sh``, which takes
the run's name and one REVISION=DIRECTORY pair per revision and fails when a
view is missing::

   scripts/handoff_table.sh R37 A=build/zsu/handoff B=build/zsu_revb/handoff

.. list-table:: View checksums of release 1.3 (R37)
   :header-rows: 1
   :widths: 16 16 8 8 52

   * - view
     - file
     - rev
     - run
     - sha256
   * - GDS
     - ``zsu.gds``
     - A
     - R37
     - ``651fac212829e0e120c89bdc55262e6b2fe0c6d148f57f8beb90765a7c3e09f6``
   * - abstract LEF
     - ``zsu.lef``
     - A
     - R37
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - A
     - R37
     - ``4e0430756d727a7186285d63641b459900d1822cc017acd82141ed662fcfbef3``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - A
     - R37
     - ``39a62b91de4d6d7f9e866aa3e0a1bc546d9d1c71098c08aa4a6739936f20d778``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - A
     - R37
     - ``565dfbc96bf48a912266109c983bec472b2ec0379948b5523ded7d13950425f6``
   * - scan netlist
     - ``zsu.v``
     - A
     - R37
     - ``7a7930cf115d4795c06945d2c1873ea59fd6e6f4c4f14832032759a4d1e20033``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - A
     - R37
     - ``a61a5fe973c324ff871d0847b935a9386140bdcdb4cb21d5663180b86477b85f``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - A
     - R37
     - ``e6b024fdd2af328307fa561f865331b6a8cdb2f21859b67ddc0510fc16efd92d``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - A
     - R37
     - ``a7f8d921a7e735c1cf7b37e7ace743e222f73e97656f24e4b346bffa91624ad4``
   * - SDC, functional
     - ``zsu_func.sdc``
     - A
     - R37
     - ``82ef91cbd83a122b2d5c83869f26bfc707314468d244e1e46297b99e6cc902a6``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - A
     - R37
     - ``ca4903eddb08da7a34a7ab274673adf66d975c1931cf30d067b38347b56fae47``
   * - GDS
     - ``zsu.gds``
     - B
     - R37
     - ``8c02a89e7eaec413a478a2268df695858f429a9e5e0006a8d4bc68c9f6dc1639``
   * - abstract LEF
     - ``zsu.lef``
     - B
     - R37
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - B
     - R37
     - ``c2e52e69c675e9ed69a29c22a68864c89e9c7603db427adc69b4197142f1e7c9``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - B
     - R37
     - ``107db0d0afa9c8483398efa914140b1c38450811ac222bea558293f87b36a5ee``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - B
     - R37
     - ``40fd5dadd05051bde9d5c7442f0d450fcd26eb7bbdc0749cd52f2ef25c6b12c4``
   * - scan netlist
     - ``zsu.v``
     - B
     - R37
     - ``25241dabcc1e889a5178975331b58bc5516f53129ede058f91b79f41b27a7466``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - B
     - R37
     - ``a359a002a928c76171b96897d4e0a2163d73be18548f0cd8f8e5c422618e4e57``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - B
     - R37
     - ``719391cc2122b5c8f6d1546263a3982b323304d92a0a089997f8043b6437e0c8``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - B
     - R37
     - ``ba91f29f158d58404ff8ea3933337fa05a504b3f4a95b3b997b0913dc727e8de``
   * - SDC, functional
     - ``zsu_func.sdc``
     - B
     - R37
     - ``0aab5362f601d8cd0078f24356e3e643f8e20c8247eb7edf2d2fcc6760129e08``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - B
     - R37
     - ``b453aaa597bc2a9709af7414bf6e059d6f0d5fb762ce6566de21b8ca34393d9e``

Release 1.2's layout breaks the kit's antenna rule at ten SRAM inputs when
the SRAMs' own metal and gates are counted (`Layout rules`_).

.. list-table:: View checksums of release 1.2 (R35)
   :header-rows: 1
   :widths: 16 16 8 8 52

   * - view
     - file
     - rev
     - run
     - sha256
   * - GDS
     - ``zsu.gds``
     - A
     - R35
     - ``878103d71216a44e3ff56afa04d8c498f579db890714706cfe9d2bba1c7637ca``
   * - abstract LEF
     - ``zsu.lef``
     - A
     - R35
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - A
     - R35
     - ``a18d15dbbbc7cfea6f5263174f2a5b70d8c2ac53bcbd04f4b2b69e6d2279f5a2``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - A
     - R35
     - ``dbeab17cc29f3dca4aa2f8743cb53029b9d65801d2619bfa9aea6d6ee196369b``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - A
     - R35
     - ``03570a736064b201647ac1a4d076298d6cabeea95ba08c6cc507ec4eb2d724cb``
   * - scan netlist
     - ``zsu.v``
     - A
     - R35
     - ``33b1115f133325c7f56388ab4d209c3c1fb6e9a667c77d63fb6049bdb9fbcec9``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - A
     - R35
     - ``8e19b53ed17f15cb1009261f7b54153dfae1a0ace497e91b48455bc79fb9b498``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - A
     - R35
     - ``1b3f48182e6ace4b856a873ccf97a8e05685130e736ef97a833c8bc8435bd198``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - A
     - R35
     - ``e3e2df88ed8fcd192336629729d6171f7d9fabf146cf7ea50d69eb7a792feeb8``
   * - SDC, functional
     - ``zsu_func.sdc``
     - A
     - R35
     - ``e24a0b5239730ed95906a007b00f26bae8637c226a19cd1fe5220752634e4d41``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - A
     - R35
     - ``fb45b6f18de05cb92e288564747a41c762aa95946abddaf1f7afb700789b0187``
   * - GDS
     - ``zsu.gds``
     - B
     - R35
     - ``af8f7e415be4ef2f7fe9e30e9ed5a6e28de42800f8a4c5c9164d14a9b1449d10``
   * - abstract LEF
     - ``zsu.lef``
     - B
     - R35
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - B
     - R35
     - ``0b6f0ba342e7e6a67db057b93c44641bb03aaf5657fa1ecf3e6131a2c91e5183``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - B
     - R35
     - ``ea55d3f74683246c401429a5cff98ee6dd4f2d5304b95d653d17885538742ff2``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - B
     - R35
     - ``ebc3f3ab56aa5ae84f845aadc5de283b60fa22a0ad7a75ea872164d2b892c8c1``
   * - scan netlist
     - ``zsu.v``
     - B
     - R35
     - ``6a7de5e2c6386909eb4dab7e8aa964a07250f1ab2bc5b84c715e2b59b4fd05fb``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - B
     - R35
     - ``e1446545d82759ea3b7195dd9fcf2605de7be47f55b2e890cb5d293586c2fc9a``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - B
     - R35
     - ``feede93962fc3e22725c4a30fb6713df5d112bb9a47ce126040bf547e30f2d46``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - B
     - R35
     - ``a0e0c62775156b82922e111aaedbb2f476c8c1155edb1a52c10914ed752bca45``
   * - SDC, functional
     - ``zsu_func.sdc``
     - B
     - R35
     - ``5f8201270ce20dde1362f032e79f95dd0edbbe7b2b15783aa71d0d2b05b426bc``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - B
     - R35
     - ``7a443f2e649360489a5b84a823bb1141b8dd08dde5388a3dac69e9addfd2fffd``

.. list-table:: View checksums of release 1.1 (R30)
   :header-rows: 1
   :widths: 16 16 8 8 52

   * - view
     - file
     - rev
     - run
     - sha256
   * - GDS
     - ``zsu.gds``
     - A
     - R30
     - ``baa68502f85729bca0ad808736b4d61ed2e76474b8300e0f10db633349bc55f4``
   * - abstract LEF
     - ``zsu.lef``
     - A
     - R30
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - A
     - R30
     - ``f9f6b1eeedf37f8c898c5989977d9f9b359431d54104c23ec88e51289855b3cf``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - A
     - R30
     - ``09adab60c9aaeb97e2a883595da8cdab97d15a79bd4f3cc6f4cb6336dac81765``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - A
     - R30
     - ``cb93c332860231ae351edaff13444bd1d557b31507eac053f8f4232db01007c3``
   * - scan netlist
     - ``zsu.v``
     - A
     - R30
     - ``9fe6f19b253a5cd6b9508b329eb07666dc093788b72520f15cf0c650a78f1919``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - A
     - R30
     - ``cb2322d6c72eabbce3621dc641a399b30d3eadca9137fca15e1490acb1cd8277``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - A
     - R30
     - ``56b1a764b1fbcc2db7344a00d2170f1ccc40e455f70d701a6eda7d0dcea1795a``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - A
     - R30
     - ``70a28d47c008e2e495b8002f4f051c48969bfbb870a3ecf0cc793cccf395ad1a``
   * - SDC, functional
     - ``zsu_func.sdc``
     - A
     - R30
     - ``ec64800f721f103fcf3189f59f65acfe62512a986e9871a5c2d63f34665a0ae7``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - A
     - R30
     - ``8785cc9715277067c69a118f5876bff3c9c5dc92fdca8ee7788fc23193ac29ec``
   * - GDS
     - ``zsu.gds``
     - B
     - R30
     - ``38bf78ba896e5e95a25e10919560327615e42db9120674e4afcf9e246f5299b8``
   * - abstract LEF
     - ``zsu.lef``
     - B
     - R30
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - B
     - R30
     - ``7a05936c4c167bcd21ea6cdb00433bde79d3dee9905a48b87bed27940fc70f5f``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - B
     - R30
     - ``8fdbee8484574ce6d16e604e3617ecefe35cdc9f85e3da3dd4004b3aa146a11e``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - B
     - R30
     - ``c54b86ad8428fe27645f4f8cb6ae66b97faf50daa5a665ee8333487488d017ca``
   * - scan netlist
     - ``zsu.v``
     - B
     - R30
     - ``ba075cd0719658d69fad513841e8dc24698ab54431d7a7fd28d5e3cc0184dd23``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - B
     - R30
     - ``d14c739f520a5179cbdc21c82efad1c7965321a0aaed8013205be79e24d3e46c``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - B
     - R30
     - ``f7a000f6a1b89059b5e8bde8f4a4b35d1bfae2f43b2141b97b797c0526951687``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - B
     - R30
     - ``4a2d76564933a96abfe30dbfd765b2691c3672906563eff6095865c41cf95825``
   * - SDC, functional
     - ``zsu_func.sdc``
     - B
     - R30
     - ``db1a31e07030e55646013b61b8761ffbee9d61b26bfec2abde671cfbfdee3c14``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - B
     - R30
     - ``f6ffc0fa74f5864d50754279c918e5ce2cab70dcbdf42f2a85c2f30bdb68e475``

.. list-table:: View checksums of release 1.0.1 (R26)
   :header-rows: 1
   :widths: 16 16 8 8 52

   * - view
     - file
     - rev
     - run
     - sha256
   * - GDS
     - ``zsu.gds``
     - A
     - R26
     - ``42b7ee1ee7f75cdc5f0cdd4e4c23366520265406cdca0118a5f91a6990d1b9dc``
   * - abstract LEF
     - ``zsu.lef``
     - A
     - R26
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - A
     - R26
     - ``8feceaf9b6cce350123e13371bbfc67e804b727489e46470568918a080ddbe85``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - A
     - R26
     - ``7df7c943a5e39803b68b47bdf4fde85e4f253340b30dca9400be168e1813a5c9``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - A
     - R26
     - ``cadc52e511ccb8300a32e02bf15f43728acc68db4f4e893df416d51bd4833a45``
   * - scan netlist
     - ``zsu.v``
     - A
     - R26
     - ``6eeb5d0349ca70f53813708d39ca950217d45d5cb7de23184f5751220d4f135f``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - A
     - R26
     - ``eec207820cb3dc1b9ee8b0bdad4c07cdbf408b7a7c9e8354895219fcc2575e64``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - A
     - R26
     - ``19993b0d7fec9fa848a170e82c0d812bb2a8b53c29fab66dc2942a26e278460b``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - A
     - R26
     - ``551f87d01b4cb500a5532460950dbff5985b50836a60552907f36d1dad4efbff``
   * - SDC, functional
     - ``zsu_func.sdc``
     - A
     - R26
     - ``109d59e3b87c037e75faf6280f5bca2e39f318ff3c9275efdb8871087045d69f``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - A
     - R26
     - ``65768461a2aa88555c8f6e26370d9853b78bb97e5802cdb53410b746f231d206``
   * - GDS
     - ``zsu.gds``
     - B
     - R26
     - ``776a49298ca5e96bf9d2486833bf6abde4f9b7872ce2563c75b251254c9a1d94``
   * - abstract LEF
     - ``zsu.lef``
     - B
     - R26
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - B
     - R26
     - ``cced24ca9171cf746dab8471145c9a469790009b8011b586f61dfc3f11fa2c8a``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - B
     - R26
     - ``e56f2a6c3ea936cfc467be4d4e97a0c58a20e8840896948f4bec4fffb0c2355d``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - B
     - R26
     - ``02105d98f49d91f8d1e670f6bc411dfde73048e89ce6779338c0ba1cf1762fc9``
   * - scan netlist
     - ``zsu.v``
     - B
     - R26
     - ``1e457f7bc385c2d170885439e355327fef44a184e593b0449c41e8ed2eabc4df``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - B
     - R26
     - ``2cac75c65bd4974d003e50c6b3cd994dd34ee4158a8a3c93a098687c700c872f``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - B
     - R26
     - ``d91ac1cface1b3f986b744b91804e46e9a19b63e51206269f289cb20ef61bcd6``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - B
     - R26
     - ``ae9ab3ca7a5aa5f7bdd8413d9e3d4dc4acd1f2c0e927bc9d3ac734eafe35e6d1``
   * - SDC, functional
     - ``zsu_func.sdc``
     - B
     - R26
     - ``c38fb225ddd6400086534f3b4d8f4313ab786c13b921cb29d08506bbaff29fbc``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - B
     - R26
     - ``9d62eb53015445f36cb92998b77d74f8537492343ed3d9e7a19bf4b82e9876af``

Protocol models
---------------

The two Murphi models of the Dracaenite-ZSU models document run outside CI.
They need the model checker rumur, from the Debian package of that name::

   apt-get install rumur
   make model

``make model`` generates a verifier from each model, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. It runs the message model
twice (register handshake, then tile links) and the lane pipeline model once,
and prints PASS or FAIL for each. ``make model_variants`` runs the variants
that must give a counterexample. The work files are in ``build/murphi/``.
