=============================
Starflower-BDM Specification
=============================

Starflower-BDM is the beamlet demultiplexer and adaptive-dwell engine of a
64-beamlet inspection SEM detection chip. It receives the interleaved sample
streams of 64 beamlets, delays each beamlet by its own programmed offset,
accumulates the sum and the sum of squares of its samples over a pixel dwell
and emits one 32-bit record per beamlet and pixel. A pixel whose
signal-to-noise estimate stays below a threshold is scanned again, either at
once while its records are still held in the pixel window (a revisit) or at
the end of the line (a replay). The block is built in IHP SG13G2 and runs at
137 MHz.

The companion documents are the Starflower-BDM Interface Specification, which
lists every port and register, and the Starflower-BDM Design Review.


1 Design
========

1.1 Levels
----------

The block has two levels. The hardened partition ``bdm_tile`` serves 16
beamlets and is placed four times. The top level ``bdm_top`` holds everything
that the four tiles share. The contents of each level are given in the
following table.

==========  ======  ====================================================  ==============================
Level       Copies  Contents                                              SRAMs
==========  ======  ====================================================  ==============================
bdm_tile    4       de-skew, interpolation, accumulation, SNR test,       2 x RM_IHPSG13_2P_256x16,
                    pixel window, finish unit, output reader              1 x RM_IHPSG13_2P_256x32
bdm_top     1       sample registers, AXI4-Lite slave, registers, scan    3 x RM_IHPSG13_2P_256x32
                    generator, command delay line, reduction, rescan
                    queue, merge, output skid buffer
==========  ======  ====================================================  ==============================

The tile parameter ``BEAMLETS`` is 16, and the top assumes 16. A frame has
S = BEAMLETS/2 = 8 slots, so each beamlet is sampled once every 8 clock cycles
(17.1 MS/s at 137 MHz). Tile t (instance ``u_tile<t>``, t = 0 to 3) serves the
global beamlets g = 16t + l, where l = 0 to 15 is the local beamlet.

1.2 Conventions
---------------

The core clock ``clk`` has a period of 7.299 ns. The AXI clock ``aclk`` is
``clk`` divided by two and phase aligned, so every rising edge of ``aclk`` is a
rising edge of ``clk``.

Cycle numbers in this document are ``clk`` cycles. The *port cycle* c of an
input value is the cycle during which the value is present at a ``bdm_top``
input and is sampled by the rising edge that ends cycle c. A register loaded by
the edge that ends cycle c + n - 1 is *visible in cycle c + n*. Output port
cycles are the cycles in which a value is visible at a ``bdm_top`` output.

The symbols in the following table are used throughout.

========  =============================================================
Symbol    Meaning
========  =============================================================
f         frame number, counted at the sample port
P_f       port cycle of the sample with ``smp_valid`` = 1 and
          ``smp_first`` = 1 that starts frame f
x_g[f]    sample of beamlet g in frame f (unsigned, 12 bits)
D         dwell in frames, 4 to 64 (DWELL register)
L         settle latency in frames, 0 to 63 (SETTLE register)
n         samples accumulated by one pixel and beamlet (n = D)
k, fr     integer delay in frames (0 to 31) and eighths (0 to 7) of an
          offset
R         read cycle of a sample in the de-skew buffer (section 2.3)
r         cycle in which a tile's ``flag_valid`` is visible at its port
========  =============================================================


2 Sample Path and Tile Datapath
===============================

2.1 Sample stream
-----------------

A port cycle with ``smp_valid`` = 1 carries one slot of a frame for all four
tiles. ``smp_first`` = 1 marks slot 0. Slots are counted in valid cycles only,
so a cycle without ``smp_valid`` carries nothing and advances no counter. The
source must send ``smp_first`` on every eighth valid cycle. A stream that does
not is outside this specification. There is no backpressure.

The 96-bit sample bus is split as shown in the following table, for tile t and
slot s.

=====================  =====  ================
Bits of ``smp_data``   Lane   Local beamlet l
=====================  =====  ================
24t+11 : 24t           0      s
24t+23 : 24t+12        1      s + 8
=====================  =====  ================

A sample passes three registers on its way to the tile. The west register
makes it visible in cycle c + 1, the centre register in c + 2 and the tile's
port register in c + 3. The *frame tick* of frame f is cycle P_f + 2, in which
the centre register shows slot 0 of frame f with its valid bit. Every scan
generator action that is tied to a frame happens at a frame tick.

All four tiles receive the same registered stream, the same commands and the
same reset, so they run in lockstep.

2.2 De-skew and interpolation
-----------------------------

Each lane has a de-skew buffer (RM_IHPSG13_2P_256x16, port A writes, port B
reads) that holds the last 32 samples of its eight beamlets. The address is
{slot[2:0], frame[4:0]}, where frame is the tile's own count of frames since
its reset, modulo 32. Data bits 11:0 hold the sample and bits 15:12 are 0.

The sample of port cycle c is written at the edge that ends cycle c + 3. The
delayed sample x[f - k] of the same beamlet is read at the edge that ends cycle
c + 4. At that edge the write port can only hold a later slot, or nothing
after a gap, so a read and a write never meet on one address.

The offset of a beamlet is o = {k[4:0], fr[2:0]}. The interpolated sample of
frame f is::

    y[f] = x[f-k] + floor((fr * (x[f-k-1] - x[f-k]) + 4) / 8)

The floor rounds toward minus infinity, and y lies in 0 to 4095. x[f-k-1] is
not read again. It is the value read for the same beamlet in the previous
frame, held in a register, so every beamlet needs one read per frame.

That held value was read under the offset in force in the previous frame. When
an offset changes, the first frame read under the new offset interpolates
between its new x[f-k] and the sample read under the old offset, and only the
next frame uses the new offset on both samples. If an offset changes less than
about one frame before a pixel's first frame, the pixel's first interpolation
therefore uses the old read. To avoid this, offsets are written only while
IDLE is 1 (section 9.3), and START must follow the last OFFSET write by at
least two frames, so that the first pixel uses the new offset on both
samples.

Samples that are older than the first frame written after the last core reset
read as 0. The tile keeps a saturating count of written frames for this. The
tile writes from the first ``smp_first`` it receives after its reset. Seen from
the ports, let d be the first port cycle with ``rst_n`` high after a core reset
(functional mode). The first frame written is then the first frame with
P_f >= d + 4, and x_g[f] of every earlier frame counts as 0.

2.3 Accumulation and pipeline
-----------------------------

Each beamlet has a sum S (18 bits) and a sum of squares Q (30 bits) of its
interpolated samples. S, Q and the held sample of a beamlet sit behind one
clock gate (``bdm_clock_gate``), which is enabled in cycle R+5 of each read of
that beamlet, when all three are loaded. Every read loads them, also outside a
pixel, and the first frame of a pixel starts S and Q from zero. The offset of
each beamlet has a clock gate of its own, because it is loaded from the
register bus in any cycle. The squarer and the accumulator adder are shared by
the eight beamlets of a lane.

Every clock gate of the tile is also enabled while the tile's reset is
asserted. A gated register then takes its reset value at the clock edges in
reset, even where the reset is already low when simulation starts and never
falls.

The *read cycle* R of a sample is the cycle whose ending edge reads it, so a
sample at port cycle c has R = c + 4. The stages that follow the read are fixed
as shown in the following table. The last row belongs to the pixel's last
beamlet (slot 7, both lanes).

=============  =====================================================
Cycle          Stage (registered at the end of the cycle)
=============  =====================================================
R              de-skew read address at the macro
R+1            SRAM data captured beside the macro, no logic between
R+2            interpolation
R+3 to R+5     square and accumulate (final S and Q at end of R+5)
R+6 to R+9     SNR test, four stages
R+10           flag register
R+11           ``flag_valid`` visible at the tile port (r = R+11)
=============  =====================================================

2.4 Pixel command
-----------------

The scan generator sends one command per pixel to all tiles. A command is
delivered at a frame tick P_g + 2. The top's command register is loaded at the
end of that cycle, and the tile's port register holds the command in cycle
P_g + 4, which is the read cycle of slot 0 of frame g. The tile applies the
command from that read onward, so the pixel accumulates frames g to g + D - 1.

A tile accumulates one pixel at a time. The top never delivers a command while
the previous pixel still has frames to read. An abort discards the pixel that
is accumulating (delivered, fewer than D frames read). It writes no record and
raises no flag. A pixel whose D frames have all been read is never aborted, and
an abort that finds no pixel accumulating has no effect.


3 SNR Test
==========

3.1 Logarithm
-------------

The test compares base-2 logarithms with six fractional bits. For an integer
x >= 1::

    e     = floor(log2 x)
    m     = floor(x * 64 / 2^e) - 64        (0 to 63)
    lg(x) = 64*e + T[m]
    T[m]  = round(64 * log2(1 + m/64))      (half rounds up)

T[0] is 0 and T[63] is 63. The unit of lg is 1/64. The largest argument is
V_r < 2^36, so lg stays below 2,304 and fits in 12 bits.

3.2 Decision
------------

For each record, S_r, Q_r and n_r are the values accumulated by this pixel, and
V_r = n_r*Q_r - S_r^2 is computed exactly (it is never negative). For new and
replay pixels the merged values are S_m = S_r and n_m = n_r. For a revisit,
S_m = S_p + S_r and n_m = n_p + n_r, where S_p and n_p are the stored values of
the short pixel. The short bit is::

    L     = 2*lg(S_m) + 2*lg(n_r) - lg(n_m) - lg(V_r)
    short = 0                         if Tcode = 0 or V_r = 0
          = 1                         else if S_m = 0
          = (L < lg(Tcode) - 256)     otherwise

Tcode is the 12-bit THRESHOLD field in 8.4 fixed point. The term 256 removes
the four fraction bits of Tcode. The test uses the merged mean with the
variance of the latest dwell, so Q is never stored.

The mean in 12.4 fixed point is mean = floor(16 * S_m / n_m), computed by an
exact pipelined divide.

3.3 Error bound
---------------

The exact test is n_m * (S_m/n_m)^2 / (V_r / n_r^2) < Tcode/16, whose base-2
logarithm is the L above without rounding. The truncation of m costs at most
log2(65/64) = 0.0224 and the rounding of T at most 1/128 = 0.0078, so each
lg/64 lies within 0.031 of log2. The compare uses seven lg terms with unit
weight (lg of S_m and n_r count twice), so the decision equals the exact one
whenever the exact SNR and the threshold differ by more than a factor of
2^(7 * 0.031), about 1.16. The model test of the SNR bound derives the bound
from the table for every argument and checks the decision on sampled cases over
the input ranges (its state is given in the Design Review, section 1).

3.4 Ranges
----------

The widths follow from D <= 64, 12-bit samples and a merged record that holds
at most two dwells (a new pixel and its one revisit, section 6.4), as shown in
the following table.

==============  ================  ======  =========================
Quantity        Largest value     Bits    Held in
==============  ================  ======  =========================
S_r             64 x 4095         18      beamlet register
Q_r             64 x 4095^2       30      beamlet register
n_r * Q_r       < 2^36            36      SNR unit
S_m             128 x 4095        19      window word
n_m - 1         127               7       window word, record
mean            65,520            16      record
==============  ================  ======  =========================


4 Record and Command Formats
============================

4.1 Window word
---------------

Each window word holds one beamlet's merged values in the layout of the
following table.

========  ===========  ===================================================
Bits      Field        Value
========  ===========  ===================================================
18:0      s_m          S_m
25:19     count_m1     n_m - 1
26        short        short bit of section 3.2
28:27     kind         0 new, 1 merged, 2 replay
31:29     unused       0
========  ===========  ===================================================

4.2 Tile record
---------------

A tile record on ``rec_data`` is {kind[1:0], 2'b00, beamlet[3:0], short,
count_m1[6:0], mean[15:0]} with the local beamlet number.

4.3 Output words
----------------

The merge replaces bits 29:28 of each tile record with the tile number, so an
output word carries the global beamlet. The output record word is laid out as
shown in the following table.

=======  ==========  =================================
Bits     Field       Value
=======  ==========  =================================
31:30    kind        0 new, 1 merged, 2 replay
29:24    beamlet     g = {t[1:0], l[3:0]}
23       short       short bit of section 3.2
22:16    count_m1    n_m - 1
15:0     mean        floor(16 * S_m / n_m), 12.4
=======  ==========  =================================

A replay group is led by a position word {2'b11, y[14:0], x[14:0]}, with y in
bits 29:15 and x in bits 14:0. Its kind field reads 3, which no record uses.

4.4 Tile command
----------------

The command port of a tile carries the fields in the following table. All of
them are valid in the cycle with ``pcmd_valid`` = 1.

==================  ====  ========================================================
Field               Bits  Meaning
==================  ====  ========================================================
pcmd_kind           3     0 new, 1 revisit, 2 replay, 3 abort, 4 to 7 unused
pcmd_slot           4     window slot the pixel's records are written to
pcmd_src_slot       4     revisit only: slot of the short pixel to merge from
pcmd_mask           16    revisit and replay: local beamlets whose records are
                          emitted (ignored for new, which emits all 16)
==================  ====  ========================================================


5 Pixel Window
==============

5.1 Finish unit and output reader
---------------------------------

The pixel window (RM_IHPSG13_2P_256x32) holds 16 slots of 16 words. The address
is {slot[3:0], beamlet[3:0]}. Port A only writes and port B only reads.

A finish unit takes the lane results of a completed pixel through a small
buffer, one beamlet a cycle. For a revisit it reads the short pixel's word from
``pcmd_src_slot`` on port B, merges it, completes the short bit with S_m and
n_m, and writes the record to ``pcmd_slot`` on port A. For new pixels it writes
all 16 records. For revisit and replay pixels it writes only the records whose
``pcmd_mask`` bit is set.

The output reader emits completed pixels in completion order. It starts a
pixel only after the finish unit has written all of the pixel's records, then
reads them in beamlet order (all 16 for new, the masked ones otherwise),
computes the mean and sends the records through a small FIFO to the ``rec``
port. It reads only in cycles in which the finish unit does not need port B,
and only while its FIFO has room for every record already in the mean
pipeline. The FIFO must hold those records plus the two that the record port's
ready latency allows (Interface Specification, section 2), so that a tile can
send one record every cycle.

5.2 Port schedule
-----------------

The following table lists every access to the window. The planned finish
pipeline has four stages: F1 presents the merge read, F2 captures the source
word beside the macro, F3 merges and completes the short bit, and F4 presents
the write. The RTL may add stages. The rules of the last column hold for any
depth.

=============  ==================  ==================  ====================================
Activity       Port A (write)      Port B (read)       Rule
=============  ==================  ==================  ====================================
new pixel      {slot, b} in F4,    none                one write a cycle, 16 per pixel
               16 records
revisit        {slot, b} in F4,    {src_slot, b} in    merge read wins port B, src_slot is
               masked records      F1, masked records  never the slot being written
replay         {slot, b} in F4,    none                as new, masked records only
               masked records
output         none                {out_slot, b}, one  only when no merge read, only a
                                   a cycle             slot whose records are all written
=============  ==================  ==================  ====================================

Port A has one user, so there is at most one write a cycle. Port B has two, and
the merge read wins, so there is at most one read a cycle. A read and a write
never meet on one address. The slot being written belongs to the pixel in the
finish unit. The merge source is the short pixel's slot, which is held busy
(section 6.3) and differs from the revisit's own slot. The output reader reads
only slots whose records are complete.

The following example shows a revisit in slot 5 that merges from slot 3 while
the output reader still emits the short pixel's records from slot 3 (a case
that arises when ``pix_ready`` has been low). Beamlets 2 and 9 are masked.

=====  ====================  =========================  =======================
Cycle  Port A                Port B                     Note
=====  ====================  =========================  =======================
t      none                  merge read {3, 2}          reader waits
t+1    none                  reader {3, 12}
t+2    none                  merge read {3, 9}          reader waits
t+3    write {5, 2}          reader {3, 13}
t+4    none                  reader {3, 14}
t+5    write {5, 9}          reader {3, 15}
=====  ====================  =========================  =======================

The finish of one pixel takes at most 16 cycles plus the pipeline depth, and
the next pixel completes at least D >= 4 frames (32 cycles) later, so the
finish unit never holds two pixels.


6 Scan Generator
================

6.1 Raster
----------

A START command (COMMAND bit 0, accepted only while IDLE) begins a raster of
width x height positions from (x0, y0), x fastest. The width is SIZE[14:0] + 1
and the height SIZE[30:16] + 1. START is refused with SLVERR if
x0 + width > 32768 or y0 + height > 32768. If START is performed in core
cycle c, the first raster pixel is issued at the first frame tick after cycle
c + 1 that is at least D frames after the previous issue, even when that issue
was made in an earlier scan.

From release 1.2 an accepted START also clears both lanes of QUEUE_DROPS, at
the edge that ends the core cycle after the one in which START was performed
(Interface Specification, section 4.2). A refused START and a write with both
COMMAND bits set clear nothing.

An *issue* loads the position register (``defl_x``, ``defl_y``, ``defl_kind``),
strobes ``defl_valid`` for one cycle and pushes the pixel's command into the
command delay line. ``defl_kind`` is 0 for raster, 1 for revisit and 2 for
replay. The position holds until the next issue. An issue made at the tick of
frame f (cycle P_f + 2) is visible at the port in cycle P_f + 3, and f is its
*issue frame* f_i. The next issue follows D frames later, except where this
section says otherwise.

6.2 Delay line and delivery
---------------------------

The delay line holds up to 16 commands in issue order. A command is due at the
tick of frame f_i + L, and with L = 0 it is delivered at its own issue tick. The
pixel then accumulates frames f_i + L to f_i + L + D - 1 (section 2.4). The
settle latency must cover the largest offset plus the detection path. An offset
of 31 7/8 frames alone lags by 255 cycles, so the range of L is twice the
offset range. At D = 4 and L = 63 sixteen commands wait at once, which sets the
depth of the delay line.

6.3 Slot ownership
------------------

All tiles share one slot count of four bits. At delivery a command of any kind
(new, revisit or replay) takes the next slot of this count. A slot is *busy*
from its delivery until every record of its group has left the merge. A group
leaves the merge when its last word enters the output skid buffer, which holds
two beats, and its slot is free from the second cycle after that. The slot
of a new pixel whose revisit has been granted stays busy until the revisit's
group has left the merge. The revisit writes its own slot and only reads the
short pixel's slot, so no record that the output has not yet taken is ever
overwritten.

When a command is due and the next slot is busy, the whole delay line is
cancelled. An issue due at that tick is made, with its strobe, and cancelled
with the rest. The cancelled pixels are issued again, in their original order,
once that slot is free. The first is issued at the first frame tick at which
the slot is free, and the rest follow D frames apart. A cancelled command
takes no slot. After STOP the cancelled pixels are dropped instead (section
6.7).

The protocol model of slot ownership (Design Review, section 1) shows that the
slot count needs at least three slots. With two, a revisit can wait for ever
for its own held source slot. The window has 16.

An abort returns the slot of the aborted pixel. The aborted pixel is always
the newest delivery, so its slot is freed and the slot count steps back by one.

6.4 Reduction and rescan requests
---------------------------------

The four flag ports are registered in the reduction register at the end of
cycle r, the cycle in which ``flag_valid`` is visible at the tile ports. The
64-bit short mask is formed from the four ``flag_short`` fields. Only new
pixels set mask bits, so a merged or replayed pixel never returns to the loop.

From release 1.1 the four BEAMLET_ENABLE registers (Interface Specification,
section 4.1) select the beamlets that take part in the rescan decision. Bit l
of BEAMLET_ENABLE[t] stands for beamlet 16t + l, which is the grouping of
``flag_short``. In cycle r + 1 the short mask held in the reduction register
is ANDed with the 64 enable bits, and the result is the *rescan mask*. A
request exists if any bit of the rescan mask is set. A decision register is
loaded with the rescan mask at the end of r + 1, and the request is *handled*
at the end of r + 2. A disabled beamlet therefore never makes a request,
never takes the revisit budget and is never pushed into the queue or
replayed, and a pixel whose short beamlets are all disabled is not rescanned.
The records are not changed. A disabled beamlet's records are delivered as
before and keep their short bits. At reset every beamlet is enabled, which
gives the behaviour of release 1.0.

The enables are applied behind the reduction register and not in front of
it. The nets driven by the tile pins (``flag_valid``, ``flag_short``) keep
the loads they had in release 1.0, so their antenna diodes, the hold paths at
the tile ports and the port budgets stay as released. The AND gates sit in
cycle r + 1, where the request was already formed in release 1.0, so the
rescan loop keeps its 14 cycles (section 12.3).

A revisit is granted when REVISIT bit 0 is set, the line's revisit count is
below the budget (REVISIT[15:8]), and the raster has not yet issued the line's
last position (an issue that was later cancelled does not count). The line's
count starts at 0 on each line and grows by one per grant. A request that is
not granted is pushed into the rescan queue as the position and the 64-bit
rescan mask. If the queue is full, the request is dropped and counted in
QUEUE_DROPS, and the records keep their short bits. From release 1.2 the
count starts at 0 with every accepted START (section 6.1). The queue is empty
at START, so the clear comes before the scan's first possible drop and no
drop of the scan is lost (Interface Specification, section 4.2).

Note that a pixel's flag is handled more than L + D frames after its issue,
and so after the next raster issue. The flag of the line's second-to-last
pixel is therefore always handled after the last raster issue, and with L of
about D or more so are the flags of the pixels before it. These pixels are
queued and replayed, never revisited. The rule that holds for every position
is one rescan, a revisit or a replay, and never more, since merged and
replayed records set no mask bits.

6.5 Pre-emption
---------------

A granted revisit pre-empts the raster. At the end of cycle r + 2 the
pre-emption owns the command register (``pcmd``) and the position register.
The position register takes the short pixel's position with ``defl_kind`` = 1,
so the ``defl_valid`` strobe is visible in cycle r + 3. At the same edge the
delay line is cancelled, any pixels waiting to be issued again are dropped,
and the raster is rewound to the position after the short pixel.

The tiles are sent an abort only if a pixel delivered after the short one is
still accumulating, and the newest group descriptor (section 7.1) is removed
with it. When the short pixel is the newest delivered pixel, no abort is sent
and no descriptor is removed, so the short pixel's own group stays. The abort
is decided in cycle r + 2 from the slot table, which already holds a delivery
made at the edge that ends r + 1, and not from the decision register loaded at
that edge.

The revisit is issued at the first frame tick at or after cycle r + 3, so its
issue frame is the first frame with P_f + 2 >= r + 3. It is pushed into the
delay line at that tick with the short pixel's rescan mask and with the short
pixel's slot as its source, and it is delivered L frames later like any other
command.
The raster resumes D frames after the revisit's issue frame, with the pixel
after the short one.

The pre-emption edge can fall on a frame tick only when ``smp_valid`` gaps make
P_f = r. The pre-emption wins. A command due at that tick is cancelled with the
rest of the delay line, so it takes no slot, pushes no descriptor and sends no
command, and a raster issue due at that tick is not made.

Only one pixel accumulates at a time and the aborted pixel needs at least 32
cycles to complete, so no other flag can arrive between a pre-emption and the
revisit's delivery.

6.6 Rescan queue and line-end replay
------------------------------------

The queue holds 256 entries in three RM_IHPSG13_2P_256x32 macros: positions
{y, x} in the first, mask bits 31:0 in the second and mask bits 63:32 in the
third. Each read is registered beside its macro. An entry is read for its
position when its replay is issued and for its mask when the replay is
delivered, and it leaves the queue at its delivery. The queue level in STATUS
counts the entries pushed and not yet delivered. A request is pushed at the
edge that ends its handling cycle r + 2. It finds the queue full when the level
in that cycle is 256, even if a replay is delivered at the same edge, because
the write would meet the read on one address. Otherwise a push and a delivery
at one edge are both made and the level is unchanged.

After the line's last raster pixel has been issued, the queued pixels are
replayed in queue order with ``defl_kind`` = 2, one issue per D frames. The
first replay is issued D frames after the last raster issue, or at the first
tick after an entry arrives, whichever is later. The line-end phase lasts until
the queue is empty and the flag of every new pixel of the line has been
handled. STATUS.REPLAYING is 1 for the whole phase, also while no replay is
waiting. A cancel or a pre-emption that rewinds the raster to a pixel of the
line ends the phase until the line's last pixel is issued again. The next line starts at the first tick after every replay of the
line has been delivered, and at least D frames after the previous issue.
Requests handled during the line-end phase are queued, never revisited.

Note that the line-end phase lasts at least L + D frames plus 14 cycles after
the last raster issue, even with an empty queue, because the last new pixel's
flag must be handled first. The output rate of section 7.3 therefore holds
within a line.

6.7 STOP and end of scan
------------------------

If STOP (COMMAND bit 1) is performed in core cycle c, it acts from cycle
c + 1. An issue due at the edge that ends cycle c is still made, and a request
handled at that edge is still queued, counted or granted. SCANNING and
REPLAYING read 0 from cycle c + 2. Commands already in the delay line are
delivered and complete normally, replays included, with their masks and
position words, as long as each finds its slot free. A delivery after STOP
that finds its slot busy cancels the delay line, and the cancelled pixels are
dropped. They yield no group, and the queue entries of cancelled replays are
removed.

A revisit whose ``defl_valid`` strobe has been made is still pushed at its
tick. A granted revisit whose strobe has not been made is dropped, and so are
the pixels waiting to be issued again after a cancel. A revisit that is
dropped because it waits to be issued again at STOP, or because it is
cancelled after STOP, releases the hold on its source slot. Requests handled
after STOP are dropped without being counted.

STOP removes only the queue entries whose replay has not been issued. A replay
in the delay line keeps its entry, since it takes its mask from the queue at
delivery, and the entry leaves then. STOP while idle has no effect. A write
with both COMMAND bits set acts as STOP alone, is answered with OKAY whatever
IDLE is, and leaves QUEUE_DROPS as it is (Interface Specification, section 4.2).

The scan also ends after the last line's line-end phase, once every replay of
that line has been delivered.


7 Merge and Output
==================

7.1 Group descriptors
---------------------

Each delivered command pushes a group descriptor in delivery order. It holds
the slot, the kind, the position and, for each tile, the number of records
owed (16 for new, the population count of the tile's mask for revisit and
replay). An abort removes the newest descriptor, which is the aborted pixel's.
An abort is sent only when a pixel delivered after the short one is still
accumulating (section 6.5).

The merge takes exactly the records owed by each tile for the head group, then
moves to the next group. For a replay group the position word goes first. It
waits until a record of the group is present in the merge, so it never leaves
while the replay is still accumulating.

7.2 Output port
---------------

Two words leave per 64-bit beat. ``pix_data[31:0]`` is the earlier word and
``pix_data[63:32]`` the later one. ``pix_keep`` is 2'b01 or 2'b11 and never
2'b10. A beat may hold words of two successive groups. Every word of a group
leaves before any word of the next group, and within a group the order of
records is free.

The output skid buffer sits at the east edge. While ``pix_valid`` is high the
data and keep stay stable until ``pix_ready`` is sampled high. No output
depends combinationally on ``pix_ready``.

7.3 Flow control and throughput
-------------------------------

``pix_ready`` is the only backpressure. When it is low the skid buffer fills,
the merge stops, the tiles' record FIFOs fill and their output readers stop,
and window slots stay busy. A due command that finds its slot busy cancels the
delay line (section 6.3), so the scan slows down instead of losing records. No
record is ever dropped for ``pix_ready``.

At D = 4 a pixel lasts 32 cycles and yields 64 records, so with no short pixels
and ``pix_ready`` high the merge sends one full beat each cycle in steady state
within a line, which is 2,000 records per 1,000 cycles. A tile port carries at
most one record a cycle, so the merge must take records from two tiles in the
same cycle. Serving tiles 0 and 1 together and then tiles 2 and 3, for
example, drains a new group in exactly 32 cycles. Each tile then makes 0.5
records a cycle, and a slot is held for about one or two pixels, so the
window does not limit the rate.


8 Computing the Output from the Ports
=====================================

Every record can be computed from what is driven into the ports and what is
seen at ``defl_*``. The rules are given here once.

**Issue frame.** A ``defl_valid`` strobe visible in port cycle c has its issue
frame f_i as follows.

- The first revisit strobe of a position after that position's latest raster
  strobe comes from pre-emption. Its issue frame is the first frame with
  P_f >= c - 2.
- Every other strobe (raster, replay, and a pixel of any kind issued again
  after a cancel) is made at a tick. Its issue frame is the frame with
  P_f = c - 3.

**Accumulated frames.** The pixel issued in frame f_i accumulates the frames
f_i + L to f_i + L + D - 1, one sample per beamlet and frame, interpolated as
in section 2.2 with the offsets and stale-sample rule in force.

**Last de-skew read.** The last de-skew read of a pixel happens in cycle
R = q + 4, where q is the port cycle of slot 7 (the eighth valid cycle) of
frame f_i + L + D - 1. The revisit strobe of a short pixel is visible in cycle
R + 14 exactly. This is the rescan latency, whose limit is 16 cycles.

**Groups.** New groups leave in raster order. A merged group follows its new
group directly. Replay groups leave at the end of their line, each led by its
position word. Each group is computed from the last issue of its position and
kind before its first word leaves. A merged group uses the new group of the
same position for S_p and n_p, and its mask is the set of short bits of that
new group whose beamlets are enabled (section 6.4). A replay group uses the
same mask of the new group of its position. A new group whose short beamlets
are all disabled has neither a merged nor a replay group.

**Which pixels appear.** A pixel that was cancelled or aborted emits nothing,
and its later issue does. Every other issue yields one group. After STOP the
commands already in the delay line and a revisit whose strobe was made still
yield their groups, unless a delivery finds its slot busy, which drops it and
every later command in the delay line. Pixels waiting to be issued again are
dropped. A core reset drops every group that has not fully left, and the
output starts again with the next START.


9 Resets, Idle and Modes
========================

9.1 Core reset
--------------

``rst_n`` passes a two-stage synchroniser on ``clk`` with synchronous assertion
and release (no asynchronous clear). Its output is the core reset request. The
core logic reset is the request delayed by two more ``clk`` cycles. In functional
mode the tiles receive the core reset through one register at their port, so
all four leave reset in the same cycle.

A core reset alone stops the scan, empties the delay line, the queue, the
tiles and the merge, and drops ``pix_valid`` and ``defl_valid``. Every core
register returns to its reset value. The AXI slave keeps running, but its
READY outputs are low from an ``aclk`` edge before the core logic resets until
after the core reset has ended, and a transfer held in the slave ends with
SLVERR. The Interface Specification gives the cycle numbers.

9.2 AXI reset
-------------

``aresetn`` passes a two-stage synchroniser on ``aclk``, also without an
asynchronous clear. It clears the slave and its request toggle. A ``clk``
register copies it into the core, where it blocks request detection and clears
the acknowledge toggle. An AXI reset alone leaves the core registers, the scan
and the output untouched, except that a write caught in flight may or may not
be performed (never in part and never twice).

9.3 Idle
--------

STATUS.IDLE is 1 when the scan is not running, no pixel is outstanding, the
queue is empty and the output skid buffer is empty. A pixel is outstanding from
its issue until it is cancelled or aborted, or until its flag has been handled
and all of its records (and its position word) have left ``pix_data``. DWELL,
SETTLE, ORIGIN, SIZE, THRESHOLD, REVISIT, OFFSET and, from release 1.1,
BEAMLET_ENABLE can be written only while IDLE is 1, and START is accepted only
then. This keeps every timing register fixed while a pixel is in flight. START
must follow the last OFFSET write by at least two frames (section 2.2).

9.4 Test mode
-------------

With ``test_mode`` = 1 the core reset and the reset of every tile are the level
of the ``rst_n`` pin itself, and the AXI reset is the level of ``aresetn``. The
synchronisers, the two delay flops of the core reset and the tiles' reset port
registers are bypassed, so a scan shift through them never pulses a reset.
Up to release 3.0 ``test_mode`` = 1 also enables every clock gate. In release
3.2 ``scan_en`` = 1 does so in its place (section 16). In shift mode ``scan_en``
and ``test_mode`` are 1 and both clocks run at 25 MHz. The block has eight scan
chains (``scan_in[7:0]``, ``scan_out[7:0]``), and each tile carries two of them
on its own scan ports. Scan outputs are tied low in the RTL and the chains are
stitched in the layout.


10 Floorplan
============

10.1 Die and tiles
------------------

The die is 2,976.48 um by 1,958.04 um (1.52 to 1). The four tiles sit in two
rows of two. Between the rows the top logic arm, 340.20 um high, runs from the
west edge to the east edge. Between the two tiles of a row is a plain channel
39.84 um wide. Each tile is 1,448.16 um by 786.24 um in its own frame. These
are the sizes as built (section 12.1), and the Starflower-BDM Floorplan,
section 1 gives the tiles' coordinates. The placements are given in the
following table.

========  ==========  ===========  =================
Instance  Position    Orientation  Beamlets
========  ==========  ===========  =================
u_tile0   north-west  R0           0 to 15
u_tile1   north-east  MY           16 to 31
u_tile2   south-west  MX           32 to 47
u_tile3   south-east  R180         48 to 63
========  ==========  ===========  =================

Every signal pin of a tile is on its south edge in its own frame. The flag,
command, clock and reset pins sit at the south-east corner, and the sample,
configuration and record pins follow towards the west. Each orientation turns
the pin edge towards the arm and brings the south-east corner to the die
centre, so the rescan loop meets there.

10.2 Macros
-----------

In a tile the two de-skew buffers sit along the south edge west of the pin
window, mirrored (MX) so that their pins face north. The pixel window sits
along the north edge in R0 with its pins facing south. The datapath fills the
band between the two macro rows. Each SRAM output is registered beside its
macro.

The arm holds the sample registers at its west end, the scan generator,
reduction, queue control, AXI slave and registers at the centre, and the merge
with its skid buffer at the east end. The three queue macros sit in the arm
outside the span of the tiles' pin windows, each along an arm edge with its
pins facing the arm's centre line (R0 on the north edge, MX on the south edge).
The queue read is on the line-end replay path and not on the rescan loop, so
the macros need not sit at the centre.

In die coordinates the pin windows span x = 890 um to 1,890 um on both sides of
the arm. The 870 um west of that span hold the position and low mask macros,
one on each arm edge, with about 160 um left at the west end for the sample
registers. The 870 um east of it hold the high mask macro on the south edge and
the merge beside it.

10.3 Edges and channels
-----------------------

The samples enter at the west end of the arm and the pixel port leaves at its
east end. The north channel carries the position port to the north edge. The
south channel carries the AXI4-Lite port, the clocks, the resets and the scan
ports from the south edge. The top runs no signal net over a tile.

10.4 Routing and power grid
---------------------------

The tiles route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. Metal5 straps run across the SRAMs,
whose supply pins are on Metal4. The top routes signals up to TopMetal1,
carries its grid on TopMetal1 and TopMetal2 and joins the tiles' TopMetal1
supply pins from TopMetal2. The static IR-drop limit of 3% per rail is shared
between the levels because their drops add. The tile is given 2.0% and the top
1.0%.


11 Clocking
===========

The clock modes are given in the following table. Both clocks come from one
source outside the block, divided and phase aligned, so every path between
them is timed as a synchronous path and there is no asynchronous crossing.

=====  ===========  ============  ===================================
Clock  func period  shift period  Domain
=====  ===========  ============  ===================================
clk    7.299 ns     40 ns         everything except the AXI slave
aclk   14.598 ns    40 ns         AXI4-Lite slave
=====  ===========  ============  ===================================

The clocks enter at the south edge. ``clk`` reaches the four tile clock pins at
the die centre over a balanced trunk in the south channel. The whole top tree
is delayed until the mean arrival of the top registers equals the tile pins'
arrival plus the tile's insertion delay, taken from the tile's timing views as
the mean of their shortest and longest clock paths. The top registers that talk
to a tile are then clocked with the tile's port registers, and ``aclk`` is
matched to ``clk``. Each SRAM clock pin is balanced with the registers that
capture its outputs, except in the 160 MHz grade, where it leads them
(section 13.2). The uncertainty is 220 ps for setup and 50 ps for hold.


12 Sizes and Margins
====================

The figures below were first derived from the plan's counts, the kit's data
and the timing of sections 2 and 6. The first synthesis then gave the cell
counts of section 12.4. The planned sizes are corrected to these counts rather
than padded or cut, and each derivation is followed by the size as built and
the run that gave it.

12.1 Tile outline
-----------------

The tile core is sized for 56% utilization of cells, taps and macros. The
macro areas follow from the kit's abstracts, as shown in the following table.

========================  ===================  ======  =============
Macro                     Size (um)            Count   Area (um^2)
========================  ===================  ======  =============
RM_IHPSG13_2P_256x16      419.95 x 136.97      2       115,041
RM_IHPSG13_2P_256x32      702.83 x 136.97      1       96,267
Total                                                  211,308
========================  ===================  ======  =============

A 1,350 um by 725 um outline has 978,750 um^2, of which 56% is 548,100 um^2.
The macros take 211,308 um^2, which leaves 336,792 um^2 for cells and taps, or
21 um^2 per cell for the planned 16,000 cells (estimate). The tile holds
16 x 68 = 1,088 per-beamlet register bits. As scan flip-flops with reset
(68.9 um^2 each in the kit) they take about 75,000 um^2, which leaves about
17.6 um^2 for each of the other 14,900 cells, against 7.3 um^2 for a two-input
NAND.

The macro rows fit the outline. The south edge holds 839.9 um of de-skew
buffers and the pin window. The north edge holds 702.8 um of window. Two macro
rows take 273.9 um of the height, which leaves a datapath band of about 450 um
(119 rows of 3.78 um).

The die follows from the tiles. Two tiles and the channel are
2 x 1,350 + 40 = 2,740 um wide, and two tiles and the arm are
2 x 725 + 340 = 1,790 um high. With a 20 um margin on every side the die is
2,780 um by 1,830 um.

As built, the outline was sized from the synthesized tile at RTL freeze,
with every flop counted as a scan flop, at the same utilization. It is
1,448.16 um by 786.24 um (1,138,598 um^2) at 55.9%, 7% wider and 8% taller
than planned. The die grows with the tile to 2,976.48 um by 1,958.04 um
(5,828,067 um^2, 1.52 to 1), with a channel of 39.84 um and an arm of
340.20 um (Starflower-BDM Floorplan, section 1.1).

This outline is frozen. The floorplans of both levels take their die from
these figures, so a later netlist moves the utilization and never the
outline, the tile pins or the top's floorplan. The locked limits hold it
as a goal on the die area of at most 1,138,700 um^2 for the tile and
5,828,100 um^2 for the top.

12.2 SRAM timing
----------------

The kit's slow-corner tables (1.08 V, 125 C) give the RM_IHPSG13_2P_256x32 a
clock-to-output of 5.25 ns to 5.57 ns, the largest at the slowest clock slew
and the largest load of the table. With the 5% derate this is 5.85 ns. The
period is 7.299 ns and the setup uncertainty 0.22 ns, which leaves
7.299 - 5.85 - 0.22 = 1.23 ns for the wire to the capture register and its
setup. This is why every SRAM output is registered beside its macro with no
logic in between, and why the macro's clock pin is balanced with its capture
registers.

The data and mask inputs need 1.03 ns of hold at the sharpest clock slew of the
same tables, and more at slower clock slews (1.13 ns at 0.35 ns). The flow pads
these inputs with delay cells for the slew that its clock tree achieves.

12.3 Rescan loop
----------------

The rescan loop runs from a pixel's last de-skew read to the revisit in the
scan generator's position register. Its limit is 16 cycles. The allocation in
the following table follows the cycles of sections 2.3 and 6.5.

==================================================  ===========  ======
Stage                                               Cycles       Count
==================================================  ===========  ======
de-skew read, data captured beside the macro        R, R+1       2
interpolation                                       R+2          1
square and accumulate                               R+3 to R+5   3
SNR test                                            R+6 to R+9   4
short mask into the tile's flag register            R+10         1
flag pin to the top's reduction register            R+11         1
enable mask, request and pre-emption decision       R+12         1
position register, abort and delay line cancel      R+13         1
``defl_valid`` visible at the port                  R+14
Total                                                            14
Spare                                                            2
==================================================  ===========  ======

The queue's SRAM read is not on the loop, because a revisit takes its position
from the reduction. The loop crosses the tile boundary once (R+11), which is
why the flag pins and the scan generator meet at the die centre. Every
testbench run with a revisit measures 14 cycles (Design Review, section 1).

The beamlet enables of release 1.1 act in R+12, between the reduction register
and the decision register (section 6.4). They add one level of AND gates in
front of the request and the decision register in that cycle and no register,
so the loop stays at 14 cycles with 2 spare. The flag pins keep their release
1.0 loads, and the R+11 stage across the tile boundary is unchanged.

12.4 Cell count
---------------

The plan counted 13,400 of the tile's own cells and planned 16,000 with the
clock tree and repair. The first synthesis (``make synth-tile``) gave the
tile 16,710 cells with its three SRAMs, of which 4,488 are flops. The cells by
unit are given in the following table.

=============================================  ======  ======
Unit                                           Cells   Flops
=============================================  ======  ======
SNR lanes, two                                 5,863   600
record reader and mean                         3,435   1,316
accumulators, two lanes                        2,995   1,368
finish unit                                    1,516   598
de-skew lanes, two, with their SRAMs           1,280   146
tile registers                                 503     170
pixel control                                  474     178
pixel window, with its SRAM                    94      38
port registers and joining logic               550     74
Total                                          16,710  4,488
=============================================  ======  ======

The first synthesis of the top (``make synth-top``) gave 15,334 standard cells
besides the three queue macros and the four tiles. The main units are given in
the following table, and the Starflower-BDM Floorplan, section 2.3 lists the
rest.

=============================================  ======
Unit                                           Cells
=============================================  ======
scan generator, slot table and delay line      7,752
merge                                          3,076
output skid buffer                             1,177
register file                                  1,071
rescan queue control                           902
others                                         1,356
Total                                          15,334
=============================================  ======

The tile is 5% above its estimate of 16,000 cells and the top 28% above its
estimate of 12,000, mostly in the slot table and the merge, which hold their
state in flops. ``BEAMLETS`` stays 16. A beamlet costs about 200 cells, so 12
beamlets would save about 800, but four tiles of 12 beamlets serve only 48 of
the 64 beamlets, and the top is built for 16. The planned sizes are corrected
to these counts instead.

The counts are given at three stages. The synthesized count is the netlist
as the floorplan reads it. The placed count is taken after global placement,
before the clock tree and repair, and equals the synthesized one because the
scan swap replaces flops one for one and the kit's rows need no tap cells.
The final count is the routed database without filler cells. The counts are
given in the following table, from ``scripts/cell_counts.py`` on the
layout of run Top route 02.

=============  ========  =======  ===============
Stage          Tile      Top      Four tiles, top
=============  ========  =======  ===============
synthesized    16,808    15,376   82,608
placed         16,808    15,376   82,608
final          20,353    20,137   101,549
=============  ========  =======  ===============

The estimate of about 76,000 cells as placed is the sum of the planned
counts, which include the clock tree and repair, so it compares with the
final count of 101,549, which is 34% above it. The synthesized logic
accounts for 6,600 of the difference, 800 in each tile and 3,400 at the
top. The rest is inserted by the flow, as given in the following table for
the final databases, while repair removes or replaces 550 synthesized cells
in the tile and 1,629 at the top.

===========================  ======  =====
Inserted cells               Tile    Top
===========================  ======  =====
reset and scan-enable trees  1,289   471
timing and design repair     999     3,358
clock tree                   828     530
tie cells of scan flops      558     767
hold buffers                 238     428
port buffers                 100     232
antenna diodes               83      603
===========================  ======  =====

The tile's reset and scan-enable trees are large because every one of its
4,488 flops takes both nets. Every scan flop has a reset pin, so a flop
without a reset gets a tie cell, and every unused pin of a queue SRAM at the
top is tied as well. The planned sizes are therefore corrected to about
20,400 cells a tile and 20,100 at the top as placed, about 101,500 in all.

The sign-off's size check takes a base of twice each estimate, 32,000 cells
for the tile and 24,000 for the top, because synthesis settings alone move a
count by about half. The estimates themselves stay as stated above.

12.5 Channel and pin capacity
-----------------------------

Capacities are counted as in the pin-capacity model of "Piano: A
Multi-Constraint Pin Assignment-Aware Floorplanner", as the floor of the free
edge over the track pitch for each layer that runs across the edge. The
pitches come from the IHP SG13G2 technology LEF. Metal2 and Metal4 run
vertically at 0.48 um, Metal3 and Metal5 horizontally at 0.42 um, TopMetal1
vertically at 2.28 um and TopMetal2 horizontally at 4.0 um. Metal1 holds the
cell rails and TopMetal2 the top grid, so neither is counted. TopMetal1 also
carries the top grid and is listed apart.

The tile's pin window is its south edge less the two de-skew buffers and a
10 um gap west of, between and east of them, which leaves
1,350 - 2 x 419.95 - 3 x 10 = 480.1 um.

The capacities are given in the following table.

=====================  ==========  ============  =============  =======  =========
Edge or channel        Free edge   Layers        Tracks         Signals  Use
=====================  ==========  ============  =============  =======  =========
south channel          40 um       M2, M4        83 + 83 = 166  128      77%
                                   TopMetal1     17 (grid)
north channel          40 um       M2, M4        166            33       20%
west edge of the arm   340 um      M3, M5        809 + 809      98       6%
east edge of the arm   340 um      M3, M5        809 + 809      68       4%
tile pin window        480.1 um    M2, M4        1,000 + 1,000  139      7%
=====================  ==========  ============  =============  =======  =========

The south channel carries 106 AXI4-Lite signals, four clocks and resets and 18
test signals, so it is the tightest edge. The tile count is that of the tile
port list in the Interface Specification. The counts for the tile and die as
built are given in the Starflower-BDM Floorplan, section 3.2. The south
channel stays the tightest edge there, with 126 signals on 166 tracks (76%)
and the two clocks on TopMetal1.


13 The 160 MHz Grade
====================

The 160 MHz grade is release 2.0. It has the function, registers, ports,
memories and outlines of release 1.2 and is laid out anew from the 1.2 RTL
at a core clock of 6.25 ns. Each beamlet is then sampled at
2 x 160 / 16 = 20 MS/s. Releases 1.0 to 1.2 stay as they are and keep their
own constraints. The grade's limits, its two configurations
(``bdm_tile_160`` and ``bdm_top_160``), its constraints and its layout
settings are files of its own, and the modules keep their names.

13.1 Clocks and ports
---------------------

The clocks of the grade are given in the following table. Uncertainty, OCV
and the hold corner are those of section 11.

=====  ===========  ============  ===============================
Clock  func period  shift period  Relation
=====  ===========  ============  ===============================
clk    6.25 ns      40 ns         core
aclk   12.5 ns      40 ns         divided from clk, phase aligned
=====  ===========  ============  ===============================

The neighbours keep their timing in absolute time, so every inside share
shrinks by the whole 1.049 ns of the shorter period (2.098 ns on ``aclk``).
The inside share is the period less the outside delay and the 0.22 ns of
setup uncertainty. As in 1.x, every port delay counts from the mean clock
arrival at the level's own registers, so the clock's insertion delay is
not taken from these shares. The ports at 160 MHz are given in the
following table.

===================================  ========  =========  ======  ======
Port group                           Clock     Outside    Inside  1.x
===================================  ========  =========  ======  ======
``smp_*`` samples, in                clk       2.9 ns     3.13    4.18
``pix_ready``, in                    clk       3.3 ns     2.73    3.78
``pix_*``, out                       clk       3.3 ns     2.73    3.78
``defl_*`` scan position, out        clk       4.0 ns     2.03    3.08
``rst_n``, ``test_mode``, scan       clk       1.459 ns   4.57    5.62
``s_axi_*``, in and out              aclk      7.3 ns     4.98    7.08
``aresetn``                          aclk      2.919 ns   9.36    11.46
===================================  ========  =========  ======  ======

Reset, test and scan ports keep the outside times of 1.x (20% of the 1.x
periods) in absolute time, like the other neighbours. Every other figure of
release 1.2 stands: the outlines (section 12.1), 56% utilization as sized,
plain channels of at most 40 um, IR drop within 2.0% in the tile and 1.0%
at the top, the routing layers and grids, a rescan latency of exactly 14
cycles, 2,000 records per 1,000 cycles at a dwell of 4, and one set of tile
port budgets for all four placements.

13.2 SRAM read and capture clock
--------------------------------

The SRAM read sets the pace. The kit's slow tables give the
RM_IHPSG13_2P_256x32 a clock-to-output of 5.25 ns to 5.57 ns and the
RM_IHPSG13_2P_256x16 0.18 ns less. With the 5% derate the 256x32 takes
5.51 ns to 5.85 ns, against the 6.25 - 0.22 = 6.03 ns that the period
leaves. The scan flop that captures the data needs 0.11 ns to 0.32 ns of
setup at the slow corner, and the wire from the macro pin about 0.05 ns, so
a capture register clocked with its macro misses by up to
5.85 + 0.05 + 0.32 - 6.03 = 0.19 ns at the worst entry of the tables. The
1.2 tile's worst path, a de-skew read with +0.951 ns at 7.299 ns, would have
-0.098 ns at 6.25 ns. Low clock slew and load at the macros therefore do not
close the read alone.

Each SRAM is therefore clocked ahead of the registers that capture its read
data. Every capture register of a macro is clocked 0.25 ns to 0.85 ns after
the macro's clock pins at the slow corner, the earliest capture register
counting for setup and the latest for hold, and the flow aims the mean at
0.70 ns. The lead is made on the macro's side. The macro's clock buffer is
fed from the point of the ungated register tree, within 600 um of the
macro, whose arrival plus one buffer comes nearest to that aim, and is then
sized to it. The capture registers stay on the register tree with every
other register, and the capture cell stays the scan flop, so the chains are
unchanged. ``make sram-lead-grade`` holds the routed layout to the window
with extracted wires and fails on any capture register outside it.

Because the captures are not clocked late, the stage behind them keeps the
whole 6.03 ns. It covers the interpolation at R+2 behind the de-skew reads,
the merge behind the window reads, and the queue's use of its captured
position and mask words. The lead's cost falls on the macros' inputs
instead (section 13.3). Had the captures been delayed, that stage would
have had 6.03 - 0.85 = 5.18 ns at the window's upper end.

A tile view writes the shortest and longest clock paths to any sink, and
with a leading macro the shortest is now a macro clock pin. The top
therefore aims its registers at the tile pins' arrival plus the tile's
longest clock path, in place of the mean of the two that section 11 uses,
so that the top's registers stay in step with the tile's port registers.

13.3 SRAM inputs and hold
-------------------------

A macro that is clocked early gives its inputs that much less time and that
much more hold. The enables need the most setup in the slow tables
(``MEN`` and ``WEN`` 0.85 ns, ``REN`` 0.46 ns), while address and data may
arrive after the edge (setup of -0.20 ns and -0.16 ns at most). An enable
therefore has 6.03 - 0.85 - 0.85 = 4.33 ns from its register at the
window's upper end, and address and data have more. At the fast corner the
inputs need up to 0.64 ns of hold on the address, 0.46 ns on data and mask
and 0.49 ns on the enables. The lead at the fast corner (about a third of
the slow one) counts toward that, so the flow pads fewer inputs with delay
cells than in 1.x. The capture registers see the macro's fast clock to
output of at least 1.91 ns, far above their hold.

13.4 Tile port budgets
----------------------

The tile keeps one set of port budgets for all four placements, with 60%
of the period outside, which is 3.75 ns outside and 2.5 ns inside at 6.25 ns
(4.379 ns and 2.92 ns in 1.x). The tile's own constraints charge the 0.22 ns
of uncertainty inside, so a tile path from a pin to its edge register has
2.28 ns, and a crossing from register to register has 6.03 ns in flat
timing. Every tile input is registered at the tile edge and every output
comes from a register, so the inside share holds a port buffer, the wire to
the edge register and its setup.

In release 1.2 the largest outside share was 4.131 ns, at ``rec_valid`` of
``u_tile3``, which exceeds 3.75 ns. Its cause is the wire from the tile's
pin window to the merge's record registers at the top's centre and the
logic in front of them. The grade lays the top out anew at 6.25 ns, so the
placer and repair see the tighter budget, and flat timing at 6.25 ns with
extracted parasitics checks the outside share of every tile pin in all
four placements. Should a pin still exceed 3.75 ns, its receiving registers
are fenced beside the tile's pin window, as the centre sample register is
fenced in the arm (Starflower-BDM Floorplan, section 2.1).

13.5 Rescan loop
----------------

The loop keeps the cycles of section 12.3. The testbenches require a
rescan latency of exactly 14 cycles, the tile's flag at R+11 and each record
two cycles after ``rec_ready``, so the two spare cycles of the loop are not
available to the grade and no stage can be added on these paths. The two
cycles that leave the tile or the reduction have the following budgets at
6.25 ns.

=====  ==================================================  ===============
Cycle  Path                                                Budget
=====  ==================================================  ===============
R+11   tile flag register, flag pin, top reduction         2.28 ns inside,
       register                                            3.75 ns outside
R+12   reduction register, beamlet enables, request and    6.03 ns
       pre-emption decision, decision register
=====  ==================================================  ===============

The R+12 stage lies wholly at the top's centre, beside the flag pins of the
four tiles. Release 1.2 added one level of AND gates to it (section 12.3).

13.6 Scan position, pixel and AXI ports
---------------------------------------

The scan position has 2.03 ns from its register to the north edge, of which
the wire across half the die takes the most. The time counts from the mean
clock arrival at the top's registers (section 13.1), so the 1.x convention
leaves the insertion delay to the chip's clock plan and the integration
notes give it. The ``defl_*`` registers are placed at the north end of the
scan generator, as in 1.x. The pixel port has 2.73 ns each way at the east
edge, and its output skid buffer registers every output. The AXI4-Lite port
keeps 4.98 ns inside on ``aclk``, and its requests reach the register file
over a full ``clk`` cycle, as in 1.x.

13.7 Trial
----------

The 1.2 RTL was synthesized at 6.25 ns and placed on the 1.x floorplans with
the 1.x flow, scan, clock gates, OCV and uncertainty, under the grade's
constraints and none of its settings (``make trial-grade``, run record
grade_trial_01). The worst setup slack by class at the slow corner, with
ideal clocks and ``test_mode`` held at 0 as sign-off holds it, is given in
the following table.

==========================================  ======  ======  ==============================
Class                                       Tile    Top     Worst path
==========================================  ======  ======  ==============================
SRAM reads                                  +0.126  +0.158  window read into its capture
SRAM inputs                                 +4.159  +3.372  read enables into ``B_MEN``
tile ports, tile side and top side          +1.057  +1.342  ``smp_data``, ``rec_valid``
rescan loop (flag pins, R+11)                       +4.009  ``u_tile1/flag_valid``
top logic (R+12 and scan generator)                 +0.445  delay line to slot table
tile logic                                  +0.075          ``dwell`` into the SNR count
AXI                                                 +1.117  request address to
                                                            QUEUE_DROPS
scan position                                       +0.572  ``defl_x[1]``
pixel output                                        +0.848  ``pix_ready`` into the skid
==========================================  ======  ======  ==============================

Every class met its period at placement with ideal clocks. Laid out to
the end with the 1.x clock tree, the grade missed on the SRAM reads alone:
the 1.x method of hanging each macro on its captures' leaf found no free
leaf feeder in the tile's new tree, and the top's queue reads, balanced
with their captures, missed by 0.060 ns at 22 endpoints after routing.

13.8 Plan by class
------------------

The fixes follow the classes of the trial, each at its cause.

==============  ===========================================================
Class           Plan
==============  ===========================================================
SRAM reads      clock each macro 0.25 ns to 0.85 ns ahead of its capture
                registers (section 13.2), at both levels
SRAM inputs     accept the lead's cost (section 13.3), no change
tile ports      the top aims its registers at the tile's longest clock
                path (section 13.2); flat timing holds the 3.75 ns
                outside share in all four placements, and a pin over it
                gets its receiving registers fenced (section 13.4)
rescan loop     none, the 1.x placement of the reduction at the centre
tile logic      timing repair of the flow, no RTL change (the ``dwell``
                register into the SNR count is an ordinary path)
top logic       timing repair of the flow, no RTL change
AXI             none
scan position   none, the registers stay at the north end
pixel output    none
==============  ===========================================================

No RTL change is planned, because no class needs one, so the grade's
netlists are compared with the 1.2 RTL itself. Synthesis keeps the 1.x
settings, since its slack before layout (-0.478 ns in the tile and
-0.537 ns at the top, with ideal clocks and wires by fanout) is made up by
the layout's repair. The grade's flow places spare cells from placement on
(section 13.9).

13.9 Spare cells, area and supply
---------------------------------

Each level places spare clusters at placement, on the legal placement, so
that every logic cell has a spare of every kind within about 150 um. Each
cluster holds one cell of each of the nine kinds of release 1.1, a second
AND2 and a second inverter, because the 1.2 change used those two kinds and
left 1,095 logic cells beyond 150 um of an unused AND2. The spare flops are
clocked from the tree built after them, and every other spare input is
tied low. The reach of 150 um sets the number of clusters, about 30 in the
tile and 27 at the top, so the spares come to about 1.5% of the final
cells rather than 1%, and about 0.5% of the tile's core area. The floorplan
check counts the utilization without them, since the outline was sized for
the logic.

The outlines, grids and utilization of 1.x stand. The grade's synthesized
netlist has the tile's 16,808 cells of 1.x, so the placed utilization
stays at 58.6% as in 1.x, with the spares on top. The static IR drop
scales with the clock for the same activity, by 7.299 / 6.25 = 1.17, from
0.037% in the 1.x tile and 0.070% at the 1.2 top (run records
signoff_clean_05 and tile_signoff_03), far inside 2.0% and 1.0%. Both
levels stay far below the cell ceilings of the limits.

13.10 As built
--------------

The grade's layouts met every class of section 13.8 (run records
grade_layout_01 and grade_signoff_01). The SRAM clock leads came out at
0.517 ns to 0.832 ns over every capture register of the six macros, every
class of path kept at least 0.43 ns of setup slack in the flow, the stage
behind the captures with its whole 6.03 ns among them, and the largest
outside share of a tile port is 3.699 ns, at ``rec_valid`` of
``u_tile3``.

The cell counts at the three stages of section 12.4 are given in the
following table beside release 1.2. The 1.2 top is the 1.0 top's layout
with the changes of 1.1 and 1.2, so it has no placed count of its own, and
its synthesized count is that of its signed-off netlist.

=============  =========  =========  =========  =========
Stage          Tile 2.0   Top 2.0    Tile 1.2   Top 1.2
=============  =========  =========  =========  =========
synthesized    16,808     15,855     16,808     15,921
placed         16,808     15,855     16,808
final          21,017     20,691     20,665     21,904
=============  =========  =========  =========  =========

The final cells by kind are given in the following table. Synthesis at
6.25 ns gave the tile the same count as at 7.299 ns in a different
netlist, and the top 66 cells fewer than the 1.2 netlist.

===========================  ========  ========  ========  ========
Kind                         Tile 2.0  Top 2.0   Tile 1.2  Top 1.2
===========================  ========  ========  ========  ========
synthesized logic            16,289    14,146    16,258    14,373
clock tree                   1,146     554       828       530
timing and design repair     1,023     3,593     999       4,058
hold buffers                 101       175       238       569
reset and scan-enable trees  1,289     321       1,289     471
tie cells                    647       836       636       842
port buffers                 109       210       100       232
antenna diodes               83        602       83        603
spare cells                  330       253       234       225
scan lockup latch            0         1         0         1
===========================  ========  ========  ========  ========

The tighter clock added 318 cells to the tile's clock tree, whose trunk
is now built of inverter pairs, and 24 repair cells. The leading macros
need less hold padding on their inputs, so the hold buffers fell by 137
in the tile and by 394 at the top. The top's repair, reset trees and
logic are smaller than those of 1.2, whose layout carries the repairs of
the 1.1 change. With four tiles the grade has 104,759 cells, against
104,564 in release 1.2.



14 Release 2.1 power recovery
=============================

Release 2.1 is the 160 MHz grade of section 13 with its power cut by at
least 15% at each level, by clock gating of register groups whose loads
are used only on valid cycles or that are written rarely. The levels are
``bdm_tile_160lp`` and ``bdm_top_160lp``. Function, timing targets,
floorplans, spares and test are those of release 2.0.

14.1 Goals and measurement
--------------------------

Power is the sign-off's figure for the locked benches' ``+test=workload``
run at the constraints' period, over the whole run, at the default corner,
with each tile counted at its own run's figure. The goals are given in the
following table. Each level must make its own 15%, so a tile above
44.6 mW misses the release's target at both levels, whatever the top's
total shows.

======================================  =========  =========  ==========
Figure                                  2.0        2.1 goal   Plan bound
======================================  =========  =========  ==========
tile ``power_mw``                       52.56 mW   44.6 mW    43.8 mW
top ``power_mw``, four tiles included   245.17 mW  208.3 mW   205.3 mW
top's own logic                         34.91 mW   29.6 mW    29.6 mW
======================================  =========  =========  ==========

The tile bench drives random data on the configuration and command buses
(``cfg_addr``, ``cfg_data``, ``pcmd_*``) on about half the cycles, while
``cfg_valid`` is high on 0.2% of them and the top holds these pins still.
About 0.76 mW of the tile's figure, and 3.0 mW of the top's, is therefore
power that the product never draws. The plan must meet its bounds, the
last column, without that saving, and no measure of this release touches
those port registers.

14.2 Power of release 2.0
-------------------------

The instance power of the 2.0 release run (signoff_clean_06), sorted by
the registers' clock source, is given in the following table in mW, with
the register count in parentheses. A register is free when its clock pin
is reached from the clock port through buffers and inverters alone, and
gated when a clock gate lies on the way. Other cells are logic, macros,
clock buffers and repair buffers. ``scripts/power_table.py`` sorts the
run's instance power this way.

========================  ============  ===========  =====  =======
Tile unit                 Free          Gated        Other  Total
========================  ============  ===========  =====  =======
de-skew lanes, 2 macros   1.62 (146)                 11.23  12.85
accumulators              4.21 (408)    3.55 (960)   1.02   8.78
SNR lanes                 5.76 (600)                 2.31   8.07
finish                    2.35 (310)    0.77 (288)   0.18   3.30
mean divider              3.09 (423)                 0.18   3.27
window, 1 macro           0.29 (38)                  2.38   2.68
record reader             0.67 (93)     0.62 (800)   0.21   1.51
pixel control             1.36 (178)                 0.05   1.41
port registers            0.84 (74)                         0.84
tile registers            0.30 (42)     0.43 (128)   0.08   0.82
spare cells               0.20 (30)                         0.20
clock tree                                           7.42   7.42
repair buffers                                       1.42   1.42
total                     20.70 (2342)  5.37 (2176)  26.49  52.56
========================  ============  ===========  =====  =======

The macros take 12.91 mW of the total and the clock buffers and gates
7.63 mW. A free register draws about 7 uW on the workload even when its
data never change (528 such registers in the tile draw 7.2 uW each), which
is its clock pin's internal power at 160 MHz. Behind a closed gate a
register draws 0.1 uW to 0.2 uW if its data input is still (the record
reader's pixel entries), but about 3.7 uW if its data input toggles on 40%
of the cycles (the accumulators' beamlet registers, whose input
``sum_next`` changes with every read). A closed gate therefore saves the
clock and leaves the data input's share.

The top's own power is given in the following table in the same way. It
has no gated register in 2.0.

========================  ============  =====  =======
Top unit                  Free          Other  Total
========================  ============  =====  =======
scan generator            10.76 (1630)  0.05   10.81
merge                     4.30 (654)    0.29   4.59
sample stages             2.46 (196)           2.46
register file             2.06 (299)           2.06
queue, 3 macros           1.66 (241)           1.66
output skid               1.22 (134)    0.29   1.51
reduction                 0.47 (69)            0.47
AXI slave, reset control  0.42 (118)           0.43
spare cells               0.15 (23)            0.15
clock tree                              8.27   8.27
repair buffers            0.01 (1)      2.48   2.49
total                     23.52 (3365)  11.39  34.91
========================  ============  =====  =======

2,071 of the top's free registers never see a data toggle on the workload
and draw 14.1 mW between them. Among them are the slot table's group
contents (896 registers, 5.99 mW), the delay line's entries (368,
2.34 mW), the register file (299, 2.06 mW), the queue's captured words
(188, 1.30 mW) and the scan generator's wide decision and mask registers
(218, 1.49 mW). The merge's record buffer (480 registers, 3.08 mW) has
four entries for each tile, and each entry is written on about one cycle
in eight.

14.3 Clock gates
----------------

Every gate is an instance of the clock-gate wrapper, the kit's latch-based
gate with a test enable, as the accumulators' beamlet registers already
use. Its test enable is ``test_mode``, so every gate is open in test mode
and every chain shifts and captures as in 2.0. Its enable is the group's
load condition or-ed with the inverted reset, as in the 1.x gates, so the
gate is open while the reset is asserted. Every gated group also has an
asynchronous reset, but a reset that is already low when a simulation
starts gives no falling edge, and the top's register file then kept its
power-up contents in the bench runs (``DWELL`` read 0 where its reset value
is 4) until the reset term was restored. The clock edges in reset clear
the group in that case.

A gated register takes the value that it takes in 2.0 on every cycle on
which that value can be used. Where a group is used only on valid cycles,
it now holds its last valid load in between, where 2.0 loads on every
cycle. Register names stay as in 2.0, so the 2.1 RTL is compared with the
1.2 RTL register for register with the gates held open, which checks the
data paths but not the enables. The enables are checked by the locked
bench runs, in which a closed gate on a used value fails a record or a
flag.

The gate is placed ahead of its group's leaves, so its clock arrives
earlier than theirs by the gated subtree's delay, about 0.3 ns to 0.5 ns
at the slow corner. An enable therefore has the period less the
uncertainty, the gate's setup, that subtree delay and the OCV on it,
about 6.25 - 0.22 - 0.15 - 0.5 - 0.03 = 5.35 ns from its register. Every
enable comes from registers of its own level. No enable is taken from a
tile pin, because the closest pin, ``rec_valid`` of ``u_tile3``, keeps only
0.051 ns of its 3.75 ns outside share, and a gate would take 0.1 ns to
0.3 ns more from it.

The tile's gate groups are given in the following table, with each
enable's duty on the 2.0 workload (the share of cycles on which it is
high, from the run's activity) and the registers behind it. An enable is
named by the stage that feeds its group.

==============================  ================================  =====  =========
Group                           Enable                            Duty   Registers
==============================  ================================  =====  =========
accumulator results, 2 gates    final read in tag stage 5         0.245  96
SNR lane stages, 8 gates        final read in tag stages 6 to 9   0.245  600
mean divider stages, 9 gates    valid of the feeding stage        0.491  414
finish pipeline, 6 gates        valid of the feeding stage        0.491  282
==============================  ================================  =====  =========

The SNR lanes and the accumulators' result registers ahead of them carry
the tile's goal. A read's result is used only on the last frame of a
pixel (``tag_final``), which is a quarter of the reads on the workload, so
their 696 registers load on a quarter of the cycles. Every SNR stage takes
its operands from a gated stage, so the lanes' 5,173 logic cells see new
operands only on those cycles and the gates isolate the lanes' arithmetic
without isolation cells. The accumulators' results are the exception,
since their input is the read in progress, which changes on most cycles.
Pixel control supplies the final-read condition of tag stages 5 to 9 from
its tag registers. The mean divider and the finish pipeline each carry a
valid bit per stage that stays on the free tree, and each stage's data
registers are gated with the valid of the stage that feeds them.

The SRAM capture registers stay on the ungated tree, as section 13.2
requires. In the tile these are the de-skew lanes' and the window's
captures, and no gate is placed in either unit. At the top they are the
queue's captured position and mask words, which stay free although their
data never change on the workload. The held words that load from them or
from a push stay free as well, because their enable comes through the
delay line and the queue pointers and reached a gate 0.44 ns late.

The top's gate groups take each register's full load condition from its
RTL. Each slot-table entry gets one gate for its group contents, enabled by
the delivery to that slot. Each delay-line entry is gated by its write.
Each register of the register file is gated by its load condition, which
for a count such as ``QUEUE_DROPS`` is its write strobe or its update. The
scan generator's decision and mask registers and the reduction's mask are
gated by their loads. Each entry of the merge's record buffer is gated by
its write pointer and a registered condition that is high in every cycle
in which its tile may send a record, and ``rec_valid`` stays on the data
side and selects the load. A tile sends a record exactly two cycles after
it samples ``rec_ready``, so a record can arrive at the merge in the third
cycle after the merge's ``rec_ready`` register is set, and the condition
is ``rec_ready`` delayed by that many registers. A simulation assertion in
the merge fails if a record arrives outside the condition.

Two load conditions end the top's tightest paths in 2.0: the delivery into
the slot table (+0.445 ns at placement) and the decision register at
R+12, which can take no extra stage because the rescan latency is exactly
14 cycles. Their gates are judged at placement by name. A group whose
enable misses keeps its gate at its leaves or stays free, and the top has
margin enough to lose either.

14.4 Savings
------------

The saving of a group is the share of the cycles on which its gate is
closed times its registers' 2.0 power, where the stage that feeds it holds
too. Where the input keeps toggling, a closed register keeps about 3.7 uW.
Leaf buffers follow their registers: the tile's free tree has 447 leaf
buffers for 2,342 registers, about 11.6 uW a leaf for 5.24 registers, so
the 1,315 registers of the gated groups have about 2.91 mW of leaves and
save the same share. The tile's expected savings are given in the
following table.

=============================  ========  ======  ========
Measure                        2.0 mW    Duty    Saving
=============================  ========  ======  ========
SNR lane registers             5.76      0.245   4.35
SNR lane logic                 2.31      0.245   1.74
accumulator results            1.01      0.245   0.49
mean divider data              3.04      0.491   1.55
finish stage data              1.59      0.491   0.81
leaf buffers of these groups   2.91      mixed   1.86
finish buffer inputs held      0.77              0.40
gates and their enables                          -0.25
total                                            10.95
=============================  ========  ======  ========

The tile is expected at about 41.6 mW, 2.2 mW inside the 43.8 mW bound.
Hold-replacing gates alone would not do it, since the holds that the
tile's RTL already has cover only about 1.5 mW of its free tree. Gating
all 2,342 free registers with every gate shut would save at most their
20.70 mW and about 5.2 mW of leaves.

At the top the gated groups other than the record buffer hold 1,939
registers drawing 12.94 mW in 2.0, whose enables are high on far fewer
than one cycle in eight, and whose data inputs are still. With their
leaves they are expected to save about 14 mW. The record buffer's entries
save little, because their inputs follow the tiles' record pins and each
tile's write pointer rests on entry 0 between groups of 16 records, with
that entry open whenever its tile may send. The workload opens entries 1
to 3 on 12% of the cycles and entry 0 on 64% for tiles 0 and 1 and on 15%
for tiles 2 and 3 (``make gate-duty-lp``). The top's own logic
is expected at about 21 mW against the 29.6 mW goal, and the top's total
at about 4 x 41.6 + 21 = 187 mW.

No SRAM measure is planned. The de-skew macros are written and read on
almost every cycle and every access is used, the window is read only for a
merge or a record, and the queue macros draw next to nothing on the
workload. The macros keep the enable timing of section 13.3. No operand
isolation cells are planned either, because the wide arithmetic of the
SNR lanes and the divider sits between gated registers.

14.5 Mutants
------------

A gate on a register whose value is unused when idle saves power only,
so a mutant that holds it open changes nothing at the ports. The sign-off
replaces such a mutant when its proof finishes, and one whose proof stays
open counts against the draw. The tile has one mutant of margin (27 of 30
against 26), so its gates use few enable expressions: one final-read
condition per tag stage, shared by both lanes, and the existing valid bits
of the divider and the finish pipeline. The reset term of each gate is a
further site: removing it changes a group only when the reset is low from
the start, which the bench runs do not reach on every group. The draw of
each level is reported as measured, and a new survivor is named with the
test that could reach it.

14.6 Layout
-----------

Both levels are laid out anew on the 2.0 floorplans with the 2.0 settings.
The gated groups get their own subtrees below their gates, and the gate is
placed at the root of its group. The free tree keeps the SRAM captures,
the port registers and the valid bits. The SRAM clock lead is derived
again from the new free tree as in section 13.2 and held to the same
window by ``make sram-lead-grade``.

The tile view's longest clock path may now end at a gated leaf. The top
aims its registers at that path (section 13.2), so a gated leaf later
than the tile's port registers would take its lateness from every input
share of the tile and from the hold of every tile output at the top. The
tile's port registers are on the free tree, and the tree is balanced over
gated and free leaves, so the view's longest path must stay within the
tile's clock skew of the port registers, which the tile's port skew check
and flat timing in all four placements show.

Lower power lowers the static IR drop of both levels. Further measures in
the layout (the free tree's leaf count, sizing off the critical paths,
repair and hold buffers) are taken only where the 2.1 power table shows
their share, and each from its paths.

14.7 As built
-------------

Both levels met the plan's bounds on their first routed layouts, and the
later rounds changed only the clock trees, the repair and the scan
stitching (run record lp_layout_01). The gated groups as built are given
in the following table with each enable's duty on the 2.1 workload, from
the tile's record run.

==============================  =====  =========  =====
Group                           Gates  Registers  Duty
==============================  =====  =========  =====
accumulator results             2      96         0.246
SNR lane stages                 8      600        0.246
mean divider stages             9      414        0.492
finish pipeline                 6      282        0.492
top slot table                  16     896        0.002
top delay line                  16     368        0.002
top record buffer               16     480        0.12 to 0.64
top register file               16     291        0.031 and less
top decision, bounds, command   3      203        0.031 and less
top merge descriptor and group  2      98         0.031
==============================  =====  =========  =====

The tile's 25 new gates leave 953 of its 4,521 registers on the free tree,
so 79% of them are behind a gate, and the top's 69 leave 1,042 of its
3,384 registers free. The power of both levels by unit and kind, against
2.0, is given in the Starflower-BDM Releases, section 4. The tile builds the gated subtrees below gates
placed at about 0.7 ns of the tree, so its clock latency rose from
1.224 ns to 1.944 ns at the slow corner, while its port registers sit at
1.790 ns on average. The tile view's longest clock path (2.520 ns) now ends
at a gated leaf, so the top aims at the mean of the port registers, which
each view session writes beside the view (integration notes, section 15).


15 Release 3.0 Compact Derivative
=================================

Release 3.0 is release 2.1 in smaller outlines. It keeps the function,
registers, ports, memories, clocks, timing targets and power of 2.1, and
every port behaves as in 2.1 in every cycle. The die is priced by area, and
the 2.1 outlines are those sized from the 1.0 netlist. The levels are
``bdm_tile_compact`` and ``bdm_top_compact``. Release 2.1 stays the
released 160 MHz grade and keeps building unchanged.

15.1 Goals
----------

The area and power goals are given in the following table. Each is a
ceiling of its own. Everything else of 2.1 stands and is measured again.

====================================  ============  ============
Figure                                2.1           3.0 goal
====================================  ============  ============
tile ``die_area_um2``                 1,138,601     1,047,500
top ``die_area_um2``                  5,828,067     5,361,800
tile ``power_mw``                     42.13 mW      43.0 mW
top ``power_mw``, four tiles          185.11 mW     188.8 mW
top ``power_without_macros_mw``       16.59 mW      16.9 mW
====================================  ============  ============

The outlines are not set by a target utilization. The tile core holds the
synthesized cells, with every flop counted as a scan flop, and the macros
at 56% (section 12.1). The top's arm holds the top's cells and queue
macros at no more than the 2.1 arm's 58.4%, so the arm's height follows
from its own contents. The die is two rows of two tiles, the arm, a plain
channel of 39.84 um and the 2.1 margins, at an aspect of about 1.5. The
area therefore has to come out of the netlist.

15.2 Area of release 2.1
------------------------

The cell area of the 2.1 tile at RTL freeze is given in the following
table in um^2 by unit and kind, with every flop counted as a scan flop
(``scripts/area_table.py`` on the synthesized netlist of the 2.1 release
run). Flops take 70% of the cells.

=========================  =======  =======  ========  =====  =======  =======
Unit                       Flops    Logic    Buffers   Gates  Cells    Macros
=========================  =======  =======  ========  =====  =======  =======
record reader and mean     83,571   17,465   3,039     1,265  105,340
accumulators, two lanes    86,883   15,046   905       555    103,389
SNR lanes, two             38,102   46,376   3,585     247    88,310
finish unit                37,975   8,239    778       432    47,424
de-skew lanes, two         9,272    10,268   916       0      20,456   115,041
tile registers             10,841   2,473    464       494    14,272
pixel control              11,304   2,274    386       0      13,964
port registers, joining    4,699    2,592    2,941     0      10,247
pixel window               2,413    196      269       0      2,878    96,267
Total                      285,060  104,928  13,285    2,992  406,280  211,308
=========================  =======  =======  ========  =====  =======  =======

The top's own cells as sized are given in the following table in the
same way.

=========================  =======  =======  ========  =====  =======  =======
Unit                       Flops    Logic    Buffers   Gates  Cells    Macros
=========================  =======  =======  ========  =====  =======  =======
scan generator             103,593  20,979   3,489     1,080  129,141
merge                      41,786   19,321   3,959     555    65,621
register file              18,988   5,507    782       494    25,771
rescan queue control       15,323   5,695    1,664     0      22,682   288,800
output skid buffer         8,510    8,126    1,404     0      18,040
AXI slave                  6,985    2,070    561       0      9,616
sample registers, two      12,446   0        0         0      12,446
reduction                  4,382    591      74        0      5,047
others                     508      3,996    1,578     0      6,098
Total                      212,521  66,286   13,512    2,128  294,462  288,800
=========================  =======  =======  ========  =====  =======  =======

Routing adds the clock, reset and scan-enable trees, repair and hold
buffers, tie cells, spares, lockup latches and antenna diodes. The cells of
both 2.1 layouts by kind are given in the following table in um^2, without
fill, from their final netlists. Most of what routing adds is buffers.

====================  =========  =========  =========  =========
Kind                  Tile, as   Tile,      Top, as    Top,
                      sized      routed     sized      routed
====================  =========  =========  =========  =========
flops                 285,060    287,147    212,521    215,179
latches               0          0          0          348
clock gates           2,992      2,992      2,128      2,128
logic                 104,928    111,213    66,286     69,661
buffers, inverters    13,285     56,629     13,512     64,665
tie cells             15         4,768      15         6,220
Total                 406,280    462,749    294,462    358,201
====================  =========  =========  =========  =========

15.3 Measures
-------------

The chosen measure turns the tile's four largest register arrays that are
written through a clock gate, one word at a time, into latch arrays. A
latch with reset (sg13g2_dlhrq_1, 27.22 um^2) replaces a scan flop
(63.50 um^2), which saves 36.29 um^2 a bit. The arrays are given in the
following table, with the saving derived from the bit count.

=================================  =======  =====  ======  =============
Array                              Words    Bits   Saving  Unit
=================================  =======  =====  ======  =============
beamlet words (held, S, Q)         2 x 8    960    34,836  accumulators
completed pixels (slot, mask)      16       320    11,612  record reader
output records                     16       480    17,418  record reader
lane 1 results                     8        288    10,451  finish unit
Total                                       2,048  74,317
=================================  =======  =====  ======  =============

A trial synthesis of the change gave 332,128 um^2 of cells as sized with
the Liberty areas, 74,152 um^2 (18.3%) less than 2.1, with 2,440 flops and
2,048 latches. The floorplan counts the same netlist from the LEF sizes as
332,171 um^2, and the outline is sized from that count. The rest of the
tile is unchanged, and so is the top's RTL. Spares are not part of the
count and are placed as in 2.1 (section 15.6).

The following measures were weighed against the 2.1 figures and not taken.

* Fewer stages in the mean divider, two radix-4 digits a stage, would save
  about 230 registers (14,600 um^2). The record latency would fall by four
  cycles, so window slots would be freed earlier, and under ``pix_ready``
  backpressure the position port would no longer match 2.1 cycle by cycle
  (section 6.3).
* An output FIFO of 8 records would save 240 registers (15,200 um^2). The
  credit loop of about 14 cycles would then carry fewer than one record a
  cycle, and slots would stay busy longer under backpressure, with the same
  effect on the position port.
* Sharing logic between the two lanes is not possible, because both lanes
  decide in the same cycle and the rescan loop has no spare stage inside
  the tile. No stage on the loop (section 12.3) is removed.
* A flop without reset saves nothing in this kit, because every flop has a
  reset pin and a flop without reset takes a tie cell. It would save only
  reset-tree buffers in the routed layout.
* The top's own state (slot table, delay line, record buffer) is about
  1,700 registers, but each um^2 saved in the arm saves 1.7 um^2 of die,
  against 7.1 um^2 for each um^2 saved in a tile, and the tiles' saving
  alone meets both goals.

15.4 Latch arrays
-----------------

Each word has its own write gate, ``bdm_latch_gate``, an sg13g2_slgcp_1 on
the inverted clock. The gate takes its enable while ``clk`` is high and is
open while ``clk`` is low, so a word is transparent in the second half of
its write cycle and closes at the rising edge that ends it. It then holds
what a register loaded by the same enable would have captured at that edge,
and the arrays' write data, enables and pointers are those of 2.1. The
enables lose their reset term, because the latches are cleared by
``reset_n`` as the registers were.

No word's value is used in its own write cycle, where a latch already
shows the new value and a register would still show the old one:

* a beamlet is written under tag FETCH+1 (section 2.3), and the held sample
  and the totals are read under tags 1 and FETCH, whose slots lie one to
  four slots ahead of the written one whatever gaps the sample stream has;
* a FIFO of the record reader selects the entry being written at its head
  only when it is empty, and its output is then not used (no pixel waits,
  no record waits); a completing pixel holds its own window slot, so at
  most 15 pixels wait when one completes, and a record holds one of the 16
  credits from its grant to its pop, so at most 15 records are stored when
  one is written;
* the finish unit takes its buffer head only in cycles without a lane
  result, which are the only cycles that write it.

At 6.25 ns the write enable has half a cycle from its registers, and the
gate's enable logic is two or three levels. Write data may arrive after the
opening edge and borrow up to the closing edge. A read path starts at the
opening edge, or later by what was borrowed, so a read has half a cycle
less than from a register. Every such path is timed, and none is cut by an
exception. The latch classes are given in the following table with their
slow-corner setup slack in a trial layout of the patch, against the 2.1
class that the path replaces.

=======================================  ===================  ========  =======
Class                                    Logic                2.1       Trial
=======================================  ===================  ========  =======
accumulator: fetch register, adder,      about 14 levels,     0.285 ns  1.344 ns
latch, fetch mux, fetch register         one cycle
finish buffer head to window address     10 to 12 levels      5.041 ns  0.395 ns
finish buffer head to reader grant       10 to 12 levels      4.422 ns  0.400 ns
record reader write gate enables         2 to 3 levels        full      0.587 ns
accumulator write gate enables           2 to 3 levels        full      0.650 ns
=======================================  ===================  ========  =======

The accumulator's words are read by the fetch mux while a word is
transparent, so the timer sees the loop from the fetch registers through
the adder and a transparent word back to the fetch registers, within one
period. In function the fetched slot is never the written one in that
cycle, but the loop is timed as it stands, and it meets the period with
6 ps borrowed of 3.05 ns. The sign-off reports such a borrowing path with a
slack of 0.000 ns. The finish unit's buffer head now starts half a cycle
late and keeps about 0.4 ns. Hold at the closing edge is that of a flop's
capture, with the gate's own delay added to the clock. The test enable
reaches the gates in half a cycle too, so the flow reads the sign-off's
functional case analysis, which holds ``test_mode`` at 0.

The latches are not on a scan chain. In test mode every write gate is
open in the low phase of each cycle, so each word follows its data inputs,
which scan flops drive, and is observed through the read muxes, which
scan flops capture. The two tile chains lose 2,048 flops. The sign-off's
equivalence and RTL checks read latches as they are. The unit proofs of
this project pair registers, so the three redesigned units are checked by
the differential simulation instead (section 15.8).

The mutation draw changes with the text of the three units. The 56 reset
terms of their register gates, which section 14.5 names as weak sites, are
gone. New sites are the clock inversion of ``bdm_latch_gate``, which opens
the word in the wrong half of the cycle and is seen at the ports, and the
reset of ``bdm_latch_word``, which matters only where a word is read
before it is first written. The tile had one mutant of margin in 2.1 (27
of 30 against 26), so the tile's draw is run on the locked benches before
RTL freeze and any survivor in the three units is answered there.

Power on the workload changes little, because the gates keep their 2.1
duty and a latch's clock pin and internal power are below a flop's. The
rescan loop, the record latency and every port keep their 2.1 cycles.

15.5 Outlines
-------------

The outlines follow from the 3.0 netlists at RTL freeze
(``scripts/outline.py``). The tile's cells as sized are 332,171 um^2 in the
floorplan's count, and with 211,308 um^2 of macros at 56% they need a
core of 970,500 um^2. Of the tile widths that meet both goals, the one
whose die is nearest an aspect of 1.5 is taken. The results are given in
the following table.

==================================  ====================  ====================
Figure                              2.1                   3.0
==================================  ====================  ====================
tile                                1,448.16 x 786.24 um  1,367.04 x 733.32 um
tile core                           1,432.80 x 771.12 um  1,351.68 x 718.20 um
tile utilization                    55.9%                 56.0%
tile area                           1,138,601 um^2        1,002,478 um^2
datapath band                       457 um                404 um
arm                                 340.20 um, 58.4%      362.88 um, 57.9%
channel                             39.84 um              39.84 um
die                                 2,976.48 x 1,958.04   2,814.24 x 1,874.88
die area                            5,828,067 um^2        5,276,362 um^2
aspect                              1.52                  1.50
==================================  ====================  ====================

The tile is 2,848 sites by 194 rows, 12.0% smaller than 2.1. The die is
2 x 1,367.04 + 39.84 + 2 x 20.16 = 2,814.24 um wide and
2 x 733.32 + 362.88 + 2 x 22.68 = 1,874.88 um high, 9.5% smaller. The die
narrows with the tiles, so the arm must be taller than in 2.1 to keep its
utilization, and 96 rows hold it at 57.9%.

The 139 tile pins stay on Metal4 on the tile's south edge and keep to the
south-east corner at 1.44 um (three tracks), with the 2.1 groups and gaps,
in 163 slots from the last track 20 um west of the east edge. Their
centres span 233 um, from x = 1,113.60 um to 1,346.88 um of the tile,
against 467 um in 2.1.

15.6 Floorplans
---------------

The tile keeps the 2.1 arrangement. The de-skew buffers sit on the south
edge at x = 7.68 um and 447.84 um (MX), the pixel window at the north-east
corner at (656.16, 585.90) um (R0), and the datapath band between them is
404 um high. The pin window is the south edge east of the de-skew buffers,
from x = 887.8 um, and the pins use its east 233 um. The grid is that of
2.1 (Metal5 and TopMetal1 straps, supply pins on TopMetal1).

At the top the tiles sit as given in the following table, in die
coordinates (um), with the arm between y = 756.00 um and 1,118.88 um.

========  ===========  ========  ========  ========  ========  ===================
Instance  Orientation  x low     y low     x high    y high    Tile pins, x
========  ===========  ========  ========  ========  ========  ===================
u_tile0   R0           20.16     1,118.88  1,387.20  1,852.20  1,133.8 to 1,367.0
u_tile1   MY           1,427.04  1,118.88  2,794.08  1,852.20  1,447.2 to 1,680.5
u_tile2   MX           20.16     22.68     1,387.20  756.00    1,133.8 to 1,367.0
u_tile3   R180         1,427.04  22.68     2,794.08  756.00    1,447.2 to 1,680.5
========  ===========  ========  ========  ========  ========  ===================

The pin centres of all four tiles lie between x = 1,133.8 um and 1,680.5 um,
around the die centre at 1,407.12 um, where the rescan loop meets the scan
generator. The queue macros sit outside that span, each 20 um clear of it:
the position macro on the north arm edge at x = 30.24 um to 733.07 um (R0),
the low mask macro on the south edge at 410.40 um to 1,113.23 um (MX) and
the high mask macro on the south edge at 1,700.64 um to 2,403.47 um (MX).
Between the two west macros the arm leaves 86.05 um for the 98 sample
signals, against 63.37 um in 2.1. The top's grid is drawn only after the
IR map of the 2.1 top has been read, worst node and path to the nearest
strap and tile supply pin, and any grid fault that it shows is mended in
3.0 (section 15.9).

Spares are planned as in 2.1, in clusters within 140 um of the logic of
each kind, at least 200 a level and about 1% of the final cells, with
every kind within about 150 um of logic. The spare table of each level
checks them.

15.7 Timing and ports
---------------------

Every register-to-register path of 2.1 keeps its logic, so the classes of
section 13.8 keep their 2.1 figures except where the shorter tile moves
cells. The new classes are the latch write enables (half a cycle, from
pointer and valid registers), the latch data (a whole cycle to the closing
edge) and the latch reads (half a cycle plus what is not borrowed). The
tile's pins are closer together and nearer the die centre, which shortens
the top's wires to the flag, command and configuration pins. The record
pins of ``u_tile1`` and ``u_tile3`` move about 300 um west while the east
edge moves 162 um, so their wires to the merge grow by about 138 um. These
outputs kept 0.69 ns to 0.73 ns in 2.1, and flat timing names them. The budgets at the tile ports (3.75 ns outside, one
set for all four placements), the SRAM lead window and the insertion at
the tile ports stay those of 2.1.

15.8 Verification
-----------------

The locked testbenches are not changed. Their runs must pass on the 3.0
RTL and netlists of both levels, and the tile's mutation draw is run on
them before RTL freeze, so that a survivor in a redesigned unit can be
answered while the unit can still change. Beyond them:

* a differential simulation of the 3.0 RTL against the 2.1 RTL at both
  levels, on the locked benches' stimulus and further random seeds, with
  the ports that the Interface Specification fixes compared cycle by cycle
  and the record and pixel streams as ordered sequences, which must fail
  once on a deliberate edit of a latch array;
* unit proofs of every unit that the 3.0 patch does not change against its
  2.1 unit, and of the three latch array units against their 2.1 units at
  every rising clock edge, in half-cycle steps with models of the latch
  gate and latch cells;
* proofs of the units that 2.1 gated against their 1.2 units, with each
  clock gate read as an enable of its registers, which is the 1.2 hold and
  the equivalence tool's own reading of a library gate; the tool marks that
  reading as a weaker claim, and the record states what it leaves out;
* the clock gate duty check on the 3.0 RTL, with the latch write gates
  included;
* line and branch coverage and both mutation draws, reported as measured,
  with every new survivor named with its reason.

The differential simulation's runs include writes into each empty array
and a full output FIFO (the backpressure runs).

15.9 As built
-------------

The patch, the outlines and the pins are those of the plan, and the tile's
draw on the locked benches before RTL freeze left no survivor in a latch
array. The tile met every check on its first sign-off at 39.86 mW, 5.4%
under 2.1, since a latch draws less clock and internal power than a flop
and 2,048 clock sinks moved behind write gates: the tile's port registers
now sit at 1.19 ns of its tree against 1.79 ns. Five changes were made at
layout (run record compact_layout_01):

* the flow reads the sign-off's functional case analysis, which holds
  ``test_mode`` at 0, because the latch write gates take it in half a
  cycle;
* the top's queue SRAMs lead their captures by 0.60 ns, since the captures
  spread over 0.16 ns in the taller arm;
* the top bounds every path through a tile output by 4.45 ns (the budget
  of 3.75 ns, the uncertainty and the tile's 0.48 ns from its port
  registers' clock to the pin) and the scan outputs by a minimum of
  0.40 ns, because the earlier tile clock let the top, timed with the real
  views, take 4.3 ns outside the tile on ``rec_valid``;
* the top's routes are repaired with a setup margin of 0.30 ns;
* the top's clock trees aim at a slew of 0.15 ns at the slow corner at
  the registers' clock pins, where the tree builder otherwise aims at
  84 ps and drives its leaves with large buffers.

The IR map of the 2.1 top (run record ir_map_01) found no grid fault: its
worst node lay at the west end of the arm, where the rails are fed from
one side, beside sample port cells that drove long wires in that layout.
The 3.0 grid is therefore that of 2.1, and the 3.0 top drops 0.066%.

With the 2.1 tree settings the top's own logic drew 17.16 mW, 0.26 mW over
its goal, 4.97 mW of it in the clock trees and gates. Aimed at a slew of
0.15 ns, the trees fell from 827 cells to 697 and the free register tree
from 275 buffers to 194, mostly ``buf_2`` leaves in place of ``buf_4``,
and the own logic draws 16.18 mW, within its goal of 16.9 mW, with the
typical clock slew at the registers at 94.4 ps against the sign-off's
150 ps.


16 Release 3.2, Scan Enable as Clock Gate Test Enable
=====================================================

Release 3.2 is release 3.0 with the test enable of every clock gate of
both levels taken from ``scan_en`` in place of ``test_mode``, so that the
gates are forced open only while the chains shift and every functional
enable acts in capture. Function, registers, ports, memories, clocks,
port budgets in functional mode, timing targets, power and area goals and
outlines are those of 3.0. With ``scan_en`` and ``test_mode`` at 0 every
port behaves as in 3.0 in every cycle. With ``test_mode`` at 1 and
``scan_en`` at 0 it does not: in 3.0 every gate is open then, so that, for
example, a write to SETTLE with all byte strobes also loads DWELL through
the register file's forced-open gate, which 3.2 does not.

The change is a metal-only ECO of the routed 3.0 databases, first of the
tile (level ``bdm_tile_dft``) and then of the top (``bdm_top_dft``) with
the 3.2 tile's views and GDS. Its RTL is a fifth patch that passes
``scan_en`` to every unit with a gate and connects it to each gate
wrapper's test enable. Releases 1.0 to 3.0 stay as they are and build
unchanged.

16.1 Clock gates
----------------

Every gate is an ``sg13g2_slgcp_1`` in a ``bdm_clock_gate`` or
``bdm_latch_gate`` wrapper. The following table gives them by level and
kind, from a query of the routed 3.0 databases by master (``make
dft-plan``). A gate whose clock pin is reached from ``clk`` through an odd
number of inversions is a latch write gate. It takes its enable while
``clk`` is high and opens its latch words in the low phase that follows.

=======  ============  =====  ==================================================
Level    Kind          Gates  Units
=======  ============  =====  ==================================================
tile     register      41     accumulator result (2), SNR stages (8), finish
                              stages, log, merge and output (6), divider (9),
                              offset registers (16)
tile     latch write   56     accumulator beamlet words (16), finish buffer (8),
                              reader pixel FIFO (16), reader output FIFO (16)
top      register      69     merge records (16), merge descriptor and group
                              (2), scan bounds, command and decision (3), delay
                              line (16), slot table (16), register file (16)
=======  ============  =====  ==================================================

Both levels bring ``test_mode`` to the gates through buffers that
synthesis and repair added. A net of that tree is a test enable net when
every load below it is a gate's test enable pin. The ECO moves the input
of the highest repeater whose output is a test enable net, or the test
enable pin itself where its net also drives other loads (the reset
bypass and, at the top, the tiles' ``test_mode`` pins), onto a net of the
``scan_en`` tree with the same polarity. It takes the nearest such net
whose fanout stays within the library's limit of 8. A spare inverter
serves a pin of inverted polarity for which the tree has no net.

16.2 New loads on the scan enable trees
---------------------------------------

The tile's ``test_mode`` tree has two branches that feed test enables
alone, so the tile needs two moves. The tile's ``scan_en`` tree is a tree
of fanout 8 from a ``buf_16`` root with five loads, and only the root's
net and eight nets below it have a free place. The nearest of them for
both branches is the root's net. The repeater ``rebuffer13516`` takes
``test_mode`` inverted, and the ``scan_en`` tree has no inverted net, so
the spare inverter ``spare_c20_inv_0`` of the cluster nearest the root is
rewired to invert the root's net for it. The following table gives the
moves, from the ECO's report of run dft_eco_01. Each moved repeater
carries gates of both kinds.

=====================  ==========================  ===================  =====  ==============  ======
Moved pin              From net (test_mode tree)   To net               um     Register/latch  Fanout
=====================  ==========================  ===================  =====  ==============  ======
``_1811_/A``           ``net13500``                root (``buf_16``)    186.4  9 / 32          5 to 7
``spare_c20_inv_0/A``  tie net of its cluster      root (``buf_16``)    118.5  --              (same)
``rebuffer13516/A``    ``net13498`` (inverted)     ``spare_c20_inv_0``  102.2  32 / 24         0 to 1
=====================  ==========================  ===================  =====  ==============  ======

The top's tree has room on most nets, so each of its 18 moves finds a
net of the right polarity within 54 um and no spare is used. Eight
repeaters carry 59 gates and ten gates move alone, onto 16 nets whose
fanout rises by one or two to at most 8. The drivers are ``buf_1`` to
``buf_2`` and ``inv_1`` to ``inv_2``, whose limit of 0.3 pF is far above
eight pins of at most 4.4 fF (a scan flop's scan enable) and a few tens
of microns of wire. The routed database's electrical report and the
sign-off's electrical check confirm it. The moves and nets of both
levels are listed in each level's ``reports/scan_enable_eco.rpt``.

16.3 Test clock format
----------------------

A tester cycle is the shift period of 40 ns. ``clk`` (and ``aclk``) rise at
the start of the cycle and fall at 20 ns. Every bound of this section
counts from the mean clock arrival at the block's registers, as every
port share does (Integration Notes, section 3.3). ``scan_en``, ``scan_in``
and the resets therefore change no earlier than that arrival after the
rising edge at the pins and at most 8 ns after it (12 ns at a tile's pin
for ``scan_en``), the top's outside share of these ports in shift mode,
and ``scan_out`` is strobed before the next rising edge. ``test_mode``
stays at 1 through shift and capture.

A capture then runs as follows:

1. The last shift cycle ends with ``scan_en`` at 1. In its high phase every
   latch write gate takes the forced-open enable, so in its low phase
   every latch word is written with that cycle's write data. The latch
   words therefore hold the last shift cycle's write data.
2. The last shift edge loads the chains. ``scan_en`` falls within 8 ns
   after it, in the high phase.
3. In that high phase each latch write gate takes its functional enable,
   from the loaded state, and closes with it at the falling edge. Only the
   selected words are written in the low phase.
4. Each register gate's latch opens at the same falling edge with
   ``scan_en`` already at 0, so at the first capture edge only the
   registers whose functional enable is high are clocked. The first
   capture edge also reads the latch words that step 3 wrote or held.
5. ``scan_en`` rises within 8 ns after the capture edge, and the chains
   are unloaded.

The enable of every gate of both kinds therefore acts at the first capture
edge. A fault on a latch write gate's enable is seen only once a register
reads the word, though. The finish unit's lane 1 buffer and the record
reader's output FIFO never read a word in the cycle that writes it, so
their stuck-at-0 faults need a second or third capture pulse. A test
program that lets ``scan_en`` fall while ``clk`` is low,
after the falling edge that follows the last shift edge, leaves every
latch write gate open for one more low phase. Every word is then written again and the word selection acts only
from the second capture pulse, so such a program needs two capture pulses
for a fault in the word selection. The Integration Notes, section 6.2,
give the test program this timing.

16.4 What a capture tests
-------------------------

With ``scan_en`` at 0 in capture, the scan patterns reach the logic that
makes each gate's enable, the gate's functional enable pin and, through
the registers and latch reads that the first capture edge loads, the word
selection of the tile's latch arrays. A gate that fails to open leaves
its registers or words holding their loaded value, and a gate stuck open
loads them where the enable is low. The scan capture check (section 16.7)
injects stuck-at-0 and stuck-at-1 on every gate's enable input and counts
the faults that a random scan load detects.

A capture still does not test the contents of a latch word beyond what
its readers load at the first capture edge, the test enable path itself
while the chains shift (a fault there breaks the shift, which the chain
flush finds), or any path at speed, since capture runs at 40 ns. The
reset bypass and every other use of ``test_mode`` are those of 3.0.

16.5 Constraints and timing
---------------------------

In functional mode ``scan_en`` is held at 0 by case analysis, as
``test_mode`` is, because the functional mode is defined by ``scan_en``
low, and because ``scan_en`` now reaches the latch write gates' test
enables in half a cycle, which its 3.75 ns outside share at the tile could
not meet. The functional constraints of 3.2 are those of 3.0 with this
case added.

The shift mode of 3.2 holds only ``test_mode`` at 1 and leaves ``scan_en``
free. The timer computes no delay or slew from a pin held constant, so
with ``scan_en`` constant in both modes its tree's slew and its fall to
every test enable and scan multiplexer would be checked in neither. With
``scan_en`` free, shift mode also times every capture path at 40 ns.

``scan_en`` gets its own outside share in shift mode at both levels, in
the 3.2 constraints and configurations alone. At the top it keeps the
8 ns of every scan port. At the tile the share must hold the top's 8 ns
and the top's distribution to each tile. In 3.0 the flat port share of
``scan_en`` at ``u_tile1`` was 3.553 ns against the top's 1.459 ns in
functional mode (run signoff_clean_09), about 2.1 ns of distribution, so
the share seen at a tile comes to about 10.1 ns. The tile's share is
12 ns, which leaves about 1.9 ns of margin. In 3.0 ``scan_en`` had no
outside share in shift mode, since it was held at 1, and would otherwise
have taken the 24 ns of every other port. The sign-off binds the first
entry that names a port, so the tile's ``scan_en`` entry stands ahead of
the ``*`` entry of shift mode.

A latch write gate takes ``scan_en`` at the falling edge. In the 3.0 tile
the write gates' clock pins switch 0.65 ns to 0.91 ns after the clock
source's falling edge, about 0.3 ns to 0.5 ns ahead of the mean
register arrival from which the share counts, and the gate's test enable
setup is 0.1 ns to 0.3 ns. The fall through the tile must therefore
reach a write gate within about 20 - 12 - 0.22 - 0.5 - 0.3 = 7.0 ns. The
tile's path passes the root buffer, the spare inverter and three
repeaters, or for the reader's gates the root buffer and three repeaters.

Hold on the new paths is met by construction. With the minimum outside
time of 0 ns, ``scan_en`` can change just after a shift edge. A register
gate's clock pin switches 0.62 ns to 0.85 ns after the source, ahead of
the 1.18 ns mean from which that 0 ns counts, so its latch has closed
before the new value arrives, and a latch write gate takes the value only
at the falling edge. Shift-mode hold at both levels and in flat timing
checks it.

The tile's timing view is written in functional mode, where ``scan_en``
is held, so the view has no arc at its ``scan_en`` pin. The top's
sign-off therefore cannot time ``scan_en`` into the tiles. Flat timing of
both netlists in shift mode, across all four placements, is the only
check of the whole path from the top's pin to each latch write gate, and
its judge holds the share at each tile's ``scan_en`` pin to 12 ns.

16.6 Change method
------------------

Both ECOs run as scripted stages on the routed 3.0 databases. The stage
finds the gates by master, traces both trees and rewires the pins of
section 16.2. It adds, removes, resizes and moves no cell, so the sign-off
holds the base layers, placement, clock tree, pins, pin order and outline
to the 3.0 DEF (a ``[frozen]`` table), and the layers above Metal5,
which no rerouted net uses. Only the nets whose pins change lose their
wires, and they are routed again on Metal2 to Metal4 in a session that
holds every other wire as it stands. The old wires of those nets reach
Metal5, so every metal and via mask from Metal1 to Metal5 changes. A
project check compares every other net's routing in the DEF with 3.0.
Each level's database, netlist, parasitics and GDS are then written
again, and the tile's views one corner to a session. The tile's pins and
abstract stay those of 3.0.

16.7 Verification
-----------------

The locked testbenches are those of release 3.1 and do not change. Their
runs use the patched RTL. Beyond the sign-off of both levels:

* the mutation draws of both levels on the patched RTL, every survivor
  named, as for 3.0;
* the equivalence check of each level's ECO netlist against the patched
  RTL in functional mode, with ``scan_en`` at 0, which must fail once
  against the unpatched 3.0 RTL, where a gate's enable differs while
  ``test_mode`` is high;
* flat timing of both netlists across all four placements in both modes;
* scan shift through every chain, the four-state reset simulation, the
  layout targets, the strict antenna check of the top's GDS, the spare
  table with the spare that the ECO used, the clock gate duty (unchanged
  function, so the 3.0 figures) and the mask list of each level;
* a scan capture check: stuck-at-0 and stuck-at-1 on the enable input of
  every clock gate of both levels, simulated on the routed netlists with
  512 random scan loads in the format of section 16.3 and three capture
  pulses, with the last shift cycle simulated with ``scan_en`` at 1. It
  compares the captured chain contents and the outputs of the faulty and
  the fault-free netlist, counts no difference where either value is
  unknown, and fails on any undetected fault that the list below does not
  name. It runs on the 3.0 netlists too, where ``test_mode`` holds every
  gate open in capture, and must fail there, and on a 3.2 tile with one
  latch write gate left on ``test_mode``, where it must fail on that gate
  alone.

The faults that random loads leave undetected are named, with their
reasons, in the check's lists (``tests/scan_capture``). They are given in
the following table.

=====  =================================================  =====  ===========================================
Level  Gates                                              Stuck  Reason
=====  =================================================  =====  ===========================================
tile   record reader pixel FIFO, 16                       0, 1   an entry is read only on a pixel load,
                                                                 which needs a 16-bit mask at 0
top    slot table, 16, and merge descriptor, 1            0      the enable is a group delivery, which no
                                                                 random load raised
top    register file configuration, control and beamlet   0      each needs an accepted AXI write to one
       enable groups, 14                                         address
top    register file drop counter, 1                      1      untestable: the counter's next value equals
                                                                 its value whenever the enable is low
=====  =================================================  =====  ===========================================

These faults need deterministic patterns from an ATPG tool, or the
functional patterns of the Integration Notes, section 6.2.
