.. ===========================================================================
.. 015_release.rst    Release 1.0 runs from a clean checkout
.. ===========================================================================

===========================================
Release 1.0: sign-off from a clean checkout
===========================================

1. Runs
=======

The repository was cloned into a folder of its own with an empty build
folder, and ``make all views`` rebuilt both levels from commit 03d783c in
15 min 48 s. The commits that followed up to the release commit 7cdef87
changed only records, documents and ``tools/README.rst``, so the build's
stamps stayed and nothing was rebuilt. ``make signoff`` then ran both whole
sign-off runs and the project's own checks in 57 min (commit fb73280), and
``signoff run --release`` ran on both levels at commit 7cdef87.

The rebuilt layouts equal those of lane run L15 and top run T22: the flow
figures files are identical, and the top's whole run gave the same setup
slack (+10.9 ps), hold slack (+10.5 ps) and power (98.688 mW). The clone
has no locked limits beside it, so ``lock`` was not applicable there; in the
project's own checkout it passes.

2. Verdicts
===========

The sign-off command gave the verdicts below::

    SIGNOFF PASS orr_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF OPEN orr_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, faults

=========================  ======================  =====================================
Run                        orr_lane                orr_top
=========================  ======================  =====================================
``make signoff``           SIGNOFF PASS            SIGNOFF OPEN (parasitics, electrical)
``signoff run --release``  SIGNOFF PASS (6 min)    SIGNOFF FAIL (15 min), the same two
=========================  ======================  =====================================

The two open checks of the top are the south ports that meet their lane pins
with no top buffer and no wire, listed in ``signoff/pending`` with reasons
that start with ``tool:``::

    fail port_buffers: 336 ports meet logic with no buffer or pad between: lane0_data[0], ...
    fail SS: 344 of 52673 loaded nets have no or partial parasitics (unrouted or open?): lane0_data[0], ...

3. Own checks
=============

``make -k checks`` ran every check and failed at the end on
``check-channels`` alone, whose only misses are the SRAM pin edges::

    check-fourstate: PASS
    check-freeze: PASS
    check_vt_share: PASS SLVT at most 28 % at every level
    check_channels: FAIL u_snap.g_ram\[0\].u_ram.u_macro pin edge faces west, not the lanes
    check-clocks: PASS
    check-flat: PASS
    check-scan: PASS
    check-restart-netlist: PASS 3 seeds of 10 restarts

Release 1.0 is therefore not signed off: the lane is, and the top is open on
the items above.

4. After the release
====================

Commit 6d2390c simplifies the lane ECO's library lists and the view
merge's reader. The lane was rebuilt from it: the reference registers, the
ECO figures, the final figures and the merged views are identical to those
of L15, and the committed views still equal the rebuilt ones. CI passed on
it from a clean clone in 17 min 45 s.

