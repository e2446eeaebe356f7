=============================
Starflower-BDM Design Review
=============================

The architecture plan of Starflower-BDM was reviewed against its requirements
by working concrete cases through it and recomputing its budgets. A second
review of the fixed plan added five cases, writing the specification brought
up further faults, and the protocol models and the checks of the built design
found the rest. Every finding is listed below with the fix now in the
Starflower-BDM Specification, or the reason for none, and the test or run
that covers it. Rules and cycle numbers are those of the Specification.

1 Status of the Covering Tests
==============================

The covering tests and runs are named in the following table with what was
run and what it gave. A run named in the last column is the run record of
that name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test or run
     - State
   * - bench runs ``test=<name>``: workload, rescan, dark64, preempt,
       window, resets, offset31, idlewrite, replay, gaps, stale and
       thresholds
     - All twelve pass on the RTL in the simulator, and in the sign-off
       bench check of both levels. The first ten passed the sign-off bench
       check (``signoff run signoff/bdm_top.toml --only lock,design,bench``)
       before stale and thresholds were added for the mutation check. Rerun in the simulator at commit ``b9f6473``, all ten
       pass. ``FIGURE pixels_per_kcycle 2000`` (workload) and ``FIGURE
       rescan_latency_cycles 14`` (every run with a revisit).
   * - tile testbench ``bdm_tile_tb``, runs workload, thresholds, stale,
       commands, backpressure, registers, aborts, resets and gaps
     - The tile's design bench. All nine pass on the tile's RTL in the
       simulator and in the sign-off bench check of the tile, where the
       top's twelve join as an extra bench. Alone they catch 27 of the tile's 30 mutants and 20 of
       20 in control (bench_mutants_03).
   * - reset simulation in four states, ``make reset-x``
     - Passes on the RTL at commit ``b9f6473``: no unknown control output in
       888 cycles over both resets, the core reset alone in mid-scan and the
       AXI reset alone during a read. ``make reset-x-negative`` fails as it
       must.
   * - protocol models, ``make model``
     - Both models pass and all seven broken variants are caught (9 passed,
       0 failed) in 4 min 42 s (Starflower-BDM protocol models, section 4).
   * - model tests, ``python3 -m pytest -q tests/test_model.py``
     - 45 passed at commit ``b9f6473``.
   * - first synthesis count
     - Tile 16,710 cells, top 15,334 cells, by unit in the Specification,
       section 12.4.
   * - scan shift simulation (``make scan-sim-top``)
     - Passes on the final netlists of both levels at commit ``5347edf``:
       eight chains of 2,653 or 2,654 flops shifted with no mismatch and no
       unknown bit, chain 5 through its lockup latch from clk to aclk.
   * - equivalence with the RTL (``make equiv-tile``, ``make equiv-top``)
     - The placed tile and the synthesized top proved equal to the RTL at
       commit ``eb9aaad``, and both faults of ``make equiv-tile-negative``
       found. The RTL has not changed since.
   * - mutation check
     - Top 24 of 30 over all modules and 19 of 20 in control
       (bench_mutants_01, top_signoff_03). The bar of 26 is not met at the
       top, and its six survivors change nothing at the top's ports. Tile 27
       of 30 and 20 of 20 with its own testbench (bench_mutants_02,
       tile_signoff_03), which meets the bar.
   * - sign-off timing, tile
     - tile_signoff_01: setup +0.749 ns (slow corner), hold +0.068 ns (fast
       corner), fourteen checks passed and parasitics failed. tile_signoff_02, on the layout with
       a diode at each input: setup +0.592 ns (a recovery path from
       ``rst_n``), hold +0.068 ns, fifteen timing, layout and deck checks
       passed, DRC and LVS among them. tile_signoff_03: the whole run
       passed every check (SIGNOFF PASS), 43.5 mW on the workload and 0.037%
       of IR drop.
   * - sign-off timing, top
     - top_signoff_01: setup +1.043 ns (slow corner), hold +0.099 ns (fast
       corner), ten checks passed. Power, IR drop, parasitics, electrical and
       sdc failed or could not run. The same record gives the layout rebuilt
       at commit ``7ae34c5`` with its two fixes: setup +1.043 ns, hold
       +0.080 ns, no net without parasitics and no port without a buffer.
       top_signoff_03: the first whole runs. The second passed 26 checks,
       DRC, power (29.3 mW for the top's cells) and IR drop (0.064%) among
       them, and found the gated tile registers that a reset which never
       falls leaves at their random start in gate-level simulation, fixed
       in commit ``5347edf``.
   * - flat timing of both levels
     - flat_01: both levels met at both corners in both modes, worst setup
       +1.043 ns and worst hold +0.068 ns in the functional mode. Every tile
       port's outside share is within the tile's budget of 4.379 ns in all
       four placements, the closest being ``scan_en`` into ``u_tile1`` at
       0.511 ns under.
   * - release 1.1 bench, the same twelve runs with the beamlet enables
     - All twelve pass on the release 1.1 RTL in the team's simulator and in
       Verilator, and in the sign-off bench check of the 1.1 top, 2.5 s of
       simulation, with ``FIGURE pixels_per_kcycle 2000`` and ``FIGURE
       rescan_latency_cycles 14`` (bench_mutants_05).
   * - release 1.1 model tests
     - 58 passed on the patched copy of the model and its tests (45 of
       release 1.0 and 13 of the enables).
   * - release 1.1 mutation check
     - 24 of 30 over all modules and 19 of 20 in control, the same
       survivors as release 1.0, and the one mutant drawn in the new
       registers caught. Lines 98.8% and branches 96.8% (bench_mutants_05).
   * - release 1.2 bench, model and mutation check
     - All twelve runs pass in 3.1 s of simulation, ``replay`` with the
       START clear, and 70 model tests pass. The 1.1 register file fails
       ``replay``. 24 of 30 over all modules and 19 of 20 in control, the
       same survivors, with no mutant drawn in the lane clears
       (bench_mutants_06).
   * - release 1.2 metal-only ECO
     - Three spares rewired, nine nets rerouted on Metal2 and Metal3 beside
       held wires, five masks changed, ``frozen`` with base layers passed
       (top_metal_eco_01).
   * - release 2.0, the 160 MHz grade
     - Trial at placement met every class with ideal clocks, and the queue
       reads balanced with their captures missed by 0.060 ns after routing
       (grade_trial_01). With the SRAM clock lead and the top aimed at the
       tile's longest clock path, the tile signs off (SIGNOFF PASS, setup
       +0.386 ns, hold +0.079 ns) and the top passes every check but its
       mutation score (setup +0.533 ns, hold +0.128 ns, 24 of 30), flat
       timing passes in all four placements with the largest outside share
       3.699 ns of 3.75 ns, and scan shift, four-state reset, targets,
       strict antenna and the SRAM lead check pass (grade_signoff_01).
   * - release 2.1, the 160 MHz grade with clock gating
     - The plan's review found eleven faults, fixed before layout (findings
       67 to 77). The first routed tile drew 42.45 mW, and five rounds
       closed the clock trees and repair (lp_layout_01). The record runs
       give the tile SIGNOFF PASS at 42.13 mW and the top every check but
       its mutation score (23 of 30) at 185.11 mW, 16.59 mW of its own; flat
       timing, scan shift, four-state reset, targets, strict antenna, SRAM
       lead, spares and the clock gate duty check pass (lp_signoff_01). The
       unit comparison with 1.2 with the gates held open proves the tile's
       seven changed units and not the top's seven, whose 1.2 registers
       hold through a multiplexer (``make equiv-lp-units``).
   * - release 3.0, the compact derivative
     - The plan's review found three medium and five low faults, fixed
       before RTL freeze (findings 86 to 93). The tile's draw on the locked
       benches before freeze left no survivor in a latch array. The record
       runs give the tile SIGNOFF PASS at 39.86 mW in 1,002,478 um^2 and the
       top every check but its mutation score (22 of 30) at 175.63 mW in
       5,276,362 um^2, with 16.18 mW of its own once its clock trees aim at
       a slew of 0.15 ns (17.16 mW before); flat timing, the targets, the
       outline rule, the floorplan, SRAM lead, spare, scan shift, four-state
       reset, strict antenna and IR map checks pass (compact_layout_01,
       compact_signoff_01, compact_signoff_02). The differential simulation matched 2.1 at
       every port in 411 runs, the 27 unchanged units are proved equal to
       2.1, and seven of the fourteen units that 2.1 gated are proved equal
       to 1.2 with the gates read as enables (equiv_compact_01). The 2.1
       IR rise comes from the sample port cells at the arm's west end and
       is not a grid fault (ir_map_01).
   * - release 3.1, the tops' mutation bar
     - The 1.0 and 3.0 tops with ``patience = 5`` give the same draws and
       verdicts as without it, and the command's proofs keep 20 s of CPU
       (patience_01). Whole record runs changed no recorded figure
       (record_31_01), and the release run of ``ee09ba7`` gave both tiles
       SIGNOFF PASS and both tops SIGNOFF FAIL on the mutation score
       alone, 24 and 22 of 30, with all eleven DEFs of 1.0 to 3.0 held to
       their sha256 (signoff_clean_10). Unit proofs, each ended twice in a
       row, cover nine survivors; four stay undecided (mutants_top_01,
       mutants_slot_owed_01). CI passed 37 steps in 988 s in a fresh
       clone.

The model test of the SNR bound derives the bound from the lg table, which
holds for every argument, and checks the decision on about 63,000 random,
corner and adversarial cases over the input ranges. It does not enumerate every
input.

2 Findings
==========

Numbers 1 to 8 come from the review of the plan, 9 to 13 from the second
review, 14 to 24 from writing the specification, 25 to 27 from the protocol
models, 28 to 32 from building and checking the design, 33 to 39 from
the beamlet enables of release 1.1, 40 to 46 from the START clear of
release 1.2, 47 to 60 from the 160 MHz grade of release 2.0, of which
47 to 51 were raised against its requirements and 52 to 60 by the review of
its plan (Specification, section 13), which worked concrete paths through
it with only the requirements and the plan in hand, and 61 to 77 from the
power recovery of release 2.1, of which 61 to 66 were raised against its
requirements with the 2.0 release run's instance power, activity and
netlist, and 67 to 77 by the review of its plan (Specification, section
14), given only the requirements and the plan, and 78 to 93 from the
compact derivative of release 3.0, of which 78 to 85 were raised against
its requirements from the 2.1 release run and 86 to 93 by the review of
its plan (Specification, section 15), given only the requirements and the
plan, 94 to 100 from the review of release 3.1, and 101 to 115 from the
review of the plan of release 3.2 (Specification, section 16), given the
plan, the 3.0 databases and the dry run of its ECO stage. The findings are
given in the following table.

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
       keep their short bit in the output and never re-enter the loop. Each
       position gets one rescan, a revisit or a replay (finding 28).
     - ``test=dark64`` passes: no position revisited twice, counts of 128 at
       most, replays at the line ends and the queue drained. The model test
       of a dark beamlet checks one rescan per position.
   * - 2
     - Dwell 4, settle 0. The rescan request waited for the raster pixel's
       dwell to end, so it reached the position register after 32 cycles (512
       at dwell 64) against a limit of 16.
     - high
     - The request pre-empts the raster. Position register, abort and delay
       line cancel at R+13, strobe visible at R+14, and the cancelled pixels
       are issued again after the revisit.
     - ``test=preempt`` and ``test=rescan`` pass, the latter at dwell 4 and
       64 and settle 0, 31 and 63, with a longest loop of 14 cycles. The
       cycle model of pre-emption passes. Model test of the pre-emption
       order.
   * - 3
     - Dwell 4, settle 31, one short pixel in sixteen. The revisit crossed the
       settle latency twice, so slot reuse had to be held back, and with
       ``pix_ready`` low a merged record could be overwritten.
     - medium
     - Pre-emption leaves no later pixel, so the short pixel's slot is
       resident. A command takes a slot at delivery, and a busy slot cancels
       the delay line until it is free.
     - ``test=window`` passes with random ``pix_ready``, short pixels, dwell
       4 and settle 40, and provokes delay-line cancels. ``make model``.
   * - 4
     - After a write both toggles of the register crossing are 1. A core reset
       alone clears the acknowledge and the write is repeated, an AXI reset
       alone clears the request and the core performs an access nobody issued,
       and a handshake completes while the core is in reset.
     - high
     - Synchronous assertion and release of both resets, READY lowered from an
       ``aclk`` register before the core resets, held transfers answered with
       SLVERR, requests blocked in the core before the toggles clear.
     - ``test=resets`` passes: core resets at three skews to a write
       handshake, the AXI reset during a read and during a write, an access
       right after each reset. ``make reset-x`` passes.
   * - 5
     - One beamlet at offset 31 7/8 lags the deflection by 255 cycles. A
       settle latency of at most 31 frames (248 cycles) let the first sample
       of every pixel belong to the previous one.
     - medium
     - Settle latency of 0 to 63 frames, 16-entry command delay line.
     - ``test=offset31`` passes at settle 63 against the reference model.
       Model test at offset 31 7/8.
   * - 6
     - Dwell 64, settle 31. An offset written right after STOP reached a tile
       while an earlier pixel still accumulated, so samples were counted twice
       and the last pixel was out of line.
     - medium
     - Timing registers and offsets are written only while IDLE is 1, and
       otherwise answered with SLVERR. STATUS shows IDLE.
     - ``test=idlewrite`` passes: offset writes after STOP get SLVERR until
       IDLE reads 1.
   * - 7
     - Exact products for the merged SNR test need six multipliers a lane, up
       to 17,000 cells, while a beamlet costs about 200 cells, so
       ``BEAMLETS`` barely moves the tile.
     - medium
     - Exact S^2, n*Q and their difference, the rest in base-2 logarithms with
       six fraction bits and a stated bound (factor 1.16). The planned sizes
       are corrected to the synthesized counts.
     - Model test of the SNR bound passes. The first synthesis count by unit
       is in the Specification, section 12.4.
   * - 8
     - The 256x32 clock-to-output at the slow corner is up to 5.57 ns (5.85 ns
       derated), and its data and mask hold is 1.03 ns, not 0.85 ns.
     - low
     - Figures corrected. Every SRAM output is registered beside the macro and
       the macro clock is balanced with its capture registers.
     - Sign-off timing of both levels and flat_01 meet setup and hold at the
       slow and fast corners. The typical corner is not timed.
   * - 9
     - A revisit wrote its merged records into the short pixel's slot and
       could overwrite records that the output had not taken.
     - high
     - The revisit takes its own slot and only reads the short pixel's slot,
       which stays busy until the revisit's group has left the merge.
     - ``test=window`` passes. ``make model`` catches the old rule
       (``BUG_REVISIT_OVERWRITE``).
   * - 10
     - An asynchronous reset assertion in one domain disturbed the other
       domain's registers.
     - high
     - Synchronous assertion and release, READY lowered from an ``aclk``
       register before the core resets, requests blocked in the core before
       the toggles clear.
     - ``test=resets`` and ``make reset-x`` pass.
   * - 11
     - Replays had no window slot.
     - high
     - One slot count for new, revisit and replay commands, with the same
       busy-slot rule.
     - ``test=replay`` passes with a full queue (level 256 seen, 42 drops)
       and ``pix_ready`` low for 500 cycles. ``make model``.
   * - 12
     - The merge could give a replay record the wrong position.
     - high
     - Group descriptors in delivery order with the records owed by each
       tile, no position tag in the records.
     - ``test=replay`` passes with over 200 replay groups. ``make model``.
   * - 13
     - IDLE read 1 while the last pixel was still being tested, so an
       idle-only write could land under it.
     - medium
     - A pixel is outstanding from its issue until its flag is handled and its
       records have left, and IDLE needs no outstanding pixel.
     - ``test=idlewrite`` passes: a DWELL write in the cycles after the last
       read gets SLVERR and IDLE reads 0.
   * - 14
     - Pre-emption while the pixel after the short one was cancelled for a
       busy slot (``pix_ready`` low). No pixel is accumulating, so removing
       the newest group descriptor would remove the short pixel's own group.
     - high
     - An abort is sent, and a descriptor removed, only when a pixel
       delivered after the short one is still accumulating.
     - ``make model`` catches the old rule (``BUG_ABORT_ALWAYS``). No bench
       run places the case on purpose.
   * - 15
     - With ``smp_valid`` gaps the pre-emption edge (r+2) can fall on a frame
       tick, so the command register would carry an abort and a delivery, and
       the raster could issue at the same edge.
     - medium
     - Pre-emption owns ``pcmd`` and the position register at that edge. The
       due command is cancelled with the delay line and takes no slot, and
       the raster issue is not made.
     - ``make model`` catches the old rule (``BUG_DELIVERY_AT_PREEMPT``).
       ``test=gaps`` passes with random gaps but does not place P_f = r.
   * - 16
     - STOP emptied the queue while replays in the delay line still needed
       their masks at delivery.
     - medium
     - An entry leaves the queue at its replay's delivery. STOP removes only
       entries whose replay has not been issued.
     - ``make model`` catches the old rule (``BUG_STOP_CLEARS_QUEUE``). No
       bench run stops during a line end.
   * - 17
     - A push into a full queue while a delivery frees an entry would write and
       read one macro address in one cycle.
     - low
     - The queue is full when its level is 256 in the handling cycle, even if
       a replay is delivered at that edge.
     - ``test=replay`` reaches a full queue, but the push and the delivery at
       one edge are not shown to occur.
   * - 18
     - With gaps, a pre-emption strobe can appear in cycle P_f + 3 and look
       like a tick issue, so its issue frame was not defined from the ports.
     - low
     - The first revisit strobe of a position after its raster strobe is the
       pre-emption strobe, with issue frame the first frame with
       P_f >= c - 2. Specification, section 8.
     - ``test=gaps`` and ``test=window`` pass with the reference model
       taking issue frames by this rule.
   * - 19
     - STOP between a revisit's strobe and its issue tick would leave a strobe
       with no group.
     - low
     - A revisit whose strobe has been made is still pushed and completes.
     - Not in the bench, whose STOP runs have no short pixels. The model test
       of STOP around a granted revisit checks the rule in the reference
       model, not in the RTL.
   * - 20
     - START did not check y0 + height, so the raster could wrap in y.
     - low
     - START with y0 + height > 32768 gets SLVERR, like x.
     - ``test=idlewrite`` passes.
   * - 21
     - A write that clears QUEUE_DROPS in the cycle of a drop had no defined
       result.
     - low
     - The drop is counted after the clear, lane by lane.
     - Not covered. The collision needs a cycle-exact drop and is hard to
       place from the ports.
   * - 22
     - The tile registers ``rec_ready`` at its port, so a same-cycle
       valid/ready handshake on the record port cannot be built.
     - medium
     - The record port has a ready latency of two cycles, and the merge holds
       room for two more records per tile.
     - ``test=window`` passes with ``pix_ready`` low for 400 cycles and at
       55% otherwise.
   * - 23
     - The hold figure of 1.03 ns is the sharpest-slew entry of the kit's
       table, and it grows to 1.13 ns at a 0.35 ns clock slew.
     - low
     - None in the design. The flow pads the SRAM inputs for the clock slew it
       builds.
     - tile_signoff_02: worst hold +0.068 ns at the fast corner, at a data
       input of a de-skew buffer.
   * - 24
     - The next line waits for the flag of the line's last new pixel even when
       the queue is empty, at least L + D frames plus 14 cycles per line.
     - low
     - None. Lines are long, and the stated rate of 2,000 records per 1,000
       cycles holds within a line.
     - ``test=workload`` measures 2,000 records per 1,000 cycles within a
       line.
   * - 25
     - The abort was decided from the decision register, so a pixel delivered
       at the edge that ends r+1 was not aborted, and the revisit reached a
       tile that still read frames.
     - high
     - The abort is decided in cycle r+2 from the slot table.
     - ``make model`` catches the old rule (``BUG_ABORT_FROM_DECISION``). No
       bench run places the tick in R+12.
   * - 26
     - STOP while a revisit waited to be issued again, or a revisit cancelled
       after STOP, left its source slot held after the scan had ended.
     - medium
     - After STOP cancelled commands are dropped, and a dropped revisit
       releases its source slot.
     - ``make model`` catches the old rule (``BUG_STOP_KEEPS_HOLD``). Not in
       the bench.
   * - 27
     - With two window slots a revisit waits for ever for its own held
       source slot.
     - low
     - None needed. Three slots are the minimum and the window has 16.
     - ``make model`` with two slots reports the liveness violation.
   * - 28
     - Finding 1's rule of one revisit per pixel cannot hold literally. No
       revisit is granted once the line's last raster pixel has been issued,
       so the second-to-last pixel of each line, and more near the end with a
       long settle, is queued and replayed.
     - low
     - The rule is one rescan, a revisit or a replay, per position
       (Specification, section 6.4).
     - The model test of a dark beamlet and ``test=dark64``, as for
       finding 1.
   * - 29
     - The held sample x[f-k-1] is the previous frame's read under the offset
       then in force, so a pixel starting less than about one frame after an
       offset change interpolates with the old read.
     - low
     - Usage rule: offsets are written while idle, and START follows the last
       OFFSET write by at least two frames (Specification, section 2.2).
     - The testbench keeps the rule before every START and
       ``test=offset31`` passes. A START that breaks the rule is not tested.
   * - 30
     - A scan shift through the two delay flops of the core reset pulsed the
       reset of the core and the tiles.
     - medium
     - In test mode the core reset and the tiles' reset are the ``rst_n``
       pin itself (commit ``23a82ea``).
     - The scan shift simulation passes on the final netlists.
   * - 31
     - A COMMAND write with START and STOP set while IDLE is 0 gets SLVERR from
       the START check, so STOP is not performed.
     - low
     - The START check is skipped when STOP is set in the same write, so the
       write acts as STOP alone and gets OKAY (Interface Specification,
       section 4.2).
     - Not covered by a bench run yet. ``test=idlewrite`` writes both bits
       only while idle.
   * - 32
     - A tile whose reset port register starts at 0 in a two-state
       simulation holds its reset low from the start, so the reset never
       falls. Registers behind a closed clock gate, the offsets among them,
       then keep their random start, and the top's gate-level runs failed.
     - medium
     - Every tile clock gate is also enabled while the tile's reset is
       asserted (Specification, section 2.3), so gated registers clear at
       the clock edges in reset.
     - The top's gate-level bench from the failing random start passes all
       twelve runs on the final netlist (top_signoff_03), and the sign-off
       gate-level check of both levels in the clean-checkout run.
   * - 33
     - Release 1.0 rescans every short beamlet. A beamlet that is short in
       every pixel takes a revisit at every pixel until the line's budget is
       spent and fills the queue at every line end, and no register can
       leave it out of the rescan decision.
     - medium
     - Release 1.1 adds four registers BEAMLET_ENABLE[t] at 0x024 + 4t,
       idle only, reset 0xFFFF. The rescan mask is the reduction register's
       mask ANDed with the enables in cycle r + 1 and feeds the request and
       the decision register. Records are unchanged (Specification, section
       6.4).
     - ``test=idlewrite``: reset, read-back, strobes and the idle-only rule
       of all four registers. Random enables in ``test=rescan``,
       ``preempt``, ``dark64``, ``replay``, ``window``, ``gaps`` and
       ``resets``, with the bench's reference predicting revisits, queue
       pushes and replays. ``test=dark64``: two low-signal beamlets enabled
       and then disabled. Model tests of the enables. bench_mutants_05.
   * - 34
     - Enables held in 32-bit registers need write-data bit 31, which
       release 1.0 never reads. The AXI slave would gain a flop, scan chain
       5 would change, and so would the top's pin views.
     - medium
     - Four registers of 16 bits, one per tile, in the grouping of
       ``flag_short``. Bit 31 of the write data stays unread.
     - ``test=idlewrite`` writes ones into bits 31:16 and reads 0. The
       rescanning runs disable beamlets 15, 31, 47 and 63, the top bit of
       each register, while those beamlets are short (``test=rescan``,
       ``preempt``, ``dark64`` and ``replay``).
   * - 35
     - Random enables in ``test=workload`` could not fail, because its
       threshold is 0, so no pixel is short and no decision depends on them.
     - low
     - The workload keeps the reset enables, which its throughput goal
       needs. Random enables go into the runs that rescan, and the bench's
       reference predicts from them which positions are revisited, queued
       and replayed.
     - The rescanning runs require short beamlets that the enables removed,
       and pixels that were short in disabled beamlets alone. With the mask
       removed from the RTL, seven runs fail (bench_mutants_05).
   * - 36
     - A mask folded in front of the reduction register would load the nets
       driven by the tile pins. Those nets would lose their antenna diodes
       and the hold paths at the tile ports would change.
     - high
     - The mask is applied behind the reduction register, in cycle r + 1,
       so the nets from the tile pins keep their release 1.0 loads
       (Specification, section 6.4).
     - The strict antenna check of the release 1.1 run covers any net that
       the patch moves, and found no marker on the top's GDS
       (signoff_clean_04). The ECO's route ended with no antenna violation
       and added no diode (top_eco_01).
   * - 37
     - The top's clock, reset and scan-enable leaf buffers are fully
       loaded, so the new enable flops cannot hang on them.
     - medium
     - The ECO adds leaf buffers for the new flops.
     - The ECO stage of the top (``flow/top_eco.tcl``) adds eight clock
       leaves on free loads of the leaf-parent level, eight reset leaves on
       a branch of their own and eight scan-enable leaves (top_eco_01).
       The scan shift simulation of the patched netlist passes with the
       grown chains, and the sign-off's clock checks pass with a clock
       skew of 0.254 ns (signoff_clean_04).
   * - 38
     - The ECO starts from the release 1.0 databases. A start built with
       other tile views than release 1.0's would not be the layout that was
       signed off.
     - medium
     - The start is built with the release 1.0 tile views and held to the
       release 1.0 run's DEFs.
     - ``make check-start`` compares the start DEFs with the sha256 of the
       release 1.0 run's and reports both the same.
   * - 39
     - The release 1.0 bench reads and writes 0x024 as an unmapped address
       and expects SLVERR. Release 1.1 answers OKAY there, so the old bench
       fails ``test=idlewrite`` on the new RTL.
     - low
     - The unmapped-range case moves to 0x034, the first unmapped address
       of release 1.1.
     - ``test=idlewrite`` of the release 1.1 bench reads 0x034 and 0x038
       and writes 0x034, all answered SLVERR. The release 1.0 bench on the
       release 1.1 RTL fails at 0x024 as expected.
   * - 40
     - QUEUE_DROPS keeps counting across scans until software clears it,
       so a count read after a scan holds the drops of earlier scans when
       a clearing write was missed.
     - low
     - From release 1.2 an accepted START clears both lanes at the edge
       that ends the core cycle after the one in which START is performed,
       more than 8,192 cycles before the scan's first possible drop. A
       refused START and START with STOP clear nothing (Interface
       Specification, section 4.2).
     - ``test=replay``: a first scan with 276 drops, a second START with
       no clearing write, 0 at the first read after it and 309 at its end,
       refused STARTs and START with STOP leaving the count, and the lane
       clears. The 1.1 register file fails ``replay``, and so do seven
       other faults of the clear. Model tests (bench_mutants_06).
   * - 41
     - The top's bench already has twelve runs, the sign-off's most, so a
       new run for the change would fail the design check.
     - low
     - The cases go into existing runs. All that needs a non-zero count is
       in ``replay``, the only run that fills the queue, and ``idlewrite``
       keeps its refused STARTs and START with STOP at a count of 0.
     - The sign-off's design and bench checks of the 1.2 top pass with
       twelve runs in 3.1 s of simulation (bench_mutants_06).
   * - 42
     - The spare table's check fails on any spare whose input leaves its
       tie or whose output is wired, so it would fail on the used spares
       and write no table.
     - low
     - The check reads the stage's list of used spares, exempts them from
       the tie and open-output rules, fails a listed spare whose output is
       still open, and takes the kinds per cluster and the distances over
       the unused spares, reporting each cluster short of a kind and each
       logic cell beyond 150 um of an unused spare of some kind.
     - ``tests/test_spare_table.py`` (a used spare passes with the list and
       fails without it, a listed spare still open fails). ``make
       spare-table-eco2`` writes ``doc/tables/spares_1_2.csv`` and
       ``doc/tables/spare_reach_1_2.csv`` (top_metal_eco_01).
   * - 43
     - ``make handoff`` builds the 1.0 views, so release 1.2 would be
       handed off with the wrong layouts and runs.
     - medium
     - ``make handoff-eco2`` reads the 1.2 sign-off runs and layouts and
       compares the top's abstract with that of 1.1.
     - handoff_04.
   * - 44
     - No sha256 of the 1.1 layouts was recorded, so the 1.2 start could
       not be held to the layout that was signed off.
     - medium
     - The sha256 of both 1.1 DEFs comes from a clean build of the release
       commit, and ``make check-start-eco`` holds the start to it.
     - The clean build of ``c1d2b18`` and the current main give the same
       DEFs (top_metal_eco_01), and the release run's ``start_eco`` step
       passes (signoff_clean_05).
   * - 45
     - A spare buffer in a cluster up to 150 um away isolates little of a
       tapped net's load, since the wire to it stays on the net, and no
       repair buffer can be added in a metal-only change.
     - medium
     - The start flop's Q is the tap. The bar is the sign-off slack,
       within 20 ps of release 1.1, and the extracted slack of every tapped
       and gated net is reported before and after.
     - ``make slack-eco2`` and the sign-off's timing (top_metal_eco_01,
       signoff_clean_05). Hold stays at +0.122 ns. Setup falls from
       +0.573 to +0.286 ns on the high-lane clear, whose nearest AND2 is
       151 um away, so this bar is missed and the cause is reported.
   * - 46
     - Each cluster holds one cell of each kind, so the change fits only in
       its small form. If the 1.1 netlist has no single lane-clear net, it
       cannot be made from the spares.
     - medium
     - The finder searches the 1.1 layout's own netlist for one or two
       nets whose gating by the start pulse gives the new netlist, and
       reports a miss where none fits the spares.
     - The 1.1 netlist holds both lane clears as NAND3 outputs, and the
       change takes an inverter and two AND2s from two clusters
       (top_metal_eco_01). ``tests/test_metal_eco.py`` shows the miss
       when a kind is missing. The sign-off's ``equiv`` and ``rtl``
       checks pass on the 1.2 layout.
   * - 47
     - At 6.25 ns the SRAM read does not close on clock slew and load alone.
       A capture register clocked with its macro misses by up to 0.19 ns at
       the worst entry of the slow tables, and the 1.2 tile's worst path (a
       de-skew read, +0.951 ns at 7.299 ns) would have -0.098 ns.
     - high
     - Every macro is clocked 0.25 ns to 0.85 ns ahead of its capture
       registers, which stay scan flops on the register tree
       (Specification, section 13.2).
     - ``make sram-lead-grade`` on both routed layouts and its negative
       case; the sign-off slack of both grade levels (grade_signoff_01).
   * - 48
     - The locked testbenches require a rescan latency of exactly 14
       cycles, the tile's flag at R+11 and each record two cycles after
       ``rec_ready``, so a two-cycle SRAM read or any stage added on these
       paths fails them, although the customer's limit is 16.
     - high
     - The grade keeps the cycles of release 1.2 and changes no RTL
       (Specification, sections 13.5 and 13.8).
     - The sign-off bench checks of both grade levels
       (``FIGURE rescan_latency_cycles 14``, grade_signoff_01).
   * - 49
     - Grade RTL as new files under ``rtl/`` would be read by the 1.0 to
       1.2 syntheses, whose source lists take every file there, and would
       move their layouts.
     - high
     - No RTL change was needed. The grade's constraints and settings are
       files of its own, and a setting it leaves out keeps the 1.x value.
     - ``make check-start``, ``make check-start-eco`` and ``make
       check-eco2`` give the recorded sha256 of all five 1.x DEFs
       (signoff_clean_06).
   * - 50
     - CI without the grade's mutation draw, coverage, placed-netlist
       equivalence, floorplan check and top early check would leave out
       what every landing needs, and a third draw of the top would take CI
       past 20 minutes.
     - medium
     - The grade top's draw and coverage replace those of the frozen 1.0
       top, and the grade tile runs through placement with its
       equivalence, floorplan and early checks.
     - ``make ci`` in a fresh clone (README).
   * - 51
     - A reviewer given only the specification could not find a target
       that the specification misread, such as the absolute port delays,
       the cycle counts or the utilization.
     - medium
     - The plan's review took the requirements of the block and of the
       grade with the plan.
     - Findings 52 to 60, among them the misread reset and test ports
       (finding 56).
   * - 52
     - ``rec_valid`` of ``u_tile3`` had an outside share of 4.131 ns in
       release 1.2, over the grade's 3.75 ns, and the plan gave no fix.
     - high
     - The top is laid out anew at 6.25 ns, and the plan fences a pin's
       receiving registers beside the tile's pin window should flat timing
       find a share over 3.75 ns (Specification, section 13.4).
     - ``make flat-timing-grade`` in all four placements
       (grade_signoff_01).
   * - 53
     - The top aimed its registers at the mean of the tile view's shortest
       and longest clock paths. With a leading macro the shortest path ends
       at an SRAM clock pin (0.37 ns against 1.13 ns at the slow corner),
       so the top's registers were clocked about 0.35 ns ahead of the
       tile's port registers, a setup loss on every path out of a tile and
       a hold loss on every path into one.
     - high
     - The grade aims the top's registers at the tile's longest clock path
       alone (Specification, section 13.2). The top added two delay stages
       to its root (0.222 ns) where it had added none.
     - The top's clock report and the hold and setup shares of every tile
       pin in flat timing (grade_layout_01, grade_signoff_01).
   * - 54
     - The lead window was held against the mean of a macro's capture
       registers, so a macro whose earliest capture fails setup could
       pass.
     - medium
     - The check holds the earliest capture register to the lower end and
       the latest to the upper end.
     - ``make sram-lead-grade``: the earliest lead is 0.517 ns and the
       latest 0.832 ns over all six macros (grade_layout_01).
   * - 55
     - The tile's 3.75 ns outside and 2.5 ns inside make 6.25 ns, while a
       crossing from register to register has 6.03 ns.
     - medium
     - The tile's constraints charge the uncertainty inside, which leaves
       2.28 ns, and flat timing judges each crossing at 6.03 ns
       (Specification, section 13.4).
     - ``make flat-timing-grade`` (grade_signoff_01).
   * - 56
     - Reset, test and scan ports took 20% of the new period, 1.25 ns and
       2.5 ns outside, so the neighbours were assumed 0.21 ns and 0.42 ns
       faster than in 1.x, against the rule of absolute port timing.
     - medium
     - They keep 1.459 ns and 2.919 ns, the outside times of 1.x.
     - ``constraints/bdm_top_160.func.sdc`` and the configuration's port
       budgets, held by the sign-off's ``sdc`` check (grade_signoff_01).
   * - 57
     - The port budgets of the scan position (2.03 ns) and the pixel port
       (2.73 ns) seemed to leave out the top's clock insertion delay.
     - medium
     - None in the design. Every port delay counts from the mean clock
       arrival at the level's registers, as in 1.x and as the sign-off's
       port rule takes it, and the integration notes give the insertion
       delay that the chip's clock must match. The routed slack of each
       class is recorded.
     - grade_layout_01 (paths by class after routing).
   * - 58
     - The trial's tile logic class (``dwell`` into the SNR count,
       +0.075 ns with ideal clocks) had no plan.
     - medium
     - Left to the flow's repair, and added to the plan
       (Specification, section 13.8).
     - grade_layout_01: +0.429 ns after routing in the flow.
   * - 59
     - IR drop, utilization and the spare count were carried over without
       figures. The drop scales with the clock, the outline leaves little
       room, and spares within 150 um of every cell exceed 1% of the cells.
     - medium
     - Specification, section 13.9 gives the scaled drop, the placed
       utilization and the spare count with its reason.
     - The sign-off's ``ir`` check, ``scripts/check_floorplan.py`` and
       ``make spare-table-grade`` (grade_signoff_01).
   * - 60
     - Section 11 still said that every SRAM clock is balanced with its
       captures, the derated clock to output was given as 5.52 ns where
       5.25 x 1.05 is 5.51 ns, and the plan placed the lead's cost on the
       stage behind the captures, where it falls on the macros' inputs.
     - low
     - Corrected in the Specification, sections 11, 13.2 and 13.3.
     - Reading of the corrected sections.
   * - 61
     - Counting the tile's accumulators as gated put its free-tree
       registers at about 14 mW. The netlist gives 2,342 free registers at
       20.7 mW, and the holds that the RTL already has cover only about
       1.5 mW of them, so gates that only replace holds reach at most about
       7 mW of the 7.96 mW needed.
     - high
     - The SNR lanes and the accumulator results ahead of them, used on a
       quarter of the cycles, carry the tile's goal (Specification,
       sections 14.2 and 14.3).
     - The 2.1 power table by unit and the tile's ``power_mw`` goal
       (lp_signoff_01).
   * - 62
     - A gate on the merge's record buffer enabled from ``rec_valid`` would
       take 0.1 ns to 0.3 ns from a tile port with 0.051 ns of margin
       (``u_tile3``).
     - high
     - The enable is ``record_due``, ``rec_ready`` delayed by three
       registers, and ``rec_valid`` stays on the data side, with a
       simulation assertion on the condition (Specification, section 14.3).
     - Flat timing of the tile ports in all four placements and the twelve
       top bench runs with the assertion (lp_signoff_01).
   * - 63
     - The tile bench toggles the configuration and command buses at
       random, which the top never does, so about 0.76 mW a tile (3.0 mW at
       the top) can be saved only in the tile's own figure.
     - medium
     - No measure touches those port registers, and the plan meets
       43.8 mW and 205.3 mW without that saving (Specification, section
       14.1).
     - The 2.1 power table (lp_signoff_01).
   * - 64
     - A gated unit holds where 1.2 loads, so a register-matched proof
       against 1.2 fails rather than stays undecided.
     - medium
     - Each changed unit is proved against 1.2 with every gate held open,
       and the closed-gate difference is left to the locked bench runs
       (Specification, section 14.3).
     - ``make equiv-lp-units`` and its negative case (lp_signoff_01).
   * - 65
     - The top's goal counts four tiles, so it could pass with each tile
       cut by only about 7%.
     - medium
     - Each level makes its own 15%, and a tile miss is a miss at both
       levels (Specification, section 14.1).
     - Both levels' goals in the sign-off and the README's status
       (lp_signoff_01).
   * - 66
     - The first plan gave no enable duty, so its 15% rested on an estimate
       that only the layout would test. Gating every free register saves
       at most about 17 mW of clock cost, and only with every gate shut.
     - medium
     - The plan gives each group's duty from the 2.0 activity and adds the
       savings before layout (Specification, sections 14.3 and 14.4).
     - The plan's power table, this review, and each gate's duty on the
       2.1 workload (lp_signoff_01).
   * - 67
     - The plan gated the queue's captured words, which are the queue
       SRAMs' capture registers and must stay on the ungated tree.
     - high
     - The captures stay free. The held words behind them were gated at
       first and then left free, since their enable arrived 0.44 ns late
       for a gate (Specification, section 14.3).
     - ``make sram-lead-grade`` on the 2.1 layouts (lp_layout_01).
   * - 68
     - Worked cycle by cycle, a record reaches the merge in the third cycle
       after its ``rec_ready`` register is set, so a condition built from
       ``rec_ready`` and a one-deep ``ready_delayed`` closes the gate in
       exactly the cycle of the record.
     - high
     - The condition is ``record_due``, ``ready_delayed`` registered once
       more. The assertion fired on the one-deep form (Specification,
       section 14.3).
     - The twelve top bench runs with the assertion, and its failure on
       the one-deep condition (lp_signoff_01).
   * - 69
     - Gating the register file by write strobes alone would lose the
       hardware updates of ``QUEUE_DROPS``.
     - high
     - Every register is gated by its full load condition, the count by
       its write strobe or its update (Specification, section 14.3).
     - The ``idlewrite`` and ``replay`` bench runs (lp_signoff_01).
   * - 70
     - The enable budget left out OCV, and two of the top's enables end its
       tightest 2.0 paths.
     - medium
     - The budget includes the OCV on the gated subtree, and both gates
       were judged by name at placement (Specification, section 14.3).
     - The sign-off slack of both levels (lp_layout_01, lp_signoff_01).
   * - 71
     - The accumulator results' data input is the read in progress, which
       changes on most cycles, so their closed registers keep most of
       their power.
     - medium
     - The saving was corrected to 0.49 mW (Specification, section 14.4).
     - The 2.1 power table (lp_signoff_01).
   * - 72
     - Each record-buffer entry is open on up to a quarter of the cycles,
       and its input follows the tiles' record pins, so its saving is
       about 0.3 mW rather than 2.7 mW.
     - medium
     - The saving was corrected (Specification, section 14.4).
     - The 2.1 power table (lp_signoff_01).
   * - 73
     - The tables of section 14.2 did not add up to their totals.
     - medium
     - Both tables were made again from the run with
       ``scripts/power_table.py``, with every row.
     - Reading of section 14.2.
   * - 74
     - The leaf-buffer row gave 2.51 mW for 1,315 registers where 11.6 uW
       a leaf for 5.24 registers gives 2.91 mW.
     - medium
     - Corrected to 2.91 mW with a saving of 1.86 mW (Specification,
       section 14.4).
     - Reading of section 14.4.
   * - 75
     - A gated leaf that becomes the tile's longest clock path moves the
       top's aim, taking its lateness from every tile input share and from
       the hold of every tile output.
     - medium
     - The tile's port registers are on the free tree, and the tree is
       balanced over free and gated leaves (Specification, section 14.6).
     - The tile's port skew check and flat timing in all four placements
       (lp_signoff_01).
   * - 76
     - A mutant that removes a gate's reset term, or holds a gate open,
       changes no port, so each gate adds a site that the benches may not
       catch, and the tile has one mutant of margin.
     - medium
     - Taking the reset term off the new gates was tried and undone,
       because a reset that is low from the start then left the register
       file at its power-up contents in the bench runs. The draw is
       reported as measured (Specification, section 14.5).
     - The mutation check of both levels (lp_signoff_01).
   * - 77
     - Section 14.3 claimed that a gated register takes 2.0's value on
       every cycle on which 2.0 changes it, which is false where 2.0
       loads on every cycle, held-open proofs do not check the enables, and
       the 205.3 mW bound was not stated.
     - low
     - Corrected in the Specification, sections 14.1 and 14.3.
     - Reading of the corrected sections.
   * - 78
     - The seven gated units of the 2.1 top were left unproved against 1.2,
       because the proof held their gates open, so a register that 2.1
       loads on every open cycle was compared with one that 1.2 holds
       through a multiplexer.
     - medium
     - The units are proved again with each clock gate read as an enable of
       its registers, the equivalence tool's own reading of a library gate,
       and the result is recorded as that weaker claim with what it leaves
       out (Specification, section 15.8).
     - ``make equiv-lp-gated`` (equiv_compact_01).
   * - 79
     - The 2.1 top's IR drop rose from 0.072% to 0.330% while its power fell
       24%, and no run explains it. A grid fault hidden under the limit of
       1.0% would move into the 3.0 grid.
     - medium
     - The 2.1 IR map is read before the 3.0 top grid is drawn, and a grid
       fault that it shows is mended in 3.0 (Specification, section 15.6).
     - ``make ir-map-grade`` (ir_map_01) and the 3.0 IR figures
       (compact_signoff_01, compact_signoff_02).
   * - 80
     - The flat hold slack fell from +0.066 ns in 2.0 to +0.015 ns in 2.1,
       and no record names the paths.
     - low
     - The 3.0 flat timing records name the worst hold paths of both modes
       and what sets them.
     - Flat timing of 3.0 (compact_signoff_01, compact_signoff_02).
   * - 81
     - With no rule on the arm, the top's saving could be taken by crowding
       it: an arm of 300 um would hold about 73% and leave 26 um for the 98
       sample signals between the west queue macros.
     - medium
     - The arm keeps the 2.1 arm's utilization of 58.4% at most, so its
       height follows from its cells and macros (Specification, sections
       15.1 and 15.5).
     - ``make GRADE=compact outline-grade`` and the arm check of
       ``scripts/check_floorplan.py`` (compact_signoff_01, compact_signoff_02).
   * - 82
     - A narrower tile with the 2.1 pin span puts about 42 um of
       ``u_tile2``'s pins behind the low mask macro, which blocks Metal1 to
       Metal4.
     - high
     - The pin span is chosen with the outline, 233 um at three tracks, and
       every queue macro stays 20 um clear of every tile's pins in all four
       placements (Specification, sections 15.5 and 15.6).
     - The queue macro clearance check of ``scripts/check_floorplan.py`` on
       the 3.0 top and flat timing in all four placements
       (compact_signoff_01, compact_signoff_02).
   * - 83
     - An extra bench counts for mutants outside a release but not in one,
       so a redesign whose survivors only an extra bench catches fails the
       tile's release score.
     - medium
     - The tile's 3.0 draw is run on the locked benches before RTL freeze
       (Specification, section 15.4).
     - The mutation check of the 3.0 record and release runs
       (compact_signoff_01).
   * - 84
     - A register stage taken out of the rescan loop, or from a port whose
       cycle timing is fixed, breaks the locked benches' 14 cycles or the
       port timing.
     - medium
     - No register stage is removed. The measure changes storage only, and
       every port keeps its 2.1 cycles (Specification, section 15.3).
     - The locked bench runs and ``make diff-sim`` (compact_signoff_01).
   * - 85
     - Rounded to whole rows and sites, a tile near its goal can land above
       it (200 rows by 2,887 sites is 1,047,634 um^2).
     - low
     - The outlines are whole rows and sites within the goals
       (``scripts/outline.py``).
     - The ``die_area_um2`` goals of both levels (compact_signoff_01, compact_signoff_02).
   * - 86
     - The plan gave every latch read about four levels in half a cycle,
       but the finish unit's buffer head drives 10 to 12 levels into the
       window address and the reader's grant, whose slack fell from 5.0 ns
       to 0.4 ns in the trial, and the accumulator's words are read while
       transparent, so the timer sees the fetch registers, the adder, a
       word and the fetch mux within one period.
     - medium
     - Each latch class is stated with its logic and its trial slack. The
       accumulator loop is timed as it stands, with no exception, and meets
       the period (Specification, section 15.4).
     - The sign-off slack of the tile (compact_signoff_01).
   * - 87
     - The plan left out the proof of the 2.1 gated units against 1.2 with
       the gates read as enables (finding 78).
     - medium
     - Added (Specification, section 15.8).
     - ``make equiv-lp-gated`` (equiv_compact_01).
   * - 88
     - The plan took the 2.1 top grid before the 2.1 IR rise was explained
       (finding 79).
     - medium
     - The top grid follows the IR map record (Specification, section
       15.6).
     - ``make ir-map-grade`` (ir_map_01).
   * - 89
     - The plan said the top's wires to the tile pins get shorter, but the
       record pins of ``u_tile1`` and ``u_tile3`` move about 138 um farther
       from the merge.
     - low
     - Corrected, and flat timing names these outputs (Specification,
       section 15.7).
     - Flat timing of 3.0 (compact_signoff_01, compact_signoff_02).
   * - 90
     - Figures were off: the 2.1 tile area (1,138,601 um^2), the pin span on
       the track grid (1,113.60 um to 1,346.88 um), the gap between the west
       queue macros (86.05 um, 63.37 um in 2.1) and two counts of the tile's
       cells as sized without a reason.
     - low
     - Corrected, and the two counts explained as Liberty and LEF areas
       (Specification, sections 15.1, 15.3, 15.5 and 15.6).
     - Reading of section 15.
   * - 91
     - The argument that no word is read in its own write cycle was stated
       on the wrong grounds: 16 credits still admit 16 stored records and a
       write, and an empty array's head selects the entry being written.
     - low
     - Restated: a record holds a credit from grant to pop, so at most 15
       are stored during a write, and an empty array's head is not used
       (Specification, section 15.4).
     - ``make diff-sim``, whose runs write into empty arrays and fill the
       output FIFO (compact_signoff_01).
   * - 92
     - The plan did not state the latch arrays' effect on the mutation draw,
       nor coverage, the top's draw and new survivors.
     - low
     - Stated (Specification, sections 15.4 and 15.8).
     - The mutation and coverage checks of both levels (compact_signoff_01,
       compact_signoff_02).
   * - 93
     - The plan did not address the spares, and the 2.1 area table lacked
       the top by unit and both levels as routed by kind.
     - low
     - Added (Specification, sections 15.2, 15.3 and 15.6).
     - The spare tables of both levels (compact_signoff_01,
       compact_signoff_02) and reading of section 15.2.
   * - 94
     - The top of every release fails the mutation bar (1.0 to 2.0: 24 of
       30, 2.1: 23, 3.0: 22, against 26), and the sign-off's own proof
       decides none of its survivors.
     - high
     - None in the design, draw or benches. Release 3.1 gives the tops of
       1.0 and 3.0 ``patience = 5``, which leaves the command's proofs at
       20 s of CPU, and gives each survivor a verdict from the project's
       own proofs or probes. The tops stay not signed off.
     - patience_01, mutants_top_01, mutants_slot_owed_01 and the release
       run of 3.1 (signoff_clean_10).
   * - 95
     - CI took 31 minutes alone in a fresh clone against an aim of 20, its
       steps running one after another on 15 cores.
     - medium
     - Three lanes of 7, 4 and 4 threads run side by side, with every
       check kept (``scripts/ci.sh``).
     - CI measured again in a fresh clone with an empty HOME: 37 steps
       passed in 988 s at commit ``6d717a7`` (README, section Building
       and testing).
   * - 96
     - Every clock gate takes ``test_mode`` as its test enable, held high
       through scan capture, so no scan pattern tests a gate's enable
       logic or the 3.0 latch arrays' word selection, and the latch words
       are on no chain.
     - medium
     - Not changed. Stated as a limitation with what a test program must
       add (Integration Notes, section 6.1; README, open items).
     - Reading of the gate instances in the RTL of every release.
   * - 97
     - The README's row on the outline aspect repeated the outlines and
       gave no aspect.
     - low
     - The row gives each release's die aspect (3.0: 1.50) and the tile's.
     - Reading of the README against the Specification, section 15.5.
   * - 98
     - A run record named the equivalence tool by its own name in its
       table of checks.
     - low
     - Renamed to the equivalence check, as elsewhere outside ``tools/``.
     - A search of the repository outside ``tools/`` for the tool names.
   * - 99
     - The README had grown to about 410 lines, most of them each
       release's closed items and build notes, where the requirements ask
       for a short README with the design, one picture and a table of
       targets against results.
     - low
     - The README is rewritten to the design, the routed 3.0 top, the
       targets of 1.2 and 3.0 against their results, one status table of
       every released level, the open items and the build and test
       commands. Each release's closed items, build notes and remaining
       figures moved to its section of the Starflower-BDM Releases, the
       outline aspects of 2.0 and 2.1 (finding 97) and the 2.1 power goals
       against their figures (finding 65) among them.
     - The rewritten README and the moved sections of the Starflower-BDM
       Releases (sections 2.2, 2.4, 3.3, 3.4, 3.7, 4.3, 4.7, 5.3, 5.6, 6.6,
       7.7 and 8.4).
   * - 100
     - The mutation record of the 3.0 top's survivors named its 3.0 draw
       by a path under one machine's cache folder, in a folder that
       matches no run record.
     - low
     - The record names the run whose draw it read, the release run of
       3.0 (signoff_clean_09, commit ``1624f91``), and no path.
     - The corrected record (mutants_top_01).
   * - 101
     - One capture pulse cannot show a stuck-at-0 on the finish unit's lane 1 buffer
       gates: a word is written only when ``result_valid`` is 1 and read only
       when it is 0.
     - high
     - The plan says that a word's fault is seen only when a register reads it, and
       the capture check runs three pulses. With one pulse the tile detects
       140 of 194 faults, with two 152 and with three 162; the finish buffer
       and the output FIFO faults are all detected with three.
     - The scan capture check (``make scan-capture-tile``, run dft_eco_01);
       Specification, section 16.3.
   * - 102
     - Random loads reach the record reader's pixel FIFO only on a pixel load, which
       needs ``current_mask`` at 0, about one load in 65,536, so its 32 faults
       stay undetected.
     - medium
     - The faults are named in the check's list with that reason, and the plan and
       the Integration Notes give them to the test program as needing
       deterministic or functional patterns.
     - ``tests/scan_capture/bdm_tile_undetected.txt``; Specification, section 16.7;
       Integration Notes, section 6.2.
   * - 103
     - The plan gave the top's distribution to the tiles' ``scan_en`` pins as 1.31 ns
       to 1.46 ns, without the input driver and the derate; the flat figure of
       3.0 is about 2.1 ns, so the tile's 12 ns share keeps about 1.9 ns, not
       2.5 ns.
     - low
     - The plan takes the flat 3.0 figure (signoff_clean_09) and states the margin of
       about 1.9 ns.
     - Specification, section 16.5; flat timing of 3.2 in shift mode (``make flat-
       timing-dft``).
   * - 104
     - The half-period arithmetic to a latch write gate left out the gate's early
       clock and its setup time.
     - low
     - Both terms are added, which leaves about 7.0 ns for the fall through the tile.
       The tile's sign-off gives +5.274 ns at the slow corner on the worst
       write gate.
     - Specification, section 16.5; bdm_tile_dft sign-off, shift slack (run
       dft_eco_01).
   * - 105
     - The plan described the tile's ``scan_en`` tree as full with free places only
       on leaf nets, and took the two moves to carry 41 and 56 gates of one
       kind each.
     - low
     - The plan gives the tree's free places as they are and the gates of each kind
       under each moved pin (9 register and 32 latch write under ``_1811_``,
       32 and 24 under ``rebuffer13516``), which the ECO's report now prints.
     - Specification, section 16.2; ``reports/scan_enable_eco.rpt`` (run dft_eco_01).
   * - 106
     - The ``[frozen]`` table held no wire layer, so that every other wire stays as
       routed went unchecked.
     - medium
     - The table also holds the layers above Metal5, and a project check compares
       every held net's and every special net's routing in the DEF with 3.0.
       It fails on one wire moved by a track.
     - ``make held-wires-dft held-wires-dft-negative``; sign-off frozen check of both
       levels.
   * - 107
     - The tile's timing view has no arc at ``scan_en``, so the top's sign-off cannot
       time ``scan_en`` into the tiles.
     - medium
     - The plan says that flat timing in shift mode is the only check of that path,
       and the flat judge holds each tile's ``scan_en`` share to 12 ns. It
       first read the share of a half-period capture from the wrong launching
       edge (30 ns), which is mended.
     - ``make flat-timing-dft`` (run dft_eco_01); Specification, section 16.5.
   * - 108
     - The plan did not say that the tile's ``scan_en`` entry must stand ahead of the
       ``*`` entry of shift mode, and said it replaced a 3.0 share that did
       not exist.
     - low
     - The plan states the order and that 3.0 held ``scan_en`` at 1 in shift mode.
     - Specification, section 16.5; ``signoff/bdm_tile_dft.toml``.
   * - 109
     - The plan placed the alternative fall of ``scan_en`` after the falling edge of
       the last shift cycle, which would turn the last shift edge into a
       capture.
     - low
     - The text names the falling edge that follows the last shift edge.
     - Specification, section 16.3; Integration Notes, section 6.2.
   * - 110
     - Hold on the new ``scan_en`` paths was not discussed.
     - low
     - The plan shows that a register gate's clock leads the mean arrival from which
       the zero minimum counts, and shift-mode hold is checked at both levels
       and flat.
     - Specification, section 16.5; both sign-offs' shift hold and flat timing (run
       dft_eco_01).
   * - 111
     - Specification section 9.4, the Interface Specification's port tables and the
       Integration Notes still gave ``test_mode`` as the gates' test enable.
     - low
     - Each now says which port opens the gates in which release, and the Interface
       Specification has a section on the test ports.
     - Specification, section 9.4; Interface Specification, sections 1, 2 and 7;
       Integration Notes, sections 6.1 and 6.2.
   * - 112
     - The plan did not cover the mutation draws of the patched RTL.
     - medium
     - Both draws ran on the patched RTL. The tile catches 29 of 30. The top's draw
       is that of 3.0 at the same sites, except four gate-open mutants that
       the command now sets aside, and its six survivors are those of 3.0.
     - bdm_tile_dft and bdm_top_dft record runs (run dft_eco_01);
       ``signoff/pending``.
   * - 113
     - The plan's ECO figures came from a report of an earlier script, and several
       figures named no run.
     - low
     - The figures are taken again from ``make dft-plan`` and the ECO run, and each
       names run dft_eco_01 or signoff_clean_09.
     - Specification, section 16; run dft_eco_01.
   * - 114
     - The capture check's failing case on 3.0 fails on every fault, so it does not
       show that one wrong rewire would be caught.
     - medium
     - A second failing case leaves one latch write gate of the 3.2 tile on
       ``test_mode``, and the check must fail on that gate's two faults alone.
     - ``make scan-capture-one-gate-negative`` (run dft_eco_01).
   * - 115
     - Unknown values could hide latch gate faults without notice.
     - medium
     - The check loads every flop before the last shift cycle, checks in each fault-
       free run that every flop took its value, and reports for each
       undetected fault how often its gate's enable was 1, 0 or unknown at
       each latch closing. No undetected
       fault saw an unknown enable.
     - The check's reports (``build/checks/scan_capture_*/report.txt``, run
       dft_eco_01).

3 Open Items
============

The following items are not checked yet, or only in part.

- No release's top meets the mutation bar, and the sign-off command's
  own proof decides none of its survivors with ``patience = 5``
  (patience_01). Release 3.1 proved 19, 21, 23, 29 and control survivor
  102 of 1.0 and 21, 23, 25 and 31 of 3.0 in their units, each proof
  ending twice in a row (mutants_top_01, mutants_slot_owed_01), which the
  sign-off does not count. Survivors 7 and 25 of 1.0 and 6 and 27 of 3.0
  are undecided, and 16 of 3.0 rests on reading the RTL.

- In releases 1.0 to 3.0 every clock gate takes ``test_mode`` as its test
  enable, so no scan pattern tests the gates' enables or the 3.0 latch
  arrays' word selection (finding 96). Release 3.2 takes ``scan_en``, and
  random scan loads detect 162 of the tile's 194 enable faults and 106 of
  the top's 138. The record reader's pixel FIFO gates, the slot table and
  merge descriptor gates and the register file's group gates need
  deterministic patterns, which no ATPG run has made (findings 102 and
  115), and the drop counter gate stuck open is untestable.

- The top of release 3.0 catches 22 of 30 mutants. The proofs of the three tile units with latch
  arrays against 2.1 assume the record reader's bound of 15 waiting pixels
  and leave out test mode and scan (equiv_latch_01), and the latch words
  are not on a scan chain. Of the units that 2.1 gated, six
  differ from 1.2 and one is undecided even with the gates read as
  enables (equiv_compact_01).

- The top of release 2.1 catches 23 of 30 mutants. Three of its survivors
  and one of the tile's hold a clock gate open, which no port shows. The
  clock gate duty check fails on each of them, run as edits of their
  modules, but the sign-off does not count it. The top's seven changed
  units are not proved equal to 1.2, and the enables of every gate rest on
  the bench runs and the duty check.

- The 160 MHz grade's top has the mutation score of 1.x, 24 of 30, since
  its RTL is that of 1.2. Its closest tile port, ``rec_valid`` of
  ``u_tile3``, keeps 0.051 ns of its 3.75 ns budget. The SRAM lead check
  reads the flow's own extraction of the routed layout, not the
  sign-off's parasitics, whose slack of the reads it stands beside. The
  four-state reset simulation of the grade runs its testbench's clock of
  7.299 ns, on which a zero-delay run does not depend.

- The top's mutation score is 24 of 30 against 26 needed, in release 1.0
  and in releases 1.1 and 1.2 with the same six survivors (bench_mutants_05,
  bench_mutants_06). They change nothing at the top's ports
  (bench_mutants_01), and no bench run can catch them. No mutant of the
  1.2 draw falls in the changed lane clears, so the draw does not measure
  the new checks, and faults made by hand stand in for it.
- The release 1.2 change keeps hold within 20 ps of release 1.1 but not
  setup, which falls from +0.573 ns to +0.286 ns on the high-lane clear
  (finding 45).
- The bench does not reach a drop in the cycle of a write clear, the count
  stopping at 0xFFFF, or WSTRB[0] alone leaving a non-zero upper byte. The
  model tests cover them. That the START clear never meets a drop rests on
  the derivation in the Interface Specification, section 4.2, with no
  bench assertion.
- The top's global route leaves about 100 tracks over the adjusted
  capacity beside the western queue macros, all with free tracks, and the
  detailed route ends with no marker. The strict antenna check found no
  marker on the top's GDS. The kit's density rules were not run on either
  level.
- Flat timing did not run the typical corner, and the two levels were
  extracted apart, so coupling between a tile's wires and the top's along
  its edge is not in the parasitics (flat_01).
- The protocol models free an aborted pixel's slot without stepping the slot
  count back, while the RTL steps it back (Specification, section 6.3). That
  rule is checked by the bench runs alone. The models leave out both resets,
  more than one record per tile and more than one pre-emption in the cycle
  model.
- The window's port schedule during revisits (Specification, section 5.2) is
  argued and exercised by the bench runs, and slot ownership is model-checked,
  but the cycle-level schedule is not model-checked.
- Findings 14 to 16, 19, 25 and 26 are covered by the models and not placed on
  purpose in the bench. Findings 17, 21 and 31 are not covered.
- Sign-off proves the final netlists of both levels equal to their
  synthesized netlists with ``scan_en`` at 0. Its comparison of the tile's
  final netlist with the RTL rests for 76 of 14,166 points on random cycles
  rather than a proof. Scan shift is not compared, and the scan shift
  simulation covers it.
