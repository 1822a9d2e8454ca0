.. ============================================================================
.. specification.rst
.. Design specification of Bilene-BSR
.. ============================================================================

===============================
Bilene-BSR Design Specification
===============================

Bilene-BSR merges VVC tile bitstreams into one conforming merged stream per
viewport session. Source NAL units arrive on a 128-bit AXI4-Stream, lose their
emulation-prevention bytes and wait in one payload buffer per source. Rewrite
engines parse each header one syntax element per cycle and re-encode it with
the session's subpicture ID, slice address and parameter-set IDs. The payload
mover appends the slice data through a 16-byte rotator, puts emulation
prevention back and writes 16-byte beats into a clock-crossing FIFO. The output
sequencer chooses which NAL unit goes next, so that each session's stream keeps
the order that its merged parameter sets require. The block is one flat level,
``bilene_bsr``, on ASAP7, closed at 900 MHz on ``clk_core`` and 1.0 GHz on
``clk_egress``.

The ports, packets, registers and tables are in the interface specification.
The supported VVC syntax and the source-stream constraints are in the syntax
chapter (Bilene-BSR Syntax Subset). VVC is H.266 (Versatile Video Coding), cited by
section.

1 Units
=======

The block contains the units below, in data-flow order.

====================  ====================  ======================================================
unit                  module                function
====================  ====================  ======================================================
ingress               bsr_ingress           AXI4-Stream slave, TID decode, emulation-prevention
                                            removal, byte compaction, line packing, descriptors,
                                            picture counts
payload buffers       bsr_payload_buffers   8 buffers of 2 banks, per-buffer arbiter and clock
                                            gate, forwarding, payload and header read muxes
dispatcher            bsr_dispatch          descriptor queue, assignment of NAL units to
                                            engines, awaited sources first
descriptor pool       bsr_descriptors       derivative only: free descriptor entries and the
                                            list of each source's entries
rewrite engine        bsr_engine            line fetch, bit-pointer loop, syntax sequencer,
                                            substitution, bit packer, header output buffer
source context        bsr_context           per-source fields captured from SPS, PPS and PH
output sequencer      bsr_sequencer         per-session order, templates, readback slot,
                                            watchdog, mover commands
payload mover         bsr_mover             read issue, rotator, merge, emulation-prevention
                                            insertion, output packer, buffer release
configuration         bsr_config            command decode, registers, map, counters, responses
egress FIFO           bsr_egress_fifo       three two-clock macros as one 64 x 192 FIFO
egress                bsr_egress            AXI4-Stream master, abort terminator
====================  ====================  ======================================================

``NUM_ENGINES`` sets the engine count, from 2 to 6, and is 2. The first
synthesis at four engines gave 103,627 cells, against the plan's 50,000
placed cells, so the count was set to the smallest legal value (run table in
runs/).

2 Memories
==========

The block holds 22 macros, listed below. The withdrawn 256x128 shape is
rebanked as two ``fakeram_256x64`` per payload buffer (Bilene-BSR Payload Buffer Rebank).

=====================  ==================  =====  =========================================  ==========
memory                 macro               count  organization                               clock
=====================  ==================  =====  =========================================  ==========
payload buffer 0 to 7  fakeram_256x64      16     256 lines of 16 bytes, circular; bank 0    clk_core
                                                  bytes 0 to 7, bank 1 bytes 8 to 15
template store         fakeram7_64x256     1      8 lines of 32 bytes per session            clk_core
subpicture map         fakeram7_64x28      1      one entry per session and slot             clk_core
descriptor queue       fakeram_32x46       1      4 descriptors per source, or 32 shared     clk_core
                                                  in the derivative (section 2.1)
egress FIFO            fakeregfile_64x64   3      64 words of 192 bits, 150 used             clk_core in,
                                                                                             clk_egress out
=====================  ==================  =====  =========================================  ==========

A payload buffer holds the RBSP of its source's NAL units (the payload after
the two header bytes, emulation-prevention bytes removed). Every NAL unit starts
on a new line. The two banks of a buffer always share address, enable and write
enable.

A descriptor is 46 bits wide and is laid out as follows.

=======  ===========  =====================================================
bits     field        meaning
=======  ===========  =====================================================
45:38    start_line   first buffer line of the RBSP
37:22    length       RBSP bytes, valid when complete is 1
21:6     nal_header   the two NAL unit header bytes, first byte in 15:8
5:2      picture      picture count of the source at the NAL unit's start
1        complete     the NAL unit has ended on ingress
0        error        the packet ended under 2 bytes, and the NAL unit is
                      discarded, or over 65,535 RBSP bytes (section 3.1)
=======  ===========  =====================================================

2.1 Shared descriptor entries
-----------------------------

The payload-rate derivative, ``bilene_bsr_v2`` (``BSR_V2``), shares the 32
queue entries among all sources instead of giving each source four. An entry
is free, offered to ingress, or in the list of exactly one source, and its
5-bit index is the queue address. The descriptor word has no spare bit, so
the lists are kept in flops beside the macro, in ``bsr_descriptors``, as
listed below.

============  ======  ==========================================================
register      bits    meaning
============  ======  ==========================================================
free          32      the entry is free and not offered
pool_entry    5       the entry that ingress takes next, valid with pool_valid
link          32 x 5  the next entry of the same source
head          8 x 5   the oldest entry of the source that is not retired
next          8 x 5   the oldest entry of the source that is not dispatched
tail          8 x 5   the newest entry of the source
held          8       the source has an entry in use
undispatched  8       next is valid
============  ======  ==========================================================

A source's list runs from head through next to tail, in the order of its NAL
units. Ingress takes the offered entry at the start of a NAL unit and appends
it to its source's list, and the pool offers the lowest free entry in the
next cycle. Each assignment moves next one step along the list. Each retire
of the mover, a move or a discard, frees head and moves it one step. The pool
sees a retire as a step of the source's retire count, one cycle after the
mover, so a freed entry is offered again two cycles after the retire at the
earliest. The search for a free entry reads registers only, and the take
only enables the load of the offer.

The entry index travels with its source through the engine, the item and the
mover command, so the source of an entry is never looked up. Without
``BSR_V2`` the pool is not built, each source keeps four entries, and the
queue address is {source, entry}. A reset frees every entry and empties
every list.

3 Data flow
===========

3.1 Ingress
-----------

Ingress registers ``s_axis_*`` at the west edge and drives
``s_axis_tready`` from a register, ANDed with the reset synchronizer's output.
Beats of TID 8 to 14 are dropped, beats of TID 15 go to the configuration unit
one per cycle, and beats of TID 0 to 7 enter the NAL unit path. The first two
kept bytes of a packet are the NAL unit header and go to the descriptor. The
rest lose their emulation-prevention bytes (a 0x03 preceded by two 0x00 bytes
of the same payload is removed) and their null bytes, and are packed into
16-byte lines, written to the source's buffer at its write pointer. The last
line of a NAL unit is written at the end of the packet with its unused bytes
zero.

The RBSP length of a NAL unit is clamped at 65,535 bytes. Bytes past the clamp
are taken from the stream and not written. A flag holds the clamp to the end
of the packet, where it sets the error bit of the end descriptor, whose length
reads 65,535, and counts the NAL unit (counter 11). A unit that long does not
fit its buffer, so by then its engine has reported it and the mover is moving
or discarding it (section 3.5).

A descriptor is written at the start of each NAL unit and again at its end.
Ingress waits while the source's buffer is full, while its 4 descriptors are
in use (in the derivative, while the pool offers no entry), or while a
configuration command is held.

The picture count of a source is a 4-bit count. When a PH NAL unit of the
source in slot 0 of an enabled session starts on ingress, the session's count
is incremented and the source takes the new value. When a PH NAL unit of any
other source of an enabled session starts, the source loads the session's
current count. No count moves for a source without an own map entry
(Bilene-BSR Interface, section 4.2) or while its session is disabled. Every NAL unit is tagged with its source's count at
its start. Counts are compared modulo 16 (a difference of 1 to 7 is newer, 8
to 15 is older).

3.2 Payload buffers
-------------------

Each buffer grants one access per cycle: mover read first, header read
second, ingress write last. When the mover requests the line that ingress is
writing in the same cycle, the write is made and its data is forwarded to the
mover's read register. A large NAL unit therefore streams through at 16 bytes
per cycle once the mover has caught up with ingress. The banks of a buffer are
clocked through their own clock gate, enabled in a cycle with an access and
during reset.

3.3 Dispatch
------------

The dispatcher reads the descriptor at each source's queue head and assigns
a NAL unit to a free engine. A source has at most one NAL unit in an engine.
The last free engine is only given to a NAL unit that will not be held by
the sequencer (section 4.3), so that the awaited item of some session can
always be parsed.

Among the eligible heads, those of awaited sources go first, and the oldest
by arrival is taken within each group. A source is awaited when it fills
slot k of a session that emits slot k, or slot 0 of a session that waits for
a picture header or an IRAP picture. The parameter sets and picture header in
front of a session's next slice are therefore parsed ahead of other sources'
NAL units. A descriptor that ingress writes to the head entry of a source
whose head is not yet known is taken from the write data, so the NAL unit
needs no queue read before it is assigned.

In the derivative a source's queue head is the entry at next in its list
(section 2.1). Each descriptor is stamped when ingress takes its entry,
which is also the order of publication, and the stamp of each head is
registered, one cycle after next moves. A head that moves needs a queue read
or a publication before it is eligible, so the late stamp is never used.

3.4 Rewrite engines
-------------------

An engine fetches its NAL unit's lines through the shared header read port and
holds two lines. Each cycle it shifts a 32-bit window to the bit pointer,
counts leading zeros, forms the element's length, advances the pointer and
selects the next syntax element. The two possible successors of each element
are looked up a cycle early, so that a condition costs only a select. Every
element goes through the bit packer into the 64-byte header output buffer,
substituted where the syntax chapter says so. The engine then reports its item
to the sequencer and waits until the sequencer releases it. SPS and PPS update
the source context and are dropped. A parameter set that breaks a
source-stream constraint marks its source in error until a valid SPS and PPS
have arrived.

3.5 Payload mover
-----------------

The mover executes the sequencer's commands in order, and takes the next
command in the cycle after the last slot of the previous one is issued.
For a NAL unit it emits
the two header bytes, the engine's rewritten header and the payload from the
RBSP byte where the source header ended, and applies emulation prevention. A
PH has no payload, so its source bytes after the trailing bits are never read
and its lines are released when it retires. The mover reads each buffer line
once, and releases buffer lines and the descriptor as it goes. Discarded NAL
units are released without reading their data, in parallel with moves.

A NAL unit whose end descriptor carries the error bit (section 3.1) is moved
up to its clamped length as usual. The error bit goes with its last slot
through P2 to P5, and the packer writes the word that would carry tlast as the
abort beat (tkeep 0, tlast 1, tuser 1) and drops that word's bytes. The
aborted packet is not counted as emitted (counter 12).

The payload pipeline has six stages.

=====  ==========================================================================
stage  work
=====  ==========================================================================
P0     read address, enable and clock gate at the bank pins
P1     bank output through the 8:1 payload mux into the read register
P2     16-byte rotator over the previous and current line, merged with NAL header,
       engine header or template bytes
P3     emulation-prevention detection over 16 bytes with two bytes of history
P4     insertion of up to 8 bytes of 0x03 per beat, and the final 0x03
P5     output packer; its output register drives the FIFO macro pins
=====  ==========================================================================

The payload latency is counted from the clock edge at which the banks capture
a line's read address to the edge at which the FIFO macros capture the write
that carries the line's last byte, and is at most 8 core cycles without
contention. A line whose bytes fill their beat takes 6 cycles. A rotated line
waits one cycle for the next line, and a byte that spills past the packer's
residue takes one more. Contention is a lost bank grant, a full FIFO, or a
packer stall when more 0x03 bytes are inserted than the residue can absorb.

3.6 Command queue
-----------------

The derivative level ``bilene_bsr_v2`` (define ``BSR_V2``) sets the
parameter ``COMMAND_QUEUE`` to 1 at the top, which passes it to the
sequencer and the mover. Without it both units work as section 3.5 and
section 6.5 describe.

With the queue the mover holds up to two commands behind the one that it
moves. The intake register is the head of the queue, and a second entry
takes a command that arrives while the head is full. The head is loaded in
the cycle in which the last slot of the current command issues, so the first
slot of the next NAL unit issues in the following cycle. A NAL unit that
already heads its source's descriptor queue skips the start cycle. The
release unit counts a retire one cycle after the load, so the next NAL unit
of the same source, in the entry after the one retiring, is taken as its
source's head with the retiring unit's end as its start line. Any other NAL
unit whose source head is not yet reached waits in the start cycle as
before.

The cycles around a hand-over from NAL unit A to NAL unit B, whose header
takes two lines, are listed below.

=====  =================================  ==================================
cycle  without the queue                  with the queue
=====  =================================  ==================================
t      last slot of A                     last slot of A, B loaded
t+1    A ends and retires, B loaded       header line 0 of B, A retires
t+2    start of B                         header line 1 of B
t+3    header line 0 of B                 first payload line of B
=====  =================================  ==================================

A last line sent while the NAL unit's length was still open ends its command
in the cycle that settles its byte count, and the next command is loaded in
that cycle. The length that ends such a NAL unit moves it to the finish state
in the cycle in which it arrives, one cycle earlier than without the queue.

The mover keeps its own copy of each NAL command's header. When a NAL
command is taken, its engine is registered, and in the next cycle the
engine's whole header output buffer (``header_buffer_data``) is loaded into
one of three copy registers. ``header_done`` is asserted in the cycle after
that load, which is the second cycle after the command's cycle on the port,
so the sequencer releases the engine while the command still waits in the
queue. The dispatcher can then give the source's next NAL unit to an engine,
and the header lines are issued from the copy. No more than three NAL
commands are held (the queued one, the head and the one being moved), so the
copy registers are used in turn, in the order of the takes. Without the
queue the engine is read and released as section 3.5 describes.

The registers of the copy are listed below. They add 1,552 flops to the
derivative and none to ``bilene_bsr``.

==============================================  =======  ==============================================
register                                        bits     contents
==============================================  =======  ==============================================
header_copy                                     3 x 512  header buffers of the held NAL commands
copy_valid                                      1        a copy loads in this cycle
copy_engine                                     3        engine of that copy
copy_slot                                       2        copy register being loaded
copy_write                                      2        copy register of the next NAL command taken
queued_slot, intake_slot, work_slot,            4 x 2    copy register of each queue position and of
issue_slot                                               the issue register
==============================================  =======  ==============================================

A command that the mover holds, or that arrives, while the egress reset is
asserted is cut like the NAL unit being moved, with or without the queue. A
NAL unit is drained, which releases its lines and retires its descriptor
without a read. With the queue its engine's ``header_done`` was given with
the copy and is not given again, and without the queue the drain gives it. A
template or readback is dropped. The drain of the NAL unit being moved ends
only when that unit has ended on ingress, which can be long after the reset,
so each held command keeps its cut mark until the mover takes it. The
sequencer ends a template turn that the reset catches and discards the
turn's picture header without counting it. No command of the work before
the reset therefore starts after the release, and each session's next access
unit is the IRAP or GDR one that it waits for (Bilene-BSR Interface,
section 5).

A NAL unit that starts straight from the queue releases the lines ahead of
its first payload line one cycle after its load. When the unit that retires
in that cycle is of the same source, the retire takes the release port and
the lines are released with the first payload line instead. The payload
latency bound of section 3.5 is unchanged. A line of the next NAL unit can
wait for the packer's spill beat at the end of the previous one, which the
unit benches count as a packer stall, and it waits for that beat without the
queue too.

4 Sequencing
============

4.1 Items
---------

Every NAL unit becomes an item when its engine has finished with it. An item
carries its session, slot, picture count and kind. The kinds are: slot 0
picture header (emitted), other picture header (compared with slot 0's and
dropped), ALF APS and passed NAL units (emitted), slice (emitted), and dropped
(parameter sets, VPS, dropped types, NAL units of idle or erroneous sources).

4.2 Order of a session
----------------------

Each session emits access units. An access unit is the session's templates
when its picture is IRAP or GDR (``ph_gdr_or_irap_pic_flag`` 1), the slot 0
picture header, then the items of each slot in increasing slot order, each
slot's items in the order of its source's NAL units. A source has exactly one
slice per picture, so a slot ends with its slice. A slot that ends at or past
the last slot of the session's slot count ends the picture, since a held write
can lower the count while the picture is emitted.

A session is in one of three states: waiting for an IRAP picture (after reset,
while the session is disabled, after a SES_CFG write that sets bit 0 from 0,
and after an egress reset), waiting for the slot 0 picture header of the next
picture, or emitting slot k of picture p. A SES_CFG write that leaves the
session enabled does not change its state. The session keeps its picture count
p in the two waiting states too, as the count of the last slot 0 picture
header that it has seen.

A slot 0 picture header that its engine drops because its source is not
ready (Bilene-BSR Syntax Subset, section 4.1), or because the header breaks a
check or a limit, still reaches the sequencer as a lost picture header (item
kind 6). It makes its count the session's picture, so that the picture's
other items are dropped as older and no slice goes out without a picture
header. A slice that its engine drops in the same way reaches the sequencer
as a lost slice (item kind 7), which closes its slot at once. A picture
header or slice of an idle source (no own map entry, or its session
disabled) is an item of the dropped kind.

An item of the session is handled as follows.

==============================================  ==================================
case                                            action
==============================================  ==================================
session disabled, any item                      dropped, counter 9
waiting for IRAP, slot 0 PH of an IRAP or GDR   templates, then PH; picture is its
picture                                         count; slot 0 next
waiting for IRAP, any other slot 0 PH of a      picture is its count; dropped,
newer count                                     counter 9
waiting for IRAP, lost slot 0 PH of a newer     picture is its count
count
waiting for IRAP, item of count at most p       dropped, counter 9
waiting for PH, slot 0 PH of a newer count      templates if IRAP or GDR, then PH;
                                                picture is its count; slot 0 next
waiting for PH, lost slot 0 PH of a newer       picture is its count
count
waiting for PH, item of count at most p         dropped as older, counter 5
slot k, item of slot k's source, count p        handled by its kind
slot k, item of count older than p, or of       dropped as older, counter 5
count p and a slot before k
slot k, other PH of count p whose signature     counter 4; the slot's later items
differs from slot 0's                           of count p are dropped (counter
                                                5), and its slice still closes the
                                                slot
any other item                                  held
==============================================  ==================================

An item of the dropped kind, and a lost item, is counted only under its
engine's drop reason (counter 3, 7, 8 or 10, or none), never also under
counter 5 or 9.

Items of a newer count are held while a session waits, because the slot 0
picture header of their picture has started on ingress before them and will
reach the sequencer. A count that differs from p by 8 counts as older.

Slot k of picture p is abandoned, and counted (counter 6), when the item of
slot k's source that has finished parsing carries a newer count than p, or when
the session's watchdog reaches its limit. The watchdog counts the core cycles
in which the session emits slot k, no item of slot k's source has finished,
and another item of the session is held. It is frozen while the egress FIFO is
full, the egress side is in reset or a configuration write is held, and
cleared when the slot advances.

4.3 Items that are never held
-----------------------------

An item is not held if it is a dropped kind, if its count is older than its
session's picture, or if it is the session's awaited item: of slot k's source
with count p, or the slot 0 PH while the session waits for a PH or an IRAP
picture. The dispatcher gives the last free engine only to a NAL unit that
will be such an item.

A NAL unit of slot k's source with a newer count than p is not in this set,
although its parsing is what abandons slot k. The dispatcher can therefore
refuse it the last free engine, and slot k is then abandoned only by the
watchdog, which counts while another item of the session is held. This is a
known weakness of the rule, and is listed in the review table. While slot k
waits, the NAL units of the session's sources can fill their descriptor
entries and stop ingress, and because ingress is shared, every other session
of the block then waits too, for up to the watchdog limit. WATCHDOG therefore
bounds a stall of the whole block, not of the session alone.

4.4 Round robin
---------------

Sessions take turns at NAL unit boundaries, and the readback slot takes a turn
of its own. Templates of one session are emitted as one turn, which an
egress reset ends (section 3.6).

5 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other in functional mode.

==========  ==========  =========  ========  =================================
clock       port        frequency  period    domain
==========  ==========  =========  ========  =================================
clk_core    clk_core    900 MHz    1.111 ns  everything but the FIFO read side
                                             and egress
clk_egress  clk_egress  1.0 GHz    1.000 ns  FIFO read side, egress
==========  ==========  =========  ========  =================================

The only crossing is the egress FIFO: 7-bit Gray pointers through two-flop
``bsr_sync`` stages, bounded by a maximum delay of 1.0 ns. FIFO words are
qualified by the synchronized pointers. Each side of the FIFO is held in reset
while its own reset or a synchronized copy of the other domain's reset is
asserted.

Each reset is asserted asynchronously and released synchronously by its
domain's ``bsr_reset_sync``. A reset reaches the other domain only through
the two-flop ``bsr_sync`` copy of the FIFO's reset handshake, and no
register of one domain takes anything else derived from the other domain's
reset. The egress side therefore follows a core reset two or three
``clk_egress`` cycles late, as the interface description gives cycle by
cycle (Bilene-BSR Interface, section 5). The FIFO's write side resets its
pointer at once, but the read side cannot use the jump before it is in
reset itself: the pointer copy passes the same two flops one core cycle
after the reset copy at the earliest, and a word read then is still two
cycles from the output stage. Functional registers use synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Every clock gate's
enable includes its domain's reset, so that gated registers are clocked, and
reset, while reset is asserted.

The minimum reset length is 32 cycles of clk_core. It covers the two-stage
release of each synchronizer, the two-stage copy of each reset into the other
domain, two cycles of the slower clock to clear the FIFO pointers on both
sides, and the six-stage payload pipeline, with margin. It does not cover
the mover's drain of a NAL unit that an egress reset cuts, which lasts until
that unit ends on ingress, and it need not. The commands held behind the
drain stay cut and the sequencer issues none of the earlier work after the
reset (section 3.6), so a drain that outlasts the reset only delays the first
access unit after it.

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` scan_en is 1 and
both clocks shift at 100 MHz in phase, so the paths between them are timed
there, with two exceptions: a ``bsr_sync`` first stage captures its D pin
asynchronously in either mode (and takes SI, not D, while shifting), so the
paths from the other clock into that pin keep no hold check, and those from
the other clock's registers keep the 1.0 ns bound of ``func``. Full scan uses
16 chains balanced within one flop. Clock gates (ICGx1 behind ``bsr_clock_gate``, with SE on scan_en)
gate each engine when idle and each payload buffer's banks when not accessed.

6 Unit interfaces
=================

The signals between units are listed here, so that each unit can be written and
tested alone. All are in the clk_core domain unless noted. ``S`` is 8 (sources),
``E`` is ``NUM_ENGINES``. A signal given "per source" or "per engine" is a
packed vector with source or engine 0 in the lowest bits. Every unit has
inputs ``clk`` and ``rst`` (synchronous, active high, from the core reset
synchronizer).

6.1 Ingress
-----------

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
cfg_cmd_valid           out    1       a TID 15 beat is offered
cfg_cmd_data            out    128     the beat's data
cfg_cmd_malformed       out    1       the beat had a tkeep bit at 0
cfg_cmd_ready           in     1       configuration took the beat
src_session             in     3/src   session of each source (from configuration)
src_slot                in     3/src   slot of each source
src_active              in     1/src   the source has an own map entry and its session
                                       is enabled
wr_req                  out    1       buffer line write request
wr_source               out    3
wr_line                 out    8
wr_data                 out    128
wr_grant                in     1       the write is made in this cycle
wr_pointer              out    9/src   lines written so far, modulo 512
free_pointer            in     9/src   lines released by the mover, modulo 512
nal_open                out    1/src   a NAL unit of the source is being received
nal_open_entry          out    2/src   its descriptor entry
queue_wr_req            out    1       descriptor write request
queue_wr_addr           out    5       {source, entry}
queue_wr_data           out    46
queue_wr_grant          in     1
queue_tail              out    3/src   descriptors allocated, modulo 8
queue_retire            in     3/src   descriptors retired, modulo 8
nal_accepted            out    16      NAL units started on ingress, modulo 65536
hold                    in     1       configuration holds ingress
event_*                 out    1       counter increments (counters 0, 2, 11)
======================  =====  ======  ==================================================

6.2 Payload buffers
-------------------

The mover's read port wins every conflict, so it has no grant. Header read
data and payload read data appear in the cycle after the request.

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
wr_*                    in             from ingress (6.1)
move_rd_req             in     1       payload read of {move_rd_source, move_rd_line}
move_rd_source          in     3
move_rd_line            in     8
move_rd_data            out    128     bank data or forwarded write data, the next cycle
header_rd_req           in     1/eng   header read requests
header_rd_source        in     3/eng
header_rd_line          in     8/eng
header_rd_grant         out    1/eng   the request is taken in this cycle
header_rd_valid         out    1/eng   header_rd_data is for this engine, one cycle later
header_rd_data          out    128
======================  =====  ======  ==================================================

6.3 Dispatcher and engines
--------------------------

The dispatcher owns the descriptor queue macro and its port arbitration
(mover read first, dispatcher read second, ingress write last).

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
assign_valid            out    1/eng   a NAL unit is given to the engine this cycle
assign_source           out    3       shared by all engines
assign_entry            out    2
assign_descriptor       out    46
engine_idle             in     1/eng   the engine can take a NAL unit
engine_source_busy      in     1/src   the source has a NAL unit in an engine
queue_rd_req            in     1       mover's descriptor read of queue_rd_addr
queue_rd_addr           in     5
queue_rd_data           out    46      the next cycle
queue_retire            in     3/src   from the mover
awaited_*               in             sequencer state per session (6.5), for 4.3
nal_assigned            out    6       NAL units given to engines, modulo 64
dispatch_idle           out    1       registered: no pick, queue read or cache fill is
                                       pending, every published descriptor is seen, and
                                       ingress has no descriptor write waiting
======================  =====  ======  ==================================================

6.4 Engine, context and sequencer
---------------------------------

An engine reports one item and holds it until ``item_release``. Its header output
buffer stays readable until then.

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
item_valid              out    1       the item is finished and held
item_source             out    3
item_entry              out    2
item_session            out    3
item_slot               out    3
item_picture            out    4
item_kind               out    3       0 dropped, 1 slot 0 PH, 2 other PH, 3 ALF APS,
                                       4 slice, 5 passed, 6 lost slot 0 PH,
                                       7 lost slice
item_irap               out    1       PH with ph_gdr_or_irap_pic_flag 1
item_signature          out    32      PH signature
item_descriptor         out    46      as assigned; complete and length as known
item_header_bytes       out    7       bytes in the header output buffer, 0 to 64
item_payload_offset     out    7       RBSP byte where the copied payload starts
item_drop_reason        out    4       counter index for a dropped item
header_line_select      in     2       line of the header output buffer to read
header_line_data        out    128     that line, combinationally
header_buffer_data      out    512     the whole buffer, first byte in bits 7:0
item_release            in     1       the item is taken; the engine becomes idle
======================  =====  ======  ==================================================

6.5 Sequencer and mover
-----------------------

The sequencer exports, per session, ``awaited_state`` (2 bits: 0 waiting for
IRAP, 1 waiting for PH, 2 emitting a slot), ``awaited_slot`` (3 bits) and
``awaited_picture`` (4 bits), and issues commands to the mover.

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
command_valid           out    1
command_ready           in     1
command_kind            out    2       0 NAL unit, 1 template, 2 readback, 3 discard
command_tid             out    4       session, or 15 for readback
command_engine          out    3       engine that holds the header
command_source          out    3
command_entry           out    2
command_descriptor      out    46
command_header_bytes    out    7
command_payload_offset  out    7
command_template        out    14      {session, byte offset 8 bits, length 9 bits}
                                       reduced to what the mover needs
command_readback        out    128     response beat
header_done             in     1/eng   the mover has read the engine's header, or with
                                       the command queue has copied it
======================  =====  ======  ==================================================

The mover drives ``free_pointer`` and ``queue_retire`` (per source),
``header_line_select`` (per engine), the FIFO write port, ``nal_retired``
(16 bits, modulo 65536) and its counter events.

The sequencer issues a command in the cycle after one in which
``command_ready`` is 1, and the mover takes every command so issued. A
discard is taken in any cycle. Without the command queue ``command_ready``
is 1 while the intake register is empty, and the sequencer also waits while
a command is on the port. With the queue (section 3.6) ``command_ready`` is
1 when at most one entry is held once the command on the port, if any, is
taken, so the sequencer can issue in consecutive cycles. It then masks the
readback slot's request in the cycle in which a readback command is on the
port, because ``rb_valid`` falls only at the end of that cycle.

6.6 Configuration
-----------------

Configuration owns the map macro and shares the template store with the mover
through a write port (mover first). It drives every register field as a
vector, ``src_session``, ``src_slot`` and ``src_active``, and takes
``event_*`` pulses from every unit into its counters. The map's read port
serves engines (round robin) first and configuration last, and returns data
the cycle after the grant.

A held command asserts ``hold`` to ingress and to the sequencer, and is
released by either of two conditions (Bilene-BSR Interface, section 4.5),
each registered. The first is ``nal_accepted`` equal to ``nal_retired``. The
second is ``dispatch_idle`` at 1 and ``nal_assigned`` minus the low six bits
of ``nal_retired`` equal to the number of engines whose ``item_waiting`` is
1, in 8 cycles in a row. At most 32 descriptors are in use, so six bits
hold that difference. The second condition reads flags registered in three
units, and a freed engine reaches ``dispatch_idle`` about three cycles
later, so a shorter run could let a write pass a NAL unit that is about to
be assigned. The signals are listed below.

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
hold                    out    1       a held command waits
nal_accepted            in     16      from ingress (6.1)
nal_retired             in     16      from the mover (6.5)
nal_assigned            in     6       from the dispatcher (6.3)
dispatch_idle           in     1       from the dispatcher (6.3)
item_waiting            in     1/eng   from the sequencer, registered: the engine's item
                                       is held for a later slot or picture
======================  =====  ======  ==================================================

The sequencer registers ``hold`` and stops its watchdogs while the copy is 1.

6.7 Descriptor entries of the derivative
----------------------------------------

The tables above give the widths of ``bilene_bsr``. The derivative widens the
entry index from 2 to 5 bits, set by the parameter ``ENTRY_BITS`` of each
unit, and its signals take the widths below. A queue address is always
{source, entry}, and the macro takes its low five bits.

==========================================  ===========  ===========
signal                                      bilene_bsr   derivative
==========================================  ===========  ===========
nal_open_entry                              2/src        5/src
assign_entry, item_entry, command_entry     2            5
queue_wr_addr, queue_rd_addr                5            8
queue_tail (descriptors published, modulo   3/src        6/src
64 in the derivative)
==========================================  ===========  ===========

The pool (``bsr_descriptors``) connects to the other units as follows. Without
the define, ingress, the dispatcher and the mover keep these ports, which the
top ties off, and ignore them.

======================  =====  ======  ==================================================
signal                  dir    width   meaning
======================  =====  ======  ==================================================
pool_valid              out    1       an entry is offered (to ingress)
pool_entry              out    5       the offered entry (to ingress and dispatcher)
pool_take               in     1       ingress takes the offered entry in this cycle
pool_source             in     3       source of the NAL unit that takes it
advance                 in     1       the dispatcher assigns a NAL unit (any
                                       assign_valid)
advance_source          in     3       assign_source
queue_next              out    5/src   oldest entry not dispatched (to the dispatcher)
queue_next_valid        out    1/src   the source has such an entry
queue_retire            in     3/src   the mover's retire counts
queue_head              out    6/src   {held, oldest entry not retired} (to the mover)
======================  =====  ======  ==================================================

7 Floorplan
===========

7.1 Outline
-----------

The die is a 3:2 rectangle at 56% starting utilization, macros counted. The
macro area follows from the kit's abstracts, as below.

==================  =====  ================  ==========
macro               count  size (um)         area (um2)
==================  =====  ================  ==========
fakeram_256x64      16     16.72 x 42.00     11,235.8
fakeram7_64x256     1      33.25 x 46.80     1,556.1
fakeram7_64x28      1      14.63 x 6.00      87.8
fakeram_32x46       1      6.08 x 11.20      68.1
fakeregfile_64x64   3      8.36 x 28.00      702.2
total               22                       13,650.0
==================  =====  ================  ==========

The outline is fixed from the frozen netlist (section 9), whose 75,640 cells
have 9,170.3 um2 of area before the scan swap. The core area is
(9,170.3 + 13,650.1) / 0.56 = 40,750.6 um2. A 3:2 core of that area is
sqrt(40,750.6 / 1.5) = 164.83 um high, which is raised to a whole number of
0.270 um rows (611 rows, 164.970 um), and 1.5 x 164.970 = 247.455 um wide,
raised to a whole number of 0.054 um sites (4,583 sites, 247.482 um). The
netlist then fills 55.9% of the 40,827.1 um2 core. A margin of 2.160 um (eight
rows) on every side gives a die of 251.802 x 169.290 um. The flow sets these
figures explicitly.

With the planning figure of 6,200 um2 for 50,000 cells the core would have
been (13,650 + 6,200) / 0.56 = 35,446 um2. The cells are about twice their
planning figure (section 9).

7.2 Placement of the macros
---------------------------

The floorplan follows the data flow from west to east. Payload buffers 0 to 3
form a row along the south edge and 4 to 7 a row along the north edge, both
starting at the west edge. Each buffer is a mirrored pair of banks whose pin
edges face a shared channel of about 12 um, so a buffer takes 2 x 16.72 + 12 =
45.44 um and a row 181.8 um. The south row is flipped so that its read-data
pins lie at the band side. The band between the rows is 153.7 - 2 x 42.0 =
69.7 um high and holds the logic: ingress at the west end, with the map and
the queue against the rows' inner edges next to ingress and the dispatcher,
the engines and the context in the middle, two engines on each side of the
mover, whose read muxes sit at the middle of the four channel mouths, and the
sequencer at the east end. The template store stands in the band's east end
with its pins facing west. The three FIFO macros form a row in the south-east
corner beyond the south row, each with a pin channel on its west side (about
37 um in all), and the egress logic lies north of them against the east pins.
The south-east corner is 230.6 - 181.8 = 48.8 um wide at four engines.

Every macro has all its pins on one M4 edge and blocks M1 to M4, so M5 to M7
pass over it. Each macro needs 50 ps of hold on its inputs at every corner,
which costs about five hold buffers per input pin, so the channels are sized
for those buffers as well as for the pins.

7.3 Pins
--------

The pins are placed as listed below.

==============================================  =====  ======================
ports                                           count  edge
==============================================  =====  ======================
s_axis_*                                        151    west
m_axis_*                                        152    east
clk_core, clk_egress, rst_core_n, rst_egress_n  4      south, near the middle
scan_en, scan_in, scan_out                      33     south
==============================================  =====  ======================

The ingress inputs enter a register at the west edge and s_axis_tready
leaves one there, which leaves about 680 ps of the 1,111 ps period on each
side of the 400 ps budget. The egress outputs leave registers at the east
edge and m_axis_tready reaches only the output stage's enables, which leaves
about 470 ps of the 1,000 ps period after the 500 ps budget.

7.4 Routing and power
---------------------

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps
over cells and macros (the macros' M4 supply stripes drop to M5), M7 straps to
join M6 to M8, and M8 and M9 for power alone. Static IR drop is at most 3% per
rail, with 2.5 mW per single-port macro and 3 mW per two-clock macro, so the
macros alone draw 19 x 2.5 + 3 x 3 = 56.5 mW. The block is flat, so the whole
limit applies at this level. Power enters at the chip's bump grid, taken as
VDD and VSS pads of 16 um, each rail on a 50 um pitch, and modelled as feed
points on every M9 strap under each pad.

The two rails' pads form a checkerboard, each rail's pads 25 um off the
other's in x and in y. The block sits on that grid so that the south-east
corner, where the three egress FIFO macros draw 9 mW on about 35 x 28 um,
has a pad of each rail beside it: a VDD pad column 8 um inside the east
edge, and VSS pad rows centred in the die's height. The flow takes the pad
offsets from the die, so on the 251.802 x 169.290 um die the VDD pads lie on
a 50 um grid from (43.802, 34.645) um and the four VSS rows from (18.802,
9.645) um. A pad counts only where it lies wholly on the die, and the
floorplan check fails when a feed point of the sign-off's bump file lies
under no pad of this plan or a row of pads feeds nothing.

The grid's straps, from run 7 on:

=====  ==========  ==========  =========================================
layer  width (um)  pitch (um)  role
=====  ==========  ==========  =========================================
M1/M2  0.018       0.54        rails over the rows
M5     0.120       5.4         vertical straps, core
M6     0.576       5.4         horizontal straps, core
M7     0.544       5.4         vertical straps, core
M8     1.900       6.0         horizontal, power only
M9     1.900       6.0         vertical, power only; the block's pins
M5     0.120       0.96        over each macro and 1 um around it
M7     0.544       2.176       over each macro and 1 um around it
=====  ==========  ==========  =========================================

Run 6 had M6 at 0.288 um, M7 at a 10.8 um pitch, M8 and M9 at 1.6 um on a
10.8 um pitch, no macro straps, and VDD pads from (25, 25) um and VSS pads
from (50, 50) um. Its layout read 8.39% (VDD) and 13.65% (VSS), worst at the
egress FIFO macros, 60 um from the nearest VSS pad. The drop lay in the
current's sideways flow through M6, M8 and M9 from distant pads, and in the
few straps over each macro (the second-pass record gives the trial grids).
The deck bounds the straps: M5 at most 0.48 um wide, M6 and M7 at most 0.64 um,
M8 and M9 at most 2.0 um with 1.0 um between long straps. M7 carried 0.7%
of run 6's signal demand, so it takes the densest straps of the signal
layers.

7.5 Scan and clock trees
------------------------

Every functional flop (DFFHQNx1 from synthesis) is swapped for SDFHx1 at the
floorplan, before placement, with SE on scan_en. The four asynchronous-clear
flops of the two ``bsr_reset_sync`` instances have no scan twin and stay off
the chains. The 10,102 scan flops are stitched after global placement into 16
chains of 631 or 632 flops, one per sixteenth of the core width, up the west
half of the strip and down the east half, so that scan_in and scan_out of a
chain sit together on the south edge under the middle of its strip. Because
SDFHx1 has only QN, the shift data inverts at each flop.

Within a chain the clk_core flops come first and the clk_egress flops last,
so a chain changes trees at most once. A DLLx1 lockup latch, clocked by
clk_core and transparent on its low phase, sits at each change (seven
chains in run 6).
When the chains are reordered after the tree, each latch moves beside the
chain's last clk_core flop and joins that flop's clock leaf, so that it opens
with its launching flop and its clock wire stays short.
A synchronizer's first stage (``sync_meta``) is followed on its chain by its
own second stage, so that it feeds no other flop and no chain ends on it.
After the clock tree is built, each chain is reordered leaf by leaf, so that
neighbours on a chain mostly share a clock buffer and the shift paths need
little hold repair.

After global placement, and before the chains are stitched, each ``bsr_sync``
first stage is moved beside its second stage, in the capturing domain, and
legalization then places both. Left to the placer, a first stage follows
its D input into the other domain: in run 10 the egress copy of the core
reset stood 90.9 um from its second stage, on a clk_egress leaf 88 um away,
and its clock pin read 63.7 ps of slew at TT against 60. The 16 pairs then
share a clock leaf, and the wire that a metastable state must cross stays
short; the floorplan check fails any first stage more than 5 um from its
second (run 11: at most 2.2 um).

Both trees are built after placement with BUFx12 at the root and BUFx4 to
BUFx16f below, all SLVT, on M4 to M7, estimated with M5's resistance. The
clock gates are sinks of the register tree. The tree builder pads every sink
to the latest one, behind an engine gate and a packer or slot gate in
series, so each gate is swapped for the faster ICGx2 SLVT cell of the same
function before the trees are built (Clock Tree of clk_core: Insertion
Delay). SRAMs on a root clock (map, queue, template store
and both clock pins of the FIFO slices) are taken off the tree before it is
built and then each gets a buffer of its own beside the nearest ungated
register leaf buffer of its clock, fed from that buffer's input, so that it
is clocked with its flops. The payload banks stay behind their buffers' clock gates. Port
budgets count from the mean arrival at the registers once the tree is built.

7.6 Derivative floorplan
------------------------

The derivative ``bilene_bsr_v2`` (``BSR_V2`` defined, three engines) keeps
the macro rows, channels, FIFO corner, template store, map, queue and pin
edges of sections 7.2 and 7.3, the grid of section 7.4 and the scan of
section 7.5. Its outline follows from its RTL, which is frozen at 1c0241a
(section 10). A provisional outline came first. The three-engine netlist
of 1c0241a fills 27,152 um2 at the floorplan with its cells and the
13,650.1 um2 of macros, so the core area is 27,152 / 0.56 = 48,486 um2. A 3:2 core of that area is sqrt(48,486 / 1.5) = 179.79 um high, raised
to 666 rows (179.820 um), and 1.5 x 179.820 = 269.730 um wide (4,995 sites).
The netlist fills 56.0% of it, and the margin of 2.160 um gives a die of
274.050 x 184.140 um. The four-engine netlist that stood in for the RTL
before it landed had set a core of 265.680 x 177.120 um. The first full
pass ran on this provisional outline.

The rule of section 7.1 counts the synthesized cells before the scan swap.
By that rule the 112,717 cells of 1c0241a have 13,521.5 um2 of area, so
the core area is (13,521.5 + 13,650.1) / 0.56 = 48,520.7 um2. A 3:2 core of
that area is 179.85 um high, raised to 667 rows (180.090 um), and 1.5 x
180.090 = 270.135 um wide, raised to 5,003 sites (270.162 um). The netlist
fills 55.8% of the 48,653.5 um2 core, and the margin of 2.160 um gives a
die of 274.482 x 184.410 um, 50,617.2 um2. This is the derivative's
outline from its RTL freeze on, and the flow builds it.

In run v2-7 the first and last channel mouths stand 136.8 um apart, at
24.9 and 161.7 um from the die's west edge, and the band between the rows
runs from 44.2 to 140.0 um. The stretch between the mouths is cut into one
slot per engine, 45.6 um wide, engine 0 at the west. Each engine's
registers and the gates in their fan-in alone (about 11,900 cells and 1,590
um2 an engine) form a group with a region of their slot that leaves 8.1 um
along each macro row to the bank muxes and is sized for the engine at 55%
(capped at the slot's width). The regions fence the groups through a first
global placement, with the channel-mouth blockages lifted because the
placer charges every blockage to every region. The engines are then held on
the row grid while the rest is placed timing-driven, and are released for
legalization. The floorplan check requires each engine's registers to be
centred in their own slot of the band. In run v2-8 they are centred at
52.9, 92.0 and 136.2 um (Run v2-8: Engine Fences of the Derivative at
Placement).

The bump plan is the release's, moved with the die: a VDD pad column 8 um
inside the east edge (pads from (16.482, 42.205) um on the 274.482 x 184.410
um die) and four VSS rows centred in the die's height (pads from (41.482,
17.205) um).

8 Verification
==============

8.1 Testbench runs
------------------

The self-checking top-level testbench replays generated cases (tests/cases)
and compares every egress beat of every TID, in order, with the reference
model's. Its runs are named by their plusargs in design.json and in the review
table.

The model parses each NAL unit when it arrives. A NAL unit that waits for an
engine when a held write is made is rewritten by the block under the new
values (Bilene-BSR Interface, section 4.5) and by the model under the old
ones, so no case changes the settings of such a NAL unit's source or session
with a held write.

Every reset lasts the minimum length, and ``m_axis_tready`` is 1 from the
release. At a checked reset and at the reset inside a packet an ingress beat
is offered from the release as well. The egress port is
checked against the cycle-by-cycle description of the interface
(Bilene-BSR Interface, section 5). A reset that includes the egress reset
must drop ``m_axis_tvalid`` in the cycle in which it is asserted and is
followed by no abort beat. After ``rst_core_n`` falls alone, beats may still
be transferred at the first three ``clk_egress`` edges. They are scored
against the beats expected before the reset, and the abort beat is expected
first after the release if a packet is open after them. From the fourth edge
``m_axis_tvalid`` must stay 0 up to the edge after the earliest release of
the block's copy, which is the second ``clk_egress`` edge after the second
``clk_core`` edge that follows the rise of ``rst_core_n``.

The resets case ends with a sweep of 14 core resets across one 11-beat
burst, one ``clk_egress`` cycle apart, so that the reset meets every cycle of
an open packet (Bilene-BSR Test Cases, section 4). A run fails if some count
of transferred beats from 1 to 11 is met by no sweep point. Each reset check
was seen to fail on a modified egress stage (Bilene-BSR Test Cases,
section 5).

8.2 Sustained workload
----------------------

The workload has three sessions over eight sources (session 0 with sources 0
to 3, session 1 with sources 4 and 5, session 2 with sources 6 and 7), an IRAP
picture every sixth picture, and every source at full ingress rate. Its slice
data sizes are drawn from the mix below, with picture headers, ALF APS and
parameter sets between them.

=====================  ==========
slice data bytes       share
=====================  ==========
200 to 1,500           60 %
1,500 to 4,000         30 %
5,000 to 10,000        10 %
=====================  ==========

The figure ``payload_bytes_per_cycle`` is the number of kept bytes of every
egress packet on TID 0 to 7 whose NAL unit type is a VCL type (0 to 11),
divided by the clk_core cycles of the window. The window opens at the
clk_core edge that takes the first ingress beat after the case's first barrier
and closes at the transfer of the last such egress beat. The goal is at least
15.0. At one ingress beat per cycle the case's own mix allows 15.74.

Emulation-prevention bytes make 12.5% of the bytes of the workload's NAL units
on ingress. The mover inserts them again on egress, where the figure counts
them.

The workload case (Bilene-BSR Test Cases, section 3) is one draw of this
workload, 12 pictures from seed 11. Other draws give the figures below. Each
was built with the traffic of ``case_workload`` in ``model/make_cases.py``,
from another seed of ``CaseBuilder`` and with its loop set to 12 or 60
pictures, and run with ``+test=workload +case=NAME`` on the top-level
testbench of each level.

=============  ========  =============  =========================  =========================
seeds          pictures  emulation      ``bilene_bsr``, mean       ``bilene_bsr_v2``, mean
                         bytes          (range)                    (range)
=============  ========  =============  =========================  =========================
11 (the case)  12        12.5%          12.210                     15.203
1 to 20        12        12.3 to 12.5%  11.824 (11.160 to 12.210)  14.941 (14.779 to 15.203)
1 to 10        60        12.4 to 12.5%  11.887 (11.623 to 12.108)  15.214 (15.111 to 15.289)
=============  ========  =============  =========================  =========================

The workload case gives the highest figure of the release's draws. On
``bilene_bsr_v2``, 14 of the 20 draws of 12 pictures stay below 15.0, and
every draw of 60 pictures meets it.

8.3 Unit benches
----------------

The mover's bench measures each line's latency from the bank address capture
to the FIFO write that carries its last byte, over every rotation and packer
residue, and reports contention apart (``FIGURE mover_max_latency_cycles``, at
most 8). Its units whose end descriptor carries the error bit, half of them
behind a FIFO that is full in about half of the cycles, must end with the
abort beat in place of their last word. The engine's bench counts parsed
elements against the cycles in which the engine parses with its lines present
(``FIGURE engine_elements_per_cycle``, 1.0).

The command queue bench (tb/unit/bsr_mover_queue_tb.v) runs the mover with
four engines and ``COMMAND_QUEUE`` 1 against a sequencer model that issues in
the cycle after ``command_ready``. Its checks are listed below.

==================================  ==========================================================
case                                check
==================================  ==========================================================
24 complete NAL units in a row,     the first line of each unit is read exactly its header
pairs of one source, each ending    lines plus one cycle after the previous unit's last line,
on a full beat                      so no issue cycle is idle
one long unit and three more        two commands are taken while the long unit is moved, the
                                    third only after its last line, and the hand-overs are
                                    checked as above
templates, units still arriving,    every FIFO word, with emulation prevention
emulation prevention
five units through one engine,      the two units behind the long one free the engine before
each given to it at its             its last line, and their header bytes are right although
``header_done``, the first long     the engine's buffer changes from the cycle of
                                    ``header_done`` on
every NAL unit                      ``header_done`` in the second cycle after its command
egress reset with two commands      no read and no FIFO write after the reset, all three units
queued behind a unit still          retired with their lines released and ``header_done``
arriving                            given before the reset and once, and the next units go out
                                    whole
every line of a complete unit       latency at most 8 cycles without packer stall or full
                                    FIFO, and for the first line of a unit right behind the
                                    previous one (``FIGURE mover_handover_latency_cycles``)
12 units still arriving whose end   the last word of each is the abort beat, and the complete
descriptor carries the error bit,   unit behind it goes out whole
each with a complete unit behind
==================================  ==========================================================

``make tb-command-queue-bad`` runs the bench on four bad copies of the issue
unit, which must fail (Bilene-BSR Test Cases, section 6).

The descriptor bench runs the pool, the dispatcher and the mover's release
unit with the derivative's parameters, against a model of each source's NAL
units in order of arrival and models of ingress, four engines, the
sequencer's discards and the mover's retires. It checks that an offered
entry is never in use, that each assignment is the oldest published NAL unit
of its source with its own descriptor, that ``queue_head`` gives each
source's oldest entry not retired, that a retire follows a move, or a
discard of a NAL unit that has ended, and that a freed entry is offered
again within three cycles. Its scenarios are the start of an IRAP picture
(source 0 sends 26 small NAL units while the other sources hold 14 entries,
until the pool runs empty), arrival order across interleaved sources, the
discard of an open NAL unit, 400 random NAL units, and a reset in a cycle
with a take and a retire. After each scenario exactly 32 entries are taken
before the pool runs empty. With a pool that frees a source's newest entry
instead of its oldest, the bench fails (``make tb-descriptors-bad``).

8.4 Bench limits
----------------

Two runs of the top-level testbench hold a figure to a limit, because the
rules behind them change only timing and no egress byte.

The big-slice run must reach 12.0 bytes per cycle (``+figure_floor``). Its
slices of 11.5 to 12 KB span about 750 lines of a 256-line buffer. With the
write forwarded to the mover (section 3.2) they stream at one line per cycle
once the mover has caught up, and the frozen RTL gives 13.83. Without the
forwarding every line past the first 256 takes a write and a read of the
same port, so a 768-line slice needs at least 256 + 2 x 512 = 1,280 cycles,
which is 9.6 bytes per cycle.

The awaited run must close its window within 450 core cycles
(``+window_limit``). Its session waits for the picture header of source 6,
while both engines parse an idle source's SPS and two more idle SPS queue
ahead of the header. Taken first at the first free engine (section 3.3),
the header gives a window of 377 cycles. One SPS parse ahead of it adds
about 178.

8.5 Mutant survivors
--------------------

Every survivor of a draw of the sign-off mutant check is answered by a test
or a proof, or is listed below as left, with its reason. Three draws are
kept: the default draw and those of ``--seed 2`` and ``--seed 3``. Their
counts of caught mutants, over all modules and in control logic, are given
below before and after the answers of this section. The bars are 26 of 30
and 14 of 20.

=======  ==========  ==========  =============  =============
draw     all,        all,        control,       control,
         before      after       before         after
=======  ==========  ==========  =============  =============
default  29 of 30    29 of 30    20 of 20       20 of 20
seed 2   25 of 30    26 of 30    18 of 20       20 of 20
seed 3   27 of 30    29 of 30    15 of 20       17 of 20
=======  ==========  ==========  =============  =============

The survivors of the default draw on the frozen RTL are answered as listed
below.

=================================================  ==============================================
mutant                                             answer
=================================================  ==============================================
``awaited_q[6]`` of the dispatcher stuck at 0      awaited run, window 555 cycles against 450
``wr_req`` stuck at 0 in the mover's line          big-slice run, 9.01 bytes per cycle against
forwarding                                         12.0
egress reset stuck at 1 in the condition of        malformed run, the slice after the late EOS
``work_payload`` at the command start              loses its payload
read enable of FIFO slice 1 stuck at 1             equivalent: ``make formal-fifo`` proves every
                                                   output of the FIFO and the output stage equal
=================================================  ==============================================

The proof compares the FIFO and the egress output stage, wired as at the
top, with both clocks free, against a copy whose slice 1 macro is read in
every cycle. Only slice 1's read data may differ, and a lemma holds it
equal whenever the fetch flag is set, since the output stage takes read
data only in the cycle after a read enable. Both copies start in one
state. With the read enable tied low instead, the proof fails
(``make formal-fifo-bad``).

The malformed case ends, ahead of its final readback, with traffic that
catches seven survivors of the two other draws. Each was run on its mutant
(``+signoff_mutant=N`` with the draw's seed) and fails with the line given
below.

================================  ================================  ==========================================
mutant (draw and number)          traffic                           first failing line
================================  ================================  ==========================================
seed 2, 14: bit 3 of the entry    source 6 takes an SPS whose       ``no progress for 20000 cycles``
count of list 1 structure 1 in    list 1 structure 1 has 8
source 6's context stuck at 0     entries, then a B slice that
                                  uses it
seed 2, 102: ``still_open`` of    an access unit with 40 idle       ``tid 2 beat 408`` (case word 430), a
engine 0 stuck at 0               cycles before every beat after    last beat with tkeep 07ff where a full
                                  the first of each packet          beat was expected
seed 2, 105: the reset of         source 0 is placed in session 2   ``tid 15 beat 33``, the readback of
``source_session[0]`` acts        beyond its slot count             SRC_STATUS of source 0 shows session 0
outside reset                                                       instead of 2
seed 3, 1: session 7 is marked    a PH of source 1, placed in       ``no progress for 20000 cycles``
changed in every cycle while it   slot 0 of session 7, which is
is disabled                       disabled
seed 3, 11: bit 4 of lane 23 of   slice data with zero runs of 17   ``tid 2 beat 230`` (case word 252), byte
the mover's insertion stage       to 49 bytes, each ended by a      F0 arrives as E0
stuck at 0                        byte with bit 4 set, so that
                                  one beat takes eight 0x03
seed 3, 96: a PPS that breaks a   a PPS of source 6 cut to its      ``tid 15 beat 27``, counter 8 reads 1
limit in engine 0 counts as a     first 4 RBSP bytes, sent with     instead of 3
header error                      both engines free
seed 3, 109: engine 0 takes the   a PPS of source 5 cut 7 bytes     ``tid 15 beat 27``, counter 8 reads 2
end and error bits of every       early, with a 3,000-byte SEI of   instead of 3
other descriptor written          idle source 7 at once behind it
================================  ================================  ==========================================

Survivor 101 of the ``--seed 3`` draw takes ingress's ``end_event`` from
``s2_last`` alone, without ``nal_beat``. It is equivalent, because every
use of ``end_event`` that reaches a register is qualified by ``nal_accept``,
which includes ``nal_beat``. ``make formal-ingress`` proves it in Yosys on
ingress alone, with every input free and from any common state. The two
copies are matched at every register and output, and only five
combinational wires that see ``end_event`` (``end_event``, ``need_desc``,
``need_entry``, ``nal_ok`` and ``length_error``) are left unmatched, so
that all 4,505 equivalence points are proven. With ``end_event`` taken from
``nal_beat`` alone, 63 points stay unproven (``make formal-ingress-bad``).
The pool ports of ingress (section 6.7) changed both counts, from 4,523 and
62, and ``pool_take`` is the new unproven point.

Survivor 3 of the ``--seed 2`` draw also writes ingress's
``session_picture`` while ``rst`` is asserted. It is equivalent, because
the reset synchronizer asserts ``rst`` at two edges at least, and the second
clears every entry again while stage 2 is already empty.
``make formal-ingress-reset`` proves it on ingress behind the core reset
synchronizer, wired as at the top. Both copies start from zeros, signal
correspondence in ABC merges the registers that match, and PDR then proves
that no output differs in any cycle. With ``rst`` taken straight from the
port, a reset of one edge keeps the write, and the difference is found in
frame 11 (``make formal-ingress-reset-bad``).

The survivors below are left. None of them changes the output of any run,
and the cycle count that each run prints is unchanged where the table says
so.

================================  ==================================================================
mutant (draw and number)          reason
================================  ==================================================================
seed 2, 16: the clock of header   The word takes the same data on the falling edge, half a cycle
buffer word 4 of engine 0 is      early. The mover reads the header lines only after the engine has
inverted                          reported its item and before it is released, when no word is
                                  written. Cycle counts are unchanged.
seed 2, 17: engine 1's request    Engine 1 then loses the header port to engine 0 whenever both ask
is ignored in the first search    with the turn at engine 1, which changes timing only. Cycle counts
of the header port's round robin  are unchanged.
seed 2, 28: bit 0 of the          The command differs only for a template of 1 byte, which is not a
template length is inverted in    NAL unit (Bilene-BSR Interface, section 4.3), and for an absent
the sequencer's command valid     template, for which the mover drops a command of 0 bytes. Every
                                  case has all three templates, so neither length occurs in the
                                  runs. Cycle counts are unchanged.
seed 3, 29: ``payload_seen``      The last header line can then leave before the NAL unit's length
stuck at 1 in the mover's         is known. The output changes only for a NAL unit with no payload
header gate                       whose length is still open when its last header line leaves. A
                                  slice with no slice data, a header ending on a line boundary and
                                  an empty last beat 251 cycles late was tried, and the engine
                                  reported it only after its packet had ended. The workload run
                                  takes 2 cycles fewer.
seed 3, 105: ``still_open`` of    The closed-line limit then waits until no NAL unit of the source is
engine 0 ignores the entry        open. That limit is used only while the engine has not seen the
                                  end descriptor of a closed NAL unit. The queue has one port, and a
                                  write is granted only in a cycle without a read, so the engine sees
                                  the end descriptor in the read that assigns the NAL unit or on the
                                  write port afterwards, and ingress clears the open flag no earlier
                                  than that write. Cycle counts are unchanged.
seed 3, 107: the dispatcher       The engine takes its descriptor from the queue read at the
marks the head descriptor of      assignment, so only the choice and order of dispatch use the
the source on the queue write     stale cache. Six runs change their cycle count, and none its
port as cached without a write    output. A stale entry could give the last free engine to a NAL
                                  unit that is then held, which no run showed.
================================  ==================================================================

9 RTL freeze
============

The RTL was frozen at commit 55616ef. From then on an RTL change needs a
reason from a report, a review or a failing test (section 9.2), and coverage
runs in CI.

The planned size of the block is its measured size at two engines, which
is 84,154 placed cells in run 9 (Bilene-BSR Runs). The first estimate was
about 50,000 placed cells with four engines. Two engines is the smallest
count of the allowed range of 2 to 6, so ``NUM_ENGINES`` stays at 2.

Synthesis gives 76,175 cells in run 9 (section 9.1), and the physical stages
change the count as listed below, from run 9's stage reports. The 5,712 well
taps are placed as well, but they are not counted as cells. Utilization,
macros included, rises from 58.0% at the floorplan to 60.6%.

==============  =======  =======  ===============================================
stage           cells    change   cells added or removed
==============  =======  =======  ===============================================
floorplan       76,175   --       synthesized netlist
placement       75,959   -216     6,796 synthesis buffers removed, ties, buffers
                                  and 5 lockup latches inserted
clock trees     78,050   +2,091   clock buffers, 1,619 of them reported by the
                                  tree builder
repair          84,023   +5,973   5,842 hold buffers and 131 setup and slew repairs
scan hold       84,094   +71      hold buffers on the shift paths
global route    84,154   +60      6 hold buffers and 54 setup and slew repairs
==============  =======  =======  ===============================================

Each unit was also synthesized as a module of its own, with everything below
it flattened and the flow's libraries, dont-use list and ABC settings
otherwise (``make unit-sizes``, flow/unit_sizes.tcl). The table below compares
its cells with the planning estimates, whose total is given for two engines
(48,200 cells with the four engines first planned). Macros are not counted,
and the top level holds the reset synchronizers, tie cells and port buffers.

================  ========  ===========  ==========  =====
unit              planned   synthesized  cell area   ratio
                  cells     cells        (um2)
================  ========  ===========  ==========  =====
ingress           4,000     11,025       1,327.0     2.76
payload buffers   3,500     4,536        434.0       1.30
dispatcher        800       3,688        420.8       4.61
rewrite engine 0  6,500     14,198       1,660.0     2.18
rewrite engine 1  6,500     14,330       1,679.8     2.20
source context    1,500     3,368        505.6       2.25
output sequencer  2,500     5,649        662.1       2.26
payload mover     6,000     16,451       1,943.6     2.74
configuration     2,500     8,994        1,075.2     3.60
egress FIFO       800       384          52.1        0.48
egress            600       694          92.3        1.16
top level         --        24           2.9         --
total             35,200    83,341       9,855.4     2.37
================  ========  ===========  ==========  =====

The units come to 83,341 cells and 9,855.4 um2, which is 7,166 cells (9.4%)
and 576.6 um2 (6.2%) more than the flow's flat synthesis of run 9 (76,175
cells and 9,278.8 um2 by the same Liberty areas). With the units flattened as
well (``UNIT_SIZES_FLAT=1``), the script gives 75,928 cells, within 0.3% of
the flow, so the excess comes from the unit boundaries. ABC maps each unit
alone, and no logic is shared or restructured across the 3,889 bits that
leave the units. Inverters make up 2,594 of the extra cells, and 42 are
flops, most of them in the mover and the configuration unit. The units are
therefore about 9% larger here than in the flat netlist, and the ratios
include that excess. The estimates were low for every unit except the egress
FIFO, whose storage is in its macros.

9.1 Synthesis
-------------

Synthesis keeps every RTL register under its own name, so that sign-off
compares the final netlist with the RTL register by register. Yosys recodes
seven state registers to one-hot (each engine's ``structure`` and
``item_kind``, the ingress ``packet_kind``, and the mover issue unit's
``state`` and ``issue_source``) and gives each new register the name of the
binary one in the RTL, although its bits mean something else. Each recoded
register is therefore renamed with the suffix ``_onehot`` once the state
machines are mapped (flow/synth.tcl). Every register also carries a keep
attribute from the start of synthesis (flow/synth_keep.tcl), because
synthesis otherwise removes the registers that it proves constant, such as
every fourth bit of a source's context fields from bit 40 to bit 100, and
the comparison then finds their RTL partners missing.

The comparison with the RTL found the following on the database of each
trial synthesis before placement.

==================================================  ============================
synthesis                                           registers that differ
==================================================  ============================
stock (runs 6 and 7, final netlist)                 3,460 of 10,061
no state machine recoding                           3,118 of 10,107
no recoding, registers kept                         2,902 of 10,283
recoded registers renamed                           3,832 of 10,039
recoded registers renamed, registers kept           none (passes)
==================================================  ============================

The last row is the flow's synthesis from run 8 on. It has a cost in
timing: the worst placement path (the mover's issue path to the payload
banks) is -143.5 ps in run 8 against -43.2 ps in run 7, and turning the
recoding off instead made it -169.5 ps. The repair after the trees recovers
the difference (run 8: +10.9 ps). The netlist has 76,175 cells at the
floorplan, 535 more than run 7's, and the outline of section 7.1 stays as it
is.

The derivative sets three more in its level file, listed below. Release 1.1
sets none of them, and its synthesized netlist is the same file, byte for
byte, with and without the scripts that read them.

======================  =======================================================
setting                 effect in synthesis
======================  =======================================================
``SYNTH_MAP_ARRAYS=1``  every array with a write port is mapped to one register
                        per word once the processes are read, and is kept like
                        any other register
``SYNTH_INIT_ZERO=1``   every register without an asynchronous reset is given a
                        start value of 0
``-nofsm``              no state register is extracted or recoded (in
                        ``SYNTH_ARGS``)
======================  =======================================================

Without the first, the coarse pass merges the words of an array into wider
ones and moves the registers at its ports into it. The array ``retired`` was
left as two words of 12 bits in place of eight of 3, and ``free_line`` and
the descriptor ``head``, ``next`` and ``retire_seen`` arrays were merged in
the same way. Without the second, Yosys chooses the start value of a
register that has no reset, so a register that only ever loads one constant
becomes that constant (``slot1_line[0]`` and ``pps_code_length[0]`` of each
engine, bits 192 and 193 of the mover's ``lane_data``). The comparison
starts such a register at 0 and finds it without a partner. With three
engines, eight state registers are recoded, and the comparison could pair
neither 17 of their RTL bits nor 66 registers of the output sequencer that
it then tried to pair in the same way. Registers that kept their names, such as
the dispatcher's ``head`` and the ingress ``tail``, were lost with the
registers that they read. A start value also stops Yosys from extracting a
state machine, so the second setting keeps the coding by itself, and
``-nofsm`` states it.

Each step was compared with the RTL by sign-off's rtl check alone, on a copy
of the derivative's configuration whose layout database is the one that
synthesis writes (``1_synth.odb``), so no placement was needed. The first
row is the comparison of the first full pass, made on its final netlist.
Areas include the macros.

===========================================  ========  ========  ====================  ===========
synthesis                                    cells     area      registers that        RTL
                                                       (um2)     differ                registers
                                                                                       without a
                                                                                       partner
===========================================  ========  ========  ====================  ===========
release 1.1's settings (run v2-7)            112,739   26,871.5  4,450 of 14,339       375
arrays mapped                                112,164   26,786.7  1,894 of 14,577       91
arrays mapped, no recoding                   113,210   26,882.1  900 of 14,631         8
arrays mapped, start at 0, no recoding       113,507   26,923.2  none (passes)         none
===========================================  ========  ========  ====================  ===========

The last row is the derivative's synthesis from commit cfd0d35 on. The
proof covers 14,642 of its 14,657 next states, every output and all 1,988
macro inputs. The other 15 (bits 17 to 20 of each engine's ``pps_code``,
and bit 2 of the mover's ``copy_engine`` and of the sequencer's
``command_engine`` and ``turn_engine``) rest on 64 random runs of 20,000
cycles, which found no difference. The netlist has 768 more cells than the
first full pass, and its yosys step took 12 min 41 s against 8 min 44 s, on
a shared machine under load. The final netlist, with scan, has not been
compared yet, and neither has the timing at placement. In release 1.1 the
worst placement path lost 26 ps without the recoding, and the repair after
the trees recovered it.

9.2 Changes after the freeze
----------------------------

Each change to rtl/ after the freeze is listed below with its reason.

==============================================  ==============================================
change                                          reason
==============================================  ==============================================
``m_axis_tvalid`` and the packet state behind   review row 23: the raw core reset reached
it follow only the two-flop copy of the core    ``packet_open`` and ``open_tid`` in the
reset (``bsr_egress`` loses ``core_rst``)       egress domain, and a reset edge near a
                                                ``clk_egress`` edge could leave them metastable
a held write also goes ahead once every NAL     no held write waits on a NAL unit behind it
unit left waits for a later one, with the       (Bilene-BSR Interface, section 4.5); case
watchdogs stopped (``bsr_config``,              held_write
``bsr_dispatch``, ``bsr_sequencer``)
a disabled session discards its items, and a    a held write may pass items that wait for
slot at or past the last one ends the picture   their slot (Bilene-BSR Interface, section
(``bsr_sequencer``)                             4.5); case held_write_session
commands held in the mover at an egress reset   the first packet on each TID after an egress
stay cut until taken, with or without the       reset starts an IRAP or GDR access unit
command queue (``intake_cut`` in                (Bilene-BSR Interface, section 5); case
``bsr_mover_issue``), and the reset ends a      egress_reset_cut
template turn and discards its picture header
(``bsr_sequencer``)
the mover neither reads nor emits source bytes  a PH has no copied payload (Bilene-BSR Syntax
after a PH's rewritten header                   Subset, section 6.1); case ph_trailing
(``bsr_mover_issue``, ``work_bare``)
ctx_ph_tmvp is written from stage D once its    a field is written when its row is parsed
flag has passed the limit check, or as 0 at     (Bilene-BSR Syntax Subset, sections 4.2 and
the first element taken after the place of an   5.7); case ph_tmvp
absent flag (``bsr_syntax_sequencer``,
``CD_PH_TMVP``)
a discard sets only its own bit of              counters 4 and 6 count every event (Bilene-BSR
``event_sequencer`` (``bsr_sequencer``)         Interface, section 4.4); case ph_mismatches
a NAL unit over 65,535 RBSP bytes ends its      no receiver takes such a unit as whole
packet with the abort beat: ingress holds its   (Bilene-BSR Interface, sections 2 and 3);
length clamp in ``nal_over``, and the           cases long_nal and largest_nal
descriptor's error bit goes with the last slot
from the mover's descriptor read to the packer
(sections 3.1 and 3.5)
==============================================  ==============================================

The derivative's changes (section 10) sit behind parameters that the
``BSR_V2`` define sets. Without the define every unit keeps its release
function, except for the mends in the table above from the held write on,
which both levels share. ``make formal-release`` therefore compares the
netlist of today's RTL without the define with the release's netlist at
42f084d, which carries them, and proves all 18,690 points.

10 Payload-rate derivative
==========================

The level ``bilene_bsr_v2`` is the same top module with ``BSR_V2``
defined. It moves the workload case at 15.203 bytes per cycle, against
release 1.1's 12.21 and a goal of 15.0 (other draws in section 8.2). The
define sets the parameters below, and every other unit, memory, port, clock
and mode is release 1.1's.

======================  =======  ==========  ==================================================
parameter               release  derivative  what it selects
======================  =======  ==========  ==================================================
``NUM_ENGINES``         2        3           rewrite engines
``POOLED_BANKS``        0        1           the 16 ``fakeram_256x64`` as eight bank pairs,
                                             each source striped over all pairs, with a write
                                             queue (Bilene-BSR Pooled Payload Banks)
``SHARED_DESCRIPTORS``  0        1           the 32 descriptor entries shared among the sources
                                             (section 2.1)
``COMMAND_QUEUE``       0        1           the mover's two-entry command queue with copies of
                                             the header buffers (section 3.6)
======================  =======  ==========  ==================================================

Three engines are the smallest count that meets the goal on the workload
case: two give 14.811 bytes per cycle and four 15.241. The ID register
reports the count in bits 35:32, so the derivative reads 3 there
(Bilene-BSR Interface Specification, section 4.4).

The derivative's RTL is frozen at commit 1c0241a. Its first full pass
(First Full Pass of the Derivative) met setup and hold at every corner in
both modes at sign-off. Its failures are the clock slew at TT on the
packer gates' leaves, the corner spacing beside the ECO's rerouted nets,
the RTL comparison and the locked malformed run's engine count. The first
two are physical. The RTL comparison fails on register names that
synthesis changed: the array ``retired`` left synthesis as two merged
words of 12 bits in place of eight of 3, and the other registers without a
partner were not traced. None of these was found to call for an RTL
change. With the derivative's own synthesis settings (section 9.1) every
register of the synthesized netlist is paired. From the freeze on, an RTL
change of the derivative needs a reason from a report, a review or a
failing test, and is listed in section 9.2 as for the release. Its outline
is a die of 274.482 x 184.410 um, 50,617.2 um2 (section 7.6).

The derivative's own sign-off configuration measures its coverage and
mutants. Its malformed run reads the project's case for three engines
(Bilene-BSR Test Cases, section 3). That case is the malformed case's
traffic with the derivative's expected output, and adds traffic for the
third engine and the shared descriptor entries ahead of its final readback.
Every bench run passes, and coverage reaches 98.2% of lines and 97.2% of
branches
(``make LEVEL=bilene_bsr_v2 signoff-coverage`` at 845eac9), as it did on the
sign-off variant that ran the case before. The counts of caught mutants in
the default draw, before and after the added traffic, are given below. The
derivative's own configuration at 845eac9 gives the counts after, with the
draw numbered as on the variant (``make LEVEL=bilene_bsr_v2
signoff-mutants``, 634 s at four threads).

=======  ==========  ==========  =============  =============
draw     all,        all,        control,       control,
         before      after       before         after
=======  ==========  ==========  =============  =============
default  27 of 30    28 of 30    18 of 20       19 of 20
=======  ==========  ==========  =============  =============

The survivors of the default draw are listed below with their answers.

=================================================  ==============================================
mutant (number)                                    answer
=================================================  ==============================================
1: ``free[0]`` stuck at 0 in the free entry        malformed run, all 32 descriptor entries in
search of ``bsr_descriptors``, in the found flag   use
only
102: ``source[2]`` stuck at 0 in                   malformed run, an open SPS on engine 2
``nal_open[source]`` of engine 2
21: read enable of FIFO slice 1 stuck at 1         equivalent: ``make formal-fifo`` (section 8.5)
7: ``map_turn[2]`` stuck at 1 in the turn compare  equivalent: ``make formal-map-arbiter``
of the map arbiter in ``bsr_config``
106: ``start`` stuck at 1 in the load of           equivalent: ``make formal-engine-structure``
``structure_q`` in the syntax sequencer of engine
2
=================================================  ==============================================

Mutant 1 makes the pool report no entry when entry 0 is the only free one.
The entry is then dropped from the free set without being offered, so the
pool keeps 31 entries from the first time that entry 0 is freed alone while
the pool is empty. Mutant 102 gives engine 2 the open flag of source 1 for
source 5. With nothing of source 1 open, the engine takes the SPS of source
5 as closed after the lines written so far, none at the time, and the SPS
breaks that limit as a violation. Source 5 is then in error, and nothing of the IRAP
access unit of session 2 leaves. Each answered mutant was run on its own
(``+signoff_mutant=N``) and fails with the line given below.

================================  ================================  ==========================================
mutant (number)                   traffic                           first failing line
================================  ================================  ==========================================
1: ``free[0]`` stuck at 0 in the  two pictures of session 2 that    ``no progress for 20000 cycles``, with
found flag                        each take all 32 entries, with a  ingress held at word 966 inside the second
                                  SEI of idle source 3 waiting      picture's slice of slot 0
                                  behind the first
102: ``source[2]`` stuck at 0 in  SPS of idle sources 3 and 4 on    ``no progress for 20000 cycles``, at the
engine 2's open check             engines 0 and 1, then an SPS of   barrier of ingress word 853
                                  source 5 with 40 idle cycles
                                  before every beat after the
                                  first
================================  ================================  ==========================================

Mutants 7 and 106 are proven equivalent by the checks below, which run in
Yosys and its ABC. The sign-off check still counts them as survivors,
because its own prover leaves every gated clock free and stops after about a
minute. Both checks run in CI with the derivative's group and at
``make signoff``.

==================================  ============================================  ==============================
target                              what is proven                                result
==================================  ============================================  ==============================
``make formal-map-arbiter``         no two engines ask for the map in one cycle   proved by PDR in 38 s
\                                   the configuration unit with mutant 7 matches  4,539 of 4,539 points proven
                                    the RTL while at most one engine asks         in 9 s
``make formal-engine-structure``    the engine with mutant 106 matches the RTL    4,417 of 4,417 points proven
                                                                                  in 39 s
==================================  ============================================  ==============================

Mutant 7 makes engine 0's turn compare false, so that the arbiter gives the
map to the requesting engine of lowest index instead of by turn. With a
single request, the winner and the next turn are those of the RTL. An engine
asks in the cycle after its setup cycle and is granted in that cycle,
because the configuration unit takes the map only in a cycle without an
engine's request. The dispatcher assigns one engine a cycle, so two engines
never reach their setup cycle together. The request proof holds the
dispatcher, the three engines and the configuration unit, wired as at the
top, with every other input free. Each engine's parser, sequencer and packer
and the queue and map macros are cut out, and their outputs are free as
well, so the proof holds for any behaviour of them. PDR proves from zeros
that no two bits of ``map_rd_req`` are set in one cycle. The arbiter proof
then compares the configuration unit with its copy that holds the mutant,
fed with at most one request a cycle. Every point is proven from its own
cone, so the result holds from any common state. With the engines assigned
at will instead of by the dispatcher, two engines ask in frame 13 of the
formal clock, and with any set of requests the arbiter's ``map_winner``
stays unproven (``make formal-map-arbiter-bad``).

Mutant 106 loads ``structure_q`` from the sequencer's ``structure`` input
in every engine cycle. The proof compares the derivative's engine
(``ENTRY_BITS`` of 5), with every input free, with its copy that holds the
mutant. Three invariants are required in both copies and proven in the same
induction: the sequencer is active only in the engine's parse state, its
``d_valid`` is set only while it is active, and in the parse state
``structure_q`` equals the engine's ``structure``. Only ``structure_q`` and
the two signals that read it outside a parse (``limit_class_violation`` and
``tmvp_row_reached``) are left unmatched, so every other register and every
output is compared. Both copies start in one state that meets the invariants, as zeros
and every state after a reset do. With ``structure_q`` never loaded instead,
the gate copy's invariant and the engine's ``violation`` stay unproven
(``make formal-engine-structure-bad``).

Every engine register sits behind a clock gate. Both checks that hold an
engine therefore model the gate cell with its latch, and each register
samples its own gated clock from the formal clock (``clk2fflogic``). The
latch is a register of the formal clock that takes the enable in every step
with the clock low, which is the value that the cell holds at the next
rising edge.
