=============================
Starflower-BDM Design Review
=============================

The architecture plan of Starflower-BDM was reviewed against its requirements
by working concrete cases through it and recomputing its budgets. A second
review of the fixed plan added five cases, and writing the specification
brought up further faults. Every finding is listed below with the fix now in
the Starflower-BDM Specification, or the reason for none, and the test or run
that covers it. Rules and cycle numbers are those of the Specification.

1 Status of the Covering Tests
==============================

The covering tests are named in the following table with their state at the
time of writing.

==============================  ==========================================================
Test or run                     State
==============================  ==========================================================
model tests                     written, passed when run with
                                ``python3 -m pytest -q tests/test_model.py`` (39 tests)
bench runs ``test=<name>``      planned, the self-checking testbench is being written
formal models, ``make model``   planned, the slot-ownership models are being written
sign-off timing                 planned, no placement or timing run has been made
first synthesis count           planned
==============================  ==========================================================

No entry below has passed a bench run, a formal run or a timing run yet.

The model test of the SNR bound derives the bound from the lg table, which
holds for every argument, and checks the decision on about 63,000 random,
corner and adversarial cases over the input ranges. It does not enumerate every
input.

2 Findings
==========

Numbers 1 to 8 come from the review of the plan, 9 to 13 from the second
review, and 14 to 24 from writing the specification. The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Dwell 64 with one beamlet dark on every pixel. The merged record is
       short again and is revisited again, so the count passes 7 bits and S
       passes 19 bits, and a replayed pixel is queued again at every line end.
     - high
     - Only new records set bits of the flag mask. Merged and replayed records
       keep their short bit in the output and never re-enter the loop.
     - ``test=dark64`` (planned): one revisit per pixel, counts of 128 at
       most, the queue drains at the line end. Model test of a dark beamlet.
   * - 2
     - Dwell 4, settle 0. The rescan request waited for the raster pixel's
       dwell to end, so it reached the position register after 32 cycles (512
       at dwell 64) against a limit of 16.
     - high
     - The request pre-empts the raster. Position register, abort and delay
       line cancel at R+13, strobe visible at R+14, and the cancelled pixels
       are issued again after the revisit.
     - ``test=preempt`` and ``test=rescan`` (planned, the latter prints the
       longest loop at dwell 4 and 64 and settle 0, 31 and 63). Formal model
       of pre-emption (planned). Model test of the pre-emption order.
   * - 3
     - Dwell 4, settle 31, one short pixel in sixteen. The revisit crossed the
       settle latency twice, so slot reuse had to be held back, and with
       ``pix_ready`` low a merged record could be overwritten.
     - medium
     - Pre-emption leaves no later pixel, so the short pixel's slot is
       resident. A command takes a slot at delivery, and a busy slot cancels
       the delay line until it is free.
     - ``test=window`` (planned): random ``pix_ready`` with short pixels and
       short dwells. Formal models of slot ownership, ``make model`` (planned).
   * - 4
     - After a write both toggles of the register crossing are 1. A core reset
       alone clears the acknowledge and the write is repeated, an AXI reset
       alone clears the request and the core performs an access nobody issued,
       and a handshake completes while the core is in reset.
     - high
     - Synchronous assertion and release of both resets, READY lowered from an
       ``aclk`` register before the core resets, held transfers answered with
       SLVERR, requests blocked in the core before the toggles clear.
     - ``test=resets`` (planned): each reset alone in mid-traffic, a reset in a
       write handshake, an access in the first cycle after each reset.
   * - 5
     - One beamlet at offset 31 7/8 lags the deflection by 255 cycles. A
       settle latency of at most 31 frames (248 cycles) let the first sample
       of every pixel belong to the previous one.
     - medium
     - Settle latency of 0 to 63 frames, 16-entry command delay line.
     - ``test=offset31`` (planned) at settle 63 against the reference model.
       Model test at offset 31 7/8.
   * - 6
     - Dwell 64, settle 31. An offset written right after STOP reached a tile
       while an earlier pixel still accumulated, so samples were counted twice
       and the last pixel was out of line.
     - medium
     - Timing registers and offsets are written only while IDLE is 1, and
       otherwise answered with SLVERR. STATUS shows IDLE.
     - ``test=idlewrite`` (planned): offset write after STOP gets SLVERR until
       IDLE reads 1.
   * - 7
     - Exact products for the merged SNR test need six multipliers a lane, up
       to 17,000 cells, while a beamlet costs about 100 cells, so
       ``BEAMLETS`` barely moves the tile.
     - medium
     - Exact S^2, n*Q and their difference, the rest in base-2 logarithms with
       six fraction bits and a stated bound (factor 1.16). The planned size is
       corrected if the tile is off its estimate.
     - Model test of the SNR bound (passed, see section 1). First synthesis
       count by unit (planned).
   * - 8
     - The 256x32 clock-to-output at the slow corner is up to 5.57 ns (5.85 ns
       derated), and its data and mask hold is 1.03 ns, not 0.85 ns.
     - low
     - Figures corrected. Every SRAM output is registered beside the macro and
       the macro clock is balanced with its capture registers.
     - Setup and hold slack at every corner in sign-off timing (planned).
   * - 9
     - A revisit wrote its merged records into the short pixel's slot and
       could overwrite records that the output had not taken.
     - high
     - The revisit takes its own slot and only reads the short pixel's slot,
       which stays busy until the revisit's group has left the merge.
     - ``test=window`` (planned). ``make model`` (planned).
   * - 10
     - An asynchronous reset assertion in one domain disturbed the other
       domain's registers.
     - high
     - Synchronous assertion and release, READY lowered from an ``aclk``
       register before the core resets, requests blocked in the core before
       the toggles clear.
     - ``test=resets`` (planned).
   * - 11
     - Replays had no window slot.
     - high
     - One slot count for new, revisit and replay commands, with the same
       busy-slot rule.
     - ``test=replay`` (planned) with a full queue and ``pix_ready`` low.
       ``make model`` (planned).
   * - 12
     - The merge could give a replay record the wrong position.
     - high
     - Group descriptors in delivery order with the records owed by each
       tile, no position tag in the records.
     - ``test=replay`` (planned). ``make model`` (planned).
   * - 13
     - IDLE read 1 while the last pixel was still being tested, so an
       idle-only write could land under it.
     - medium
     - A pixel is outstanding from its issue until its flag is handled and its
       records have left, and IDLE needs no outstanding pixel.
     - ``test=idlewrite`` (planned): a dwell write in the cycles after the last
       read gets SLVERR.
   * - 14
     - Pre-emption while the pixel after the short one was cancelled for a
       busy slot (``pix_ready`` low). No pixel is accumulating, so removing
       the newest group descriptor would remove the short pixel's own group.
     - high
     - A descriptor is removed only when a pixel was delivered after the
       short one.
     - ``test=window`` (planned). ``make model`` (planned).
   * - 15
     - With ``smp_valid`` gaps the pre-emption edge (r+2) can fall on a frame
       tick, so the command register would carry an abort and a delivery, and
       the raster could issue at the same edge.
     - medium
     - Pre-emption wins. The due command is cancelled with the delay line and
       takes no slot, and the raster issue is not made.
     - ``test=gaps`` (planned) with a short pixel placed so that P_f = r.
   * - 16
     - STOP emptied the queue while replays in the delay line still needed
       their masks at delivery.
     - medium
     - An entry leaves the queue at its replay's delivery. STOP discards only
       entries whose replay has not been issued.
     - ``test=replay`` (planned) with STOP during the line-end phase.
   * - 17
     - A push into a full queue while a delivery frees an entry would write and
       read one macro address in one cycle.
     - low
     - A push at level 256 is dropped and counted even then.
     - ``test=replay`` (planned) reaches a full queue if the bench's time
       allows. Otherwise not covered.
   * - 18
     - With gaps, a pre-emption strobe can appear in cycle P_f + 3 and look
       like a tick issue, so its issue frame was not defined from the ports.
     - low
     - The first revisit strobe of a position after its raster strobe is the
       pre-emption strobe, with issue frame the first frame with
       P_f >= c - 2. Specification, section 8.
     - ``test=gaps`` and ``test=window`` (planned).
   * - 19
     - STOP between a revisit's strobe and its issue tick would leave a strobe
       with no group.
     - low
     - A revisit whose strobe has been made is still pushed and completes.
     - ``test=idlewrite`` (planned) with STOP right after a revisit strobe.
   * - 20
     - START did not check y0 + height, so the raster could wrap in y.
     - low
     - START with y0 + height > 32768 gets SLVERR, like x.
     - ``test=idlewrite`` (planned).
   * - 21
     - A write that clears QUEUE_DROPS in the cycle of a drop had no defined
       result.
     - low
     - The clear goes first, so the count reads 1.
     - Not covered. The collision needs a cycle-exact drop and is hard to
       place from the ports.
   * - 22
     - The tile registers ``rec_ready`` at its port, so a same-cycle
       valid/ready handshake on the record port cannot be built.
     - medium
     - The record port has a ready latency of two cycles, and the merge holds
       room for two more records per tile.
     - ``test=window`` (planned) with ``pix_ready`` low for long stretches.
   * - 23
     - The hold figure of 1.03 ns is the sharpest-slew entry of the kit's
       table, and it grows to 1.13 ns at a 0.35 ns clock slew.
     - low
     - None in the design. The flow pads the SRAM inputs for the clock slew it
       builds.
     - Hold slack at the fast and slow corners in sign-off timing (planned).
   * - 24
     - The next line waits for the flag of the line's last new pixel even when
       the queue is empty, at least L + D frames plus 14 cycles per line.
     - low
     - None. Lines are long, and the stated rate of 2,000 records per 1,000
       cycles holds within a line.
     - ``test=workload`` (planned) measures the rate within a line.

3 Open Items
============

The following items were not checked by either review and have no finding
yet. They are checked when their run exists.

- Port hold at the fast corner, which needs the placed design.
- Static IR drop from a power estimate of the workload run, against 2.0% in
  the tile and 1.0% in the top.
- Balance of the eight scan chains, which is set when they are stitched.
- The window's port schedule during revisits (Specification, section 5.2),
  which is argued in the Specification but not yet model-checked.
- Routing of the south channel, which carries 128 signals on 166 tracks (77%),
  the fullest edge of the floorplan.
