.. ===========================================================================
.. specification.rst    ORR functional specification
.. ===========================================================================

==============================================
buraidah-ORR overrange and saturation recovery
==============================================

1. Overview
===========

The ORR block sits between the 16 sub-ADCs of one 17.6 GS/s time-interleaved
ADC and the channelizer. Eight sub-ADC pairs (lanes) each deliver two signed
12-bit samples per lane clock on a source-synchronous interface. The block
moves every lane into the 1.1 GHz core clock, aligns the lanes to the
SYSREF marker, corrects offset and gain per sub-ADC, and estimates offset,
gain and timing skew per sub-ADC in the background. The top assembles 16
samples per core cycle, replaces short clip runs by 6-tap interpolation,
freezes every estimator on a clip and rolls the estimator state back to a
snapshot held in four SRAMs. A lane whose sub-ADC is out of service can be
masked out of the freeze and the rollback. Control is through a 32-bit
AHB-Lite slave.

The design has two levels. ``orr_lane`` is hardened once and placed eight
times (``u_lane0`` to ``u_lane7``). ``orr_top`` holds the top logic, the four
``fakeram7_64x256`` SRAMs and the eight lanes. Ports and registers are
listed in the interface document (doc/interface.rst).

2. Conventions
==============

2.1 Samples and the aligned stream
----------------------------------

A sample is a 12-bit two's complement code (-2048 to 2047). Sub-ADC ``s``
(0 to 15) delivers the samples of positions ``16*m + s`` of the sample
stream, where ``m`` is the core cycle index of the aligned stream (the
*stream cycle*). Lane ``k`` carries sub-ADCs ``2k`` (``lane_data[11:0]``)
and ``2k+1`` (``lane_data[23:12]``). ``lane_marker`` is set on the lane
word that holds the SYSREF-marked sample pair. In every lane the marker is
set on the word of the same stream cycle. Markers are at least 16 stream
cycles apart.

The neighbours of position ``p`` are positions ``p-1`` (earlier) and
``p+1`` (later). For sub-ADC 0 the earlier neighbour is sub-ADC 15 of the
previous stream cycle, and for sub-ADC 15 the later neighbour is sub-ADC 0
of the next stream cycle.

2.2 Arithmetic
--------------

``>>>`` is an arithmetic shift right (floor division by a power of two).
``sat12(v)`` limits ``v`` to -2048 to 2047. All sums are exact (no
wrap-around) unless a width is stated.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The following clocks are used.

============  ==========  ===========  =============================================
Clock         Period      Mode         Relation
============  ==========  ===========  =============================================
core_clk      0.909 ns    func         main clock
lane_clk0-7   0.909 ns    func         asynchronous to core_clk and to each other
hclk          2.5 ns      func         asynchronous
scan_clk      10 ns       shift        scan shift only
============  ==========  ===========  =============================================

Every clock domain root has a clock multiplexer (``orr_clk_mux``) that
selects ``scan_clk`` while ``test_mode`` is 1. In ``func`` mode
``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both are 1.

3.2 Resets
----------

Each clock domain has its own active-low reset. Functional registers use a
synchronous reset. Only the reset synchronizers (``orr_rst_sync``, asserted
asynchronously, released through two flip-flops) use an asynchronous reset.
While ``test_mode`` is 1 the synchronizer outputs are held inactive.
``hresetn`` is released synchronously to ``hclk``, as AHB requires, so the
AHB slave uses it directly as a synchronous reset and accepts a transfer in
the first ``hclk`` cycle after its release.

The reset lengths below are the minimum lengths for which the function is
guaranteed.

=============  ==================  ===========================================================
Reset          Minimum length      Clears
=============  ==================  ===========================================================
core_rst_n     16 core_clk cycles  top core logic, every lane's core side, read side of each
                                   elastic buffer, estimator state, snapshot slots, freeze mask
laneK_rst_n    8 lane_clkK cycles  capture and write side of lane K's elastic buffer
hresetn        4 hclk cycles       AHB slave, top register file, hclk half of the handshake
=============  ==================  ===========================================================

``core_rst_n`` is synchronized at the top and sent to the eight lanes as a
registered signal of equal latency, so that every lane leaves reset in the
same core cycle. The effect of each reset alone is given in section 10.

4. Lane partition
=================

4.1 Capture and elastic buffer
------------------------------

``lane_data`` and ``lane_marker`` are registered on the rising edge of
``lane_clk``. The 25-bit word is written into an 8-entry elastic buffer
with 4-bit binary write and read pointers that cross as Gray codes through
two-flop synchronizers.

The write side runs while the lane domain is out of reset and the
synchronized core reset state is inactive. The read side runs while the
core domain is out of reset and the synchronized write-side run state is
active. A side that does not run holds its pointer at zero. The two halves
therefore restart together after a reset of either domain.

The read side waits until the synchronized fill (synchronized write
pointer minus read pointer) is 2 or more and then reads one word every core
cycle. The Gray pointer crosses in 2 to 3 core cycles, in which 2 to 3 more
words are written, so the true fill at the first read is 4 or 5. A lane
edge that passes a core edge during the start can make the synchronized
pointer step from 1 to 3, so the start accepts any fill from 2 and the
first read then sees a true fill of up to 6. One cycle of phase drift in
either direction leaves a fill of 3 to 7, which stays clear of both
underrun and overrun of the 8 entries. A read word is marked valid.

The write side flags an overrun when its synchronized view of the fill is
11 or more, and the read side an underrun when its view is -3 or less. The
synchronized pointers lag by at most 3 words, so either flag means that a
word was lost or read twice. Both flags are sticky until the side that
sets them stops, and both are in the lane ``STATUS`` register.

4.2 Deskew and clip detection
-----------------------------

The deskew stage is a delay line of 8 words on core_clk. Its output tap is
selected by the ``DESKEW`` register (0 to 7 cycles). The deskew output
register holds, for each of the two samples ``r`` (raw code), the clip flag

::

    clip = valid and (r == 2047 or r == -2048 or r >= CLIP_HI or r <= CLIP_LO)

where ``CLIP_HI`` and ``CLIP_LO`` are per-sub-ADC registers. Software sets
them to the raw codes that map to full scale after correction. A sample at
either end of the converter's range is always clipped, whatever the
thresholds, so a correction that reduces the code cannot hide a saturated
converter. The clip side is *high* if ``r == 2047 or r >= CLIP_HI`` and
*low* otherwise.

The deskew output register is cycle 0 of the freeze path (section 6).

4.3 Correction
--------------

Each sample is corrected with its sub-ADC's ``OFFSET`` (12-bit signed) and
``GAIN`` (16-bit unsigned, 1.0 = 16384):

::

    y = sat12(((r - OFFSET) * GAIN + 8192) >>> 14)

A clipped sample leaves at the full-scale code of its side: 2047 for high,
-2048 for low. The lane outputs ``smp_data`` (the two corrected samples),
``smp_clip``, ``smp_marker`` and ``smp_valid`` from a register 4 cycles
after the deskew output register. While ``smp_valid`` is 0 the other
``smp_`` outputs are 0.

4.4 Estimators
--------------

Each sub-ADC has three estimators and a delay trim. Their 64-bit state is

==========  =======  =====================================================
Bits        Field    Meaning
==========  =======  =====================================================
15:0        off_est  signed offset estimate, 1/16 LSB
35:16       pow_est  unsigned mean power estimate, LSB^2/16
55:36       skw_est  signed skew correlation estimate
63:56       trim     signed delay trim code, driven on ``trim_code``
==========  =======  =====================================================

The state of a lane is 128 bits, sub-ADC ``2k`` in bits 63:0 and
``2k+1`` in bits 127:64. The reset state is all zeros.

For each stream cycle ``m`` the estimators use the corrected output value
``x`` of the sub-ADC (as on ``smp_data``) and the corrected values ``p``
(earlier neighbour) and ``q`` (later neighbour). They accumulate only when

::

    en(m) = not (frz(m-1) or frz(m) or frz(m+1))

because a product of cycle ``m`` uses samples of cycles ``m-1`` and
``m+1``. ``frz`` is defined in section 6. In a cycle with ``en(m)``:

::

    acc_off = acc_off + x
    acc_pow = acc_pow + x*x
    acc_skw = acc_skw + x*(q - p)
    blk     = blk + 1

When ``blk`` reaches 256 the accumulators, including the current cycle's
terms, update the state and are then cleared together with ``blk``:

::

    off_est = off_est + (((acc_off >>> 4)  - off_est) >>> 3)
    pow_est = pow_est + (((acc_pow >> 12)  - pow_est) >>> 3)
    skw_est = skw_est + (((acc_skw >>> 13) - skw_est) >>> 3)

If ``CTRL.auto_trim`` of the lane is 1, the trim then steps by one code
against the new skew estimate, saturating at -128 and 127:

::

    if skw_est >  TRIM_TH: trim = trim - 1
    if skw_est < -TRIM_TH: trim = trim + 1

A register write to ``TRIM0`` or ``TRIM1`` sets the trim at once and wins
over an automatic step or a restore in the same cycle. ``blk`` is shared by both
sub-ADCs of a lane and is equal in all lanes. ``trim_code`` shows every
change of a trim in order, with a latency that is free.

Local samples, neighbours, the freeze and the snapshot strobes are aligned
in the lane's own delay lines so that the rules above hold exactly.

4.5 Lane register slice
-----------------------

The lane registers (doc/interface.rst) are reached over the register bus
from the top. A write takes effect two cycles after ``reg_sel`` is at the
lane pins. Read data is on ``reg_rdata`` from the second cycle after
``reg_sel`` until the next read.

5. Top
======

5.1 Alignment
-------------

``top_align`` programs the lanes' ``DESKEW`` registers so that the lanes
show their marked words in the same cycle. It starts after a core reset and
whenever alignment is lost (any ``smp_valid`` is 0 while aligned).

1. Wait until every lane's ``smp_valid`` is 1.
2. Write ``DESKEW`` = 0 to every lane, then wait 16 cycles.
3. At the first ``smp_marker`` of any lane, open a window of 8 cycles and
   note each lane's marker offset ``o_k`` in it. If a lane shows no marker
   in the window, repeat this step at the next marker.
4. Write ``DESKEW`` = ``max(o) - o_k`` to lane ``k``.
5. The stream cycle of the latest marker is the marked cycle ``M``. Stream
   cycle ``A = M + 32`` is the first *aligned* cycle.

The marked sample therefore lies exactly 32 cycles (512 samples) before
the first valid output. While ``top_align`` writes, AHB accesses to the
lane register bus wait.

5.2 Clip map and replacement
----------------------------

The number of interpolation units is the parameter ``N_INTERP`` of
``orr_top``. The block is built with 3 units, and the RTL accepts 1 to 3.
Up to ``N_INTERP`` clipped samples are replaced in every core cycle, so the
block sustains 3 replacements per core cycle.

For the replacement rule a sample of a stream cycle that is not aligned, or
in which any lane is invalid, counts as clipped. A *run* is a maximal
sequence of consecutive clipped positions ``a`` to ``b`` of length
``L = b - a + 1``. The run is *replaceable* if ``L <= N_INTERP`` and
positions ``a-3`` to ``a-1`` and ``b+1`` to ``b+3`` are all unclipped.

In each output cycle ``m`` the replaceable clipped positions of cycle ``m``
are given to the ``N_INTERP`` interpolation units in ascending order of
``s``. Positions beyond the free units pass unreplaced. A run across the
cycle boundary therefore uses units in both cycles. The clip map looks at
cycles ``m-1``, ``m`` and ``m+1``.

5.3 Interpolation
-----------------

A replaced position ``p = a + j`` of a run of length ``L`` takes the value

::

    v = sat12((sum over i of C[L][j][i] * t_i + 8192) >>> 14)

with taps ``t_0..t_5`` = values at ``a-3, a-2, a-1, b+1, b+2, b+3``.
``C`` holds signed 16-bit coefficients with 14 fraction bits. They are the
least-squares (Wiener) interpolation weights for a signal with a flat
spectrum below 0.2 of the sample rate (the band that the
replacement serves), computed by
``model/coefficients.py``, which also writes the RTL table
``rtl/top/orr_coef_pkg.sv``.

5.4 Output
----------

For each aligned stream cycle with every lane valid, the top sets
``out_valid`` and gives each sample ``s``:

=====================  =================  ==================
Sample                 out_sample         out_overrange
=====================  =================  ==================
unclipped              corrected value    0
clipped, replaced      interpolated       0
clipped, not replaced  full-scale code    1
=====================  =================  ==================

While ``out_valid`` is 0, ``out_sample`` and ``out_overrange`` are 0. The
output has no backpressure.

6. Freeze
=========

6.1 Freeze path
---------------

``frz(m)`` is 1 when a sample of an unmasked lane (section 6.2) is clipped
in stream cycle ``m``, when an unmasked lane is invalid in cycle ``m``, when
``m`` is before the first aligned cycle ``A``, or when ``m`` lies in a
rollback window (section 7.3).

The freeze path has a fixed latency of 4 core cycles:

=====  ===============================================================
Cycle  Register
=====  ===============================================================
0      clip flags at the deskew output register (lane ``K``)
1      lane output register ``frz_req`` (clip or invalid)
2      top freeze register (OR of the unmasked requests, not aligned,
       rollback)
3      lane input register ``frz_hold`` (all lanes)
4      estimator accumulate enable
=====  ===============================================================

No stage may be added to this path, because every estimator's sample delay
is matched to it.

6.2 Freeze mask
---------------

A sub-ADC that is out of service can clip on every sample. Each clip
freezes every estimator and can start an event (section 7.3), so one bad
lane would stop the background calibration of all sixteen sub-ADCs. The
top register ``FRZ_MASK`` takes lanes out of the freeze and the events.
Bit ``K`` set has these effects:

- Lane ``K``'s ``frz_req`` is left out of the OR of the top freeze
  register, whether it comes from a clip or from an invalid lane.
- Lane ``K``'s clipped samples start no event and are not counted in
  ``EVENTS``.
- Lane ``K``'s clipped samples are still flagged, and replaced or passed
  with their overrange flag by the rules of section 5.2.

The terms for a stream that is not aligned and for a rollback window do not
depend on the mask. ``FRZ_MASK`` is in the core_clk domain. It is cleared by
``core_rst_n`` and kept through ``hresetn`` and the lane resets.

The mask is applied at two registers. The top freeze register ORs the
masked ``frz_req`` bits, so no stage is added and an unmasked lane keeps
the freeze latency of 4 cycles. The event clip register, which is loaded
from ``smp_clip`` in parallel with the assembly register, holds the clip
flags of unmasked lanes, and the event detection reads it in place of the
assembly register's flags. The assembly register still feeds the clip map
and replacement with every flag. Section 9.2 gives the cycles in which a
written value takes effect at each register.

6.3 Estimates under the mask
----------------------------

The samples of a masked lane still reach its own estimators and, as
neighbours (section 8), the skew estimators of one sub-ADC in each adjacent
lane. Sample ``2K`` is the later neighbour of sub-ADC ``2K-1``, and sample
``2K+1`` the earlier neighbour of sub-ADC ``2K+2``. Sub-ADC indices are
taken modulo 16 and lane indices modulo 8, so for ``K`` = 0 the first is
sub-ADC 15 in lane 7, and for ``K`` = 7 the second is sub-ADC 0 in lane 0.
The estimates in the table below are not valid while bit ``K`` is set.

========  ======  ==================================================
Sub-ADC   Lane    Estimates that are not valid
========  ======  ==================================================
2K, 2K+1  K       ``off_est``, ``pow_est``, ``skw_est`` and the trims
2K-1      K-1     ``skw_est`` and the trim that follows it
2K+2      K+1     ``skw_est`` and the trim that follows it
========  ======  ==================================================

Every other estimate stays valid and converges as it does without the
mask, the offset and power estimates of sub-ADCs ``2K-1`` and ``2K+2``
included.

Software must clear ``CTRL.auto_trim`` in lanes ``K-1``, ``K`` and ``K+1``
before it sets bit ``K``. Otherwise a lane stuck at full scale drives the
skew estimates of sub-ADCs ``2K-1`` and ``2K+2`` past ``TRIM_TH``, their
trims step by one code in every block, and the snapshots store them.

Once bit ``K`` is cleared the estimates of the table converge again from
the values they hold, by 1/8 of the remaining error in each block update,
and the snapshots of that time hold them too. A slot leaves the list only
when it is discarded or when 64 newer slots are valid, so a snapshot of the
masked period can stay restorable for up to 64 intervals. An event in
interval ``i`` restores the newest remaining slot of an interval up to
``i-2``, and discards only slots ``i-1`` and ``i``. The first snapshot after a cycle
``V`` is taken within one interval of it, and from two intervals after
that snapshot on, every event restores it or a newer one. Software
therefore sets ``auto_trim`` in lanes ``K-1``, ``K`` and ``K+1`` again only
when both of these hold:

1. The skew estimates of sub-ADCs ``2K-1`` to ``2K+2``, read in the lanes'
   ``ESTn`` registers, have come back within ``TRIM_TH``. Let ``V`` be
   the cycle of that read.
2. Three snapshot intervals (3,072 core cycles) have passed since ``V``,
   with ``CTRL.snap_en`` set and ``EVENTS`` unchanged.

An event within those three intervals can discard the first snapshot after
``V`` and restore an older one, so a change of ``EVENTS`` starts the wait
again from step 1. Set earlier, the trims of sub-ADCs ``2K-1`` to ``2K+2``
can follow a restored estimate of the masked period. For example, with bit
3 cleared at aligned cycle 1,250 and ``auto_trim`` set again at once, an
event in interval 3 restores the snapshot of cycle 1,024, taken under the
mask.

6.4 A masked lane that goes invalid
-----------------------------------

A lane sends clip and invalid on its one ``frz_req`` bit, so the mask also
hides a lane that goes invalid, for instance on ``laneK_rst_n`` alone
(section 10). The block then freezes through the top's not-aligned term
only. The table below follows that path from the deskew output register of
lane ``K``.

=====  ===============================================================
Cycle  Register
=====  ===============================================================
0      deskew output register, valid falls (lane ``K``)
1      lane output register ``frz_req``, masked at the top
4      lane output register ``smp_valid`` (section 4.3)
5      assembly register
6      aligned flag of the freeze
7      top freeze register
8      lane input register ``frz_hold`` (all lanes)
9      estimator accumulate enable
=====  ===============================================================

The freeze of a masked lane that goes invalid therefore comes 5 cycles
after that of an unmasked lane, which sets the top freeze register in cycle
2. If ``F`` is the first stream cycle in which lane ``K`` is invalid,
``frz(m)`` is set from ``m = F+5`` on, and the estimators accumulate stream
cycles ``F`` to ``F+3`` with the samples of lane ``K`` at 0. These samples
reach only the estimates of the table in section 6.3, which the mask has
already made invalid. Alignment is then lost and regained as in section 10,
and no event is counted.

7. Snapshots and rollback
=========================

7.1 Slots and intervals
-----------------------

Each of the four SRAMs has 64 words of 256 bits. SRAM ``j`` holds lanes
``2j`` (bits 127:0) and ``2j+1`` (bits 255:128), so one address holds one
1,024-bit snapshot. The top counts the aligned stream cycles in which every
lane is valid, from the core reset. Interval ``i`` holds the aligned cycles
``1024*i`` to ``1024*i + 1023``. The snapshot of interval boundary ``k`` (``k >= 1``) is
taken at aligned cycle ``S_k = 1024*k`` and holds the estimator state after
the accumulation of every stream cycle before ``S_k``.

The valid slots form a list in the order they were written. A new
snapshot is added at the newest end, and the oldest is overwritten once 64
are valid. A core reset empties the list.

7.2 Taking a snapshot
---------------------

At ``S_k`` (when ``CTRL.snap_en`` is 1 and no rollback is in progress) the
top sends ``snap_take`` to every lane in the same cycle. Each lane copies
its state to a shadow register and returns it in four 32-bit beats on
``snap_wdata`` (beat ``b`` is bits ``32b+31`` to ``32b``). The top writes
all four SRAMs at one address. The snapshot is cancelled if an event starts
in stream cycles ``S_k`` to ``S_k + 15``, before its write.

7.3 Events and rollback
-----------------------

An *event* starts at a stream cycle ``n`` that holds a clipped sample of an
unmasked lane while aligned, with every lane valid, when no rollback is in
progress and ``CTRL.rollback_en`` is 1. Clips in cycles ``n+1`` to ``n+9``
belong to the same event, so the next event can start at ``n+10`` at the
earliest (section 7.5). For an event in interval ``i``:

1. Every valid slot taken at ``S_k`` with ``k >= i-1`` is discarded, because
   it was taken less than two intervals before the event. A snapshot in
   flight is cancelled (section 7.2).
2. The newest remaining slot is restored. If none remains, the reset state
   (all zeros) is restored.
3. The estimators are frozen for stream cycles ``n+4`` to ``n+8`` (in
   addition to the clip freeze), and the restored state replaces every
   lane's state, with the accumulators and ``blk`` cleared, before stream
   cycle ``n+9`` is accumulated.

A clip in stream cycle ``n+9`` starts no event and freezes the estimators
through its own freeze request (section 6.1).

Because the discarded slots leave the list, later snapshots overwrite them
first, and repeated events keep restoring the newest good snapshot. No
snapshot is taken between an event and its load. A discarded slot is never
restored, also by a later event for which it would be two intervals old, so
events more often than about every 2,048 cycles keep restoring one slot, or
the reset state when they begin within two intervals of the first aligned
cycle, and the calibration does not advance while they last.

The rollback is in progress for 9 core cycles of each event, and
``STATUS`` bit 1 follows it. A boundary ``S_k`` with an event in stream
cycles ``S_k-9`` to ``S_k-1`` therefore falls inside the rollback and is not
taken. An event in stream cycles ``S_k`` to ``S_k+15`` cancels the snapshot
as in section 7.2.

The restore sends the four beats of each lane on ``snap_rdata`` in four
consecutive cycles, followed by one ``snap_load`` pulse.

7.4 Lane strobe timing
----------------------

``snap_take``, ``snap_load`` and ``snap_rdata`` reach a lane through the
same registers as the neighbour data. The lane input register holds the
neighbours of stream cycle ``m`` 8 cycles after the deskew output register
held cycle ``m``. A ``snap_take`` registered together with the neighbours
of cycle ``m`` captures the state after the accumulation of cycles before
``m``. A ``snap_load`` registered together with the neighbours of cycle
``m`` replaces the state before cycle ``m`` is accumulated, and uses the
four ``snap_rdata`` beats registered in the four cycles before it (beat 0
first). Beat ``b`` of a snapshot is on the lane's ``snap_wdata`` output 8
cycles after ``snap_take`` was registered, plus ``b``.

7.5 Sustained clip and event spacing
------------------------------------

A clip that lasts ``L`` stream cycles on every lane, with
``CTRL.rollback_en`` at 1, starts events at ``n``, ``n+10``, ``n+20`` and
so on. ``EVENTS`` then counts one event in every 10 cycles, ``ceil(L/10)``
in all. Each event discards slots and restores one by the rules of section
7.3. Every boundary from the first clipped cycle to the last lies inside a
rollback or on the start of an event, so no snapshot is taken during the
clip. For the same reason an unmasked lane that clips on every sample
starts an event every 10 cycles.

The spacing of 10 cycles comes from the lane's restore line. Each lane
keeps the four beats of a restore in that line until the load takes effect.
The line holds from the cycle in which the lane registers ``snap_load``
through the five cycles after it, which for an event at ``n`` are the
cycles that register the neighbours of stream cycles ``n+9`` to ``n+14``.
The beats of the next event at ``n'`` are registered with the neighbours of
``n'+5`` to ``n'+8`` (section 7.4). With ``n' >= n+10``, beat 0 arrives in
the first cycle after the hold and reaches the line on the edge that loads
the previous restore.

An event at ``n+9`` would deliver beat 0 in the last cycle of the hold,
where it is lost. Beats 1 to 3 would shift in after it, with beat 3 of the
previous restore in the place of beat 0, and every lane would load bits
31:0 of sub-ADC ``2k`` (its offset estimate and the low 16 bits of its
power estimate) from bits 63:32 that the previous restore gave sub-ADC
``2k+1``. A strong blocker that saturates the ADC for tens of cycles would
do this on every event after the first.

8. Neighbour return
===================

Lane ``k`` receives samples ``2k-1`` and ``2k+2`` as ``nbr_data[11:0]`` and
``nbr_data[23:12]``, as corrected values from ``smp_data``, through three
top stages (assembly and two transport registers). The later neighbour of
lane 7 (sample 0 of the next cycle) takes two top stages, and the earlier
neighbour of lane 0 (sample 15 of the previous cycle) takes four, so that
every lane receives the neighbours of stream cycle ``m`` in the same cycle.

9. Register access
==================

9.1 Access
----------

The AHB-Lite slave runs on ``hclk``. Registers in the hclk domain answer
with no wait state. A register in the core domain (top status, ``FRZ_MASK``
and every lane register) is reached through a four-phase request and
acknowledge handshake with two-flop synchronizers in both directions, and
the slave holds ``hreadyout`` low until the access ends. Only word accesses
(``hsize`` = 2) to a mapped address are accepted. Anything else gets a
two-cycle ERROR response. The map is in doc/interface.rst. While no
transfer of the slave is in its data phase, ``hreadyout`` is 1 and
``hresp`` is 0.

A 64-bit estimator state is read as ``ESTn_LO`` and then ``ESTn_HI``.
Reading ``ESTn_LO`` copies bits 63:32 of the same state into a holding
register that ``ESTn_HI`` returns, so the two halves belong to one state.

9.2 Writing the freeze mask
---------------------------

A write loads ``FRZ_MASK`` in the core cycle in which the core side takes
the request (section 9.1). Let ``W`` be the next cycle, the first in which
the register holds the new value. The freeze OR uses the new value from
cycle ``W`` on, so the top freeze register shows it from ``W+1``. The
event clip register samples the mask together with ``smp_clip``, so the
event detection uses the new value from cycle ``W+1`` on, one cycle later
than the freeze OR, and an event that it starts is counted in ``EVENTS``
from the cycle after. In cycle ``W`` the freeze OR already takes the new
value and the event detection still the old one.

One clip passes the two points 4 cycles apart (sections 4.3 and 6.1). The
table below gives the value of bit ``K`` that judges a clip of lane ``K``
by the cycle ``c`` in which its flags are in the deskew output register.

==================  ==========  ===========================
Cycle ``c``         Freeze OR   Event start and ``EVENTS``
==================  ==========  ===========================
``W-5`` or before   old         old
``W-4`` to ``W-2``  old         new
``W-1`` or later    new         new
==================  ==========  ===========================

A clip whose flags reach the event detection in cycle ``W`` (``c`` =
``W-5``) is judged by the old value at both points. A clip in the three
cycles ``W-4`` to ``W-2`` is judged differently at the two points. When
bit ``K`` is set, such a clip freezes the estimators as in section 6.1, but
starts no event and is not counted. When bit ``K`` is cleared, it starts an
event at its stream cycle ``n`` and is counted, but sends no freeze request
of its own. Its samples are then accumulated, and the event's restore,
which replaces the state before stream cycle ``n+9``, removes them again.
With ``CTRL.rollback_en`` at 0 no event starts, and the clip is
accumulated as under the old value.

Software cannot place a write on a core cycle, so a clip of lane ``K``
within a few cycles of a write to bit ``K`` may fall into any row of the
table.

A write during an event, while a rollback is in progress, does not stop
that event. Its freeze of stream cycles ``n+4`` to ``n+8``, the restore and
the load complete, and the event stays counted in ``EVENTS``. The new mask
applies to the clips that follow, so a lane whose bit was set starts no
event after the rollback ends. An unmasked lane that clips on every sample
starts an event every 10 cycles (section 7.5), and a write of its bit stops
them after the rollback in progress. Its clips of the table's middle rows
still freeze the estimators. Clearing bit ``K`` puts lane ``K`` back into
the freeze and the events by the table.

10. Reset of one domain alone
=============================

``laneK_rst_n`` alone
    Lane ``K``'s write side stops and its read side idles after the
    synchronizer delay, so ``smp_valid`` of lane ``K`` falls, every
    estimator freezes, alignment is lost and ``out_valid`` falls. No event
    is counted. After the reset the buffer refills, ``top_align`` aligns all
    lanes again and ``out_valid`` rises 32 cycles after the next marker.
    With bit ``K`` of ``FRZ_MASK`` set, the freeze comes 5 cycles later
    (section 6.4).

``core_rst_n`` alone
    The whole core domain returns to its reset state, ``FRZ_MASK``
    included, every lane's read side idles and the write sides stop through
    the synchronized reset state. An AHB access that waits for the core
    domain ends with an ERROR response, and core-domain accesses are
    answered with ERROR until the core domain is out of reset and the
    handshake is idle.

``hresetn`` alone
    The AHB slave and the hclk registers return to their reset state.
    ``FRZ_MASK`` keeps its value. An ``hresetn`` asserted in the address
    phase or in the first two cycles of the data phase of a core-domain
    access may drop the access, because its request may not yet have
    reached the core domain. Asserted later, it lets the access complete in
    the core domain. Until the handshake is idle, a new core-domain access
    gets the ERROR response.

11. Scan
========

Flip-flops are replaced by scan flip-flops after the floorplan, and the
chains are stitched by location after global placement. The scan flops of a
level are shared out in chains of equal length, domain by domain, so that a
chain passes from one clock domain to the next at most once. At that point a
negative-level lockup latch, clocked by the last flop's clock and placed
beside it, holds the bit for half a shift period. Each lane has two chains
(``scan_in[1:0]``). Chain 0 holds the lane_clk flops and continues into
core_clk flops, and chain 1 holds core_clk flops only. The top's ``scan_in``
and ``scan_out`` are 23 bits wide. Bits ``2K+1:2K`` carry the chains of lane
``K``, and bits 22:16 the top's seven chains, of which bit 16 holds the hclk
flops and continues into core_clk flops. No chain ends on a synchronizer's
first stage. In the RTL the scan outputs are tied to 0.

12. RTL freeze
==============

The RTL of release 1.3 is frozen at commit b1a91e5. That commit takes the
freeze mask (sections 6.2 to 6.4 and 9.2) and the rollback that ends in
phase 9 (sections 7.3 and 7.5) into the RTL, and widens the top's
``scan_in`` and ``scan_out`` from 18 to 23 bits. The freeze has two
reasons:

1. Run record 024 found that a sustained clip starts events 9 cycles
   apart, and that each such event drops the first beat of every lane's
   restore, so every even sub-ADC is restored wrong. Events are now at
   least 10 cycles apart (section 7.5).
2. The scan chains of release 1.3 are reworked into balanced chains, so the
   top's chains grow from 2 to 7 ports, ``scan_in[22:16]`` and
   ``scan_out[22:16]`` on the west edge (section 11).

Apart from the scan ports, the RTL of commit b1a91e5 is proved equal, with
the lanes and the top proved apart, to the RTL from which the layout of
release 1.2 and its two metal-only changes was built (run record 029). A
later RTL change needs a reason from a report, a review finding or a
failing test. The bench's coverage is checked on every landing.

Release 1.0 was frozen at commit 2208f7d, which sets ``N_INTERP`` to 3
(section 5.2) after finding P1 of the review of the routed design, on its
size (design review, section 4). The freeze before it was at commit
39deba2, with the elastic buffer start rule of section 4.1 as its last
change. At the freeze of release 1.0 the bench's coverage reached 98.9% of
lines and 97.5% of branches in the lane and 99.2% and 98.3% at the top.
Release 1.1 moved the freeze to commit 8b688ff, which adds the lane's clock
gates of section 13 for the power target of release 1.1, and then to commit
e51b4ce, which adds the top's. The freeze latency stays 4 cycles in every
release.

13. Clock gating
================

A register group whose value changes only on a load condition is clocked
through ``orr_clk_gate``. The gate's enable is the group's whole load
condition, its synchronous reset included, so a reset reaches every gated
flop. ``test_mode`` drives the gate's test enable, so every flop shifts in
scan mode and the chains keep their length. Each register keeps its own
load condition inside the gated process. The elastic buffer's pointers and
synchronizers, the capture registers, the deskew line, the freeze path and
the output registers stay ungated.

Gates are chosen by the duty of their enable in ordinary operation, in
which the elastic buffer writes, the estimators accumulate, clips are rare,
a snapshot is taken every 1,024 cycles and no rollback happens. The table
below lists the lane's 17 gates and 948 gated flops, with the duty in
ordinary operation and that on the bench's ``workload`` run (5,833 core
cycles, 20 of them in reset, counted on each gate's own clock in lane 0).

=====================================  ===========================================  =====  ===============  ========
Gate                                   Enable                                       Flops  Ordinary duty    Workload
=====================================  ===========================================  =====  ===============  ========
``u_ebuf.g_entry[k].u_entry_gate``     write side running and write pointer at k    8x25   1 in 8           10.0%
``u_regs.u_settings_gate``             core reset or a register write to the lane   128    0 once set up    0.5%
``u_regs.u_read_gate``                 core reset or a register read of the lane    96     0 without reads  0.4%
``u_estim.u_state_gate``               core reset, block update, restore load or    128    1 in 256         0.9%
                                       a TRIM0 or TRIM1 write
``u_estim.u_shadow_gate``              core reset or snapshot capture               128    1 in 1,024       0.4%
``u_estim.u_restore_gate``             core reset, or no restore held and a         128    0                1.4%
                                       nonzero bit in the restore line or
                                       ``snap_rdata_q``
``g_adc[k].u_path.u_step_gate``        core reset or block end                      2x50   1 in 256         0.5%
``g_adc[k].u_path.u_skw_gate``         core reset or step ready                     2x20   1 in 256         0.5%
=====================================  ===========================================  =====  ===============  ========

The restore line shifts ``snap_rdata_q`` in almost every cycle of release
1.0. The top drives ``snap_rdata`` to zero outside a restore, and zeros
shifted into an all-zero line leave it unchanged, so its gate opens only
while the line or its input holds a nonzero bit. This is the one enable
narrower than the 1.0 process condition. ``snap_rdata_q`` and the register
bus input registers stay ungated, because an exact hold condition would
run from the north pins to a gate clocked ahead of the flops inside the
150 ps that the port budget leaves in the partition.

The top has 33 gates on 4,237 of its 7,737 flops on ``core_clk`` and 32
on ``hclk``. Besides gates on a load condition it uses rest detection:
a group that loads in every cycle of release 1.0, but whose input and
stages rest at a fixed value (zero, and 8,192 for the interpolator's
rounded sum) in ordinary operation, is gated with the enable "input or any
stage away from rest, or reset". In every cycle in which such a gate is
closed, the 1.0 register would have loaded the value it holds. The table
gives the top's gates. Duties on the ``workload`` run were counted on the
top's core clock from the first edge after its reset (5,814 cycles, 3,669
of them aligned); before alignment and after the stream ends the clip map
counts every sample as clipped, so the clip map and merge gates run there.

.. list-table::
   :header-rows: 1
   :widths: 28 36 9 14 13

   * - Instance
     - Enable
     - Flops
     - Duty, ordinary operation
     - Duty, workload
   * - ``u_snap.g_collect[k].u_collect_gate`` (k = 0 to 7)
     - reset, or the beat window of a snapshot write (write phases 11 to
       14)
     - 128 each, 1,024
     - 4 in 1,024 cycles (0.39%)
     - 0.21% (12)
   * - ``u_snap.g_lane[k].u_line_gate`` (k = 0 to 7)
     - reset, or a take or load strobe, a beat select, or any nonzero
       stage of lane k's take, load and rollback data lines (rest
       detection)
     - 102 each, 816
     - 4 in 1,024 cycles (0.39%), the take strobe through its three stages
     - 3.10% (180)
   * - ``u_snap.u_slot_gate``
     - reset, an event, a snapshot write or an interval boundary
     - 18
     - 2 in 1,024 cycles (0.20%)
     - 0.46% (27)
   * - ``u_snap.u_event_gate``
     - reset or an event
     - 16
     - 0
     - 0.36% (21)
   * - ``u_clipmap.u_plan_gate``
     - reset, or a flag entering the clip map, or any nonzero flag, run
       or plan register (rest detection)
     - 261
     - 5 cycles for each clipped stream cycle, at most 0.24%
     - 40.0% (2,328), 5.0% while aligned
   * - ``g_interp[u].u_interp.u_pipe_gate`` (u = 0 to 2)
     - reset, or a position given to the unit, or any stage away from
       rest (rest detection)
     - 557 each, 1,671
     - 6 cycles for each replaced run, at most 0.29%
     - 2.67% (155)
   * - ``u_merge.g_plan[k].u_plan_gate`` (k = 0 to 7)
     - reset, or lane k's two samples having a nonzero plan input, plan
       stage or merged overrange flag (rest detection)
     - 42 each, 336
     - 7 cycles for each clip on the lane, at most 0.34%
     - 39.7% mean (2,175 to 2,331), 4.9% while aligned
   * - ``u_ahb.u_regbus.u_bus_gate``
     - reset, an alignment write or an issued access, or any nonzero
       lane bus register (rest detection)
     - 47
     - 0
     - 2.39% (139), none while aligned
   * - ``u_align.u_offset_gate``
     - reset, the SEEK or WINDOW state, or the start of the aligned
       stream
     - 48
     - 0
     - 16.8% (977), none while aligned
   * - ``u_ahb.u_scratch_gate`` (hclk)
     - AHB reset, or a write to ``SCRATCH``
     - 32
     - 0
     - 0 (0 of 2,114 hclk cycles)

The flop counts are those of the release 1.0 netlist; the interpolator
keeps 557 of its 571 register bits, as some coefficient bits are constant.
The SRAM macros are not gated. Their Liberty charges the clock pin on every
edge, so a gate on ``ram_ce`` would save more than the gates above on the
figures of that typical model, but the macro is not among the planned
candidates and is a black box in the RTL proof.


14. Tests of the freeze mask and the event spacing
==================================================

14.1 Freeze mask
----------------

The ``regs`` run of the top testbench expects the ERROR response at 0x110,
the first unmapped offset after ``FRZ_MASK``. The mask tests of the top
testbench (``mask_regs``, ``mask_lanes``, ``mask_events``, ``mask_window``
and ``mask_trim``, inside five of its twelve runs) drive every even sub-ADC
and every odd one with its own constant code, so that every skew term is zero and the offset and power
estimates follow a sequence that the testbench computes. An estimate counts
as valid when its offset and power lie exactly on that sequence and its
skew and trim are 0. With a lane stuck, every valid estimate must have made
at least two block updates in a window of 600 cycles. The testbench does
not wait for the settled values, which take 64 to 72 block updates, so that
all eight lanes fit in one short run. After the reset of masked lane 3 it
reads the skew estimates of sub-ADCs 5 and 8, which tell how many invalid
stream cycles were accumulated.

For a write against one clip, the testbench places the clip on core
cycles before the edge on which the AHB slave raises its request, one
trial per cycle, with ``snap_en`` at 0 so that an event of another lane
restores the reset state before each trial. The offset estimate after one
block update tells a frozen clip from an accumulated one, and ``EVENTS``
tells an event. The testbench cannot see cycle ``W`` itself, so it checks
the order of the rows of the table in section 9.2, exactly three cycles
for the middle row, and that the freeze OR and the event start change at
the same cycles for a set and a cleared bit. The table below lists where
each property of the mask is checked.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Property
     - Model test
     - Testbench run
   * - register bits, reset by ``core_rst_n`` only, ERROR at 0x110
     - none
     - ``mask_regs``
   * - each lane stuck and masked: no event, valid estimates, no trim
       moves, samples replaced (sections 6.2 and 6.3)
     - ``test_masked_stuck_lane_leaves_other_estimates_valid``,
       ``test_masked_clips_are_still_flagged_and_replaced``
     - ``mask_lanes``
   * - two adjacent lanes stuck and masked: a run of four passes flagged
     - none
     - ``mask_lanes``
   * - freeze latency of unmasked lanes while lane 3 is masked, events of
       masked and unmasked lanes
     - ``test_masked_lane_clips_start_no_event``
     - ``mask_events``
   * - masked lane invalid: freeze 5 cycles later, 4 invalid cycles reach
       only the estimates of section 6.3 (section 6.4)
     - ``test_masked_invalid_lane_freezes_late``,
       ``test_invalid_samples_reach_only_masked_estimates``
     - ``mask_events``
   * - write during an event (section 9.2)
     - ``test_mask_write_during_rollbacks``
     - ``mask_events``
   * - write against one clip, set and cleared, each row of the table in
       section 9.2
     - ``test_mask_write_against_one_clip``
     - ``mask_window``
   * - bits 0 and 7: skew of sub-ADCs 15 and 0 past ``TRIM_TH`` through
       the wrap, no trim moves (section 6.3)
     - ``test_masked_stuck_lane_leaves_other_estimates_valid``
     - ``mask_trim``
   * - ``auto_trim`` set again before the wait restores an invalid
       snapshot and moves trims, after the wait no trim moves (section
       6.3)
     - ``test_auto_trim_before_the_wait_restores_an_invalid_snapshot``,
       ``test_auto_trim_after_the_wait_keeps_the_trims``
     - ``mask_trim``

14.2 Event spacing
------------------

The top testbench drives every sub-ADC with its own constant code and
writes its own trim, so the four beats of each lane's snapshot differ and
slot ``k`` holds the estimates after ``4k-1`` block updates, which the
testbench computes. After each event it switches rollback off, holds full
scale on every lane to freeze the estimators before their next block
update, and compares the four estimate registers of every lane with the
restored slot, ``EVENTS`` with the count of section 7.5 and ``STATUS`` with
the slot list. The ``rollback`` run runs the ``event_spacing`` and
``sustained_clip`` tests in turn after its own case, and each test can also
be run alone. Both fail on an RTL whose rollback ends in phase 8 (run
record 027). The table below lists where each property of the event
spacing is checked.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Property
     - Model test
     - Testbench run
   * - clips in ``n+1`` to ``n+9`` belong to the event, for clip pairs 1 to
       18 cycles apart
     - ``test_events_are_at_least_ten_cycles_apart``
     - ``event_spacing`` (9 to 18 cycles)
   * - every beat restored after events 10 to 18 cycles apart, and after a
       clip pair 9 cycles apart (section 7.5)
     - ``test_event_spacing_run``
     - ``event_spacing``
   * - a clip of 40 or more cycles counts one event in every 10 and every
       state is restored whole
     - ``test_sustained_clip_counts_one_event_in_ten``,
       ``test_sustained_clip_run``
     - ``sustained_clip`` (60 cycles)
   * - boundary taken after an event at ``S_k-10``, lost after one at
       ``S_k-9`` to ``S_k+15``
     - ``test_boundary_inside_the_longer_rollback_is_skipped``
     - ``sustained_clip`` (``S_k-10`` and ``S_k-9``)
