.. ===========================================================================
.. interface.rst    ORR ports and registers
.. ===========================================================================

=======================
ORR ports and registers
=======================

1. Top ports
============

The ports of ``orr_top`` are listed below by edge. ``K`` is the lane index
0 to 7.

=====================  ====  =====  =========  =====================================================
Port                   Dir   Width  Clock      Function
=====================  ====  =====  =========  =====================================================
lane_clkK              in    1      -          lane K forwarded clock (south)
laneK_rst_n            in    1      async      lane K reset, active low (south)
laneK_data             in    24     lane_clkK  sub-ADC 2K+1 in 23:12, 2K in 11:0 (south)
laneK_marker           in    1      lane_clkK  SYSREF marker of the word (south)
laneK_trim             out   16     core_clk   delay trim, sub-ADC 2K+1 in 15:8, 2K in 7:0 (south)
out_sample             out   192    core_clk   sample s in bits 12s+11 to 12s (north)
out_overrange          out   16     core_clk   sample s clipped and not replaced (north)
out_valid              out   1      core_clk   the output word is valid (north)
core_clk               in    1      -          core clock (west)
core_rst_n             in    1      async      core reset, active low (west)
hclk                   in    1      -          AHB clock (west)
hresetn                in    1      async      AHB reset, active low (west)
hsel, htrans, hwrite   in    1,2,1  hclk       AHB-Lite (west)
haddr, hwdata          in    32,32  hclk       AHB-Lite (west)
hsize, hburst, hprot   in    3,3,4  hclk       AHB-Lite (west); hburst and hprot are ignored
hready                 in    1      hclk       AHB-Lite (west)
hrdata                 out   32     hclk       AHB-Lite (west)
hreadyout, hresp       out   1,1    hclk       AHB-Lite (west)
scan_clk               in    1      -          scan shift clock (west)
scan_en, test_mode     in    1,1    -          scan controls (west)
scan_in, scan_out      in/o  23     scan_clk   bits 2K+1:2K lane K, bits 22:16 top chains (west)
=====================  ====  =====  =========  =====================================================

The top has one parameter, listed below. It sets how many clipped samples
of a core cycle can be replaced (specification, section 5.2), and so which
samples leave with their ``out_overrange`` bit set.

=========  =======  ======  ==================================================
Parameter  Default  Range   Function
=========  =======  ======  ==================================================
N_INTERP   3        1 to 3  interpolation units, replacements per core cycle
=========  =======  ======  ==================================================

2. Lane ports
=============

Every lane port on the north edge is registered inside the partition.

===========  ====  =====  ========  ===========================================================
Port         Dir   Width  Edge      Function
===========  ====  =====  ========  ===========================================================
lane_clk     in    1      south     forwarded clock
lane_rst_n   in    1      south     lane domain reset, asynchronous, active low
lane_data    in    24     south     sample pair
lane_marker  in    1      south     marker
trim_code    out   16     south     trims of sub-ADCs 2k+1 (15:8) and 2k (7:0), registered
core_clk     in    1      north     core clock
core_rst_n   in    1      north     core domain reset, synchronous to core_clk, active low
smp_data     out   24     north     corrected samples (2k+1 in 23:12)
smp_clip     out   2      north     clip flags
smp_marker   out   1      north     marker after deskew
smp_valid    out   1      north     the lane's samples are valid
frz_req      out   1      north     freeze request (clip or invalid), cycle 1 of the freeze path
frz_hold     in    1      north     freeze, cycle 3 of the freeze path
nbr_data     in    24     north     samples 2k+2 (23:12) and 2k-1 (11:0)
snap_take    in    1      north     capture the estimator state
snap_load    in    1      north     load the restored state
snap_rdata   in    32     north     restored state beats
snap_wdata   out   32     north     snapshot beats
reg_sel      in    1      north     register access strobe
reg_wr       in    1      north     write
reg_addr     in    6      north     word address
reg_wdata    in    32     north     write data
reg_rdata    out   32     north     read data
scan_clk     in    1      north     scan clock
scan_en      in    1      north     scan enable
test_mode    in    1      north     test mode
scan_in      in    2      north     chain 0 lane_clk domain, chain 1 core_clk domain
scan_out     out   2      north     chain outputs (0 in the RTL)
===========  ====  =====  ========  ===========================================================

3. Address map
==============

The slave decodes the address below. Every other address gets an ERROR
response.

=====================================  ==========  ===================================
Address                                Domain      Contents
=====================================  ==========  ===================================
0x0000 to 0x000C                       hclk        top registers
0x0100 to 0x0108                       core_clk    top status
0x010C                                 core_clk    freeze mask
0x1000 + 0x100*K + 4*R (R = 0 to 63)   core_clk    lane K register R
=====================================  ==========  ===================================

4. Top registers
================

The top registers are listed below.

=======  =========  ====  ==========  ==================================================
Offset   Name       Type  Reset       Bits
=======  =========  ====  ==========  ==================================================
0x000    ID         RO    0x4F525201  identification
0x004    CTRL       RW    0x00000003  0 snap_en, 1 rollback_en
0x008    SCRATCH    RW    0x00000000  31:0 free
0x00C    reserved   RO    0           reads 0 and ignores writes
0x100    STATUS     RO    0           0 aligned, set from the first aligned cycle
                                      ``A`` (specification 5.1) until alignment
                                      is lost, 1 rollback in progress (9 core
                                      cycles per event), 14:8 valid slots,
                                      21:16 next slot
0x104    EVENTS     RO    0           15:0 events (saturating), at most one
                                      in every 10 stream cycles
0x108    ALIGNS     RO    0           15:0 alignments (saturating), counted when
                                      one reaches cycle ``A``, also when
                                      alignment is lost in that cycle
0x10C    FRZ_MASK   RW    0           7:0 bit K takes lane K out of the freeze and the
                                      events
=======  =========  ====  ==========  ==================================================

``CTRL`` bits reach the core domain through two-flop synchronizers and are
quasi-static. ``FRZ_MASK`` is a core-domain register, cleared by
``core_rst_n`` and kept through ``hresetn`` and the lane resets. Bits 31:8
read 0. Its function and the software rule that goes with it are in the
specification, sections 6.2 to 6.4, and the cycles in which a write takes
effect in its section 9.2.

The rules of events and rollback behind ``STATUS`` bit 1 and ``EVENTS``,
a sustained clip included, are in the specification, sections 7.3 and 7.5.

5. Lane registers
=================

Each lane has 64 word registers, of which those below are used. The others
read 0 and ignore writes.

====  ========  ====  ==========  =====================================================
R     Name      Type  Reset       Bits
====  ========  ====  ==========  =====================================================
0     CTRL      RW    0           0 auto_trim
1     DESKEW    RW    0           2:0 deskew delay in core cycles
2     STATUS    RO    -           0 smp_valid, 1 write side running, 2 overrun, 3 underrun
3     TRIM_TH   RW    0x00000400  19:0 trim step threshold (unsigned)
4     GAIN0     RW    0x00004000  15:0 gain of sub-ADC 2k, 1.0 = 0x4000
5     OFFSET0   RW    0           11:0 offset of sub-ADC 2k (signed)
6     CLIP_HI0  RW    0x000007FF  11:0 high clip threshold (signed)
7     CLIP_LO0  RW    0x00000800  11:0 low clip threshold (signed)
8     GAIN1     RW    0x00004000  as GAIN0, sub-ADC 2k+1
9     OFFSET1   RW    0           as OFFSET0
10    CLIP_HI1  RW    0x000007FF  as CLIP_HI0
11    CLIP_LO1  RW    0x00000800  as CLIP_LO0
12    EST0_LO   RO    0           state bits 31:0 of sub-ADC 2k; copies 63:32 to hold
13    EST0_HI   RO    0           held state bits 63:32 of sub-ADC 2k
14    EST1_LO   RO    0           as EST0_LO, sub-ADC 2k+1
15    EST1_HI   RO    0           as EST0_HI, sub-ADC 2k+1
16    TRIM0     RW    0           7:0 trim of sub-ADC 2k (signed), also part of the state
17    TRIM1     RW    0           7:0 trim of sub-ADC 2k+1
====  ========  ====  ==========  =====================================================

6. Requests that meet
=====================

The cases below are where two requests can meet on one resource, with the
outcome.

=================================================  ========================================
Case                                               Outcome
=================================================  ========================================
``top_align`` and AHB on a lane register bus       ``top_align`` goes first, AHB waits
Snapshot write and rollback read on an SRAM        an event cancels a snapshot not yet
                                                   written, so they never meet
Clip during a rollback (stream cycles ``n+1`` to   part of the same event, no new rollback
``n+9`` of an event)
Snapshot boundary during a rollback                not taken
Register write to TRIM and automatic trim step     the register write wins
Two reads of a 64-bit estimate                     LO then HI return one state
Core reset during a core-domain AHB access         ERROR response
``FRZ_MASK`` write during an event                 the rollback completes and stays counted
                                                   in ``EVENTS``, and the new mask applies
                                                   to the clips after it
``FRZ_MASK`` write and lane K clip near it         the freeze takes the new value of bit K
                                                   one cycle before the event start, so a
                                                   clip may be judged by either value at
                                                   each (specification section 9.2), and
                                                   the order is free for software
Core reset during an ``FRZ_MASK`` write            ERROR or OKAY response, and the mask
                                                   reads 0 after the reset either way
=================================================  ========================================
