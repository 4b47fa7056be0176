.. ===========================================================================
.. 005_ahb_reset.rst    Bench findings F1 and F2 on hresetn
.. ===========================================================================

=================================================
Bench findings F1 and F2: transfers and hresetn
=================================================

1. Cause and fix
================

The top testbench (``tb/orr_tb.sv``, committed in 5ddfc2a) failed its runs
``reset_core`` (seed 8) and ``reset_all`` (seed 9) on the RTL of the work
tree of that time. Both failures concern an AHB transfer next to an
``hresetn`` pulse of the minimum length of 4 ``hclk`` cycles.

F1 was a transfer in the first ``hclk`` cycle after ``hresetn`` rose. It
was answered OKAY but did nothing. A read of lane 3 ``TRIM_TH`` returned 0,
and a write of ``0x600DCAFE`` to ``SCRATCH`` left it at 0. The slave was
still held by its own reset synchronizer, which released it two ``hclk``
edges after ``hresetn``, while it already answered transfers. AHB-Lite
releases the reset synchronously to ``hclk``, so the slave now uses
``hresetn`` directly as its synchronous reset and has no synchronizer of its
own in the ``hclk`` domain. The ``hclk`` side's reset state still reaches
``core_clk`` through a synchronizer. The specification states this in
section 3.2 (5ddfc2a) and the RTL follows in 3c1ca47.

F2 was a core-domain write whose request was cleared by an ``hresetn``
asserted two ``hclk`` cycles after its address phase, before the core side
had seen it. The lane register kept its old value, while the specification
then said that an access in progress completes. In 3c1ca47 the request is
raised at the end of the first data-phase cycle, and the transfer ends only
once the four-phase handshake is idle again, so the core side is never left
half done. A reset that comes before the request has crossed still drops the
access. The specification, section 10,
now says that an ``hresetn`` in the address phase or in the first two
data-phase cycles of a core-domain access may drop it, and that an access
completes when the reset comes later. The bench's sweep expects completion
from offset 3 on, where it had expected it from offset 2.

2. Report lines
===============

The failing cases, summarized from the bench logs before the fix::

    reset_core seed 8, 517.12 ns: hresetn released 0.5 ns after an hclk edge
      read of 0x130C in the same cycle: OKAY, hrdata 0x00000000
      expected ERROR, or wait states and then 0x2A5 or 0x111
    reset_core seed 8, 654.6 ns: SCRATCH reads 0x00000000 after OKAY write of 0x600DCAFE
    reset_core seed 8, 622.1 ns: lane 3 TRIM_TH reads 0x111, expected 0x2A5
    reset_all seed 9, 4412.1 ns: lane register reads 0x00010021, expected 0x00020021

3. Before and after
===================

The bench runs are listed before the fix and in the sign-off bench check of
commit 3c1ca47.

==============================  ==================  ==================
Bench run                       Before              3c1ca47
==============================  ==================  ==================
``reset_core``, seed 8          FAIL (F1, F2)       PASS
``reset_all``, seed 9           FAIL (F1, F2)       PASS
other nine runs                 PASS                PASS
``samples_per_cycle``           16.000              16.0
``replacements_per_cycle``      2.000               2.0
==============================  ==================  ==================

4. Not checked
==============

The functional constraints still bound ``hresetn`` as an asynchronous reset
(a 700 ps wire bound without a hold check), so its release is not timed
against ``hclk`` like the other AHB inputs. The window of F2 is a stated
property and not a fix, so an access cut in that window stays lost, with the
order of the two events free. The netlist runs of the bench have not been
made yet.
