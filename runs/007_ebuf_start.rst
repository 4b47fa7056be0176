.. ===========================================================================
.. 007_ebuf_start.rst    Elastic buffer start rule
.. ===========================================================================

=====================================
Bench: elastic buffer start rule
=====================================

1. Cause and fix
================

A restart run that steps one lane's phase by 20 ps during the start showed
that the read side, which started on a synchronized fill of exactly 2,
can miss its start. A lane edge that passes a core edge can step the
synchronized write pointer from 1 to 3. The reader then waited 16 more
words, the writer overran, and the lane's overrun flag was set.

Commit 39deba2 starts the read on a synchronized fill of 2 or more. The
first read then sees a true fill of 4 to 6, and one cycle of drift leaves 3
to 7 of the 8 entries, so neither flag can be set. The specification
(section 4.1) and the design review (R1) state the rule, and the restart
run reads every lane's overrun and underrun flags after each restart.

2. Before and after
===================

The table below gives the restart run with the phase step at the lane
edge where the old rule failed.

==================  ============================  ===========
Start rule          Lane 0 STATUS after restart   Restart run
==================  ============================  ===========
fill exactly 2      0x7 (overrun)                 fail
fill 2 or more      0x3                           pass
==================  ============================  ===========
