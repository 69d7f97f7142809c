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

Figures marked R18 come from run R18, a release run from an empty build
folder, whose routed database carries the clock trunk described under
`Clocks`_. Both revisions of R18 passed the complete sign-off
(``SIGNOFF PASS``) with ``--record`` and with ``--release``. Rev A misses
one project target, the bank lead at the slow corner (see `Clocks`_).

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

The table below is generated from the final database of R18 by
``scripts/pin_table.tcl`` (run it with ``ZSU_ODB`` set to the database). It
is identical to the tables of R8, R12, R13 and R16, because the outline and
the pins are frozen.
Positions are the pin centers in um along the edge, measured from the die's
lower left corner, so they are y values on the west and east edges and x
values on the north and south edges. West and east pins are 1.0 by 0.2 um on
Metal3 at a 0.42 um track, and north and south pins 0.2 by 1.0 um on Metal4
at a 0.48 um track. The bits of a bus are in order along the edge. The valid
and ready pins of the west and east links stand among their data bits.

.. list-table:: Pins of R18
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
the same seven ``sg13g2_buf_16`` stages. Below the taps, copies of the clock
gates and the tool's tree reach the registers. Each bank's macro clocks are
timed to arrive slightly ahead of the registers that capture the macro
outputs, and that margin is the bank lead.

The specification allows at most 3.0 ns of insertion delay at the slow
corner from the pin to every sink, macros and spare flops included, 0.6 ns
of skew, and a bank lead of 0 to 0.3 ns. Drive the pin from the tap that you
share with the rasterizer and shading blocks, and balance the tap so that
their registers and the block's port registers are clocked together, because
the port delays above assume balanced clocks at both ends of each link. The
Liberty view carries the block's clock latency at each corner, so you balance
against that view. ``make check-clock-tree`` measured R18 on its extracted
final database:

.. list-table:: ``core_clk`` tree in R18
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - latest sink
     - skew
     - bank lead
   * - slow
     - 2.596 ns
     - 0.520 ns
     - 0.148 to 0.308 ns
   * - typical
     - 1.638 ns
     - 0.314 ns
     - 0.086 to 0.186 ns
   * - fast
     - 1.109 ns
     - 0.207 ns
     - 0.062 to 0.134 ns

The bank lead at the slow corner misses its limit by 8 ps, at the two depth
macros of lane 0 in the west half of channel 1. Sign-off's setup and hold
pass on every path of those macros. Every other figure is within its
limit. The project checks measure ``core_clk``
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
that tile. Feed both from the same ``core_clk`` tap, so that one set of port
budgets holds for both.

Each unit spends at least 768 + F + 256 cycles on a tile of F face beats
(LOAD, RUN and OUTPUT), plus a few cycles for DRAIN and the phase changes.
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
from the TopMetal1 stripes down to the cells, which was 0.043% (0.512 mV) on
VDD and 0.048% (0.580 mV) on VSS in R18. Your TopMetal2 straps and everything
above them must stay within the rest of the chip's budget.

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

.. list-table:: Chains in R18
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
(``scan_in_buffer0`` to ``scan_in_buffer11`` in R18), which feeds its chain.
On ``scan_in[0]``, ``[2]``, ``[3]`` and ``[11]`` the hold repair put a delay
cell (``sg13g2_dlygate4sd3_1``) between the pin and that buffer, so those four
pins see the input of the delay cell.

Spare cells
-----------

The block holds 150 spare groups (R18), placed so that every standard cell
lies within 100 um of one. A group contains two ``sg13g2_sdfrbpq_1`` flops on
a ``core_clk`` leaf and a scan chain, one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1`` and
``sg13g2_a21o_1``, two ``sg13g2_inv_1``, and the tie cells that hold their
inputs. Spare cells are named ``spare_GROUP_ROLE``, and ``make check-spares``
writes their map (group, cell, master, position) to
``build/zsu/spare_cells.csv``. In R18 they take 4.06% of the standard-cell
area.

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
GDS, parasitics and netlist to ``build/zsu_revb/``. On R18 the change picks
31 spare cells (8 for the zero stop and 23 for the tie option), as listed in
``build/zsu_revb/revb_gates.txt``. Where rev A leaves a tie site less than
0.8 ns, the change also takes a spare ``sg13g2_or2_1`` to drive the slow wire
behind it (three on R15, none on R16 or R18). ``make revb-xor``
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
database. The checksum table holds the views of rev A of R18 and rev B of
R18B, made on R18's rev A.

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
     - rev A rebuilt and rev B made from it, both signed off for release,
       with the comparison and every view of both

The checksums below are written by ``scripts/handoff_table.sh``, which takes
the run's name and one REVISION=DIRECTORY pair per revision and fails when a
view is missing::

   scripts/handoff_table.sh R18 A=build/zsu/handoff B=build/zsu_revb/handoff

.. list-table:: View checksums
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
     - R18
     - ``a68bf2f1b1449eddecf22153b6e57efa672a4d352adb589b9b34cca212eecd4e``
   * - abstract LEF
     - ``zsu.lef``
     - A
     - R18
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - A
     - R18
     - ``5b869d106114b8f99a3eb3e714e757724e1017af6898cef8773da6d4e3e6e086``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - A
     - R18
     - ``940e71142c805f3ca2885748655488844fcdd20a5b26bf1b9ac65dfa476ebacc``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - A
     - R18
     - ``cd0c09ed55cd824f382374db4da378abad36b7e05fa1baaf66b353436e55cf8f``
   * - scan netlist
     - ``zsu.v``
     - A
     - R18
     - ``fd0c75856321f4ef32bb38a20daadc6b47e4cf3f2280622eea3eb804d22325b8``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - A
     - R18
     - ``f86f36ca8a2edab187dffebdfbd75b3f8b0cc1b9749c2d262b20d17f3e6b8754``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - A
     - R18
     - ``aa1561d09cd85546c0d27c9030aa9bc336d95d6b38055039d33f79d4c1ac8400``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - A
     - R18
     - ``742b4afe347f3f9dca14d121d855fa9e6412a8344a4f9ee5f53dc898b45e36a6``
   * - SDC, functional
     - ``zsu_func.sdc``
     - A
     - R18
     - ``0f43bb4bf296412ec5c1a9f0963b1c8fed1296f83c86751c023f5546db2df6a8``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - A
     - R18
     - ``6a30e8f7305f319893f9a61b1586adba425b1e51f238e7a2a892d50a8cce4fd8``
   * - GDS
     - ``zsu.gds``
     - B
     - R18
     - ``0d021a972e9c9243912d94352ca1014fc59d094a1e648e3bc64121d8bfdfdd09``
   * - abstract LEF
     - ``zsu.lef``
     - B
     - R18
     - ``54ac9541904345673d829e5ff34630fca9eeae167db6d208627ba4491f3760ee``
   * - Liberty, slow
     - ``zsu_slow.lib``
     - B
     - R18
     - ``9cdb8092f52129a8340049ce8d914e383a1082a3678a114fd70ecb3ce346976d``
   * - Liberty, typical
     - ``zsu_typ.lib``
     - B
     - R18
     - ``eff1ab244f29d3abfb562aa4b559a3eba09f277e044113fdce361cfddde8a61f``
   * - Liberty, fast
     - ``zsu_fast.lib``
     - B
     - R18
     - ``dbeee4ee68ad77579c5f4d4c81a3cb17e9a654d0e504e42fa9ab9358c0e7353a``
   * - scan netlist
     - ``zsu.v``
     - B
     - R18
     - ``787851497d3816a3ef9edc69c6d52fc8df0d3a28af41b091869622539d274660``
   * - SPEF, slow
     - ``zsu_slow.spef``
     - B
     - R18
     - ``2abadd1ef33f47841d735505bb4b30eba8b8f9371f02572bfd43d2f92b0e07e7``
   * - SPEF, typical
     - ``zsu_typ.spef``
     - B
     - R18
     - ``2171b7f9b592cbfb4fd9bc1f08600429f20d3d6c4ed2b9fb02754c2f578e6b3c``
   * - SPEF, fast
     - ``zsu_fast.spef``
     - B
     - R18
     - ``364ad4dee39f2c0125727322bbe62cc6a0fae42ba5c6c94c158202c20b561797``
   * - SDC, functional
     - ``zsu_func.sdc``
     - B
     - R18
     - ``cdb120e77c774dd4a5e9ad612e2f9dd0abaeedbf7de2dfb7a4aae751291f423f``
   * - SDC, scan shift
     - ``zsu_shift.sdc``
     - B
     - R18
     - ``ede490ccdf3dda4b24150b49c12028bca310cb2ee359572f5e517925190c05d4``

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
