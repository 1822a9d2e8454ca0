.. ============================================================================
.. pooled_banks.rst
.. Pooled payload banks of the derivative
.. ============================================================================

====================================
Bilene-BSR Pooled Payload Banks
====================================

The derivative ``bilene_bsr_v2`` keeps the sixteen ``fakeram_256x64`` macros
of release 1.1 and pools them. The two macros of a pair share address, chip
enable, write enable and clock gate, and hold one 16-byte line per row, so
each of the eight pairs is a 256 x 16-byte bank with a one-cycle read. Every
source keeps 256 circular lines striped over all eight pairs, which lets
ingress write one source while the mover reads another line of the same
source. ``bsr_payload_banks`` takes the place of ``bsr_payload_buffers`` when
``POOLED_BANKS`` is 1, which the define ``BSR_V2`` sets at the top.

1 Organization
==============

Line L of source s lies in pair (L + s) mod 8 at row 32 s + floor(L / 8).
Consecutive lines of a source therefore fall in consecutive pairs. The
properties below are compared with the per-source buffers of release 1.1.

==================  ==========================  ==========================
property            release 1.1 buffers         pooled banks
==================  ==========================  ==========================
macros              16 x fakeram_256x64         16 x fakeram_256x64
unit of access      buffer of one source        pair, all sources
lines per source    256                         256
capacity            2,048 lines (32 KB)         2,048 lines (32 KB)
read latency        1 cycle                     1 cycle
grant order         mover, header, ingress      ingress, mover, header
==================  ==========================  ==========================

2 Grants
========

Each pair grants one access per cycle, in the order ingress write, mover
read, header read. Ingress lines enter a write queue of ``QUEUE_DEPTH``
lines, and the head of the queue is written to its pair in every cycle that
it is valid. Because the head always wins its pair, a line leaves the queue
in every cycle, and a full queue still takes the next line. ``wr_grant``
means that the queue has taken the line, and ingress counts its write
pointer on it exactly as before.

A line in the queue is the newest data of its source. A mover or header read
of such a line is answered from the queue without a bank access. When the
mover asks for the line that ingress offers in the same cycle, the line
enters the queue and its data is forwarded. Queue and forwarded data go
through a bypass register of each read port, so the port's data is valid one
cycle after the request in every case.

The mover loses its read only when its line lies in the banks on the pair
that the queue head writes. The header winner loses its turn when the queue
head or the mover takes its pair.

3 Timing
========

The pairs of the queue head, of the mover's next line and of the header
winner are held in registers, so the bank pins see only registered pair
indices and the late mover request. The registers are listed below.

====================  ===================  ==================================================
register              unit                 content
====================  ===================  ==================================================
``queue_pair``        payload banks        pair of every queued line, formed at the push from
                                           the ingress write registers
``line_pair``         mover issue          pair of ``line_pointer``, loaded with it at the
                                           command start and stepped on every read
``header_engine``,    payload banks        winner of the next cycle, chosen round robin from
``header_pair``                            the engine requests alone
====================  ===================  ==================================================

``move_rd_grant`` depends on registers only and is ANDed into the mover's
issue decision, so ``move_rd_req`` already carries it. The header grant is
the only grant that uses another port's request, through a final AND with
``move_rd_req``. At each pair the mover's select is the last level of the
address multiplexer. The winner of the current cycle is left out of the
next choice, because an engine drops its request once it is granted. A
header line is therefore granted one cycle later than in release 1.1.

4 Ports
=======

The ports that differ from ``bsr_payload_buffers`` are listed below.

=================  ===  =====  =======================================================
signal             dir  width  meaning
=================  ===  =====  =======================================================
``wr_grant``       out  1      the write queue takes the line in this cycle
``move_rd_pair``   in   3      pair of {``move_rd_source``, ``move_rd_line``}, from a
                               register
``move_rd_grant``  out  1      the read of that line can be made in this cycle,
                               independent of ``move_rd_req``
=================  ===  =====  =======================================================

The mover gains ``move_rd_pair`` and ``move_rd_grant`` and the parameter
``POOLED_BANKS``. With ``POOLED_BANKS`` at 0 the top ties ``move_rd_grant``
to 1, and the mover holds no pair register.

5 Queue depth
=============

``QUEUE_DEPTH`` is 1. The workload run (``make workload-probe-v2``) shows a
peak of one queued line and no cycle in which the queue holds ingress. With a
depth of 4 the run gives the same figure, 14.774 bytes per cycle, and the
same peak, so the deeper queue would only add flops. The grant order is what
keeps the queue short, since the head is never refused.

6 Verification
==============

6.1 Unit testbench
------------------

``tb/unit/bsr_payload_banks_tb.v`` drives the banks at four engines and a
queue depth of 1, with models of ingress, mover and engines that follow the
accounting of the block (a source holds at most 256 unreleased lines, the
mover ANDs the grant into its request, an engine holds its request until
granted). Every read is compared one cycle after its request with the
newest data of its line, every header valid with the grants of the cycle
before, and the macros of each pair with each other. After each case the
macro rows are compared with the layout of section 1, and the bank writes
with the lines taken. The cases are listed below.

=================================  ==========================================================
case                               check
=================================  ==========================================================
two sources at full rate           1,600 lines of sources 1 and 2 in packets of 1 to 24
                                   lines, mover pausing one read in seven: no held ingress
                                   cycle, and the mover meets ingress on a pair (58 lost
                                   mover grants)
reads from the write queue         for every source, a mover and a header read of the
                                   queued line, and a mover read of the offered line,
                                   all without a bank read
every source full                  2,048 lines held at once, where the layout puts them,
                                   then read out by the mover
wrap-around                        700 lines of source 6 with gaps, header reads and a
                                   pausing mover
discarded NAL unit                 40 lines released unread while the last is queued, then
                                   300 lines written over them
reset in a busy cycle              reset with a queued line, an offered line, a mover and a
                                   header request; nothing is read, granted or enabled in
                                   the first cycle after it
one-cycle reads                    a mover and a header read on every pair
mixed traffic                      3,000 lines of all sources with gaps and header reads
=================================  ==========================================================

The bench prints ``FIGURE bank_read_latency_cycles 1`` and ``FIGURE
bank_capacity_lines 2048``, which ``scripts/run_unit_benches.sh`` checks.

The mover's bench has a third build, ``bsr_mover_pooled_tb``, that reads
through the pooled banks with ``POOLED_BANKS`` at 1. It gives
``mover_max_latency_cycles`` 8, a read latency of 1 cycle over 3,959 reads,
and 2,048 lines held, so the cycle bound of the payload path holds. Its
12 KB NAL unit under ingress takes 773 cycles for 768 lines, against 768 on
the release 1.1 buffers, because of five lost mover grants.

6.2 Bad inputs
--------------

``make tb-banks-bad`` builds the unit bench on two patched copies of
``bsr_payload_banks.v`` and expects each to fail, as listed below.

====================================  =====================================  ==============================================
patch under tests/cases/              change                                 failing line
====================================  =====================================  ==============================================
``banks_queue_unsearched.patch``      the mover's read does not look in the  ``queued line of source 0: mover grant 0``
                                      write queue
``banks_mover_first.patch``           the mover's read comes before the      ``two sources at full rate: ingress held 82
                                      queue head on its pair                 cycles``
====================================  =====================================  ==============================================

With the queue left out of the search, the mover's read of a queued line
meets the head on its pair and is refused, so the data stays correct and
only the grant shows the fault. With the mover first, each pause of the
mover's issue puts ingress one pair behind the mover again, and ingress is
held.

7 Limits
========

The banks were simulated only. They were not synthesized, and no timing
report backs section 3. The banks keep the instance name ``u_buffers`` of
the release's buffers, which the top selects by the define. A queue depth above 1 is never filled under this grant order, and
its multi-entry paths are not exercised by any bench.
