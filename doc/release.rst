================================
Starflower-BDM Release 1.0
================================

Release 1.0 of Starflower-BDM is commit ``eef9520``. It holds the RTL of both
levels, frozen since commit ``76bb035`` with the one change of commit
``5347edf``, the layout scripts that build both levels from that RTL to
GDS, the constraints, the sign-off configurations with the specification's
locked limits, and the documents. The sign-off figures of this commit were
written to ``runs/signoff.csv`` by a whole run of each level with
``--record`` (run ``signoff_record_03``), and the release run then compared
every figure with them.

1 Sign-off
==========

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran in a clean checkout
of the release commit (run ``signoff_clean_03``, ``runs/signoff_clean_03.rst``).
The verdicts are given in the following table.

==========  ======================  ==============================================
Level       Verdict                 Open
==========  ======================  ==============================================
bdm_tile    SIGNOFF PASS            none
bdm_top     SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
==========  ======================  ==============================================

``bdm_top`` is therefore not signed off. The project's own checks of the
same run (flat timing in both modes and all four tile placements, scan
shift and four-state reset simulations, the six layout targets and the
strict antenna check of the top's GDS) all passed.

2 Hand-off views
================

``make handoff`` ran in the same checkout after ``make signoff``, ended
HANDOFF PASS (run ``handoff_02``, ``runs/handoff_02.rst``) and built the
following views under ``build/handoff/``, listed in its ``manifest.rpt``.

===============================  =============================================
View                             Contents
===============================  =============================================
layout databases                 final database and DEF of each level
GDS                              each level; the top's with the tiles and SRAMs merged
LEF abstracts                    tile and top
Liberty                          slow, typical and fast corner of each level
netlists                         final netlists with and without power pins
constraints                      SDC of each mode as the sign-off read it
parasitics                       SPEF of each level at the three corners
tile pin table                   ``doc/tables/bdm_tile_pins.csv`` (generated)
flat timing                      both modes at the slow and fast corners, worst paths by clock and tile port group
===============================  =============================================

The Starflower-BDM Integration Notes describe each view and how the chip
uses the block.

3 Known limitations
===================

* The top's mutation score is 24 of 30. Survivors 21, 23 and 29 are proved
  equivalent on units of the RTL, which the sign-off does not count, and 7,
  19 and 25 are unproved (``runs/bench_mutants_04.rst``).
* The top's global route ends one track over on one gcell edge at the
  position SRAM's corner. Detailed routing ends with no violation
  (``runs/top_route_02.rst``).
* The release run leaves out the kit's extra DRC rules, as the sign-off
  command does for a release of over 10,000 cells. The record runs passed
  them on the same layout.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.
