.. ============================================================================
.. interface.rst
.. Ports, packets, registers and tables of Bilene-BSR
.. ============================================================================

==================================
Bilene-BSR Interface Specification
==================================

Bilene-BSR is seen from outside through one AXI4-Stream slave (ingress), one
AXI4-Stream master (egress), two clocks, two resets and the scan ports.
Configuration and readback travel in band, on stream ID 15. This document gives
everything that is visible at the ports, and is the reference for the testbench
and the reference model.

1 Ports
=======

The ports of ``bilene_bsr`` are listed below. Every ingress signal is sampled
on the rising edge of ``clk_core`` and every egress signal on the rising edge of
``clk_egress``.

=================  =====  =====  ==========  ==============================================
port               dir    width  clock       function
=================  =====  =====  ==========  ==============================================
clk_core           in     1                  core clock, 900 MHz
clk_egress         in     1                  egress clock, 1.0 GHz, asynchronous to clk_core
rst_core_n         in     1      async       core reset, active low
rst_egress_n       in     1      async       egress (link) reset, active low
s_axis_tdata       in     128    clk_core    ingress data, byte 0 in bits 7:0
s_axis_tkeep       in     16     clk_core    ingress byte qualifiers
s_axis_tlast       in     1      clk_core    last beat of a packet
s_axis_tid         in     4      clk_core    stream ID
s_axis_tvalid      in     1      clk_core    beat valid
s_axis_tready      out    1      clk_core    beat accepted
m_axis_tdata       out    128    clk_egress  egress data, byte 0 in bits 7:0
m_axis_tkeep       out    16     clk_egress  egress byte qualifiers
m_axis_tlast       out    1      clk_egress  last beat of a packet
m_axis_tid         out    4      clk_egress  session (0 to 7) or readback (15)
m_axis_tuser       out    1      clk_egress  aborted packet
m_axis_tvalid      out    1      clk_egress  beat valid
m_axis_tready      in     1      clk_egress  beat accepted
scan_en            in     1      both        scan shift enable
scan_in            in     16     both        scan chain inputs
scan_out           out    16     both        scan chain outputs
=================  =====  =====  ==========  ==============================================

A beat is transferred in a cycle in which both tvalid and tready are 1.
``s_axis_tready`` is 0 while the core reset is asserted, from the same cycle as
``rst_core_n`` falls, and ``m_axis_tvalid`` is 0 while the egress reset is
asserted, from the same cycle as ``rst_egress_n`` falls. The egress side sees
the core reset only through a two-flop copy in its own domain, so
``m_axis_tvalid`` follows a core reset two or three ``clk_egress`` cycles
late (section 5).

2 Ingress packets
=================

Every packet carries exactly one NAL unit in NAL unit format (two header bytes,
then the payload with its emulation-prevention bytes), without a start code,
and ends with ``s_axis_tlast``. Packets are never interleaved beat by beat.
The stream ID of the first beat applies to the whole packet.

========  =========================================================
TID       meaning
========  =========================================================
0 to 7    NAL unit of source stream 0 to 7
8 to 14   not used: the packet is dropped and counted (counter 0)
15        configuration packet (section 4)
========  =========================================================

Bytes whose ``s_axis_tkeep`` bit is 0 are null bytes and are removed, so a
beat may carry from 0 to 16 bytes in any lanes. A NAL unit packet of fewer than
2 bytes is dropped and counted (counter 11). The NAL unit types and their
handling are in the specification's syntax chapter.

The payload of a NAL unit, which is every byte after its two header bytes,
holds at most 65,535 bytes after emulation-prevention removal. A longer NAL
unit cannot wait in a payload buffer, and it leaves in part before its end
arrives (Bilene-BSR Design Specification, section 3.2). It is therefore
handled as the NAL unit cut to its first 65,535 payload bytes, and is counted
(counter 11) at the end of its packet. If that NAL unit is emitted, its egress
packet ends with the abort beat (section 3). If it is dropped, nothing of it
leaves, and the counter of the drop's reason counts it as well.

2.1 Order of NAL units
----------------------

Each source's NAL units are handled in their order on ingress, and each belongs
to the picture of the last PH of its source before it. Within a session, slot
0's PH of a picture must start on ingress before every other NAL unit of that
picture, and the PH of every other source must start before slot 0's PH of the
next picture.

The sources of later slots may run ahead of the slot that the session emits.
Their NAL units wait in payload buffer lines and descriptor entries until their
slot comes, and every NAL unit that has been accepted and not yet emitted or
discarded counts against the bounds below. A NAL unit takes one line for every
16 bytes of its payload after emulation-prevention removal, or part of them.

=================================  =================  ======================
bound                              ``bilene_bsr``     ``bilene_bsr_v2``
=================================  =================  ======================
NAL units waiting                  4 per source       31 over all sources
buffer lines                       256 per source     256 per source
=================================  =================  ======================

``bilene_bsr_v2`` shares its 32 descriptor entries among all sources of the
block, and the next NAL unit of the awaited slot needs one of them. Beyond a
bound, ingress waits for every source until the session's watchdog abandons
the awaited slot (counter 6), and the NAL units of that slot that arrive
afterwards are dropped as older (counter 5).

3 Egress packets
================

Each egress packet is one NAL unit of one session's merged stream (TID 0 to 7)
or one readback response (TID 15). Every beat but the last of a packet carries
16 bytes. The last beat carries 1 to 16 bytes in the low lanes (``m_axis_tkeep``
of the form 0...01...1). An aborted packet is ended by one beat with
``m_axis_tkeep`` 0, ``m_axis_tlast`` 1 and ``m_axis_tuser`` 1, and this is the
only beat with ``m_axis_tuser`` set. The receiver must discard an aborted
packet.

A packet is aborted in the two cases below.

============================  ====================================================
case                          packet
============================  ====================================================
core reset with the packet    the beats transferred before ``m_axis_tvalid``
open on egress                falls, then the abort beat first after the release
                              (section 5)
NAL unit over 65,535 payload  the beats of the NAL unit cut to 65,535 payload
bytes (section 2)             bytes, with its last beat replaced by the abort beat
============================  ====================================================

Packets of different TIDs may follow one another in any order, and never
interleave beat by beat. Within one TID the order is fixed by the
specification's sequencing rules, and the reference model gives it exactly,
except for a NAL unit that waits for an engine when a held write changes its
source's or session's settings (section 4.5).

A NAL unit on egress consists of its two header bytes, then its rewritten
header (if any) and its payload, with emulation prevention applied over all
bytes after the NAL unit header: a 0x03 byte is inserted before every byte of
value 0x00 to 0x03 that follows two 0x00 bytes, counted since the last inserted
byte, and a final 0x03 is appended when the last payload byte is 0x00.

4 Configuration packets
=======================

A configuration packet (TID 15) is a sequence of commands, one per beat, and
may carry any number of beats. Every beat must have all 16 ``s_axis_tkeep``
bits set; a beat that does not is malformed. The command word is laid out as
follows.

=========  =======  ===========================================================
bits       field    meaning
=========  =======  ===========================================================
3:0        opcode   0 no-op, 1 register write, 2 register read, 3 map write,
                    4 map read, 5 template write, 6 template read
7:4        zero     must be 0
15:8       tag      returned in the response
31:16      address  register address, map index or template address
63:32      zero     must be 0
127:64     data     write data
=========  =======  ===========================================================

A command with another opcode, with a nonzero reserved field, with an address
that names nothing, or in a malformed beat is ignored and counted (counter 1).
A no-op's address and data fields are not checked.
A read of an address that names nothing returns a response with status 1 and
is counted (counter 1). Configuration has one response slot, so a read waits
until the response of the previous read has been taken by the sequencer.

Commands take effect in packet order. A write to the map, the template store or
a session or source register is held until each NAL unit accepted on ingress
before it has been emitted or discarded, or waits for a NAL unit behind the
write (section 4.5). No NAL unit starts on ingress while a command is held,
and beats that have entered the ingress pipeline wait there, so s_axis_tready
falls within a few cycles. Reads, writes of global registers and writes of
counters are not held.
A PASS_TYPES write takes effect when it is decoded, so a NAL unit accepted
before it that has not reached an engine may be handled with either value.
A write to a read-only register is ignored and counted (counter 1).

4.1 Responses
-------------

Every read command (opcodes 2, 4 and 6) returns one egress packet of one beat
on TID 15, with all 16 bytes valid, laid out as follows.

=========  =======  =================================================
bits       field    meaning
=========  =======  =================================================
3:0        opcode   the command's opcode
7:4        status   0 done, 1 no such address
15:8       tag      the command's tag
31:16      address  the command's address
63:32      zero     0
127:64     data     read data (0 with status 1)
=========  =======  =================================================

Responses leave in command order. A response that is in the egress FIFO or
in the mover when the egress reset is asserted, or that reaches the mover
while it is asserted, is lost, and the host recovers it by its tag.

4.2 Map
-------

The subpicture map has 64 entries, one for each session (address bits 5:3)
and slot (address bits 2:0). The slot is the position of a subpicture in the
merged picture's decoding order, and slot 0's source supplies the picture
header. An entry is 28 bits wide, in data bits 27:0. A map write ignores data
bits 63:28, and a map read returns 0 in them.

=======  ==================  ===============================================
bits     field               meaning
=======  ==================  ===============================================
27       valid               the entry places its source in the slot
26:24    source              source stream that fills the slot
23:8     subpic_id           value written as sh_subpic_id
7:4      slice_address       value written as sh_slice_address
3:0      slice_address_bits  width of sh_slice_address, 0 when absent
=======  ==================  ===============================================

Neither the map nor the template store is cleared, by a reset or at power-up,
so a read of an entry or line that has not been written since power-up
returns an undefined value. No traffic depends on such an entry, because
every source is idle until a valid entry is written for it.

A valid map entry becomes the own entry of the source that it names, and that
source takes the entry's session and slot. A map write first makes the source
whose own entry it overwrites idle, whatever source its data names, so a write
with valid 0 removes that source, and a valid entry written over another
source's own entry takes that source's slot. An entry left behind when its
source moves to another keeps its valid bit but places no source. A source
without an own entry is idle: its SPS and PPS are still parsed, and its other
NAL units are dropped and counted (counter 3).

4.3 Template store
------------------

Each session owns 8 lines of 32 bytes, which hold its merged VPS, SPS and PPS
back to back as NAL units with their two header bytes and without emulation
prevention. The template address is {session[2:0], line[2:0], quarter[1:0]}, and
a quarter is 8 bytes, with the lowest-addressed byte in data bits 7:0. A line
is written to the store when its quarter 3 is written, with quarters 0 to 2 as
last written by any template write. A template read returns one quarter of the
stored line.

4.4 Registers
-------------

Registers are 64 bits wide. Unlisted bits read 0 and are ignored on write. The
global registers are listed below.

=======  ==============  ====  ==========  ============================================
address  name            type  reset       meaning
=======  ==============  ====  ==========  ============================================
0x0000   ID              RO    see text    bits 31:0 0x42535201, bits 35:32 engine count
0x0001   PASS_TYPES      RW    0           bits 31:0, read back as written; bit t set
                                           passes NAL type t of the pass class, and the
                                           bits of other types have no effect
0x0002   WATCHDOG        RW    0x10000     bits 19:0: watchdog limit in core cycles
=======  ==============  ====  ==========  ============================================

Each source s (0 to 7) has the registers below.

==============  ==========  ====  =====  ==================================================
address         name        type  reset  meaning
==============  ==========  ====  =====  ==================================================
0x0100 + s      SRC_CFG     RW    0      bits 2:0 ALF APS ID base, bits 6:3 ALF APS ID count
0x0180 + s      SRC_STATUS  RO    0      bit 0 in error, bits 6:4 session, bits 10:8 slot,
                                         bit 12 has a slot, bits 19:16 picture count;
                                         with bit 12 at 0, bits 10:4 keep the last own
                                         entry's session and slot
==============  ==========  ====  =====  ==================================================

Each session e (0 to 7) has the registers below.

==============  ============  ====  =====  ==================================================
address         name          type  reset  meaning
==============  ============  ====  =====  ==================================================
0x0200 + 16e    SES_CFG       RW    0      bit 0 enable, bits 3:1 slot count minus 1,
                                           bits 9:4 merged PPS ID, bits 13:10 subpicture
                                           ID length minus 1
0x0201 + 16e    SES_TEMPLATE  RW    0      bits 8:0 VPS bytes, bits 17:9 SPS bytes,
                                           bits 26:18 PPS bytes (0 when absent; the sum at
                                           most 256)
0x0202 + 16e    SES_STATUS    RO    0      bits 3:0 the session's picture count p
                                           (Bilene-BSR Design Specification, section 4.2),
                                           bits 6:4 slot awaited (the slot that ended the
                                           picture while the session waits for a PH,
                                           undefined while it waits for an IRAP picture),
                                           bit 8 waiting for an IRAP picture (also while
                                           the session is disabled)
==============  ============  ====  =====  ==================================================

The counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared by a write of
any value to their address. They are listed below.

=======  =================================================================
address  counts
=======  =================================================================
0x0300   packets on TID 8 to 14
0x0301   malformed or ignored configuration commands
0x0302   ingress beats discarded after a core reset
0x0303   NAL units dropped because their source is idle or in error
0x0304   picture headers that differ from slot 0's
0x0305   items dropped as older than their session's picture
0x0306   subpictures abandoned (missing or by the watchdog)
0x0307   NAL units dropped by type (PASS_TYPES bit clear, VPS, or an APS
         other than ALF)
0x0308   parameter sets, picture headers, APS and slice headers that broke
         a source-stream constraint
0x0309   NAL units discarded while a session waits for an IRAP picture
0x030A   headers over the engine's limits
0x030B   NAL unit packets under 2 bytes, and NAL units over 65,535 payload
         bytes (section 2)
0x030C   NAL units emitted on egress, templates included, aborted packets
         excluded
=======  =================================================================

4.5 Held writes
---------------

A held write is made as soon as the block reaches one of two states. In the
first, every NAL unit accepted before the write has been emitted or discarded,
and the change applies exactly from the next NAL unit in ingress order. In the
second, every NAL unit accepted before the write that is still in the block
waits for a NAL unit behind the write. Its item has been parsed and is held by
the sequencer for a later slot or picture, or the NAL unit waits for an engine
behind such an item, since a source has one NAL unit in an engine at a time
and the last free engine goes only to an item that will not be held. The
second state must last 8 core cycles. The watchdogs neither count nor fire
while a write is held, so no waiting item starts to leave while the write is
made.

The second state arises when a write falls inside an access unit of some
session in ingress order, for example after one source's picture header and
before the slice of slot 0. Without it the write would wait until the watchdog
abandoned the slot, and ingress would stall every session meanwhile.

A host that writes a session's map entries, registers or templates between
two access units of that session gets the change exactly from the next NAL
unit, because the session's earlier NAL units need nothing behind the write.
This holds unless one of its subpictures is missing and left for the
watchdog. A NAL unit accepted before a write and emitted after it is treated
as follows.

=============================  ===================================================
write                          effect
=============================  ===================================================
map entry, SRC_CFG, and        An engine reads them when it takes the NAL unit,
SES_CFG merged PPS ID and      and reads the map entry when it parses a slice
subpicture ID length           header. A parsed item keeps its rewritten header
                               and the session, slot and picture count that it
                               was given, and is emitted when that slot of that
                               picture is emitted. A NAL unit still waiting for
                               an engine is rewritten under the new values.
SES_CFG enable cleared         Every item of the session is discarded, the waiting
                               ones included, and counted under counter 9, except
                               a lost item, which is counted only under its
                               engine's drop reason.
SES_CFG slot count             The count applies at the session's next slot
                               change. A slot that ends at or past the new last
                               slot ends the picture, and later slots' items of
                               that picture are dropped as older (counter 5).
SES_TEMPLATE, template store   Templates are read when they are emitted, so an
                               IRAP or GDR picture whose templates leave after
                               the write carries the new ones, even when its
                               slot 0 picture header was accepted before it.
=============================  ===================================================

5 Resets
========

Each reset is asserted asynchronously and released synchronously inside the
block. Both clocks must run while either reset is asserted, and each reset
must stay asserted for at least 32 cycles of ``clk_core``. Outside reset
either clock may stop and start again, and the block goes on where it stopped.

A core reset alone clears every core register, the configuration registers
included, and empties the egress FIFO. The contents of the map and the
template store are kept, but every source is idle and every session disabled
until the host writes them again. A map or template write that is held, or not
yet made, when the core reset is asserted may be lost. After the reset,
ingress discards beats up to and including the first beat with
``s_axis_tlast`` and counts them (counter 2), so that a packet cut by the
reset is never taken as a new NAL unit; the host starts with a one-beat no-op
configuration packet. If a packet was open on egress, the egress side ends it
with one abort beat (section 3).

The egress port follows a core reset cycle by cycle as shown below. Edge 1 is
the first rising edge of ``clk_egress`` after ``rst_core_n`` falls, and edge R
is the edge at which the block's copy of the core reset releases, two or three
``clk_egress`` edges after the core side itself leaves reset.

=======================  =====================================================
cycles of clk_egress     m_axis
=======================  =====================================================
up to edge 2 or 3        as before the reset: a beat already offered stays
                         offered and can be transferred, and beats that the
                         core wrote before the reset can still be offered
from edge 2 or 3 to R    ``m_axis_tvalid`` is 0; the beat held in the output
                         stage and every beat left in the FIFO are dropped
edge R + 1 on            if a packet was open when ``m_axis_tvalid`` fell (its
                         first beat transferred, its last not), the abort beat
                         of its TID is offered, and ``m_axis_tready`` may be 1
                         in the first cycle; no other beat comes before it
=======================  =====================================================

A packet is open as far as the receiver is concerned, so a last beat that is
transferred at edge 1 or 2 closes its packet and no abort beat follows.

An egress reset alone empties the egress FIFO and resets the egress side. It
is the link reset and also resets the receiver, so no packet stays open across
it and no abort beat is sent. On the core side, the NAL unit being moved and
every command waiting for the mover are cut. A session whose templates have
started stops there and discards the picture header that would follow them,
without counting it. Every session then discards its items, counting them
(counter 9), until its next slot 0 picture header of an IRAP or GDR picture,
which it emits after its templates. On each TID the first packet after the
release is therefore the first template of an IRAP or GDR access unit, or
its picture header where the session has no templates. The cut NAL unit is
drained until it ends on ingress, which can be after the release and then
delays the first access unit. The minimum length of 32 cycles holds, because
no command held at the reset starts after it. Configuration and ingress keep
running; ingress stalls only when the payload buffers fill.

6 Conflicts and order
=====================

Where requests meet on one resource, the outcome is as follows.

==========================================  ===================================================
case                                        outcome
==========================================  ===================================================
mover read, header read and ingress write   mover read first, header read second, ingress
in one payload buffer in one cycle          write last; the losers retry in the next cycle
mover needs the line that ingress writes    the write is made and its data is forwarded to
in this cycle                               the mover, and no read is made
several engines request the header port     round robin among the engines
engines and configuration on the map        engines round robin first, configuration last
mover and configuration on the template     mover first, configuration last
store
configuration write against NAL units in    held until each NAL unit accepted before it has
flight                                      been emitted or discarded, or waits for a NAL
                                            unit behind the write (section 4.5)
readback against NAL units of sessions      the readback slot takes its turn in the round
                                            robin among sessions, at NAL unit boundaries
egress FIFO full                            the mover stalls; nothing is lost; the watchdog
                                            does not count
egress FIFO empty                           m_axis_tvalid is 0
core reset during a transfer                section 5
egress reset during a transfer              section 5
==========================================  ===================================================
