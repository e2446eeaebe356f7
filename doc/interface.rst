======================================
Starflower-BDM Interface Specification
======================================

Starflower-BDM is seen from outside through five interfaces of ``bdm_top``: the
sample stream on the west edge, the pixel stream on the east edge, the scan
position on the north edge, and the AXI4-Lite register port with the clocks,
resets and test ports on the south edge. The hardened partition ``bdm_tile``
is placed four times inside it and has its own port list. Cycle conventions,
formats and rules of operation are those of the Starflower-BDM Specification.
This document gives what a testbench checks at the ports.


1 Ports of bdm_top
==================

1.1 Port list
-------------

The ports are listed in the following table. Budgets are the share of the
period taken outside the block, at the slow corner.

==================  ===  =====  =====  =====  =======  =====================================
Port                Dir  Width  Clock  Edge   Budget   Description
==================  ===  =====  =====  =====  =======  =====================================
clk                 in   1             south           core clock, 7.299 ns (6.25 ns in 2.0)
aclk                in   1             south           AXI clock, clk/2, phase aligned
rst_n               in   1      clk    south  1.46 ns  core reset, active low
aresetn             in   1      aclk   south  2.92 ns  AXI reset, active low
smp_valid           in   1      clk    west   2.9 ns   slot carries samples
smp_first           in   1      clk    west   2.9 ns   slot 0 of a frame
smp_data            in   96     clk    west   2.9 ns   two 12-bit samples per tile
pix_valid           out  1      clk    east   3.3 ns   beat valid
pix_ready           in   1      clk    east   3.3 ns   beat accepted
pix_data            out  64     clk    east   3.3 ns   two output words
pix_keep            out  2      clk    east   3.3 ns   2'b01 one word, 2'b11 two words
defl_valid          out  1      clk    north  4.0 ns   one-cycle strobe per issue
defl_kind           out  2      clk    north  4.0 ns   0 raster, 1 revisit, 2 replay
defl_x              out  15     clk    north  4.0 ns   position x, held until next issue
defl_y              out  15     clk    north  4.0 ns   position y, held until next issue
s_axi_awaddr        in   12     aclk   south  7.3 ns   write address (byte)
s_axi_awvalid       in   1      aclk   south  7.3 ns
s_axi_awready       out  1      aclk   south  7.3 ns
s_axi_wdata         in   32     aclk   south  7.3 ns
s_axi_wstrb         in   4      aclk   south  7.3 ns   byte lanes written
s_axi_wvalid        in   1      aclk   south  7.3 ns
s_axi_wready        out  1      aclk   south  7.3 ns
s_axi_bresp         out  2      aclk   south  7.3 ns   0 OKAY, 2 SLVERR
s_axi_bvalid        out  1      aclk   south  7.3 ns
s_axi_bready        in   1      aclk   south  7.3 ns
s_axi_araddr        in   12     aclk   south  7.3 ns   read address (byte)
s_axi_arvalid       in   1      aclk   south  7.3 ns
s_axi_arready       out  1      aclk   south  7.3 ns
s_axi_rdata         out  32     aclk   south  7.3 ns
s_axi_rresp         out  2      aclk   south  7.3 ns   0 OKAY, 2 SLVERR
s_axi_rvalid        out  1      aclk   south  7.3 ns
s_axi_rready        in   1      aclk   south  7.3 ns
test_mode           in   1      clk    south  1.46 ns  resets from the pins, opens gates (1)
scan_en             in   1      clk    south  1.46 ns  scan shift enable, opens gates (2)
scan_in             in   8      clk    south  1.46 ns  scan chain inputs
scan_out            out  8      clk    south  1.46 ns  scan chain outputs (low in RTL)
==================  ===  =====  =====  =====  =======  =====================================

(1) Up to release 3.0. (2) From release 3.2 (section 7).

There is no protection signal on the AXI4-Lite port. All outputs are driven by
registers, and no output depends combinationally on ``pix_ready``. In shift
mode ``test_mode`` and ``scan_en`` are held at 1, the resets and the scan
chains have 8.0 ns of the 40 ns period outside, and every other port has
24.0 ns.

1.2 Sample port
---------------

A cycle with ``smp_valid`` = 1 carries slot s of a frame, and ``smp_first`` = 1
marks slot 0. Bits 24t+11:24t carry local beamlet s of tile t and bits
24t+23:24t+12 local beamlet s + 8. ``smp_first`` must come on every eighth
valid cycle. Cycles without ``smp_valid`` may fall anywhere, inside or between
frames. There is no backpressure, and ``smp_data`` is ignored in cycles without
``smp_valid``.

1.3 Pixel port
--------------

A beat is transferred in each cycle in which ``pix_valid`` and ``pix_ready``
are both 1. While ``pix_valid`` is 1 and the beat has not been transferred,
``pix_data`` and ``pix_keep`` stay stable. ``pix_data[31:0]`` holds the earlier
word and ``pix_data[63:32]`` the later one, and ``pix_keep`` is never 2'b10.
The word formats and the order of groups are given in the Specification,
sections 4.3 and 8.

1.4 Position port
-----------------

``defl_valid`` is high for one cycle per issue. ``defl_kind``, ``defl_x`` and
``defl_y`` change only in that cycle and hold until the next issue. A raster
or replay issue at the tick of frame f is visible in cycle P_f + 3. A revisit
strobe is visible in cycle R + 14 of the short pixel's last de-skew read. After
a core reset all position outputs are 0.


2 Ports of bdm_tile
===================

Every tile output is driven by a register, and every tile input is registered
once at the port before it fans out. The ports are listed in the following
table. The cycles in the last column are those of the Specification, section 2.

==================  ===  =====  ================================================
Port                Dir  Width  Description
==================  ===  =====  ================================================
clk                 in   1      core clock
rst_n               in   1      synchronised core reset from the top, registered
                                once at the port (used directly in test mode)
smp_valid           in   1      sample slot valid, registered (visible c+3)
smp_first           in   1      slot 0 of a frame
smp_data            in   24     [11:0] lane 0, [23:12] lane 1
pcmd_valid          in   1      one-cycle command strobe (visible P_g+4)
pcmd_kind           in   3      0 new, 1 revisit, 2 replay, 3 abort
pcmd_slot           in   4      window slot of the pixel's records
pcmd_src_slot       in   4      revisit: slot of the short pixel
pcmd_mask           in   16     revisit and replay: local beamlets emitted
flag_valid          out  1      one-cycle strobe per completed pixel (R+11)
flag_slot           out  4      slot of the completed pixel
flag_short          out  16     short bits of a new pixel, 0 for other kinds
rec_valid           out  1      record valid
rec_ready           in   1      record permission from the merge
rec_data            out  32     {kind, 2'b00, beamlet[3:0], short,
                                count_m1[6:0], mean[15:0]}
cfg_valid           in   1      one-cycle configuration write
cfg_addr            in   5      configuration address
cfg_data            in   16     configuration data
test_mode           in   1      selects ``rst_n`` itself, and up to release 3.0
                                opens the clock gates
scan_en             in   1      scan shift enable, and from release 3.2 opens
                                the clock gates
scan_in             in   2      scan chain inputs
scan_out            out  2      scan chain outputs (low in RTL)
==================  ===  =====  ================================================

``flag_valid`` comes once for every completed pixel of any kind and never for
an aborted one. ``flag_short`` is all 0 for revisit and replay pixels.

Every tile output reads 0 after a core reset. ``flag_slot`` and ``flag_short``
keep their last value while ``flag_valid`` is 0, and ``rec_data`` keeps its
last value while ``rec_valid`` is 0.

``rec_ready`` is registered at the tile port like every input, so the record
port runs with a ready latency of two cycles. Every cycle with ``rec_valid`` = 1
transfers one record. The tile drives ``rec_valid`` = 1 in cycle j + 2 only if
``rec_ready`` was 1 in cycle j. The merge must therefore hold room for two more
records of a tile after it lowers that tile's ``rec_ready``.

The configuration addresses are given in the following table. Other addresses
are ignored. Offsets go only to the tile that owns the beamlet, threshold and
dwell go to all four.

=========  ==========  ===============================
cfg_addr   Bits used   Register
=========  ==========  ===============================
0 to 15    7:0         offset {k, fr} of local beamlet
16         11:0        threshold Tcode
17         6:0         dwell D
=========  ==========  ===============================


3 AXI4-Lite Slave
=================

3.1 Transfers
-------------

The slave serves one transfer at a time. A write needs a handshake on AW and on
W, in either order or together. A read needs a handshake on AR. The slave
passes the access to the core, which performs it in one ``clk`` cycle, and then
raises BVALID or RVALID with OKAY (0) or SLVERR (2). The response stays until
its handshake.

The crossing takes a fixed number of ``aclk`` edges, as given in the following
table. E0 is the edge of the transfer's last handshake, or, for a read held
behind a write, the edge of that write's B handshake. The timing holds unless
a reset intervenes (section 6).

=====================================  =============================================
Edge                                   Event
=====================================  =============================================
E0                                     last handshake of the transfer
E1 (next ``aclk`` edge)                the slave toggles its request
``clk`` cycle ending at E2             the core sees the request and performs the
                                       access, and toggles its acknowledge at E2
E3                                     BVALID or RVALID is loaded, visible after E3
=====================================  =============================================

The READY outputs follow the rules in the following table.

======================================  ========  ========  ========
State of the slave                      AWREADY   WREADY    ARREADY
======================================  ========  ========  ========
free                                    1         1         1
write address held, data missing        0         1         0
write data held, address missing        1         0         0
write complete or read held             0         0         0
core reset or AXI reset in progress     0         0         0
======================================  ========  ========  ========

When AR and AW (or W) are accepted at the same edge, both are held. The write
is performed and answered first, and the read is performed after BVALID has
been accepted, so it returns the written value. The read also waits for the
write when AW and AR are accepted together and W comes later. A read
accepted alone goes first, and a write arriving later waits for its R
handshake.

3.2 Responses
-------------

The outcome of each kind of access is given in the following table.

=================================================  ======  ========================================
Access                                             Resp    Effect
=================================================  ======  ========================================
read or write of a mapped register, allowed        OKAY    performed
START while IDLE = 1 and the raster fits           OKAY    scan begins, QUEUE_DROPS cleared
                                                           (from release 1.2)
write of an idle-only register while IDLE = 0      SLVERR  nothing changes
DWELL write giving a value outside 4 to 64         SLVERR  nothing changes
START while IDLE = 0                               SLVERR  nothing changes, QUEUE_DROPS included
START with x0 + width or y0 + height > 32768       SLVERR  nothing changes, QUEUE_DROPS included
START and STOP together                            OKAY    acts as STOP alone, QUEUE_DROPS kept
COMMAND write with WSTRB[0] = 0                    OKAY    nothing changes
read or write of an unmapped address               SLVERR  nothing changes, RDATA 0
read of a write-only register                      OKAY    RDATA 0
write of STATUS                                    OKAY    ignored
transfer held when a core reset begins             SLVERR  see section 6.1
=================================================  ======  ========================================

Byte lanes with WSTRB = 0 are left unchanged. The range and idle checks apply
to every write of the register concerned, whatever its strobes. Address bits
1:0 are ignored, so every register answers at the four byte addresses of its
word.


4 Registers
===========

4.1 Map
-------

All registers are 32 bits wide and live in the core clock domain. The map is
given in the following table. Bits not listed read 0 and ignore writes.

=============  =================  =================  ======================================  =========
Address        Name               Access             Fields                                  Reset
=============  =================  =================  ======================================  =========
0x000          COMMAND            W                  0 START, 1 STOP                         0
0x004          STATUS             R                  0 IDLE, 1 SCANNING, 2 REPLAYING,        IDLE = 1
                                                     24:16 queue level (0 to 256)
0x008          DWELL              RW, idle only      6:0 dwell D (4 to 64)                   4
0x00C          SETTLE             RW, idle only      5:0 settle latency L (0 to 63)          0
0x010          ORIGIN             RW, idle only      14:0 x0, 30:16 y0                       0
0x014          SIZE               RW, idle only      14:0 width - 1, 30:16 height - 1        0
0x018          THRESHOLD          RW, idle only      11:0 Tcode (8.4)                        0
0x01C          REVISIT            RW, idle only      0 enable, 15:8 budget per line          0
0x020          QUEUE_DROPS        R, write clears    15:0 dropped requests (saturating)      0
0x024 + 4t     BEAMLET_ENABLE[t]  RW, idle only      15:0 rescan enable of beamlets          0xFFFF
                                                     16t to 16t + 15
0x100 + 4g     OFFSET[g]          W, idle only       7:0 offset {k[4:0], fr[2:0]}            0
=============  =================  =================  ======================================  =========

OFFSET[g] exists for g = 0 to 63 and reaches tile g/16 as local beamlet
g mod 16. BEAMLET_ENABLE[t] exists for t = 0 to 3, at 0x024, 0x028, 0x02C
and 0x030, from release 1.1. The addresses 0x034 to 0x0FC and 0x200 to 0xFFF
are unmapped. In release 1.0 the unmapped range began at 0x024, so software
that does not access 0x024 to 0x030 sees the same behaviour in both
releases.

4.2 Fields
----------

**COMMAND.** START begins a scan (Specification, section 6.1) and is accepted
only while IDLE is 1. STOP ends the scan (section 6.7) and has no effect while
idle. Both bits lie in byte lane 0, and a write without WSTRB[0] does nothing.
A write with both bits set acts as STOP alone and is answered with OKAY,
whatever IDLE is. A write with both bits 0 does nothing. COMMAND reads 0.

**STATUS.** IDLE is 1 when the scan is not running, no pixel is outstanding,
the queue is empty and the output skid buffer is empty (Specification, section
9.3), and it reads 1 at the latest in the cycle after the last of these
conditions has come to hold. SCANNING is 1 from START until STOP, or until the
last line's line-end phase ends, when it falls with REPLAYING. REPLAYING is 1
from the line's last raster issue until the line-end phase ends
(Specification, section 6.6), also while no replay is waiting. It may still
read 1 in the first cycle in which the queue is empty and every flag of the
line has been handled, and reads 0 from the next cycle while the next line
waits for its first issue. The queue level counts entries pushed and
not yet delivered. A write to STATUS is answered OKAY and ignored.

**QUEUE_DROPS.** The count grows by one for each rescan request that finds the
queue full and stops at 0xFFFF. From release 1.2 an accepted START clears both
lanes, so each scan's count starts at 0. If START is performed in core cycle c
(section 3.1), the count is cleared at the edge that ends cycle c + 1 and
reads 0 from cycle c + 2. The queue is empty when START is accepted, and a
request can find it full only after 256 pushes, which come from 256 new pixels
of at least 32 cycles each. The first drop of a scan therefore comes more than
8,192 cycles after the clear, so no drop of the new scan is lost and none of
an earlier scan remains. A START answered with SLVERR and a write with both
COMMAND bits set clear nothing. Releases 1.0 and 1.1 keep the count across
scans until software clears it.

A write clears the bytes whose strobes are set, whatever its data. WSTRB[0]
clears bits 7:0 and WSTRB[1] bits 15:8, and the upper lanes do nothing. A drop
in the cycle of a write clear is counted after the clear, so a count cleared
in both lanes then reads 1. Requests dropped after STOP are not counted.

**OFFSET.** The offset lies in byte lane 0, and a write without WSTRB[0] leaves
the tile unchanged. The interpolation holds the sample read in the previous
frame under the offset then in force, so a new offset is used on both samples
only from the second frame read under it (Specification, section 2.2). Offsets are written only while IDLE is 1, and START must follow the last
OFFSET write by at least two frames, so that the first pixel uses the new
offsets on both samples.

**REVISIT.** A budget of 0 sends every request to the queue.

**BEAMLET_ENABLE.** Bit l of BEAMLET_ENABLE[t] enables beamlet 16t + l, the
grouping of ``flag_short``, and bits 31:16 read 0. A disabled beamlet is
removed from the 64-bit short mask behind the reduction register, so it makes
no rescan request, takes no revisit budget and is never queued or replayed
(Specification, section 6.4). Its records are delivered as before and keep
their short bits. The reset value enables every beamlet. The registers are
written only while IDLE is 1, and a write while IDLE is 0 is answered with
SLVERR and changes nothing. Byte lanes 0 and 1 hold the enables, and the
upper lanes do nothing.


5 Where Requests Meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

=======================================  ==============================================================
Case                                     Outcome
=======================================  ==============================================================
command due, next window slot busy       the whole delay line is cancelled, the cancelled pixels are
                                         issued again in order once the slot is free, and each shows a
                                         new ``defl_valid`` strobe
window write and read, one address       never happens (Specification, section 5.2)
window merge read and output read        the merge read wins, the output read waits
queue level 256 in a handling cycle      the request is dropped and QUEUE_DROPS grows by one, also when
                                         a replay is delivered at the same edge
queue push and delivery, level < 256     both are made, the level is unchanged
QUEUE_DROPS clear and a drop, one cycle  the drop is counted after the clear, so a count cleared in both
                                         lanes reads 1
START and the drop count                 from release 1.2 an accepted START clears both lanes at the
                                         edge that ends the cycle after the one in which START is
                                         performed, long before the scan's first possible drop, so no
                                         drop meets this clear (section 4.2)
AXI read and write of one register       one transfer at a time, and a write pending together with a
                                         read goes first, so the read returns the written value
AW and AR handshakes at one edge         both held, write performed and answered first, also when W
                                         comes later
START and STOP in one write              acts as STOP alone, OKAY, QUEUE_DROPS kept
revisit against the next new pixel       pre-emption aborts the accumulating pixel and cancels the
                                         delay line, those pixels are issued again after the revisit,
                                         and each position's new group leaves once
revisit with no later pixel              no abort is sent and no group descriptor is removed
accumulating
pre-emption edge and a due delivery      pre-emption owns ``pcmd`` and the position register, the
                                         delivery is cancelled and takes no slot
pre-emption edge and a raster tick       pre-emption wins, the raster issue is not made
flags of the four tiles                  arrive in the same cycle and form one 64-bit mask
START while IDLE = 0                     SLVERR, nothing changes, QUEUE_DROPS kept
STOP during line-end replay              replays in the delay line are delivered with their position
                                         words, queue entries not yet issued are discarded uncounted
STOP between a revisit strobe and its    the revisit is still pushed and completes
issue tick
delivery after STOP, slot busy           the delay line is cancelled and its pixels are dropped, a
                                         dropped revisit releases its source slot
idle-only write while IDLE = 0           SLVERR, nothing changes
two records of one group at the merge    order within a group is free
words of two groups in one beat          allowed, the earlier group in the lower word
=======================================  ==============================================================


6 Resets at the Ports
=====================

Each reset is held for at least 4 cycles of its own clock with both clocks
running. The cycles below are port cycles in functional mode. In test mode the
core reset and the tiles' reset are the level of the ``rst_n`` pin itself and
the AXI reset is the level of ``aresetn``, with no synchroniser or delay flop
between, so the pin levels act at once.

6.1 Core reset alone
--------------------

Let a be the first cycle with ``rst_n`` low and b the first cycle with
``rst_n`` high again. The core reset is visible in cycles a + 4 to b + 3. It
clears the core registers in cycle a + 4, and they update normally from the
edge that ends cycle b + 4. The port behaviour is given in the
following table.

=================================  ====================================================
Item                               Behaviour
=================================  ====================================================
AWREADY, WREADY, ARREADY           low from cycle a + 4 at the latest, before the core
                                   registers change, through cycle b + 4 at least,
                                   and high again from the third ``aclk`` edge that
                                   samples ``rst_n`` high (cycle b + 5 or b + 6)
transfer held in the slave         answered with SLVERR (RDATA 0) without waiting for
                                   the reset to end, by cycle a + 6
write with only its address or     kept, then performed and answered OKAY once its
only its data accepted             other half is accepted after the reset
response already raised            stays until its handshake, unchanged
pix_valid, defl_valid              low from cycle a + 4
defl_kind, defl_x, defl_y          0 from cycle a + 4
registers, scan, queue, tiles      reset values, scan stopped, everything emptied
first access after the reset       the first handshake that READY allows is performed
                                   normally and answered OKAY
first frame written by the tiles   the first frame with P_f >= b + 4
=================================  ====================================================

6.2 AXI reset alone
-------------------

Let a be the first ``aclk`` cycle with ``aresetn`` low and b the first ``aclk``
cycle with it high again. The AXI reset is visible in ``aclk`` cycles a + 2 to
b + 1. The port behaviour is given in the following table.

=================================  ====================================================
Item                               Behaviour
=================================  ====================================================
AWREADY, WREADY, ARREADY           low in every ``aclk`` cycle with the AXI reset
                                   visible, high again from ``aclk`` cycle b + 3,
                                   after the third edge that samples ``aresetn`` high
BVALID, RVALID                     low while the AXI reset is visible
transfer in flight                 dropped without a response, and a write in flight
                                   may or may not be performed, but never in part and
                                   never twice
core registers, scan, output       unchanged, the scan goes on
first access after the reset       performed normally and answered OKAY
=================================  ====================================================

The master must hold every VALID low while ``aresetn`` is low, as AXI requires.


7 Test Ports
============

``test_mode`` and ``scan_en`` are static in functional mode, where both must
be held at 0. In every release ``test_mode`` = 1 makes the core reset, the
reset of every tile and the AXI reset the ``rst_n`` and ``aresetn`` pins
themselves, and ``scan_en`` = 1 makes every scan flop load its scan input.
Release 3.2 changes which of the two opens the clock gates. Each port's
role is given in the following table.

=========  ============================================  ==========================================
Port       Releases 1.0 to 3.0                           Release 3.2
=========  ============================================  ==========================================
test_mode  resets from the pins, and every clock gate    resets from the pins
           and latch write gate held open
scan_en    scan shift enable                             scan shift enable, and every clock gate
                                                         and latch write gate held open
=========  ============================================  ==========================================

A test program holds ``test_mode`` at 1 through shift and capture. In
3.2 the gates are therefore open while the chains shift and follow their
functional enables in capture, and the patterns reach each gate's enable.
With ``scan_en`` and ``test_mode`` at 0 every port of 3.2 behaves as in 3.0
in every cycle. With ``test_mode`` at 1 and ``scan_en`` at 0 it does not:
in 3.0 every gate is open then, so that, for example, a write to SETTLE
with all byte strobes also loads DWELL through the register file's open
gate, which 3.2 does not.

In shift mode of 3.2 both bounds of ``scan_en`` count from the mean clock
arrival at the block's registers, as every port share does (Integration
Notes, section 3.3). ``scan_en`` must change no earlier than that arrival
after a rising edge of ``clk`` at the top's pin and at most 8.0 ns after it,
and at most 12.0 ns after the tile's arrival at a tile's pin, because the
latch write gates take it before the falling edge. The test clock format is
given in the Integration Notes, section 6.2.
