.. ===========================================================================
.. 032_release_1_3.rst    Release 1.3 layouts and sign-off, L25 to L27, T44 to T46
.. ===========================================================================

=======================================================
032 Release 1.3: layouts and sign-off (L25 to T46)
=======================================================

1. Runs
=======

Release 1.3 was laid out from synthesis at both levels, with the RTL of
commit b1a91e5, the balanced scan chains (record 030) and the lane's north
input budgets (record 031). Lane runs use 8 threads and top runs 4, and
each was judged at placement and global route before its detailed route.
The table gives sign-off's figures where a sign-off run was made, else the
router's on extracted wires.

=====  ==========================================  =========  ==============  ==================
Run    Change                                      Setup SS   Hold SS / FF    Result
=====  ==========================================  =========  ==============  ==================
L25    1.3 RTL, balanced chains                    +4.4       +19.6 / +2.8    router's figures
L26    north input budgets from flat timing        +10.8      +14.2 / +6.5    sign-off fails
                                                                              ``port_skew`` on
                                                                              ``lane_clk``
L27    capture branch follows the tree             +9.3       +17.7 / +6.5    SIGNOFF PASS
T44    1.3 RTL, seven chains, lane L25             +32.3      +32.8 / +13.2   router's figures
T45    lane L26                                    +25.0      +30.5 / +10.6   router's figures
T46    lane L27                                    +38.5      +31.0 / +13.4   SIGNOFF OPEN on the
                                                                              two ``tool:`` rows
=====  ==========================================  =========  ==============  ==================

L26 failed one item of ``clocks`` (the capture flops 57.4 ps before the
mean ``lane_clk`` arrival against 45.45 ps), which record 031 section 5
describes and L27 mends. T46's first sign-off run found one unlisted
crossing group, the AHB payload into the freeze mask register
``u_ahb.u_regbus.frz_mask``. The mask loads the held payload in the cycle
that the synchronized request is seen, as the other core-side registers of
the payload's ``qualified`` entry do, so the register joined that entry
(commit e3cd751). The whole runs of L27 and T46 on the bench of record 028, made
with ``--record``, give the verdicts below.

.. code-block:: text

   SIGNOFF PASS orr_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF OPEN orr_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, faults, record

Release 1.3 thus closes as far as ECO 1.2.2 did, and ``make signoff`` no
longer signs off the tree of f0f7f39 (design review R33). ``signoff run
--release`` gives SIGNOFF PASS for the lane (29 passed) and SIGNOFF FAIL
for the top on its two ``tool:`` rows alone (29 passed). ``make signoff``
from a clean checkout of commit 043d86a rebuilt both levels to DEFs
byte-identical to L27 and T46 and repeated both verdicts, with ``record``
passing. An earlier clean run of 0f38287 failed ``record`` at the top
alone, because the recorded figures of T46 were not yet committed.

2. Targets
==========

The routed lane has 11,208 logic cells and 116 spares (1.0%), and the
routed top 42,228 logic cells and 707 spares (1.7%), against 42,750 logic
cells at most. The top's wire length rose from 394.8k um in T43 to 490.9k um
in T46, most of it on M6 (145.2k um). The scan chains' direct flop-to-flop
hops add up to 11.2k um at the top, so the chains explain little of the
rise, and its cause was not traced. Power is 83.6 mW for the block at TT
(90.0 mW allowed) and static drop 0.93% on VDD and 1.18% on VSS at the top.

3. Not checked
==============

The wire length rise of the top was measured but not explained. The
figures of section 1 for L25, T44 and T45 are the router's.
