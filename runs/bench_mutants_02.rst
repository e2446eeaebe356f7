=========================================
Bench mutants 02: testbench of the tile
=========================================

1. Run
======

The tile's mutation check ran with
``signoff run signoff/bdm_tile.toml --only design,bench,mutants,coverage --out build/tile_bench/mut -j 4``
at commit ``4825307``. That commit adds the testbench ``bdm_tile_tb``, which
drives one ``bdm_tile`` as dut, and enters it in the tile's sign-off as an
extra bench with six runs (``commands``, ``backpressure``, ``registers``,
``aborts``, ``resets`` and ``gaps``, seeds 1 to 6). The figures before are
those of Bench mutants 01, section 5, at commit ``46be9cd``. A whole tile
run started before the extra bench was committed found the same seven
survivors.

2. Cause and fix
================

Four survivors differed only at the tile's own ports, which the top's bench
drives as the top does. The top steps the window slot with every delivery,
so a slot's lowest bit follows the tile's pixel parity (mutants 29 and 30),
and it holds the register bus address and data between writes (mutant 95).
The record port was never checked for its reset value (mutant 26).

The new bench computes every record and flag from the Starflower-BDM
Specification, sections 2 to 5, and the Interface Specification, section 2.
Slots are drawn at random among the free ones, and a revisit merges from any
slot that holds a completed new pixel. Masks are random, and every command
kind is sent, including aborts inside a pixel and with none accumulating.
The command fields, the register bus and the sample data carry random values
in every cycle without their strobe. Registers are written only while the
tile is quiet, three frames before the next command. The ``rec_ready``
input is low for bursts of up to 600 cycles, so all 16 slots fill, and core
resets fall inside a pixel.

The checks at the ports are listed in the following table.

================  ==========================================================
Port              Check
================  ==========================================================
flag_valid        high exactly in cycle R + 11 of each completed pixel's
                  last read, never for an aborted pixel
flag_slot         slot of the completed pixel, held while ``flag_valid`` is
                  low, 0 after a reset
flag_short        short bits of a new pixel, 0 for other kinds, held and
                  reset as ``flag_slot``
rec_valid         only two cycles after ``rec_ready``, never beyond the
                  records owed
rec_data          records in completion and beamlet order against the
                  reference, held while ``rec_valid`` is low, 0 after a reset
scan_out          0
================  ==========================================================

3. Result
=========

The new runs catch all four, and both bars are met. The check as a whole
still fails, on its pending row (section 6).

::

   FAIL  mutants      2 of 3 items passed, 245 s
           fail pending/*: nothing fails under the pending row bdm_tile:mutants: remove the row
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   26,all,caught,"bdm_tile_tb.test=resets,seed=5",rtl/tile/bdm_record_reader.sv:236: u_reader.rec_data is never reset
   29,all,caught,"bdm_tile_tb.test=resets,seed=5","rtl/tile/bdm_finish.sv:334: u_finish.pixel_slot[0] stuck at 0 ...
   30,all,caught,"bdm_tile_tb.test=resets,seed=5","rtl/tile/bdm_record_reader.sv:66: u_reader.g_pixel[4].entry_slot[0] stuck at 0 ...
   95,control,caught,"bdm_tile_tb.test=resets,seed=5",rtl/tile/bdm_tile.sv:84: cfg_valid_port stuck at 1

The figures before and after are compared in the following table.

=====================================  ============  ============
Figure                                 ``46be9cd``   ``4825307``
=====================================  ============  ============
mutants caught, all modules            24 of 30      27 of 30
mutants caught, control                19 of 20      20 of 20
all modules, top's bench alone         80%           80%
control, top's bench alone             95%           95%
bench runs                             12            12 + 6
=====================================  ============  ============

The six runs take 5.0 s on the mutation netlist, beside 6.0 s for the top's
twelve runs in the same check. With no mutant, each run ends with BENCH
PASS after 200 to 300 pixels and 2,108 to 3,689 records. Coverage over both
benches reads 99.6% of lines and 98.8% of branches, the same as the top's
bench alone.

4. Survivors left
=================

Mutants 1, 11 and 27 change nothing at any tile port. The sign-off's proof
left all three undecided, so the reasons below rest on reading the RTL, and
the six runs passing on each adds evidence but no proof.

* 1, lane 1's zero-sum flag stuck at 0. The short bit needs a nonzero
  variance, and a zero sum means that every sample of the dwell was 0, so
  the variance is 0 as well. A dwell of at most 64 keeps the 18-bit sum
  from wrapping. Only a DWELL above 64, which the top refuses and the
  specification does not define, could wrap it, and the bench writes none.
* 11, the window's read data register without reset. It is loaded in
  every cycle, and the finish unit and the record reader use it only a
  fixed delay after their own reads, which start after the reset.
* 27, lane 1's high partial product without reset. It is loaded in every
  cycle from the interpolator, which is held at 0 during a reset, so it
  reaches its reset value at the first edge inside the reset. The registers
  it feeds are still in reset then, because a core reset lasts at least
  four cycles (Interface Specification, section 6).

5. Bad input
============

A scratch copy of the pixel control that takes ``flag_slot`` from the
current pixel's descriptor instead of the completed one's was built with
the bench. Both runs that were tried fail on it.

::

   [cycle 177] ERROR flag_slot 2, expected 15
   BENCH FAIL 40 errors, first: flag_slot 2, expected 15
   [cycle 57] ERROR flag_slot 13, expected 15
   BENCH FAIL 40 errors, first: flag_slot 13, expected 15

6. Open and unchecked
=====================

* Only the design's own bench binds at a release, so there the tile stays
  at 80% over all modules (85% needed). The tile's design still names the
  top's bench.
* The pending row ``bdm_tile:mutants`` failed the check in this run,
  because nothing fails under it. It was removed in the next commit.
* The documents gave no reset value for the tile's outputs when the bench
  was written. The bench requires 0 and held values while the strobes are
  low, which the Interface Specification, section 2 now states.
* Commands always arrive in the read cycle of slot 0, the only timing the
  specification gives. A command that arrives earlier and waits for slot 0
  is not driven, which leaves one branch of the pixel control uncovered.
  ``test_mode`` is held at 0.
* The bench checks the order of records and the ready latency, but not
  that a tile sends one record every cycle.
* No offset changes during a pixel, and no revisit merges from a merged or
  replayed slot, which the ranges of the Specification, section 3.4 leave
  out.
* The reference package's draw, which updates its state through an inout
  argument, returned 0 on every draw when first called from this bench's
  tasks. The bench keeps its own draw functions. A standalone probe of
  the package in the simulator afterwards drew varied values from a
  nonzero state, both directly and through a task's inout argument. The
  xorshift generator stays at 0 once its state is 0, which the top's bench
  prevents by forcing every seed to be nonzero, so a zero state is the
  likely cause. It was not confirmed in this bench.
