.. ===========================================================================
.. interface.rst
.. Ports, stream formats and registers of the engine
.. ===========================================================================

=================================
Tortosa-PCS interface
=================================

1. Overview
===========

The engine is one block, ``pcs_top``, with two clocks. Points arrive on a
32-bit AXI4-Stream on the west edge. Point labels leave on a 64-bit stream and
sector descriptors on a 128-bit stream, both on the east edge. Software
configures the engine and loads its tables over a 32-bit AHB-Lite port on the
north edge. This document gives everything that is seen at the ports and
registers. The algorithms behind the values are defined in the plan
(Tortosa-PCS plan, sections 3 to 6).

All multi-bit fields are little-endian: bit 0 of a field is its least
significant bit. Signed fields are two's complement. Distances are in
centimetres.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ======= ===================================================
Port           Dir   Clock   Description
============== ===== ======= ===================================================
core_clk       in            Processing clock, 850 MHz (1.176 ns)
core_rst_n     in    async   Core reset, active low, asserted and released at
                             any time. Synchronized by two flops inside.
hclk           in            AHB clock, 400 MHz (2.5 ns), asynchronous to core_clk
hresetn        in    hclk    AHB reset, active low, synchronous to hclk
scan_en        in            Scan shift enable. 0 in functional operation.
test_mode      in            Test mode. 0 in functional operation.
scan_in[15:0]  in            Scan chain inputs, one per chain
scan_out[15:0] out           Scan chain outputs, one per chain
============== ===== ======= ===================================================

The figures in cycles and the minimum reset length hold at these frequencies.

Inside the block, the clocks of eleven macros and of most registers pass
through clock gates that open only in the cycles that need them (Tortosa-PCS
plan, section 11). The gates change no value and no cycle at any port, so
every port, register and cycle count in this document holds with them. While
scan_en is 1 every gate is open.

2.2 Point input stream
----------------------

The point stream runs on core_clk. A transfer takes place on a rising edge of
core_clk where pts_tvalid and pts_tready are both 1.

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
pts_tdata[31:0] in    One return of one ring (table 1)
pts_tuser[14:0] in    Column and sensor of the return (table 1)
pts_tlast       in    Last beat of a column
pts_tvalid      in    Beat valid
pts_tready      out   Beat accepted
=============== ===== ==========================================================

The beat fields are given in the next table.

================ ============ ==================================================
Field            Bits         Meaning
================ ============ ==================================================
range            tdata[15:0]  Measured range, unsigned, cm. 0 means no return.
ring             tdata[22:16] Laser ring, 0 (lowest) to 127
return           tdata[23]    0 for the first return, 1 for the second
intensity        tdata[31:24] Return intensity, unsigned
column           tuser[11:0]  Azimuth step, 0 to 4,095, 4,096 steps a turn
sensor           tuser[14:12] Sensor, 0 to 7
================ ============ ==================================================

A column is normally sent as 256 beats in position order, where the position
of a beat is ``2 * ring + return``, and its last beat carries pts_tlast. The
sector of a beat is ``column[11:3]`` and its column within the sector is
``column[2:0]``. Beats that break this order are handled as section 2.3 says.

A beat whose intensity is below INTENSITY_MIN is stored as no return.

2.3 Sector framing and malformed input
--------------------------------------

The engine fills one sector at a time. The open sector is identified by its
sensor and sector number, and ingest keeps the current column within it and
the next expected position in that column. An accepted beat is handled by the
first rule that applies.

#. No sector is open: the beat opens a sector with its own sensor and sector.
#. The beat names another sensor or another sector than the open one: the open
   sector is closed, and the beat opens a new sector.
#. The beat lies before the expected place (an earlier column of the open
   sector, or the current column at a position lower than expected): the beat
   is dropped and counted as a dropped beat.
#. Otherwise the beat is stored. Every position between the expected place and
   the beat is stored as no return and counted as a filled position.

A new sector expects column 0, position 0, so the positions before its first
beat are filled. After a beat with pts_tlast, the rest of its column is stored
as no return (filled), and the expected place moves to position 0 of the next
column. After position 255 without pts_tlast, the expected place also moves to
the next column. A beat with pts_tlast in column 7 closes the sector. Closing a
sector stores every remaining position of it as no return. A sector whose
column 7 ends without pts_tlast stays open, drops its later beats, and is
closed by the first beat of another sector. A dropped beat is ignored whole,
its pts_tlast included. A beat that an intensity below INTENSITY_MIN turns
into no return counts as stored, not filled.

Every point of a closed sector is either a stored beat or no return, so no
point of an earlier sector is ever processed again. Filling a gap of n
positions holds pts_tready at 0 for at most ceil(n / 2) + 1 cycles. A dropped
beat or a filled position sets the MALFORMED interrupt flag.

pts_tready is 0 while the core is in reset (as seen through its synchronizer),
while ENABLE is 0, while ingest fills positions, while a table access is
served, and while a new sector must be opened and no sector buffer bank is
free. It is driven from a register, so it changes only on core_clk edges.

Opening a sector takes a fixed time. A sector that opens while STATUS.IDLE
is 1, with its first beat at position 0 of column 0, ENABLE at 1 and no table
command in progress, holds pts_tready at 0 in exactly the 2 cycles after that
beat. Take a sector that opens while STATUS.IDLE is 1 and ends with pts_tlast
at position 255 of column 7, and let the beats of the next sector follow it
back to back, with ENABLE at 1 and no table command in progress. The first
beat of the next sector is then taken in the cycle after the last beat of the
sector, and pts_tready is 0 in exactly the 14 cycles that follow. In other
cases the sector can take longer to open, for example while a short column is
filled or no bank is free.

2.4 Point label stream
----------------------

The label stream runs on core_clk. Every sector gives exactly 1,024 beats,
one for each ring of each column, in the order column 0 ring 0, column 0
ring 1, up to column 7 ring 127. lbl_tlast marks the last beat of a sector.

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
lbl_tdata[63:0] out   Labels of one ring word (table below)
lbl_tvalid      out   Beat valid
lbl_tlast       out   Last beat of the sector
lbl_tready      in    Beat taken
=============== ===== ==========================================================

The label beat fields are given in the next table.

============== ============= ===================================================
Field          Bits          Meaning
============== ============= ===================================================
label0         [7:0]         Label of the first return, 0 for none
label1         [15:8]        Label of the second return, 0 for none
class0         [17:16]       Class of the first return (below)
class1         [19:18]       Class of the second return
ring           [26:20]       Ring
column         [29:27]       Column within the sector
(reserved)     [31:30]       0
height0        [47:32]       Height of the first return above its band's
                             plane, signed cm, saturated to 16 bits; 0 for
                             no return
height1        [63:48]       Height of the second return
============== ============= ===================================================

The classes are 0 for no return, 1 for ground, 2 for an obstacle point with a
label, and 3 for an obstacle point left unclustered. Labels 1 to 254 are
allocated to runs in the order in which runs open. Label 255 is the overflow
label. Labels are provisional: the descriptor stream gives the root of each.

lbl_tvalid is 0 while the core is in reset. Once lbl_tvalid is 1, the beat
and lbl_tvalid are held until lbl_tready is 1, as AXI4-Stream requires.

2.5 Descriptor stream
---------------------

The descriptor stream runs on core_clk. Every sector gives, after its label
pass, one header beat, four plane beats (bands 0 to 3), and one record beat
for each allocated label in increasing label order, with label 255 last when
it was used. dsc_tlast marks the last beat of a sector.

================ ===== =========================================================
Port             Dir   Description
================ ===== =========================================================
dsc_tdata[127:0] out   Header, plane or label record
dsc_tvalid       out   Beat valid
dsc_tlast        out   Last beat of the sector
dsc_tready       in    Beat taken
================ ===== =========================================================

The header beat fields are given in the next table.

=============== =========== ====================================================
Field           Bits        Meaning
=============== =========== ====================================================
sensor          [2:0]       Sensor of the sector
sector          [11:3]      Sector number, column[11:3]
linked          [12]        The ring state held this sensor's preceding
                            sector (section 5.4 of the plan), so the
                            continuation flags below are meaningful
degenerate      [16:13]     Bands whose final plane is the default plane
records         [25:17]     Label records that follow, 0 to 255
(reserved)      [31:26]     0
ground          [47:32]     Points classed ground
clustered       [63:48]     Points with a label, overflow points included
unclustered     [79:64]     Obstacle points without a label
overflow        [95:80]     Points with the overflow label
filled          [111:96]    Positions stored as no return by ingest
dropped         [127:112]   Beats of this sector dropped by ingest
=============== =========== ====================================================

Counts saturate at 65,535. A dropped beat counts toward the sector that is
open when it arrives.

The plane beat fields are given in the next table. The plane predicts
``z = c + ((a * x + b * y) >>> 14)``.

=============== =========== ====================================================
Field           Bits        Meaning
=============== =========== ====================================================
a               [15:0]      Slope in x, signed, 14 fraction bits
b               [31:16]     Slope in y, signed, 14 fraction bits
c               [47:32]     Height at the sensor, signed cm
points          [59:48]     Points in the final fit (0 to 2,048, saturated
                            to 4,095)
degenerate      [60]        The final solve was degenerate and the default
                            plane stands
seed_degenerate [61]        The seed solve was degenerate
band            [63:62]     Band, 0 to 3
(reserved)      [127:64]    0
=============== =========== ====================================================

The label record fields are given in the next table.

=============== =========== ====================================================
Field           Bits        Meaning
=============== =========== ====================================================
label           [7:0]       Label
root            [15:8]      Root label of its cluster
points          [27:16]     Points (cluster total for a root)
continuation    [28]        Continues a run of the preceding sector
overflow        [29]        This is label 255
(reserved)      [31:30]     0
x_min, x_max    [47:32],    [63:48]    Bounding box in x
y_min, y_max    [79:64],    [95:80]    Bounding box in y
z_min, z_max    [111:96],   [127:112] Bounding box in z
=============== =========== ====================================================

A root record (root equal to label) carries its cluster's totals: the union of
the bounding boxes, the sum of the points and the OR of the continuation flags
of every label whose root it is. Any other record carries its own run's values.
Label 255 is never joined, so its root is 255 and it holds every overflow
point of the sector.

dsc_tvalid is 0 while the core is in reset, and a beat is held until
dsc_tready is 1.

2.6 AHB-Lite port
-----------------

The control port is an AHB-Lite slave on hclk with a 12-bit byte address.

================== ===== =======================================================
Port               Dir   Description
================== ===== =======================================================
ahb_hsel           in    Slave select
ahb_haddr[11:0]    in    Byte address
ahb_htrans[1:0]    in    Transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite         in    Write
ahb_hsize[2:0]     in    Size; only 2 (32 bits) is accepted
ahb_hwdata[31:0]   in    Write data, in the data phase
ahb_hready         in    Previous transfer complete on the bus
ahb_hrdata[31:0]   out   Read data
ahb_hreadyout      out   Transfer complete
ahb_hresp          out   1 for ERROR
irq                out   Interrupt, active high, registered on hclk
================== ===== =======================================================

A transfer starts in the address phase when ahb_hsel, ahb_hready and
ahb_htrans[1] are 1. Address bits [1:0] and ahb_htrans[0] are not used. Every
access completes with OKAY and no wait state, except these cases.

- A size other than 32 bits ends with an ERROR response at every address,
  mapped or not, and a write does nothing.
- Every write to CTRL takes one wait state, because COMMIT is known only from
  the write data.
- A write to CTRL with COMMIT set, and a write to TABLE_CMD, inserts wait
  states until the core has carried out the command, then ends with OKAY. If
  STATUS.CORE_RESET is 1 when the command is issued, or becomes 1 before it
  completes, the transfer ends with an ERROR response. A command that ended
  with ERROR may or may not have taken effect. CTRL and TABLE_CMD hold the
  written value either way.

An ERROR response takes two cycles, as AHB-Lite requires: ahb_hresp is 1 with
ahb_hreadyout 0, then ahb_hresp 1 with ahb_hreadyout 1. Unmapped addresses
read as zero and ignore writes, with OKAY.

Because the port is a single slave with wait states, two accesses never meet
on one register. A register write takes effect on the hclk edge that ends its
data phase. A read in the data phase after a write to the same address returns
the written value.

3. Registers
============

The registers are listed below. Addresses are byte offsets. Fields not named
read as zero and ignore writes. Configuration registers are held on hclk and
reach the core only at a commit (section 4).

============ ================= ====== ============ ==================================================
Address      Name              Access Reset        Fields
============ ================= ====== ============ ==================================================
0x000        ID                RO     0x50435301   Block identifier and revision
0x004        CTRL              RW     0            [0] ENABLE, [1] COMMIT (write 1 to commit; reads 0)
0x008        IRQ_STATUS        W1C    0            [0] SECTOR_DONE, [1] OVERFLOW, [2] MALFORMED,
                                                   [3] DEGENERATE
0x00C        IRQ_ENABLE        RW     0            [3:0] one enable for each IRQ_STATUS flag
0x010        STATUS            RO     -            [0] CORE_RESET (live), [1] IDLE (0 at reset)
0x014        SECTOR_COUNT      RO     0            Sectors whose last descriptor beat has been taken
0x018        OVERFLOW_COUNT    RO     0            Runs given the overflow label
0x01C        MALFORMED_COUNT   RO     0            Dropped beats plus filled positions
0x020        STALL_COUNT       RO     0            Core cycles with pts_tvalid 1 and pts_tready 0
0x024        SOLVE_GAP_MAX     RO     0            Largest solver gap, core cycles (section 4.5 of the plan)
0x040-0x05C  MOUNT_HEIGHT0..7  RW     0            [15:0] signed mount height of sensor s, added to z
0x060        INTENSITY_MIN     RW     0            [7:0] lowest intensity taken as a return
0x064        BAND_EDGE0        RW     0x07D003E8   [15:0] E1, [31:16] E2, ranges where bands 1 and 2 start
0x068        BAND_EDGE1        RW     0x00000FA0   [15:0] E3, range where band 3 starts
0x070-0x07C  SEED_HEIGHT0..3   RW     0x0000001E   [15:0] signed seed height of band b
0x080        RESID_THRESH      RW     0x00000014   [15:0] residual threshold of the refit passes
0x084        GROUND_THRESH     RW     0x00000014   [15:0] ground threshold of the label pass
0x088        RUN_BREAK         RW     0x00000032   [15:0] T0, run break threshold; [31:16] reserved
0x08C        MERGE_THRESH      RW     0x00000032   [15:0] merge threshold
0x090        RUN_SCALE         RO     0            Reserved for the range-scaled run break
0x0A0+8b     DEFAULT_AB0..3    RW     0            [15:0] a, [31:16] b of band b's default plane
0x0A4+8b     DEFAULT_C0..3     RW     0            [15:0] c of band b's default plane
0x100        TABLE_CMD         RW     0            [7:0] WORD, [8] TABLE (0 elevation, 1 azimuth),
                                                   [9] WRITE. A write issues the command.
0x104-0x110  TABLE_DATA0..3    RW     0            Bits [32i+31:32i] of the table word
============ ================= ====== ============ ==================================================

CTRL.ENABLE, like every configuration register, takes effect in the core at
the next commit. A CTRL write with COMMIT set commits the ENABLE value of that
same write. The counters wrap at 2^32. STATUS.CORE_RESET is 1 while the
core is in reset as seen by hclk. STATUS.IDLE is 1 when no sector is open,
every bank is free and both output streams are empty.

IRQ_STATUS flags are set by core events and cleared by writing 1. irq is 1
while any flag and its enable are both 1. SECTOR_DONE is set when the last
descriptor beat of a sector is taken, OVERFLOW when a run takes label 255,
MALFORMED when a beat is dropped or a position filled, and DEGENERATE when a
final plane is the default plane. An event in the cycle of a write that clears
its flag leaves the flag set.

RUN_SCALE reads zero and ignores writes in this revision. The late revision
places the scale k of the range-scaled run break there, so that software that
writes RUN_BREAK never changes k.

A table command moves one 128-bit word between TABLE_DATA0..3 and word WORD
of the elevation or azimuth table. A write command writes TABLE_DATA0..3 to
the word. A read command loads the word into TABLE_DATA0..3 before the
command's transfer ends. Each table word holds four 32-bit entries, entry e
in bits [32e+31:32e], each with cos in bits [15:0] and sin in bits [31:16],
signed with 15 fraction bits. Elevation entry ``128 * sensor + ring`` is word
``entry >> 2``, entry ``entry & 3``. Azimuth entry ``column[9:0]`` is word
``column[9:2]``, entry ``column[1:0]``. Table contents are not reset.

Beats that use a written word change from the old to the new entry at one
point in stream order, no later than the first beat taken after the command's
transfer ends. A beat taken before the command can take the new entry while it
waits for a free bank.

4. Clock domains and resets
===========================

4.1 Commit and status
---------------------

A commit copies every configuration register into the core's shadow copy in
one core_clk cycle. Each sector buffer bank takes its own copy of the shadow
when its sector opens, and the fill, fit and label pass of that sector use it
whatever later commits change. ENABLE is taken from the shadow directly.

The core returns its counters, its events and its idle state to hclk
continuously, at least once every 40 hclk cycles. A read of a counter, of
STATUS.IDLE or of SOLVE_GAP_MAX returns a value that the core held at most 40
hclk cycles before the read. An event is raised in IRQ_STATUS within 40 hclk
cycles.

4.2 Reset of one domain
-----------------------

core_rst_n is asserted and released asynchronously at the pin and reaches the
core logic through two flops, so the core enters and leaves reset on core_clk
edges, two edges after the pin. While the core is in reset:

- pts_tready, lbl_tvalid and dsc_tvalid are 0, so no stream transfer takes
  place;
- the sectors in flight, their labels and descriptors are lost, the shadow
  configuration takes its reset values (ENABLE is 0), and the counters and
  pending events of the core are cleared;
- the hclk registers keep their values, a command in progress ends with
  ERROR and is not carried out later, and STATUS.CORE_RESET reads 1 once the
  reset has been seen by hclk.

After the core reset ends, software must commit again to set ENABLE.
Table contents survive a core reset.

hresetn is synchronous to hclk and resets the hclk logic directly, so an
access in the first cycle after it ends is taken. From the first hclk edge
that samples hresetn low, ahb_hreadyout is 1, ahb_hresp is 0 and irq is 0. The
hclk registers take their reset values, and the counter registers read zero
until the next status return. The core keeps running on its shadow
configuration, and no sector is lost. A command that was in progress may be
carried out by the core once, before hresetn is released. Events not yet
raised in IRQ_STATUS when hresetn asserts, and events that occur while it is
0, are not recorded.

4.3 Minimum reset length
------------------------

Each reset must be held for at least 40 ns with both clocks running, which is
16 hclk cycles and 34 core_clk cycles. This covers the two synchronizer
flops of core_rst_n, the clock gates of the lanes, solver and merger, which
are forced on during reset so that their flops take it, and the request and
acknowledge flags of every crossing, which see the other side's reset within
four cycles of their own clock. Both resets may be asserted together and in
any order.

A crossing resets only its request and acknowledge flags. The data that it
holds is never reset, so a transfer cut by a reset of either side delivers
either nothing or the values written before the reset.
