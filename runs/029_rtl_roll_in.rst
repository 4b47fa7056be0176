.. ===========================================================================
.. 029_rtl_roll_in.rst    Release 1.3 RTL against ECO 1.2.2's patched RTL
.. ===========================================================================

==========================================================
Proof: the RTL of release 1.3 against ECO 1.2.2's RTL
==========================================================

1. Proof
========

Commit b1a91e5, the RTL freeze of release 1.3, takes the freeze mask of ECO
1.2.1 and the phase-9 rollback of ECO 1.2.2 into the RTL as ordinary source,
and widens the top's ``scan_in`` and ``scan_out`` from 18 to 23 bits. Its
RTL must equal the RTL that ECO 1.2.2 was built and signed off from, scan
ports aside (architecture plan, section 15). That RTL is the tree of commit
f0f7f39 with ``eco/*.patch`` and then ``eco/1.2.2/*.patch`` applied in name
order, as ``make eco-rtl ECO=1.2.2`` of that commit makes it.

``make prove-eco-rtl`` (``flow/prove.mk``) exports both trees from the
repository's history with ``git archive`` into ``build/prove_release``, so
the work tree's own files do not enter the proof. The seven patches are
applied to the base as the ECO build applies them, with no fuzz and no
offset. Each unit is then proved in three jobs of the equivalence checker.
The netlist that synthesis builds from each tree (registers kept by name
and polarity) is proved against its own RTL, and the two netlists are
proved equal to each other register by register. The lane is proved alone.
The top is proved with the eight lanes as black boxes and the four SRAMs
compared at the pins of their Liberty model. Every clock of the design
file is listed (``core_clk``, ``lane_clk0`` to ``lane_clk7``, ``hclk`` and
``scan_clk``). A job passes on exit 0 of the checker alone, and the target
passes only when all six jobs do.

``scan_out`` is left out of both RTLs and both netlists, because its chain
bits are tied to 0 or passed from the lanes until the chains are stitched
in the layout. For the job between the releases the 1.3 netlist's
``scan_in`` is cut to the 18 bits of the base, and the script refuses the
cut if a bit above 17 has a load. ``scan_in[15:0]`` stays compared at the
lane boxes. The root Makefile does not include ``flow/prove.mk``, so the
command that repeats the proof names both files.

::

    make -f Makefile -f flow/prove.mk prove-eco-rtl PROOF_BASE=f0f7f39 PROOF_NEW=b1a91e5

2. Result
=========

The run took 56 s of wall time with 4 threads. The script's own lines are
below, with the checker's verdict text left out. The checker's lines are in
``tools/logs/prove_release.txt``.

::

    prove_release: base f0f7f39, new b1a91e5
    prove_release: 7 patches on the base: eco/01_rtl_freeze_mask.patch ... eco/1.2.2/07_bench_rearm.patch
    prove_release: orr_lane base_netlist exit 0 in 3 s
    prove_release: orr_lane new_netlist exit 0 in 4 s
    prove_release: orr_lane releases exit 0 in 1 s
    prove_release: orr_top base_netlist exit 0 in 9 s
    prove_release: orr_top new_netlist exit 0 in 10 s
    prove_release: orr_top releases exit 0 in 3 s
    prove_release: PASS orr_lane orr_top
    prove-eco-rtl: 56 s
    prove-eco-rtl: PASS

The figures of each job are given in the table below, from the checker's
reports.

=========  ============  ==============  ================  =======  ========  ======
Unit       Job           Compare points  Registers paired  Outputs  Box pins  Exit
=========  ============  ==============  ================  =======  ========  ======
orr_lane   base_netlist  160             not paired        109      0         0
orr_lane   new_netlist   160             not paired        109      0         0
orr_lane   releases      4,820           2,345             109      0         0
orr_top    base_netlist  2,594           not paired        371      2,124     0
orr_top    new_netlist   2,594           not paired        371      2,124     0
orr_top    releases      18,204          7,836             371      2,124     0
=========  ============  ==============  ================  =======  ========  ======

The same target with ``PROOF_NEW`` at its default (``HEAD``, then commit
8722a97, whose RTL is that of b1a91e5) passed all six jobs in 46 s.

3. Broken input
===============

The check was run once on a base without ``eco/1.2.2/05_rtl_rearm.patch``,
which is ECO 1.2.1's RTL with the rollback ending in phase 8. Patches 06
and 07 touch only the model and the bench, so they still apply.

::

    make -f Makefile -f flow/prove.mk prove-eco-rtl PROOF_BASE=f0f7f39 PROOF_NEW=b1a91e5 \
        PROOF_PATCHES='eco/*.patch eco/1.2.2/06_*.patch eco/1.2.2/07_*.patch' PROOF_DIR=build/prove_release_no05

The lane and each netlist against its own RTL still pass, and the top's
job between the releases fails with exit 1. The checker names 25 points
that differ, among them the data inputs of ``u_snap.roll_phase[0]``,
``roll_phase[1]``, ``roll_phase[3]``, ``rollback_busy`` and
``write_phase[3:0]``, and the enables of the eight line gates
``u_snap.g_lane[k].u_line_gate``. These are the phase counter, the busy
flag and the strobes that follow them, where patch 05 moves the last phase
from 8 to 9.

::

    prove_release: 6 patches on the base: eco/01_rtl_freeze_mask.patch ... eco/1.2.2/07_bench_rearm.patch
    prove_release: orr_top releases exit 1 in 2 s
    prove_release: FAIL
    prove-eco-rtl: 50 s
    prove-eco-rtl: FAIL

The table below sets the two inputs side by side.

==================================  ===========  ===========  ===========
Base                                orr_lane     orr_top      Target
==================================  ===========  ===========  ===========
f0f7f39 with patches 01 to 07       equal        equal        PASS, 56 s
f0f7f39 with 01 to 04, 06 and 07    equal        differs      FAIL, 50 s
==================================  ===========  ===========  ===========

4. Not checked
==============

As in every RTL proof of this project, the jobs do not judge glitches on
clocks and resets or the clock domain crossings. Sign-off's crossing check
covers them. The SRAMs are compared at their pins only. Each netlist is
proved against its own RTL without a pairing of registers, taking for the
RTL the power-up state that matches the netlist, and only the job between
the two netlists pairs every register and starts from the first cycle. ``scan_out`` and ``scan_in[22:18]`` of release 1.3 are
not compared, and nothing checks the chains, which exist only in the
layout. The model, the benches and the tests of the two trees are not part
of the proof, and no layout of release 1.3 is compared here. The target is
not yet run by CI or by ``make signoff``.
