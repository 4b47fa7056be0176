.. ===========================================================================
.. 033_handoff_figures.rst    Integration SDC and views on T46
.. ===========================================================================

================================================
033 Integration SDC and views on T46 (run V1)
================================================

1. Cause
========

The integration SDC moves the output, AHB and scan budgets from the
block's registers to its pins by the mean clock insertion at SS and FF. Its
three insertion lines still held the means of top run T43 (release 1.2),
although release 1.3 rebuilt the top from synthesis (T46) with another
clock tree and seven scan chains. ``make check-integration-sdc``, which
holds these figures within 5 ps of the routed top, was in neither ``make
checks`` nor ``make signoff``, and neither was ``make views-compare``, so
no step of the sign-off read them. The integration datasheet mixed figures
of T26, T30 and T43.

The layouts were built again from commit c33db1d with the lock copy of
3e43e09 (``make all views``). The LEF and Liberty views are byte-identical
to the committed ones, and the top's whole sign-off run repeats T46, with
``record`` passing on its 19 figures, so the checks below read T46 and L27.

2. The check before and after
=============================

Run on T46 with the committed SDC and check script, the check fails at SS
in both modes and at FF in the functional mode:

.. code-block:: text

   integration: func SS core_clk mean register arrival 418.7 ps over 7778 registers, constraints 423.1 ps
   integration: func SS hclk mean register arrival 134.6 ps over 137 registers, constraints 121.9 ps
   integration: FAIL func SS: hclk insertion in the constraints is 121.9 ps, measured 134.6 ps
   integration: shift SS scan_clk mean register arrival 429.9 ps over 7915 registers, constraints 435.4 ps
   integration: FAIL shift SS: scan_clk insertion in the constraints is 435.4 ps, measured 429.9 ps
   integration: func FF core_clk mean register arrival 267.1 ps over 7778 registers, constraints 270.0 ps
   integration: func FF hclk mean register arrival 75.0 ps over 137 registers, constraints 69.2 ps
   integration: FAIL func FF: hclk insertion in the constraints is 69.2 ps, measured 75.0 ps
   integration: shift FF scan_clk mean register arrival 275.7 ps over 7915 registers, constraints 278.2 ps
   check-integration-sdc: FAIL

The mean counted the eight lanes' ``core_clk`` pins (228.4 to 239.4 ps at
SS) as registers, since the lane's Liberty view is sequential. The check
now leaves out every macro, as it left out the SRAMs, which moves the
means by 0.1 to 0.2 ps. It also prints the range of the arrivals, and fails
where the SDC gives no insertion figure it can read or a clock of the mode
reaches no register. With the measured means in the SDC it passes:

.. code-block:: text

   integration: func SS core_clk mean register arrival 418.9 ps over 7770 registers (404.9 to 447.6), constraints 418.9 ps
   integration: func SS hclk mean register arrival 134.6 ps over 137 registers (131.8 to 141.4), constraints 134.6 ps
   integration: PASS func SS clocks 10 setup 64.0 ps hold 34.3 ps unconstrained endpoints 912
   integration: PASS shift SS clocks 1 setup 4162.1 ps hold 34.3 ps unconstrained endpoints 720
   integration: PASS func FF clocks 10 setup 159.3 ps hold 15.2 ps unconstrained endpoints 912
   integration: PASS shift FF clocks 1 setup 4543.7 ps hold 15.2 ps unconstrained endpoints 720
   check-integration-sdc: PASS

The same SDC with the ``core_clk`` figure at SS set 10 ps high (428.9 ps)
fails:

.. code-block:: text

   integration: FAIL func SS: core_clk insertion in the constraints is 428.9 ps, measured 418.9 ps
   check-integration-sdc: FAIL

It also fails on an SDC whose insertion lines are plain numbers that it
cannot read ("no insertion figure read from the constraints"), and on one
without them.

3. Figures
==========

The insertion figures and the budgets at the pins that follow from them
are below, in ps.

==================================  =================  =================
Figure                              T43 in the SDC     T46
==================================  =================  =================
``core_clk`` insertion, SS / FF     423.1 / 270.0      418.9 / 267.2
``hclk`` insertion, SS / FF         121.9 / 69.2       134.6 / 75.0
``scan_clk`` insertion, SS / FF     435.4 / 278.2      430.1 / 275.8
``out_*`` output delay max, SS      167.75             171.95
``out_*`` output delay max, FF      320.85             323.65
AHB input delay max, SS / FF        1221.9 / 1169.2    1234.6 / 1175.0
AHB output delay max, SS / FF       978.1 / 1030.8     965.4 / 1025.0
Check, worst setup func SS / FF     +68.6 / +186.8     +64.0 / +159.3
Check, worst hold func SS / FF      +34.8 / +14.4      +34.3 / +15.2
==================================  =================  =================

4. Views against flat timing
============================

``make views-compare`` had last run on L22 and T30. It now fails when a
port's view figure lies more than 5 ps off flat timing on the unsafe side,
or a port is timed in one source alone, and keeps the table only when it
passes. On T46 and L27 it compares 515 ports at SS and FF and passes; the
largest unsafe differences are 1.3 ps (hold of ``lane0_data[16]`` at SS)
and 1.0 ps (latest delay of ``out_sample[122]`` at SS). The safe-side
differences reach 14.1 ps (setup of ``haddr[12]`` at SS) and 11.4 ps (hold
of ``hresetn`` at SS). With the view's hold of ``lane0_data[23]`` at SS
lowered by 10 ps in ``model_SS.txt``, it fails:

.. code-block:: text

   views_flat: FAIL SS lane_in hold: lane0_data[23] view -55.4 ps, flat -44.2 ps
   views_flat: FAIL table: 1 ports off flat timing on the unsafe side by more than 5 ps, or timed in one source
   views-compare: FAIL

Both checks are now in ``make checks``, and so in ``make signoff``. The
datasheet's sections 1 to 4, 7 and 10 carry the figures of T46 and L27.
``make ir-top`` on T46 writes the same 44 VDD and 40 VSS feed points as
``signoff/orr_top.toml`` holds, and the top's M9 straps are 38 of each net.

5. Sign-off's open rows
=======================

The top's whole sign-off run on T46 still fails ``port_buffers`` on the 336
south ports and ``parasitics`` on the 344 south port nets, with signoff
1.6d, so both rows stay in ``signoff/pending`` with their report lines.

6. Clean checkout
=================

``make signoff`` from a clean checkout of commit 9a2f47a rebuilt both
levels to DEFs byte-identical to those of V1. The lane gave SIGNOFF PASS
and the top SIGNOFF OPEN on the two rows above alone, with ``record``
passing at both levels. Every check of ``make checks`` passed, among them
``check-integration-sdc`` with the lines of section 2 and ``views-compare``
with the same table, and so did ``survivor-checks`` and ``prove-eco-rtl``.
The run exited 0 in 10,562 s, with CI running beside it.
