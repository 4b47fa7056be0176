.. ===========================================================================
.. 014_scan_capture_branch.rst    Lane capture flops off scan_clk
.. ===========================================================================

===========================================
Lane run L14: capture branch before the mux
===========================================

1. Failure
==========

``make check-scan`` was run for the first time on the routed netlists (L13,
T21). Every ``lane_clk`` chain failed, in the lane alone and in each of the
eight lanes of the top, while every ``core_clk`` chain passed::

    SCAN FAIL chain 0: no pulse at scan_out within 8192 cycles
    SCAN chain 0 length 0 inverted 0 checked 0 wrong 0 FAIL
    SCAN chain 1 length 2081 inverted 1 checked 2097 PASS

2. Cause
========

``flow/lane/post_cts.tcl`` hangs the 25 flops that capture ``lane_data``
and ``lane_marker`` on a buffer of their own, fed from the output of the
``lane_clk`` root mux. It took the mux to be the first instance on the
``lane_clk`` pin's net. On the new outline the tree builder put a root buffer
(``clkbuf_0_lane_clk``) between the pin and the mux, so the capture branch
was fed ahead of the mux::

    BUFx8_ASAP7_75t_R capture_clock_buffer (.A(clknet_0_lane_clk), ...
    BUFx12f_ASAP7_75t_SL clkbuf_0_lane_clk (.A(lane_clk), ...

The capture flops then saw ``lane_clk`` in every mode and never
``scan_clk``, so chain 0 stopped at them in shift. The functional mode is
the same either way, which is why the equivalence proof (taken with
``test_mode`` = 0) and the lane's sign-off passed. The sign-off command does
not trace chains, and the shift mode's timing treats the stopped
``lane_clk`` as a constant.

3. Fix
======

The first fix (L14) fed the capture buffer from the output of the mux that
``flow/lane/pre_cts.tcl`` rebuilt. The chains then shifted, but the capture
flops sat behind the mux's tree loads and the lane's sign-off failed the port
skew::

    fail port_skew/func/SS/lane_clk: 0.061224 ns (at most 0.04545),
    u_capture.word[1]$_DFF_P_/CLK at 0.13, mean 0.06879; 25 of 25 port registers over

The second fix (L15) gives the capture flops a copy of the mux beside them,
fed with the mux's own inputs, ahead of their buffer. They see ``scan_clk``
in shift and keep their short insertion.

==========================  ==============  ==============  ==============
Figure                      L13             L14             L15
==========================  ==============  ==============  ==============
lane_clk chain in shift     stopped         shifts          shifts
lane_clk skew, SS           28.0 ps         -               39.9 ps
Sign-off port skew          pass            61.2 ps (fail)  pass
ECO setup / hold (router)   +2.8 / +4.6 ps  +1.6 / +4.3 ps  +2.2 / +4.9 ps
==========================  ==============  ==============  ==============

The top was rebuilt on the views of L15 (T22).
