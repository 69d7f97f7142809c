Dracaenite-ZSU interface
========================

Dracaenite-ZSU (level and top module ``zsu``) applies the stencil pass of
depth-fail shadow volumes to one 4x multisampled tile of 32 by 16 pixels at a
time. The hub loads a tile's depth, mode and stencil words, the rasterizer
sends the volume faces that touch the tile, and the unit then returns the
updated stencil and mode words to the hub and a shadow mask per sample to the
shading block. This document gives what you see at the ports and in the
registers. It is written so that a testbench can be built from it alone.

Ports
-----

Every data link is a valid/ready link. A beat moves at a rising edge of its
clock at which both valid and ready are high. A sender holds valid and the
data stable until the beat moves. The unit's ready and valid outputs come
straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 133.3 MHz (7.5 ns); 25 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ahb_hclk``
     - in
     - 1
     - AHB-Lite fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - AHB reset, active low, released synchronously to ``ahb_hclk`` as AHB requires
   * - ``rast_valid``, ``rast_ready``, ``rast_data``
     - in, out, in
     - 1, 1, 128
     - face beats from the rasterizer (west edge)
   * - ``hub_ld_valid``, ``hub_ld_ready``, ``hub_ld_data``
     - in, out, in
     - 1, 1, 128
     - tile load beats from the tile memory hub (north edge)
   * - ``hub_ul_valid``, ``hub_ul_ready``, ``hub_ul_data``
     - out, in, out
     - 1, 1, 128
     - tile unload beats to the hub (north edge)
   * - ``shd_valid``, ``shd_ready``, ``shd_data``
     - out, in, out
     - 1, 1, 32
     - shadow mask beats to the shading block (east edge)
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs (south edge); ``ahb_hready`` is the bus HREADY
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 0 and 0 in functional mode, 1 and 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chains; in the RTL the outputs are tied low and the chains are
       stitched in the layout

Tile sequence
-------------

The unit works through four phases for every tile, and waits in IDLE between
tiles.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - phase
     - STATUS code
     - what happens
   * - IDLE
     - 0
     - Nothing is accepted. When CTRL.ENABLE is 1, the unit copies CTRL and
       SAMPLE_POS into its working copies and enters LOAD at the next
       ``core_clk`` edge. This step is called LOAD start.
   * - LOAD
     - 1
     - ``hub_ld_ready`` rises at the second ``core_clk`` edge after the edge
       that sets ENABLE, or that enters IDLE with ENABLE at 1, so the first
       load beat can move at the third. It is high until the 768th load beat
       of the tile has moved.
   * - RUN
     - 2
     - Starts once the last load write has landed. ``rast_ready`` rises at
       the second edge after the edge at which the 768th load beat moves, so
       the first face beat can move at the third. It is high until a beat
       with the last-of-tile flag moves.
   * - DRAIN
     - 3
     - Waits until the stencil writes of every face have landed.
   * - OUTPUT
     - 4
     - Reads every pair once and sends 256 unload beats and 64 mask beats.
       ``hub_ul_valid`` rises at the 13th edge after the edge at which the
       last-of-tile beat moves, and ``shd_valid`` at the 16th, with
       ``LANES = 2``; each rises one edge later with ``LANES = 1``. The phase
       ends when both links have sent their last beat. The unit then returns
       to IDLE and counts the tile in TILE_COUNT, at the 270th edge after the
       last-of-tile beat (271st with ``LANES = 1``) when both links are ready
       throughout. Each of these edges comes one edge sooner when the
       last-of-tile beat has zero coverage in both pixels with
       ``LANES = 2``, or in its odd pixel with ``LANES = 1``, as in the
       zero-coverage beat that ends an empty tile.

``rast_ready`` is low outside RUN, and ``hub_ld_ready`` is low outside LOAD,
so a load and a face never meet. The rasterizer must end every tile with a
beat that carries the last-of-tile flag. A tile that no volume touches is
ended with one beat whose coverage is zero, which changes nothing.

With ``LANES = 2`` the unit takes one face beat (one pixel pair, eight
samples) in every cycle of RUN, including back-to-back beats on the same
pair. With ``LANES = 1`` the ready is low for one cycle after every
acceptance, so the unit takes at most one beat every second cycle.

Tile, pixels and samples
------------------------

A tile has 32 by 16 pixels. Pixel (x, y) belongs to pair index
``p = y * 16 + x / 2``. The even pixel (x even) is pixel 0 of the pair and the
odd pixel is pixel 1.

Each pixel has four samples. Sample s lies at offset (xs, ys) from the pixel
center, in units of 1/16 pixel, taken from the working copy of SAMPLE_POS.

Depth planes
------------

A depth plane is a depth at a reference point and two slopes. A slope's
least significant bit is one depth unit per 1/16 pixel, so the depth at
offset (dx, dy) from the reference point, with dx and dy in 1/16 pixel, is
exactly ``z + dzdx * dx + dzdy * dy``. No bit is rounded or dropped before the
clamp. The result is clamped to the range 0 to 2^24 - 1 and then compared.

* The face plane of a beat is anchored at the even pixel's center. Its
  anchor depth is a 26-bit signed value, and its slopes are 20-bit signed
  values. Sample s of the even pixel uses (xs, ys), and sample s of the odd
  pixel uses (xs + 16, ys).
* A stored plane is anchored at its own pixel's center. Its center depth is
  a 24-bit unsigned value and its slopes are 20-bit signed values. Sample s
  uses (xs, ys).

For example, a face with anchor 1000, dzdx = 160 and dzdy = 0 gives sample
depth 1960 at xs = +6 on the even pixel, and 4520 on the odd pixel.

Pixel forms
-----------

Each pixel is described by a 16-bit mode word, four 32-bit depth words and a
32-bit stencil word.

.. list-table:: Mode word
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 0
     - FORM
     - 0 planar, 1 explicit
   * - 2:1
     - PLANES
     - ignored in explicit form; in planar form 0 no surface (every
       sample stores depth 2^24 - 1), 1 or 2 planes; 3 is taken as 2 and
       flagged in STATUS.LOAD_ERR
   * - 6:3
     - SLOT
     - bit 3 + s is sample s's plane slot (0 or 1) in planar form
   * - 7
     - SPLIT
     - 1 when the stencil word holds one count per sample
   * - 15:8
     - reserved
     - kept as loaded and returned at unload

.. list-table:: Depth words (depth word n is bits 32n+31:32n of a depth load beat)
   :header-rows: 1
   :widths: 18 82

   * - form
     - content
   * - planar
     - plane p (p = 0, 1) is in words 2p and 2p+1: word 2p holds the center
       depth in bits 23:0 and dzdx[7:0] in bits 31:24; word 2p+1 holds
       dzdx[19:8] in bits 11:0 and dzdy[19:0] in bits 31:12
   * - explicit
     - word s holds sample s's depth in bits 23:0; bits 31:24 are ignored

A sample's stored depth is the plane of its slot evaluated at its position
(planar form), its own word (explicit form), or 2^24 - 1 (planar form with
PLANES = 0). The slot bits are used as loaded whenever PLANES is not 0, so a
sample of slot 1 in a pixel with PLANES = 1 evaluates depth words 2 and 3. A
hub must load slot bits of 0 in such a pixel.

.. list-table:: Stencil word
   :header-rows: 1
   :widths: 30 70

   * - case
     - content
   * - planar, SPLIT = 0 (compressed)
     - byte p (bits 8p+7:8p) is the count of every sample whose slot is p,
       whatever PLANES is; bytes 2 and 3 are not read
   * - planar, SPLIT = 1
     - byte s is the count of sample s
   * - explicit
     - byte s is the count of sample s, whatever SPLIT says. A hub must load
       explicit pixels with SPLIT = 1; one loaded with SPLIT = 0 is flagged
       in STATUS.LOAD_ERR and taken as split

Face beats
----------

.. list-table:: ``rast_data``
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 7:0
     - PAIR
     - pair index
   * - 11:8
     - COVER0
     - coverage of the even pixel's samples 0 to 3
   * - 15:12
     - COVER1
     - coverage of the odd pixel's samples 0 to 3
   * - 16
     - BACK
     - 1 for a back face, 0 for a front face
   * - 17
     - LAST
     - last beat of the tile
   * - 31:18
     - reserved
     - ignored
   * - 57:32
     - Z0
     - anchor depth, 26-bit signed, at the even pixel's center
   * - 63:58
     - reserved
     - ignored
   * - 83:64
     - DZDX
     - 20-bit signed
   * - 103:84
     - DZDY
     - 20-bit signed
   * - 127:104
     - reserved
     - ignored

Stencil update
--------------

For every covered sample of a beat, the face depth is compared with the
sample's stored depth. The depth test fails where the face depth is greater
than the stored depth, because the face lies behind the surface. A tie
passes. On a failed test a back face increments the sample's count and a
front face decrements it, modulo 256. A sample that is not covered, or whose
test passes, keeps its count.

A pixel whose four coverage bits are all zero is not written. Every other
pixel of the beat gets a new stencil word and a new SPLIT bit, and the rest
of its mode word is written back unchanged:

* An explicit pixel is written in split form with SPLIT = 1.
* A planar pixel is written in compressed form with SPLIT = 0 when, for each
  slot, all samples of that slot have equal counts. Byte p is then that
  slot's count, a slot with no samples gets 0, and bytes 2 and 3 are 0.
* Otherwise the planar pixel is written in split form with SPLIT = 1.

The result of a tile is that of applying its beats one by one in the order
in which they moved. This holds whatever the distance between two beats on
the same pair, from back to back to any later beat.

A sample is in shadow when its count is not zero.

Load beats
----------

A tile takes 768 load beats, three for each pair in order of pair index.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - beat
     - content
   * - 3p
     - the even pixel's depth words 0 to 3 (word n in bits 32n+31:32n)
   * - 3p+1
     - the odd pixel's depth words 0 to 3
   * - 3p+2
     - bits 31:0 the even pixel's stencil word, 47:32 its mode word,
       95:64 the odd pixel's stencil word, 111:96 its mode word; the other
       bits are ignored

Unload and mask beats
---------------------

OUTPUT sends 256 unload beats in order of pair index, with the layout of
load beat 3p+2 and zeros in the other bits. It also sends 64 mask beats. Mask
beat k carries the pixels 8k to 8k+7 in raster order (pixel index
``y * 32 + x``), and bit 4i + s is sample s of pixel 8k + i. The unit reads
each pair once and buffers a few beats, so the unload link runs at most 12
pairs ahead of the pairs in the mask beats sent, and the mask beats at most 6
pairs ahead of the unload beats sent. Neither receiver may wait for the other
link. Within these bounds the order between the links is free.

Registers
---------

The registers are 32-bit words on the AHB-Lite slave. Only word accesses
(HSIZE = 2) are supported, and address bits 1:0 are ignored. SEQ transfers
are taken like NONSEQ. Any other size gets an ERROR response and changes
nothing. An unmapped address reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5A530100
     - identification, the same in both revisions
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE; bit 1 reserved, reads 0 (TIE_FAIL in revision B);
       other bits read 0
   * - 0x008
     - SAMPLE_POS
     - RW
     - 0x622AE6AE
     - byte s: sample s's x offset in bits 8s+3:8s and y offset in bits
       8s+7:8s+4, 4-bit signed, in 1/16 pixel. The reset value is the
       rotated grid (-2,-6), (6,-2), (-6,2), (2,6)
   * - 0x00C
     - STATUS
     - RO
     - 0
     - bits 2:0 phase code; bit 8 LOAD_ERR, set by a faulty mode word
       loaded since the last LOAD start
   * - 0x010
     - TILE_COUNT
     - RO
     - 0
     - bits 15:0 tiles completed since the core reset, wrapping
   * - 0x014
     - BEAT_COUNT
     - RO
     - 0
     - bits 15:0 face beats accepted since the last LOAD start, wrapping,
       so with ENABLE held at 1 a finished tile's count is cleared as the
       next tile starts

CTRL and SAMPLE_POS act through the working copies taken at LOAD start. A
write in mid-tile therefore changes nothing in the current tile, and clearing
ENABLE lets the current tile finish. Whether a write that reaches the core
domain in the same cycle as LOAD start is seen by that tile is free.

Access timing
~~~~~~~~~~~~~

The registers live in the core domain. Each word access crosses from
``ahb_hclk`` by a four-phase handshake, and a master must wait for
HREADYOUT. The request is raised at the edge that ends the first cycle of
the data phase. It then crosses four two-flop synchronizers in turn: the request into the core
domain, which executes the access at the third ``core_clk`` edge after the
request changes, the acknowledge back, which drops the request at the third
``ahb_hclk`` edge, the fall of the request, and the fall of the
acknowledge, after which HREADYOUT rises at the fourth ``ahb_hclk`` edge. A
synchronizer can take one more edge when its input changes close to an edge
of its clock. With Th and Tc the periods of ``ahb_hclk`` and ``core_clk``,
the number of wait states W (data-phase cycles with HREADYOUT low) is
therefore:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - wait states
   * - word access, both domains running
     - 6 Th + 4 Tc < W Th <= 10 Th + 8 Tc, which is 8 to 13 at 50 MHz
       and 133.3 MHz
   * - any other size
     - 2, the second being the first cycle of the two-cycle ERROR
       response
   * - taken before the slave has left an AHB reset
     - as taken at the edge at which the slave leaves reset

The slave leaves an AHB reset at the fourth ``ahb_hclk`` edge at which
``ahb_hresetn`` is high. An access whose address phase is taken at the first
such edge, in the first cycle after the release, therefore has three more
wait states than the table gives. An access that meets a core reset ends as
described under `Resets`_.

Read data
~~~~~~~~~

HRDATA comes from a register of the slave, which is 0 while
``ahb_hresetn`` is low. It loads at most once in each access, only in the
data phase of a word read, at the edge at which the slave takes the core
domain's answer, and it holds its value at every other edge. An OKAY read
therefore returns the value read. A write, an access of another size and an
access that ends with ERROR before its request is raised leave HRDATA as the
previous read left it. When a core reset meets a read, the core domain's
answer may be cleared, in some bits or in all, before the slave takes it.
HRDATA of such a read then has no bit set that is clear in the value read.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Each must be held low for at least four
cycles of ``core_clk`` and four cycles of ``ahb_hclk``, so that both sides of
the register handshake see it.

``core_rst_n`` alone
    clears the tile phase to IDLE, every register to its reset value (so
    ENABLE is 0), the face pipeline, the forwarding history and the output
    pass. ``rast_ready``, ``hub_ld_ready``, ``hub_ul_valid`` and ``shd_valid``
    fall as the reset is asserted and stay low until the synchronizer
    releases the core. No beat moves at an edge at which ``core_rst_n`` is
    low, and a beat that was offered by the unit is withdrawn. The SRAM
    contents are not cleared. A tile that was in progress is abandoned, and
    the next tile starts with a full LOAD. An AHB access that finds the core
    in reset ends with an ERROR response and changes no register. An access
    whose address phase is taken two or more ``ahb_hclk`` cycles after
    ``core_rst_n`` falls, while the core is in reset, ends with ERROR before
    its request is raised. An access during which the core reset is asserted ends with an ERROR response too,
    except when the reset is asserted within the last five ``ahb_hclk``
    cycles before the response, which is too late for the synchronizer to
    show it. That access may end OKAY, with the data of a read taken before
    the reset. Either way the reset leaves every register at its reset value.
    The ERROR of an access caught by a core reset comes either once the AHB
    side sees the reset or, where the core had not yet answered the request,
    after the core leaves reset. In the second case a ``core_clk`` that stops
    during the reset holds the bus. After ``core_rst_n`` is released, the
    AHB side still sees the core in reset for up to four ``core_clk`` and
    four ``ahb_hclk`` cycles, and an access that starts in that window may
    end with ERROR.

``ahb_hresetn`` alone
    returns the AHB slave to idle and leaves the core running, with its
    registers unchanged except that a write whose handshake had already
    started may or may not take effect. While ``ahb_hresetn`` is low,
    HREADYOUT is high and HRESP is OKAY, as AHB-Lite requires. The flops
    that take the address phase are reset by ``ahb_hresetn`` directly, so an
    access in the first cycle after its release is taken, and its data phase
    waits with HREADYOUT low until the rest of the slave is out of reset.

In scan shift (``test_mode`` = 1) both synchronizers are bypassed, so each
reset pin clears and releases the flops of its domain directly. The core
domain is then up at the second ``core_clk`` edge after the release of
``core_rst_n``, or can be at the third when the release comes less than
2.71 ns before the first edge, both at the pins: the recovery time of the
reset flops plus the spread of the reset net against the clock tree, at the
slow corner (release 1.3's layout, ``make reset-window``, R37). The reset
flops all leave reset at one edge only when the release also comes 0.94 ns
or more after the edge before it. An access whose address phase is
taken at the third ``ahb_hclk`` edge after the edge at which the core domain
is up, or later, ends OKAY.
The AHB slave leaves reset at the second ``ahb_hclk`` edge at which
``ahb_hresetn`` is high, instead of the fourth, so an access taken in the
first cycle after the release has one more wait state than the register
table gives.

Revision B
----------

Revision B changes two things, and revision A ships without them. Every
rule of this document that the table below does not name holds in both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - revision A
     - revision B
   * - CTRL bit 1
     - reserved, reads 0, a write to it is ignored
     - TIE_FAIL, read-write, reset 0
   * - depth test where the face depth equals the stored depth
     - passes
     - fails when the working copy of TIE_FAIL is 1, passes when it is 0
   * - front face that fails the test on a sample whose count is 0
     - the count becomes 255
     - the count stays 0
   * - ID
     - 0x5A530100
     - 0x5A530100

TIE_FAIL acts through the working copy of CTRL that is taken at LOAD start,
like ENABLE and SAMPLE_POS. A write in mid-tile therefore takes effect at
the next LOAD start, and a read of CTRL returns the written bit at once. A
core reset clears TIE_FAIL and its working copy. Because ID is the same in
both revisions, software that needs to know the revision writes 0x2 to CTRL
while the unit is idle, reads CTRL back (0x0 in revision A, 0x2 in
revision B) and then writes 0x0.

With TIE_FAIL at 1, the depth test fails where the face depth is greater
than or equal to the stored depth. Both depths are compared as the 24-bit
values described under `Depth planes`_ and `Pixel forms`_, after the clamp,
so a face whose sample depth is clamped to 2^24 - 1 ties with a pixel that
has no surface. A sample whose test fails by a tie is updated exactly like
one whose face depth is greater: a back face increments its count and a
front face decrements it.

The zero stop applies to each sample's count after the stencil word is
unpacked, so it acts the same way on a pixel in compressed form (one count
per slot) and in split form (one count per sample). A decrement of a count
of 0 leaves 0. Every other decrement, and every increment, is unchanged, so
an increment of 255 still gives 0. The choice between compressed and split
form when the pixel is written back uses the counts after the zero stop.
For example, a front face that fails on sample 0 alone of a compressed
planar pixel whose slot 0 holds samples 0 and 1 with a count of 0 leaves
the pixel compressed with the same two counts in revision B, where revision
A splits it with sample 0 at 255.
