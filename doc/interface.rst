.. ============================================================================
.. interface.rst: ports, ring frames and registers of tdmr_det
.. ============================================================================

==========================
tdmr_det: Interface
==========================

1 Ports
=======

Every functional port is registered at the block edge. The ports are listed
below by edge.

=====  ===============  ===  =====  ========  ===========================================
Edge   Port             Dir  Width  Clock     Function
=====  ===============  ===  =====  ========  ===========================================
West   smp_valid        in   1      det_clk   sample word valid
West   smp_ready        out  1      det_clk   sample word accepted when both are high
West   smp_first        in   1      det_clk   first word of a sector
West   smp_last         in   1      det_clk   last word of a sector
West   smp_data         in   32     det_clk   reader 1 step 2i+1, reader 1 step 2i,
                                              reader 0 step 2i+1, reader 0 step 2i
                                              (bits 31:24 to 7:0), signed 8-bit
East   llr_valid        out  2      det_clk   one channel per lane
East   llr_ready        in   2      det_clk   beat taken when valid and ready are high
East   llr_data         out  64     det_clk   lane l in bits [32 l + 31 : 32 l]
North  ring_clk         in   1                ring clock
North  ring_rst_n       in   1                ring reset, active low
North  ring_in_valid    in   1      ring_clk  ring beat valid
North  ring_in_data     in   32     ring_clk  ring beat
North  ring_out_valid   out  1      ring_clk  ring beat valid
North  ring_out_data    out  32     ring_clk  ring beat
South  det_clk          in   1                detector clock (middle of the edge)
South  det_rst_n        in   1                detector reset, active low
South  scan_en          in   1      both      scan shift enable
South  scan_in          in   8      both      chains 0 to 6 on det_clk, 7 on ring_clk
South  scan_out         out  8      both      chain outputs
=====  ===============  ===  =====  ========  ===========================================

2 Sample and LLR Streams
========================

2.1 Samples
-----------

A word is taken in each cycle in which smp_valid and smp_ready are both high.
smp_ready may fall while smp_valid is high, and the word then waits. Sector
framing follows the specification's section 3.1: a sector opens at a word
with smp_first and closes at the word with smp_last, words outside a sector
are discarded, and smp_first inside an open sector is ignored. A word may
carry both flags. smp_first may arrive while the blocks of earlier sectors are
still being detected or decoded. The new sector then takes the next sector
number and its blocks follow in the context rotation.

A block is in flight from the cycle in which its first word leaves the
four-word input buffer until its last beat is taken on llr_data. At most
twelve blocks are in flight, and the input register and buffer may hold the
first word of one more. To keep to these limits, smp_ready also falls in the
cases below.

- While no sector is open, smp_ready stays low as long as a block in flight
  carries the next sector number. The first word of that sector waits at the
  port until every beat of the earlier sector with that number has been taken,
  and smp_ready rises within eight det_clk cycles after that beat.
- smp_ready is low for one cycle after a word that opens and closes a sector
  by itself.
- A word that opens a block waits in the input buffer while three blocks of
  the same context are in flight, and the buffer then fills.

2.2 LLR beats
-------------

Each lane drives its own channel. A beat stays valid, with its data unchanged,
until it is taken. While llr_valid is low, llr_data holds the lane's last
beat, or 0 after det_rst_n. The fields of a lane's 32-bit beat are listed below.

=======  ======  =============================================================
Bits     Name    Meaning
=======  ======  =============================================================
31:28    sector  sector number (0 after det_rst_n, one more per sector)
27:21    block   block b within its sector
20:12    index   block step k (32 to 479); the sector step is 448 b + k
11:6     llr_b   LLR of track b, two's complement, -31 to 31
5:0      llr_a   LLR of track a, two's complement, -31 to 31
=======  ======  =============================================================

A positive LLR favours a 0 bit. Every kept step of every block gives exactly
one beat. A sector's beats leave as follows.

- Within a channel, the beats of one chunk leave in descending index order.
- The chunks of one context leave in ascending order.
- The two contexts of a lane may interleave on its channel.
- The channels are independent of each other.

The decoder must therefore place beats by their tags. A sector of S steps
gives S - 32 beats, and no beat lies past the sector's last step. No beat of a
sector leaves while an earlier sector with the same number still has a beat to
come, so the number identifies the sector of every beat.

3 Register Ring
===============

3.1 Frames
----------

A frame is two valid beats, a header followed by a data beat. Valid may fall
between frames and between the two beats of a frame. The node passes every
beat to ring_out one ring_clk cycle later. While ring_out_valid is low,
ring_out_data repeats ring_in_data of the cycle before, and it is 0 during a
ring_clk reset.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
31:24    hop         nodes still to pass before the target
23       write       1 for a write, 0 for a read
22       done        set by the target node
21:16    reserved    passed unchanged
15:0     address     register address
=======  ==========  =========================================================

A node that receives a header with done = 0 and hop above 0 passes it with hop
one lower. A node that receives a header with done = 0 and hop = 0 is the
target. It sets done, executes the access, and for a read replaces the data
beat with the register's value. A read returns the register's value in the
cycle of its data beat. A header with done = 1 passes unchanged. The data beat
of a write passes unchanged.

3.2 Registers
-------------

Every writable location reads back. Addresses that are not listed read 0 and
ignore writes, and the frame is still marked done.

=======  ========  ======  ==========  ============================================
Address  Name      Access  Reset       Contents
=======  ========  ======  ==========  ============================================
0x0000   ID        R       7D3E0200    block identifier
0x0001   STATUS    R/W1C   0           bit 0 busy, bit 1 overrun, bit 2 cmd_lost
0x0002   COMMAND   R/W     none        bits 1:0 op, bits 13:8 table row
0x0003   ZONE      R/W     none        bits 3:0 zone
0x0004   TARGET0   R/W     none        reader 0 taps: h0a 7:0, h1a 15:8,
                                       h0b 23:16, h1b 31:24
0x0005   TARGET1   R/W     none        reader 1 taps, same layout
0x0006   SCALE     R/W     none        scale_a 7:0, scale_b 15:8, unsigned
0x0008   STAGE0    R/W     none        staging bits 31:0
...      ...       ...     ...         ...
0x000F   STAGE7    R/W     none        staging bits 255:224
=======  ========  ======  ==========  ============================================

Unused bits read 0. The registers without reset are the crossing registers,
and they power up unknown.

The fields of STATUS are listed below.

=====  ========  ======  =====  ===================================================
Bits   Field     Access  Reset  Meaning
=====  ========  ======  =====  ===================================================
0      busy      R       0      a command is in progress (section 3.3)
1      overrun   W1C     0      a write to STAGE, ZONE, TARGET, SCALE or COMMAND
                                was dropped because the node was busy
2      cmd_lost  W1C     0      a write to COMMAND was dropped because the node
                                was busy
31:3   reserved  R       0
=====  ========  ======  =====  ===================================================

overrun and cmd_lost are sticky. A dropped write to COMMAND sets both, whatever
its op, op 0 included. A write to STATUS is served while the node is busy. It
clears each of the two bits that it writes as 1 and leaves the other as it
is, so bit 1 and bit 2 are cleared independently, and bit 0 ignores the
write. Both bits clear on a ring_clk reset.

The fields of ID are listed below.

=====  ========  =====  ==========================================================
Bits   Field     Value  Meaning
=====  ========  =====  ==========================================================
31:16  block     7D3E   block code of tdmr_det
15:8   version   02     base layers, the masks below the metal set
7:0    revision  00     metal set, each bit read from its own tie cell
=====  ========  =====  ==========================================================

The version names the base layers and changes only with a new set of base
masks. A metal-only revision keeps it. The revision is set by the metal
layers alone. Each bit has a tie-low and a tie-high cell in the ring node,
and reads the tie-low unless its metal set moves the bit's loads to the
tie-high. The revision that a part reads back therefore identifies its
metal set (specification, section 10). A new set of base layers starts at
revision 00.

3.3 Commands
------------

A write to COMMAND starts a command unless the node is busy. The ops are
listed below.

====  ==========  =================================================================
Op    Name        Action
====  ==========  =================================================================
0     none        no action, no request
1     WRITE_ROW   write STAGE0 to STAGE7 into table row bits 13:8
2     READ_ROW    copy table row bits 13:8 into STAGE0 to STAGE7
3     ZONE_LOAD   copy the ZONE's four rows to both lanes, then TARGET and SCALE
====  ==========  =================================================================

STATUS.busy is high from the COMMAND write until the command's four-phase
handshake has returned to idle. A command is complete when busy reads 0.

WRITE_ROW and READ_ROW are timed in ring_clk cycles, with the cycle of the
COMMAND data beat as cycle 0. busy reads 1 in cycles 1 to 5 (cycles 1 to 3
if det_rst_n falls during the command) and, with no det_rst_n during the
command, reads 0 from cycle 8 at the latest. Each synchronizer pass (the
request and the acknowledge, as each rises and falls) takes two or three
edges of its clock, because the clocks are asynchronous. If every pass takes
two, busy reads 0 from cycle 6.

A det_rst_n during the command acts on the loader's acknowledge. If the reset
clears the acknowledge after the node has taken it, the command is complete,
and busy can end earlier than with no reset, since the acknowledge falls
without waiting for the falling request to pass the det_clk synchronizer. If
it clears the acknowledge before the node has taken it, or acts before the
loader raises it, the reset adds its low time and the loader's hold-off. The
loader ignores the request until 31 det_clk cycles after its reset ends
(specification, section 5.2) and then runs the command again. busy then reads
0 from cycle 12 at the latest, counted from the cycle in which det_rst_n
rises as cycle 0, or from cycle 8 after the data beat if that is later. The
bound allows a late edge at every synchronizer pass, the reset's included,
and also holds for a command whose data beat falls in the hold-off.

3.4 Requests that meet
----------------------

The outcome of every pair of requests that can meet on one register, the
table or the detector is given below. A sector counts as open from the cycle
in which its first word is taken at the port (section 2.1), also while that
word waits in the input register or the four-word buffer.

============================================  ==================================================
Case                                          Outcome
============================================  ==================================================
Write to STAGE, ZONE, TARGET, SCALE or        The write is dropped and STATUS.overrun is set. A
COMMAND while busy                            dropped COMMAND write also sets STATUS.cmd_lost.
                                              The running command uses the values from before it.
Write to STATUS while busy                    Served. Bits 1 and 2 written as 1 clear, each
                                              alone.
STATUS write that clears a bit, against a     Cannot meet in one cycle, since each is a frame of
dropped write that sets it                    its own. The later frame decides the bit.
Read of any register while busy               Served. STAGE reads its current contents.
ZONE_LOAD while no sector is open             smp_ready falls within three cycles of the request
                                              reaching det_clk, and no sector opens until the
                                              load has run. A sector whose first word is taken
                                              before smp_ready falls is open, and the load waits
                                              for it.
ZONE_LOAD while a sector is open              The sector continues, and every block of it uses
                                              the old zone. smp_ready falls once its smp_last
                                              word is taken, and no sector opens until the load
                                              has run.
ZONE_LOAD against LLR scaling                 The load runs once every pair of the sectors opened
                                              before it has been decoded, and busy then clears.
                                              Up to nine beats per lane (eight in the output
                                              buffer and one in the port register) may still
                                              wait at the port. They carry the old zone's LLRs.
Table write or read against a zone-load read  Cannot meet, because commands are serialized by
                                              busy.
smp_first while blocks are in flight          Accepted once no block in flight carries the new
                                              sector's number. Until then smp_ready is low.
                                              Blocks follow in rotation.
det_rst_n during a command                    The command is executed again after the reset,
                                              31 det_clk cycles after it ends. smp_ready stays
                                              low over those cycles and one more. A zone-load
                                              copy that has started completes through the
                                              reset.
ring_rst_n during a ZONE_LOAD                 A load that has not started copying is cancelled,
                                              and one that has started completes. The ring node
                                              is idle when its reset ends.
det_rst_n and ring_rst_n during a ZONE_LOAD,  The lanes hold the new zone if its copy started
in any order and overlap                      before the request fell, and the old zone
                                              otherwise. No sector is decoded with parts of two
                                              zones.
ring_rst_n during WRITE_ROW or READ_ROW       The command completes or is cancelled on det_clk.
                                              STAGE then holds either its earlier words or the
                                              whole row, never a mix of the two.
============================================  ==================================================

4 Resets and First Access
=========================

Both reset pins are asynchronous. Each reset acts three or four clock edges
after its pin changes, four when the change reaches the first synchronizer
stage inside its setup window (specification, section 5.2). The minimum low
times are 8 det_clk cycles for det_rst_n and 8 ring_clk cycles for
ring_rst_n.

smp_ready and llr_valid are low during a det_clk reset. smp_ready also stays
low for 32 det_clk cycles after it, so the earliest det_clk edge after
det_rst_n rises at which smp_ready can be high is the 37th (the 38th if the
reset is released one edge late). A sample word may be taken in the first
cycle in which smp_ready is high.

The ring node tells a header from a data beat by counting valid beats from
the end of its reset. A ring frame may therefore start from the fifth
ring_clk edge after ring_rst_n rises, and no frame may be under way across
the release.

5 Revision History
==================

The releases are listed below with the ID that a part of each reads back.
Releases 1.3 and 1.4 share their base layers.

=======  ========  =======  ========  ==============================================
Release  ID        Version  Revision  Change
=======  ========  =======  ========  ==============================================
1.3      7D3E0100  01       00        base design
1.4      7D3E0101  01       01        metal-only revision, STATUS.cmd_lost (bit 2)
1.5      7D3E0200  02       00        new base layers, zone loads and LLRs below
=======  ========  =======  ========  ==============================================

Release 1.4 changes function by metal alone, in the ring_clk domain. In
release 1.3 STATUS bit 2 reads 0 and ignores writes.

Release 1.5 keeps release 1.4's registers and changes three behaviours
seen at the ports. A zone load treats a sector as open from the cycle its
first word is taken at the port (section 3.4). A zone-load copy that has
started completes through det_rst_n, and smp_ready stays low for the
hold-off that follows the reset (section 4). Each track's LLR is taken from
the best path that decides that track's bit otherwise (specification,
section 3.5), so llr_a and llr_b can differ from release 1.4's on the same
samples.
