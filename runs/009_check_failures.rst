.. ===========================================================================
.. 009_check_failures.rst    Project checks on deliberately bad inputs
.. ===========================================================================

==========================================
Checks: each shown failing on a bad input
==========================================

1. Method
=========

Each check of ``flow/checks.mk`` was run once on a missing input and once on
a copy of a real input that was damaged on purpose in a scratch folder. No
bad input is kept in the repository. The table below gives the damage and
the line that the check printed.

2. Results
==========

The lines below are copied from the runs.

======================  =======================================  ============================================================
Check                   Bad input                                Line printed
======================  =======================================  ============================================================
``check-fourstate``     no simulator named                       ``check-fourstate: FAIL no program given``
``check-fourstate``     top with ``scan_out[17:16]`` driven Z    ``FOURSTATE FAIL ... core cycle 16: scan_out is X or Z``
``check-freeze``        a second register behind the freeze OR   ``FREEZE FAIL ... top freeze register at cycle 3, expected 2``
``check-vt``            every lane RVT cell renamed to SLVT      ``check_vt_share: FAIL lane: SLVT 82.11 % ... > 28 %``
``check-vt``            one DEF component statement cut          ``10741 components read, header says 10742``
``check-channels``      lanes moved, swapped, flipped            ``channel u_lane2-u_lane3 is 18.208 um wide (limit 12 um)``
``check-clocks``        missing DEF                              ``clock_report: FAIL missing input``
``check-clocks``        lane tree built without a skew bound     ``insertion 235.9 ps (limit 200), skew 32.1 ps (limit 35)``
``check-clocks``        garbled lane report line                 ``clock_report: FAIL ... unparsed line``
``check-flat``          missing SPEF                             ``flat_timing: FAIL missing input``
``check-flat``          Gray result edited to 712.5 ps           ``u_lane3 wr at SS: delay 712.5 ps (limit 700)``
``check-flat``          read pointer registers renamed           ``u_lane7/u_ebuf.rd_gray*: 0 clocks at the first register``
``check-scan``          a chain cut in the lane netlist          ``SCAN FAIL chain 1: no pulse at scan_out within 8192 cycles``
======================  =======================================  ============================================================

3. Not checked
==============

The scan check was run on the placed netlists only. The routed netlists
were not shifted.
