Dracaenite-ZSU design specification
===================================

Dracaenite-ZSU (top module ``zsu``) runs the stencil pass of depth-fail
shadow volumes on 4x multisampled tiles of 32 by 16 pixels. It is one flat
level in IHP SG13G2 with about 31,000 standard cells and twelve two-port
SRAMs, and it is built to close at 133.3 MHz (7.5 ns) at the slow corner
(1.08 V, 125 C) with 5% OCV. Two pixel lanes share every pixel pair. Each
lane owns a bank of six macros and handles one pixel of the pair, so the unit
updates one pair (eight samples) in every cycle of a tile.

The ports, data formats, registers and resets are specified in the
Dracaenite-ZSU interface. This document refers to its sections by name and
does not repeat them.

The level is kept flat for two reasons. The cells and macros fit one
place-and-route run, and the rev B control bit runs from the register file
into both lanes. A hardened lane would need a new pin for that bit, which a
metal-only respin cannot add.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - module
     - function
     - placed in
   * - ``zsu_input_queue``
     - Registers each face beat beside the west pins. ``rast_ready`` is a
       flop whose next value is cleared by the acceptance of a last-of-tile
       beat (with ``LANES = 1`` by every acceptance), so a beat never waits
       in the unit.
     - west pins
   * - ``zsu_control``
     - Tile phases, the working copy of CTRL and the load strobe of the
       lanes' SAMPLE_POS copies at LOAD start, bank clock enables and the
       history clear.
     - corridor
   * - ``zsu_plane_eval``
     - One plane at four sample positions, used for stored planes 0 and 1
       and for the incoming face plane.
     - channels 1 and 2
   * - ``zsu_depth_test``
     - Greater-than and equality of the face depth against each stored
       candidate, per sample.
     - channels 1 and 2
   * - ``zsu_stencil_update``
     - The same-pixel loop (decompress, count update, divergence check,
       recompress).
     - channel 3
   * - ``zsu_forward``
     - History of recent results and the newest-match select.
     - channel 3
   * - ``zsu_lane``
     - One lane's pipeline, its own working copy of SAMPLE_POS and its bank
       of six SRAM wrappers. Each lane keeps its own copy because a single
       copy in the corridor drove a 1.4 mm net to both lanes' evaluators and
       missed setup by 1.146 ns in run R8.
     - west or east half
   * - ``zsu_tile_engine``
     - Hub load writes, the output read pass, unload and mask beats.
     - corridor, north end
   * - ``zsu_regfile``
     - AHB-Lite slave on ``ahb_hclk`` and the registers on ``core_clk``,
       joined by a four-phase handshake.
     - corridor, south end
   * - ``zsu_sram_256x32``, ``zsu_sram_256x16``
     - Macro wrappers (port A reads, port B writes).
     - macro rows
   * - ``zsu_clock_gate``
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, one per bank.
     - near its bank
   * - ``zsu_sync``, ``zsu_reset_sync``
     - Two-flop synchronizer, and the reset synchronizer that
       ``test_mode`` bypasses.
     - beside their users

Storage
-------

The pair index is the address in every macro. Lane 0 keeps the even pixel of
every pair in bank 0, and lane 1 keeps the odd pixel in bank 1. With
``LANES = 1`` the one lane serves both banks. The word formats are given in
the Dracaenite-ZSU interface, section "Pixel forms".

.. list-table:: Macros of one bank
   :header-rows: 1
   :widths: 20 40 18 22

   * - instance
     - kit cell
     - size (um)
     - content
   * - ``depth0`` to ``depth3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - depth word n in ``depth``\ n
   * - ``stencil``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - stencil word
   * - ``mode``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - mode word

Port A of every macro only reads and port B only writes. The byte masks are
tied to all ones, A_DLY and B_DLY are tied high and the BIST inputs are tied
inactive. A read and a write of one address at one edge return undefined
data, because the kit has no conflict handling. The unit therefore never uses
DOUT after such an edge (see `Collision capture`_). Load writes enable only
the macros being written, and the output pass reads only ``stencil`` and
``mode``.

Lane pipeline
-------------

Edges count from the edge A at which a face beat is accepted. Within RUN the
lane never stalls, so every beat moves one stage per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 56 22

   * - edge
     - stage
     - work
     - placed in
   * - A
     - accept
     - The beat is registered beside the west pins.
     - west pins
   * - A+1
     - read
     - Port A of the six macros of the pixel's bank samples the pair index.
       At the same edge a collision flag and the port B write data of
       ``stencil`` and ``mode`` are registered.
     - macro pins, channel 3
   * - A+2
     - capture
     - The 176-bit word (four depth words, stencil, mode) is taken into
       flops within 40 um of the DOUT pins, with no logic in front of them.
       The corrected stencil and mode words are formed after these flops.
     - channels 1 to 3
   * - A+3
     - evaluate 1
     - Slope products and carry-save terms for stored plane 0 (channel 1),
       stored plane 1 (channel 2) and the face plane, four samples each.
     - channels 1 and 2
   * - A+4
     - evaluate 2
     - Final adds and the clamp to the range 0 to 2^24 - 1.
     - channels 1 and 2
   * - A+5
     - test and select
     - Channel 1 compares the face depths with plane 0 and with the explicit
       depths of samples 0 and 1, and channel 2 with plane 1 and samples 2
       and 3. The results cross the corridor to channel 3, where FORM,
       PLANES and SLOT pick each sample's fail bit and its count delta is
       formed. The forwarding match vector is registered.
     - channels 1 to 3
   * - A+6
     - update
     - The loop register takes the four updated per-sample counts.
     - channel 3
   * - A+7
     - write
     - The counts are recompressed and port B of ``stencil`` and ``mode``
       writes the result, unless the pixel's coverage is zero.
     - channel 3

Each channel sends a greater-than bit and an equality bit for four plane
samples and two explicit samples, which is 12 bits per channel and 24 bits
per lane through the corridor.

Every bit of the plane evaluation is kept until the clamp. The face anchor
is at most 2^25 in magnitude and the two products at most 2^19 x 23 and
2^19 x 8, so the sum stays below 2^25 + 2^24 in magnitude and needs a
27-bit signed adder. A stored plane (24-bit center, offsets of at most 8)
fits a 26-bit signed sum. The x offset of the odd pixel's face plane runs
from 8/16 to 23/16. Instead of a 6-bit signed operand, the lane adds a
separate term of 16 x dzdx to the 4-bit offset's product, which gives the
same sum exactly.

Write latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A face's stencil write lands at A+7, which meets the requirement of eight
cycles after acceptance. With ``LANES = 1`` the lane reads the even pixel at
A+1 and the odd pixel one cycle later, so the odd pixel lands at A+8, still
within the bound.

With ``LANES = 2`` the unit accepts one beat in every cycle of RUN,
including back-to-back beats on one pair, so a tile of F face beats spends F
cycles in RUN and about seven more in DRAIN. The hub links add at least 768
cycles of LOAD and 256 cycles of OUTPUT to every tile. With ``LANES = 1``
``rast_ready`` falls after every acceptance and the rate halves.

The testbench's workload run prints ``FIGURE pairs_per_kcycle N`` (accepted
beats times 1000 over the cycles from the first to the last acceptance of
each tile, summed over tiles, with every link ready). The sign-off goal is at
least 1,000. The measured figure will be taken from runs/.

Same-pixel loop
---------------

Forwarding
~~~~~~~~~~

A face writes its stencil and mode words at A+7. A later face on the same
pair, accepted d cycles later, reads at A+d+1. Three cases follow:

* for d from 1 to 5 the read comes first and returns the old words,
* for d = 6 the read and the write meet at one edge and the read data is
  undefined,
* from d = 7 on the read returns the new words.

The lane therefore keeps the results of the last six cycles. The loop
register holds the newest (d = 1) and the history in ``zsu_forward`` holds
five more (d = 2 to 6). An entry holds a valid bit, the bank, the pair index
and the four per-sample counts. No mode bits are forwarded, because FORM,
PLANES, SLOT and the reserved bits never change during RUN and SPLIT is
recomputed from the counts at every write. The history shifts in every cycle,
bubbles included, so an entry leaves exactly when its write has landed. The
valid bits clear at core reset and at LOAD start, so that no result reaches
the next tile. With ``LANES = 1`` the same history serves both banks and the
bank bit is part of the match.

The read stencil word is split into four counts at A+5. At A+6 the base
counts are the newest valid match among the loop register and the history,
or the read counts when nothing matches. The match vector is computed from
pair indices at A+5 and registered, so the loop path is only the loop
register, one AND-OR level, an 8-bit increment or decrement per sample and
back. The divergence check and the recompression by the rule in the
Dracaenite-ZSU interface, section "Stencil update", sit after the loop
register, in front of port B, so they are outside the loop.

Collision capture
~~~~~~~~~~~~~~~~~

At d = 6 the forwarded word corrects the update at A+6, but the select at
A+5 already needs FORM, PLANES and SLOT from the mode word read at A+1, and
that word is undefined. To avoid this, the lane registers at every read edge
whether port B of the same bank writes the same address, together with the
port B write data of ``stencil`` and ``mode``. After the capture flops, the
stencil and mode words are the registered write data when the flag is set
and DOUT otherwise. For d from 1 to 5 the mode word read is old, which is
harmless because FORM, PLANES and SLOT never change during RUN. Only SPLIT
and the counts change, and the counts are forwarded.

Loop budget
~~~~~~~~~~~

The loop must close with at least 1.2 ns of setup slack on the routed rev A
database at the slow corner, because rev B adds a zero check and a gate into
it and cannot resize anything. With 0.44 ns clock to Q and 0.34 ns setup
(``sg13g2_sdfrbpq_1``), 0.22 ns of uncertainty and a 5% derate on the data
path, the logic and wire time t must satisfy::

   7.5 - 0.22 - 0.34 - 1.05 x (0.44 + t) >= 1.2
   t <= (7.5 - 0.22 - 0.34 - 1.2) / 1.05 - 0.44 = 5.03 ns

The loop's logic and wire are therefore held to 5.0 ns. The loop flops share
one channel 3 branch of the clock tree, and the budget leaves their local
skew to the routed timing. The measured slack will be taken from runs/.

Timing budgets
--------------

All figures are at the slow corner. Figures marked (datasheet) rest on the
SRAM's Liberty model.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - path
     - arithmetic
     - budget
   * - ordinary stage
     - (7.5 - 0.22 - 0.34) / 1.05 - 0.44 = 6.17 ns
     - 6.17 ns of logic and wire
   * - same-pixel loop
     - (7.5 - 0.22 - 0.34 - 1.2) / 1.05 - 0.44 = 5.03 ns
     - 5.0 ns of logic and wire
   * - macro read (datasheet)
     - clock to DOUT 5.3 ns, derated 1.05 x 5.3 = 5.57 ns (5.6 ns), then
       7.5 - 0.22 - 0.34 - 5.57 = 1.37 ns
     - 1.37 ns for DOUT wire and skew, plus up to 0.3 ns when the bank clock
       runs ahead
   * - evaluate
     - two stages of 6.17 ns
     - products of 20 by 5 and 20 by 6 bits, a three-term add, the clamp and
       up to 700 um of gather wire
   * - test and select
     - one stage, 6.17 ns, and 5.0 ns on paths through the rev B tie sites
     - a 24-bit compare, about 1.7 mm of wire through the corridor and the
       select
   * - rasterizer ports
     - 7.5 - 3.0 - 0.22 = 4.28 ns
     - pin-side register and its wire
   * - shading ports
     - 7.5 - 3.4 - 0.22 = 3.88 ns
     - pin-side register and its wire
   * - hub ports
     - 7.5 - 4.1 - 0.22 = 3.18 ns
     - pin-side register and its wire, pins over the corridor
   * - AHB ports
     - 20 - 8 - 0.6 = 11.4 ns
     - slave logic on ``ahb_hclk``
   * - SRAM input hold (datasheet)
     - about 1.0 ns (B_DIN, B_BM) and 0.85 ns (A_ADDR, B_ADDR), against
       0.42 ns early clock to Q and 0.05 ns of hold uncertainty, so
       1.0 - 0.42 + 0.05 = 0.63 ns short
     - 0.3 ns from the bank clock running ahead, the rest from delay cells
       in the channels

The test-and-select wire runs from channel 1 to channel 3, whose center lines
are 1,136.7 - 223.3 = 913 um apart in the trial core, plus about 400 um along
each channel to and from the corridor. Hold is repaired at both corners in
rev A, because rev B cannot add delay cells.

The first evaluate stage starts with two wide fan-outs. Each slope bit of a
stored plane feeds two Booth terms in each of the four sample evaluators,
15 to 18 select gates over 400 to 900 um of the channel, and each decoded
offset digit selects its term in 20 to 27 bit positions. Left to the
resizer's repair, such a net becomes a serial chain of small buffers at one
spot, which took 2.1 to 2.5 ns of the stage on a global placement and
3.7 ns after the later repairs of one rebuild (R21). The flow therefore
builds these nets itself right after global placement: the loads of each
net over the kit's fanout limit are grouped by place into clusters of about
six, each cluster gets a buffer at its centre, and the capture flop is sized
up to drive the short trunk to them. The fan-out then takes about 1.1 ns on
the placement estimate.

Every estimate of the flow uses wire RC fitted to the extraction of a routed
database (``flow/rc.tcl``), with the slow corner's capacitance scaled by
1.12 as sign-off scales it. The kit's own values leave out the coupling
between the long parallel wires of the channels and the corridor, and they
left the global-route timing 1.3 ns above the extracted timing on R20.

Revision B
----------

Rev A ships without the two changes listed in the Dracaenite-ZSU interface,
section "Revision B", and rev B adds them as a metal-only respin. Rev A keeps
the nets that rev B needs, with keep attributes so that synthesis cannot
remove them. There are four sites per lane (one per sample), eight in all.

.. list-table:: Rev B hooks
   :header-rows: 1
   :widths: 26 22 52

   * - net
     - where
     - meaning
   * - ``revb_count_zero[s]``
     - ``zsu_stencil_update``, A+6
     - borrow out of sample s's count decrement, high when the count is zero
   * - ``revb_depth_equal[s]``
     - ``zsu_lane``, select at A+5
     - face depth equal to sample s's selected stored depth, carried through
       the select beside the greater-than result
   * - ``tie_fail``
     - ``zsu_lane`` input
     - the tie option, tied low in rev A

.. list-table:: Rev B changes
   :header-rows: 1
   :widths: 22 60 18

   * - change
     - spare cells used
     - gates
   * - count stops at zero
     - one MUX2 per site, which takes over the loop loads of the
       ``decrement_5`` register with ``revb_count_zero[s]`` on its select
       and its other input tied low. The register has no inverted output,
       so an AND2 would need an inverter too.
     - 8
   * - tie counts as a fail
     - one AO21 per site (greater-than, or equal and ``tie_fail``)
     - 8
   * -
     - a spare flop and its MUX2 for CTRL bit 1, written over AHB
     - 2
   * -
     - an AO21 that adds CTRL bit 1 to the read data, and an AND2 for each
       further net of the CTRL address decode, which synthesis split over
       three nets in run R12
     - 3
   * -
     - a second spare flop and its hold MUX2, which take the bit at LOAD start
     - 2
   * -
     - one OR2 for each pair of sites, used as a buffer about 120 um from
       the working copy, because the flop alone would drive the eight sites
       over the kit's fanout limit of 8. With one buffer per lane near the
       sites, the 1 mm wire to it broke the antenna rule, and with one
       beside the flop it drove 0.335 pF. A buffer more than 180 um from the
       flop takes the bit on both inputs, for the gate area of its input wire.
     - 4
   * -
     - one MUX2 beside each pair of sites, with the bit on A0, A1 and S, at
       the far end of each long wire. Rev B cannot add a diode, and in run
       R12 the wire's Metal3 and Metal4 beyond a Metal5 step hung on one AO21
       input at an antenna ratio of 320 (limit 200).
     - 4
   * - total of the tie option
     -
     - 23

Each change stays within 30 gates. Channel 3 of each lane must hold at
least four spare AND2-class gates and four AO21 gates within reach of its
sites.

The zero stop sits in the same-pixel loop and uses the 1.2 ns reserve above.
The tie gate sits in the A+5 test-and-select stage. Its paths through the
eight ``revb_depth_equal`` sites must keep the same 1.2 ns of setup slack in
rev A, because the AO21 and its detour to a spare cost about as much as the
zero stop. A project script checks this reserve on the routed database. The
flow holds the borrows and the tie sites to it with path delay targets of its
own, which sign-off does not read (``flow/loop_reserve.tcl`` after the clock
tree and in the routed ECO, ``flow/tie_reserve.tcl`` in the routed ECO).

Rev B is a script on rev A's routed database. It uses only spare cells, and it
adds, moves or resizes no instance. Every layer below Metal1 must match rev A
by XOR. The rev B netlist is proved equivalent to the RTL with the rev B
patch applied, and rev B is signed off again to the same limits.

Floorplan
---------

The die is a 3:2 rectangle (width to height) and the core sits inside it
with a 40 um margin on every side, which also holds the supply ring. Until
RTL freeze the trial core is 2,080 by 1,360 um, so the die is 2,160 by
1,440 um, exactly 3:2.

.. list-table:: Main sizes in the trial core
   :header-rows: 1
   :widths: 34 42 24

   * - figure
     - arithmetic
     - value
   * - 256x32 macro
     - 702.83 x 136.97
     - 96,267 um\ :sup:`2`
   * - 256x16 macro
     - 419.95 x 136.97
     - 57,521 um\ :sup:`2`
   * - all twelve macros
     - 2 x (5 x 96,267 + 57,521)
     - 1.078 mm\ :sup:`2`
   * - core
     - 2,080 x 1,360
     - 2.829 mm\ :sup:`2`
   * - macro share of the core
     - 1.078 / 2.829
     - 38.1%
   * - room for standard cells at 53%
     - 0.53 x 2.829 - 1.078
     - 0.422 mm\ :sup:`2` (13.6 um\ :sup:`2` per cell for 31,000 cells)
   * - stack height
     - 6 x 136.97 + 2 x 10
     - 841.82 um
   * - channel height
     - (1,360 - 841.82) / 3
     - 172.7 um
   * - corridor width
     - 2,080 - 2 x 702.83
     - 674.3 um
   * - pocket beside a mode macro
     - 702.83 - 419.95 wide, one row high
     - 282.9 x 137.0 um

The first placement on the trial core filled 59.9% of it (run R2 in
runs/), above the 53% of the outline rule, before scan, spares and the clock
tree were in. The first full pass used a core height of 1,480 um (runs R4 to
R6). At RTL freeze the placed cells, with scan and 150 spare groups, take
0.735 mm\ :sub:`2`, so the outline rule below asks for a core of
(1.078 + 0.735) / 0.53 = 3.42 mm\ :sub:`2`. The frozen outline is:

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die
     - 2,370 x 1,580 um (3.745 mm\ :sup:`2`)
   * - core, on the site and row grid
     - 2,289.12 x 1,493.10 um (3.418 mm\ :sup:`2`)
   * - cells and macros over the core at placement
     - 53.0% (run R7)
   * - channel height
     - (1,493.1 - 841.82) / 3 = 217.1 um
   * - corridor width
     - 2,289.12 - 2 x 702.83 = 883.5 um

The flow sets it with ``ZSU_CORE_HEIGHT = 1500`` in flow/config.mk. The
figures of the other tables in this section are those of the trial core.
The clock tree, hold repair and antenna diodes add cell area after
placement, so the routed design fills more of the core than 53%.

The floorplan step gives every constant input a tie cell of its own, about
7,500 in all, mostly at the ``RESET_B`` pins of flops without a reset (the
kit has no scan flop without one) and at the constant BIST and mask inputs
of the SRAMs. After placement ``flow/tie_merge.tcl`` lets one tie cell drive
up to eight loads within 30 um of it and removes the rest in net name order.
On R24's placement this removed 5,840 ties and 42,384 um\ :sup:`2`. A 30 um
reach keeps each tie net a short local wire, 0.072 pF at most against the
0.3 pF limit and far inside the antenna ratio. The ties of the spare groups
and of the ports are left as they are, because rev B takes a spare input as
free while a tie cell drives it.

Every SRAM signal input, and every gate that an SRAM output drives, has an
antenna diode (``sg13g2_antennanp``) near it on its net. An SRAM input's
gate area is 0.20 um\ :sup:`2`, and the SRAM's own metal on the pin takes
up to 82 of the kit's ratio of 200 (``ANTENNAMAXAREACAR`` in the SRAM
abstract). OpenROAD's ``check_antennas`` does not see the macros' own metal
and gates, and the kit's antenna deck counts a net as protected on every
layer once a driver is anywhere on it. A diode protects a gate only from the
metal layer that joins the two, so the diode goes in front of the pin, past
the 6 um keep-out strip along the pin edge, where it joins the pin on Metal2
or Metal3. ``flow/macro_diodes.tcl`` adds the diodes ahead of the pre-route
repairs in ``flow/route_fill.tcl`` and again after them, and each routed ECO
round gives a new one to a pin whose diode a repair moved to another net. A
diode serves the pins of its net within 30 um; a new one serves those within
10 um of the spot that it is put at, before legalization. In R37 (release 1.3, as in R36) this put
3,028 diodes on the 3,768 pins (3,440 SRAM inputs, 2,824 of them tied, and
328 gates on SRAM outputs), about 16,500 um\ :sup:`2`. Legalization left 35
pins, around the address and control pins in the middle of an SRAM's pin
edge, with their nearest diode 30 to 57 um away. The project check
``check-antenna-strict`` judges the GDS with each driver and diode counted
only from the metal layer that joins it.

Macro stacks
~~~~~~~~~~~~

Each bank is a stack of six macro rows. Lane 0's stack is flush with the west
core edge and lane 1's stack is its mirror image on the east. The rows face
three horizontal channels, so that each channel holds the logic that uses
the macros around it. Rows 2 and 3, and rows 4 and 5, stand back to back
10 um apart under a placement blockage.

.. list-table:: Rows of lane 0 in the trial core (lane 1 mirrored about the vertical center line)
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - row
     - macro
     - orientation (lane 0, lane 1)
     - signal pins face
     - y (um)
   * - 1
     - ``depth0``
     - R0, MY
     - south, channel 1
     - 1,223.0 to 1,360.0
   * - channel 1
     - plane 0
     -
     -
     - 1,050.3 to 1,223.0
   * - 2
     - ``depth1``
     - MX, R180
     - north, channel 1
     - 913.3 to 1,050.3
   * - 3
     - ``depth2``
     - R0, MY
     - south, channel 2
     - 766.4 to 903.3
   * - channel 2
     - plane 1
     -
     -
     - 593.6 to 766.4
   * - 4
     - ``depth3``
     - MX, R180
     - north, channel 2
     - 456.7 to 593.6
   * - 5
     - ``stencil``
     - R0, MY
     - south, channel 3
     - 309.7 to 446.7
   * - channel 3
     - select, loop, forwarding
     -
     -
     - 137.0 to 309.7
   * - 6
     - ``mode``
     - MX, R180
     - north, channel 3
     - 0 to 137.0

The kit's macros have every signal pin on one long edge in Metal2 (the south
edge in R0) and their supply pins in Metal4. Signals cannot cross a macro
row, because Metal1 to Metal4 are blocked there and Metal5 runs horizontally
under the straps, so all traffic between channels goes through the corridor.
Because each channel compares its own candidates, only the 24 result bits per
lane make that trip.

Capture flops sit within 40 um of the DOUT pins, input registers beside their
pins, and output registers drive their pins directly. The placer keeps logic
out of each macro's pin keep-out, and soft blockages keep the channel mouths
from filling.

Core height
~~~~~~~~~~~

The channels take up any change in core height when the core is sized at
freeze, and the corridor takes up any change in width. The stack still fits
at a core height of about 1,100 um, where each channel keeps
(1,100 - 841.82) / 3 = 86 um, or 22 rows of 3.78 um. That is taken as the
least height that holds a channel's capture flops, evaluators and hold delay
cells. The outline rule
never comes that low, because the macros alone need a core of
1.078 / 0.53 = 2.03 mm\ :sup:`2`, which in a 3:2 die means a core height of
at least 1,151 um.

Outline rule
~~~~~~~~~~~~

At RTL freeze the core is sized from the synthesized standard-cell area
A\ :sub:`cells` (after scan insertion, spare groups included) so that cells
and macros fill 53% of it. With a die height H and the 40 um margin::

   (1.5 x H - 80) x (H - 80) = (1.078 mm2 + A_cells) / 0.53

The frozen outline then joins the sign-off limits and is not changed again.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 34

   * - edge
     - ports
     - pins
     - position
   * - west
     - ``rast_valid``, ``rast_ready``, ``rast_data``
     - 130
     - mouths of lane 0's three channels (3 x 172.7 = 518 um)
   * - north
     - ``hub_ld_*``, ``hub_ul_*``
     - 260
     - over the corridor (674 um, 2.6 um per pin)
   * - east
     - ``shd_valid``, ``shd_ready``, ``shd_data``
     - 34
     - mouths of lane 1's three channels
   * - south
     - ``ahb_*`` (86), both clocks, both resets, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 116
     - near the center, below the corridor

Macro placement, pin placement and blockages are Tcl scripts that find
macros by instance name and derive every coordinate from the core box and the
macro size.

Clocking
--------

``core_clk`` enters at the south center and is built as a trunk up the
corridor with a branch into each channel, west and east. The farthest sinks
(``depth0`` and channel 1 at the west and east core edges) are about
1,040 + 1,223 = 2.3 mm of Manhattan wire from the clock pin.

Each bank has one ``zsu_clock_gate`` for its twelve macro clock pins (A_CLK
and B_CLK of six macros). The gate must be open at every edge at which the
bank is read or written, including the writes that land in DRAIN, so the RTL
opens it in every phase except IDLE. Synthesis gates the pipeline registers
through their enables.

.. list-table:: Clock tree limits at the slow corner
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - limit
     - note
   * - insertion delay, every sink
     - 3.0 ns
     - macros and spare flops included, balanced with the rasterizer and
       shading blocks at a shared tap
   * - skew
     - 0.6 ns
     -
   * - bank clock ahead of the flops
     - up to 0.3 ns
     - helps the macro read path and the SRAM input hold

A bank clock that runs 0.3 ns ahead leaves 0.6 - 0.3 = 0.3 ns of skew for the
flops. The macro branch must never arrive later than the branch of its
capture flops, because the macro read is the tightest fixed path.

``ahb_hclk`` has its own small tree at the south end of the corridor, where
the AHB side of ``zsu_regfile`` sits. In scan shift both clocks run at
25 MHz (40 ns) on the same trees.

As built, the trunk is placed by ``flow/clock_trunk.tcl`` before the tree
builder runs, and the tree builder works only below its taps:

#. The script finds the three channels from the gaps between the macro rows
   and the corridor center from the two banks' inner edges. Each channel
   has a west and an east region, six in all.
#. A root ``sg13g2_buf_16`` beside the clock pin drives a spine of two
   stages up the corridor, a riser of two stages to each channel and a
   branch of two stages to each region's tap. Every tap sits behind the
   same seven stages, at most 400 um apart.
#. Each clock gate is cloned into every region that its registers occupy,
   and split further into strips of at most 100 registers and 300 um. A
   clone takes the gate's enable and test enable, so it opens exactly when
   the gate does. Each bank gate gets one copy per channel, which drives
   that channel's four macro clock pins.
#. The tree builder gets the six tap nets and every gated net, so it builds
   leaves only below them. It builds from ``sg13g2_buf_4`` and
   ``sg13g2_buf_8`` alone, clusters up to eight sinks within 100 um, and
   adds no dummy loads, because the balance below does that work. The bank
   gates are taken off its branches afterwards, as described below.

``flow/cts_finish.tcl`` then sizes every buffer below the taps for its own
net. Left to choose, the tree builder gave ``sg13g2_buf_16`` to nearly every
buffer, each driving one to eight sinks, and that tree drew 21.7 of the
block's 59.5 mW in release 1.0.1 (R26). The first guess for each buffer is
the smallest size whose load, the pins' capacitance plus the half-perimeter
of the box around the pins and the buffer at 0.175 fF/um, is under its limit:

.. list-table:: First guess of the clock buffer sizes below the taps
   :header-rows: 1
   :widths: 30 30 40

   * - cell
     - largest load
     - typical net
   * - ``sg13g2_buf_2``
     - 35 fF
     - a leaf of up to eight flops (3 fF each) within about 60 um
   * - ``sg13g2_buf_4``
     - 70 fF
     - a leaf spread over 150 um, or eight branch buffers close by
   * - ``sg13g2_buf_8``
     - 140 fF
     - a branch that runs several hundred um
   * - ``sg13g2_buf_16``
     - 280 fF
     - the longest branches

At the slow corner ``sg13g2_buf_2`` gives about 3.0 ps of slew per fF of
load, and each larger size halves that, so each limit stands for about
0.12 ns. The guess misses long Steiner routes, so the script then estimates
the wires and sizes up every tree and delay buffer whose output or load pins
see more than 0.12 ns at the slow corner, up to ``sg13g2_buf_16``. A
``sg13g2_buf_16`` net that is still slower keeps its slew: in the trial two
branch buffer inputs stayed at 0.134 and 0.129 ns, and every register and
macro clock pin was at 0.120 ns or less. The limit that
sign-off holds is 150 ps at the clock pins at the typical corner, and the
slow corner's 0.12 ns leaves room for the routed wire. The split of a buffer
with more than eight loads sizes the buffer and each copy for its own share
of the loads.

Before the sizing, each bank gate is taken off the tree builder's branch and
hung straight from its tap, and the tree buffers left without a load are
removed. Below the branches a bank's clock was mostly wire and its capture
flops' clock mostly cell delay, so the lead shrank far more at the fast corner
than at the slow one: in a trial one bank led by 0.159 ns at the slow corner
and by -0.004 ns at the fast one. From the tap the gate is early, and the bank
balance puts ``sg13g2_buf_2`` stages in front of it, so that both paths are
mostly cell delay.

The script then delays the groups that arrive early (the registers under one
gate, or under one tap with no gate) towards the latest group
(``clock_skew.tcl``). A delay chain is built from ``sg13g2_buf_2`` stages.
Chains of ``sg13g2_buf_1`` drew less power but were tried only before the bank
gates moved to the taps, and left the bank's fast lead as small. A gated
group's chain goes behind its gate wherever the gate's enable has at least
the chain's delay and 0.3 ns of setup slack, because there it toggles only
while the gate is open (about 40% of the cycles of the bench workload). Every
round of the balance rounds down, so that no group overshoots the target,
because small leaf buffers spread the flops of one group more than
``sg13g2_buf_16`` did and an overshoot moved the latest flops. A single flop
that still arrives more than 0.16 ns ahead of the target (0.06 ns of
allowance and a 0.1 ns stage) gets a chain of its own. Last, each bank copy
is delayed toward a lead of 0.18 ns over its capture registers at the slow
corner (``clock_banks.tcl``), once after the balance and once more at the end
of the stage, after timing repair and the last fanout split. A stage takes
about 0.11 ns of slow lead and 0.045 ns of fast lead, and the balance adds
none that would leave less than 0.05 ns of lead at the fast corner. Each call
rounds its first round down, so a copy can end up to one stage above the
target: in the trial of the committed flow the leads were 0.168 to 0.270 ns at
the slow corner and 0.058 to 0.101 ns at the fast one.

These steps estimate clock wires at 1.47 ohm/um and 0.175 fF/um, the mix of
layers that the routed clock nets use, because the platform's Metal2 figures
made the banks look 0.1 to 0.2 ns later than extraction showed. The estimate
still differs per bank: in R18 one bank copy left the clock tree stage at
0.237 ns and led by 0.308 ns on its routed wires. The routed ECO
(``flow/eco.tcl``) therefore measures the leads again on each extraction, at
the slow corner, and puts one more ``sg13g2_buf_2`` in front of any bank copy
that leads by more than 0.28 ns. The measured insertion delay, skew and lead
are in runs/ and in the README.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1
stripes, with a Metal5 and TopMetal1 ring in the margin. Metal5 straps cross
each macro's Metal4 supply pins. TopMetal2 is left to the chip.

The block's supply pins are its TopMetal1 stripes. The IR analysis feeds them
only where the chip's TopMetal2 straps would cross them, at an assumed pitch
of 150 um (about nine straps over the 1,360 um core height). The static drop
must stay within 3% on VDD and on VSS. This is the block's share of the chip's
drop, which the chip adds to its own. The measured drop will be taken from
runs/.

Scan and spare cells
--------------------

Full scan uses flops with an asynchronous reset. The flow stitches twelve
chains by location after the spare cells are placed. A chain holds at most
600 flops and never mixes clocks. Chain 11 carries the ``ahb_hclk`` flops
and chains 0 to 10 the ``core_clk`` flops. Spare flops are on chains like every other flop. The
reset synchronizers are bypassed when ``test_mode`` is 1, and the clock gates
are opened by ``scan_en``.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - count
     - area (um\ :sup:`2`)
   * - ``sg13g2_sdfrbpq_1`` on a core clock leaf and a chain
     - 2
     - 127.0
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 14.5
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 18.1
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
   * - ``sg13g2_a21o_1``
     - 1
     - 12.7
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
   * - group
     -
     - 201.4

Group inputs are tied. Groups are placed after global placement at positions
computed from the free area, so that every cell lies within 100 um of a
group. In the trial core this gives three patterns:

* along each channel's center line every 90 um, where the farthest cell is
  sqrt(86.4^2 + 45^2) = 97.4 um away (8 groups per channel and lane, 48 in
  all),
* on a 140 um grid in the corridor, where the farthest cell is
  140 / sqrt(2) = 99.0 um away (5 by 10, 50 groups),
* two groups in each pocket beside a mode macro, where the farthest cell is
  sqrt(70.7^2 + 68.5^2) = 98.4 um away (4 groups).

The channel pattern holds only while a channel is at most
2 x sqrt(100^2 - 45^2) = 178.6 um high, so a taller channel after freeze gets
closer spacing from the same computation. The flow lays the grid out for a
reach of 90 um rather than 100 um, because legalization moves a group by a
few um and four cells of R6 ended up to 103.6 um from a group. On the frozen
outline this gives 150 groups (run R7). The 102 groups give
102 x 201.4 = 20,500 um\ :sup:`2`, or 4.9% of the 0.422 mm\ :sup:`2` of cells
that the trial core holds. The rule of at least 3% is met for up to
0.67 mm\ :sup:`2` of standard cells. A project script checks the 100 um rule
on the placed and on the final database. The spare-cell map is written from
the database.
