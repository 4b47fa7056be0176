.. ===========================================================================
.. 008_mutants.rst    Mutation runs and surviving mutants
.. ===========================================================================

==================================
Bench: mutation runs and survivors
==================================

1. Cause and fix
================

The first mutation run of the top left seven survivors, and the first run of
the lane (tested where it stands in the top bench) caught 70% of 30 against
a bar of 85%. The bench gained: lanes sent up to 7 cycles apart so that every
deskew value is used, a snapshot boundary just before the end of traffic, a
lane read queued behind the deskew writes with ``hresetn`` in its data phase,
the ``long_run`` case (74,568 cycles: trims saturated at 127 and -128, the
64-slot list wrapped, clip runs at every position), a phase step during the
buffer start, and a read of every lane's overrun and underrun flags after
each restart. Each new test was shown to kill its mutant on a scratch copy
of the RTL.

2. Before and after
===================

The table below gives the mutation figures of the sign-off command.

=====  ============================  ============================
Level  First run (all / control)     Last run (all / control)
=====  ============================  ============================
top    27 of 30 / 16 of 20           29 of 30 / 19 of 20
lane   21 of 30 / not reached        26 of 30 / 18 of 20
=====  ============================  ============================

3. Survivors left
=================

The survivors below change nothing that a port can see within the
specification.

* Lane reset values of ``lane_deskew`` ``line_valid``, ``lane_correct``
  ``valid_pipe`` and ``smp_data``, and ``lane_estim`` ``run_line``. Each
  pipeline is flushed by the invalid words that the idle buffer sends during
  the 16-cycle minimum core reset, and a false valid lasts only the first 5
  cycles after it, when every other lane is still invalid, so alignment does
  not start and the estimators stay frozen.
* ``lane_estim`` ``load_line`` without reset: the load strobe input is 0
  during a core reset, and the line empties in 7 cycles.
* SRAM 3 address bit 5 stuck at 1: a restore always reads the newest slot
  still in the list, and only the one or two discarded slots after it can be
  written in between, never the slot 32 away, so the aliased word is right.
