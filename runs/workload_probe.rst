.. ============================================================================
.. workload_probe.rst
.. Cycle attribution of the sustained workload
.. ============================================================================

===========================================
Cycle Attribution of the Sustained Workload
===========================================

The sustained workload (Bilene-BSR Design Specification, section 8.2) moves 12.21
bytes of slice data per clk_core cycle on the frozen RTL (55616ef), against
a goal of 15.0. Its case allows 15.74 at one ingress beat per cycle, so the
figure is set by the cycles in which ingress takes no beat. The probe of
``make workload-probe`` (tb/bsr_workload_probe.v, bound into the top-level
testbench) charges every clk_core edge of the measured window to one row,
at ingress, at the mover's write into the egress FIFO and at its read issue.
The figures below are its output at b81ad99.

1 Ingress
=========

An ingress edge either takes a beat, sees s_axis_tvalid low, or holds
s_axis_tready low, which is charged to the stall cause of the cycle before.

====================  ======  ==================================================
row                   cycles  cause
====================  ======  ==================================================
beat_taken            16,029  a beat is written
tvalid_low                84  the host has no beat
catch_up               3,689  the write loses its buffer's port to the mover's
                              read of an older line of the same slice
older_nal_unit            45  the same, for an older NAL unit of the source
header_read              146  the write loses to an engine's header read
descriptors_full         582  the source has four descriptors in use
end_descriptor            58  the end descriptor is not yet published
spill_line                67  the spill line at a packet's end
buffer_full                3  the buffer is full
config_hold                4  a configuration packet holds ingress
total                 20,707
====================  ======  ==================================================

2 Mover
=======

The FIFO write side counts 15,775 full beats, 160 partial beats and 4,772
cycles without a write; the FIFO is never full. The read issue, six cycles
ahead of the write, gives the causes of the idle cycles.

==================  ======  ====================================================
row                 cycles  cause
==================  ======  ====================================================
payload_line        13,870  a payload line is read
insertion_drain      1,930  the packer writes a beat of re-inserted bytes
engine_parsing       3,109  the next item's header is still being parsed
buffer_empty           323  ingress has not written the next line
nothing_dispatched     240  no NAL unit is dispatched
sequencer              300  the sequencer's own latency
length_unknown         154  the NAL unit's end descriptor is not back yet
finish, start          316  command end and start
other rows             465  header and template lines, spill, gate, load
total               20,707
==================  ======  ====================================================

3 Cause
=======

The insertion drain writes a beat in each of its cycles, so insertion of
emulation prevention costs no rate. The loss is the catch-up. While a
slice's header is parsed, ingress writes its payload lines into the buffer,
and the mover then reads them back. A buffer has one port, and the mover's
read is granted first (Bilene-BSR Design Specification, section 3.2), so every
line of the backlog costs ingress a cycle. With the mover reading exactly
the line being written, forwarding keeps both at one line per cycle, but a
backlog can only be worked off by taking turns.

The following figures come from modified copies of the RTL, which were run
on the same case and are not kept. Each was self-checking on the workload,
and none was run on the other benches.

=========================================  =======  =============  ============
variant                                    figure   window cycles  tready low
=========================================  =======  =============  ============
frozen RTL                                 12.210   20,707         4,594
mover yields the port to ingress writes    12.057   20,969         4,580
sequencer prefers complete NAL units       12.210   20,707         4,594
four engines                               12.430   20,341         4,228
six engines                                12.484   20,253         4,140
every buffer access granted, two engines   14.131   17,892         1,501
every buffer access granted, four engines  14.819   17,061           673
every buffer access granted, six engines   14.930   16,935           547
=========================================  =======  =============  ============

With every access granted, start-up parsing, the four-descriptor limit at
the IRAP picture, the 256-line buffers on the largest slices and the
command start and end overhead remain. The goal therefore needs payload
buffers that take a write while the mover catches up, and more engines, at
once: a new memory plan, and about 14,000 cells per engine on a block that
already holds 84,154 placed cells against the plan's 50,000. Neither fits
the frozen RTL, and the goal stays open in signoff/pending.

4 Not checked
=============

The median slice-header latency of about 75 cycles from a slice's first
descriptor to the mover's command load was read from a scratch trace, and
the probe does not report it. The variants of section 3 were not
synthesized.

5 Derivative with pooled banks
==============================

The derivative build (``BSR_V2``, four engines) with only the pooled banks
of Bilene-BSR Pooled Payload Banks gives 14.774 bytes per cycle on the same
case, against 12.430 for four engines on the release 1.1 buffers. The probe
is built for it with ``make workload-probe-v2``. In that build the ingress
rows of the buffers' port (``catch_up``, ``older_nal_unit`` and
``header_read``) give way to three rows that charge a refused line to the
write queue, by the access that kept the queue head from its pair. The
mover's issue table gains ``lost_grant``, a line ready whose pair the queue
head takes, and a ``banks`` table counts events outside the window sum. The
rows that changed are listed below.

=====================  =============  ===========  ===========================================
row                    four engines,  pooled       cause
                       buffers        banks
=====================  =============  ===========  ===========================================
window cycles          20,340         17,113
tvalid_low             83             365          the host has no beat
catch_up               3,855          --           the write loses its buffer to the mover
older_nal_unit         20             --           the same, for an older NAL unit
header_read            158            --           the write loses its buffer to a header read
queue_behind_write     --             0            the queue is full while its head is written
queue_behind_mover     --             0            the queue head loses its pair to the mover
queue_behind_header    --             0            the queue head loses its pair to a header read
buffer_full            0              513          a source holds 256 unreleased lines
descriptors_full       33             125          the source has four descriptors in use
engine_parsing         2,712          443          the next item's header is still being parsed
buffer_empty           330            0            ingress has not written the next line
lost_grant             --             123          the mover's pair is taken by the queue head
queue_peak             --             1            most lines in the write queue
header_lost_turn       --             77           header winners that lost their turn
=====================  =============  ===========  ===========================================

The four-engine column comes from a copy of the release 1.1 RTL with
``NUM_ENGINES`` at 4, which is not kept. Ingress is never held by the banks.
The mover now sets the rate. It issues a payload line or an insertion drain
beat in 15,800 of the 17,113 cycles and never waits for ingress, so ingress
fills the 256 lines of a source. The host's idle cycles rise to 365, which
the probe does not break down. The 123 lost mover grants are meetings of the
mover and the queue head on one pair. The rest of the gap to 16,855 cycles
is left to the shared descriptors and the command queue.

``make workload-probe-v2-bad`` leaves ``lost_grant`` out of the report, and
the check fails with ``WORKLOAD FAIL mover_issue rows add up to 16990,
total 17113``.

6 Command queue
===============

The derivative's command queue (Bilene-BSR Design Specification, section
3.6) loads the next command with the last slot of the current one, so that
the start and finish cycles between NAL units go. It was measured on the
derivative level with four engines and the release's payload buffers and
descriptor queue, as below. The probe is built for the derivative with
``make workload-probe PROBE=build/probe_v2 PROBE_DEFINES=-DBSR_V2``.

====================  =========  =========  ============  ==============
run                   commit     figure     window        idle issue
                                            cycles        cycles
====================  =========  =========  ============  ==============
four engines          9958137    12.430     20,340        4,280
with the queue        ca9b183    12.534     20,171        4,111
====================  =========  =========  ============  ==============

The issue rows that carry a slot or a drain are the same in both runs
(16,060 cycles). The idle rows are compared below. With the queue, a finish
cycle in which no command is queued is charged like an idle mover, to the
sequencer, engine or dispatch row, because the next NAL unit could not have
started in it. The release mover spends that cycle in every command, and the
probe keeps charging it to ``finish`` there, so the table of section 2 is
unchanged.

====================  ======  ======
row                   before  after
====================  ======  ======
sequencer                276     300
engine_parsing         2,712   2,835
nothing_dispatched       247     261
command_load             105      92
start                    143       0
header_gate               21      27
payload_end               70      29
length_unknown           175     182
buffer_empty             330     341
finish                   183      44
template_end              18       0
====================  ======  ======

The rows of the command's own start and end (``command_load``, ``start``,
``payload_end``, ``finish`` and ``template_end``) fall from 519 to 165
cycles, but the window shrinks by only 169 cycles. The queue rarely holds a
command when a NAL unit ends, because the next item is still parsed, so the
saved cycles mostly turn into waiting for the engines. The remaining idle
time is 4,111 cycles against the goal's budget of about 900, and 3,396 of it
lies in the engine, sequencer and dispatch rows. The 182 cycles of
``length_unknown`` and 92 of ``command_load`` are the mover's own: the end
descriptor's read after a streamed NAL unit closes, and the intake cycle of
a command that reaches an idle mover.

The twelve runs of the top-level testbench pass on both levels, the release
level with the workload figure 12.210. At four engines the malformed run
fails only on the ID register readback, which expects an engine count of 2.
Synthesis and timing of the queue were not run.

7 Header copies in the command queue
====================================

With pooled banks, shared entries and the command queue, the derivative gave
14.901 bytes per cycle over a window of 16,967 cycles, and 15.0 needs at most
16,855. The probe charged 524 cycles to ``engine_parsing``, 43 to
``nothing_dispatched`` and 79 to ``sequencer``. An engine stayed busy until
the mover issued its header lines, and the dispatcher keeps one NAL unit of
a source in flight, so the next NAL unit of a source waited for the mover to
reach the previous one. On session 2, for example, the engine of source 7's
ALF APS was freed only at cycle 4030, when the mover reached the APS. The
slice behind it was then parsed for about 40 cycles with every engine idle,
while source 7's 256 lines, full of the slice's payload, held ingress.

The mover now copies a NAL command's header buffer in the cycle after it
takes the command and gives ``header_done`` with the copy (Bilene-BSR Design
Specification, section 3.6), so the next NAL unit of the source is parsed
while the command waits in the queue. The copies cost 1,552 flops. The runs
of the top-level testbench are listed below.

=========================  ==========  ===========  ==============
build                      workload    window       other runs
                           figure      cycles
=========================  ==========  ===========  ==============
bilene_bsr                 12.210      20,707       11 pass
derivative, before         14.901      16,967       see below
derivative, header copies  15.241      16,589       see below
=========================  ==========  ===========  ==============

On both derivative builds the malformed run fails only on the ID register
readback, which expects an engine count of 2 and reads 4, and the other ten
runs pass. The big-slice figure of the derivative is 15.196.

The rows of ``make workload-probe-v2`` that changed are compared below. No
new idle cause appeared, and the ingress, FIFO and issue tables each add up
to the window.

======================  ======  ======
row                     before  after
======================  ======  ======
window cycles           16,967  16,589
tvalid_low                 361     334
end_descriptor              24      22
buffer_full                496     147
no_write                 1,032     654
sequencer                   79      25
engine_parsing             524     257
nothing_dispatched          43      22
command_load                22       7
start                        0       1
header_gate                 43      67
payload_end                 14       9
length_unknown              58      55
template_end                 0       1
lost_grant                 118      79
header_lost_turn            96      79
======================  ======  ======

The idle issue rows fall from 907 to 529 cycles, which is the 378 cycles by
which the window shrinks. Ingress is held by a full source on 147 cycles
instead of 496. Most of the remaining 257 cycles of ``engine_parsing`` are
the parse of the first SPS, PPS and PH at the start of the window, which an
earlier trace put at 232 cycles. ``header_gate`` rises by 24 cycles,
because the mover now reaches a NAL unit whose length is still open sooner.
Together with ``length_unknown`` these 122 cycles are the mover's wait for
an end descriptor, which a prefetch of the queued command's descriptor could
shorten. That prefetch was not built.

A generic Yosys synthesis of the issue unit alone, with the derivative's
parameters, gives 1,534 more flops and about 6,100 more generic cells than
before the copies. It is 18 flops short of the RTL count, because the old
``header_done`` path and ``issue_engine`` have no load with the queue.

The 232 cycles of the start-up parse were not measured again, and the copy
path was neither mapped to ASAP7 nor timed. The copy loads 512 bits from a
4:1 engine mux whose select and load enable come from registers. The
engines' 512-bit buffer ports replace their 128-bit line ports in the
derivative, which adds about 1,536 nets between the engines and the mover.

8 Engine count and window budget
================================

The engine count of the derivative is the smallest from two to six at which
the workload meets the goal. With pooled banks, shared entries, the command
queue and its header copies, the locked workload run gives the figures
below, at 1c0241a for three engines and at its parent for two and four.

=======  ========  ========  =================================================
engines  figure    window    other runs
                   cycles
=======  ========  ========  =================================================
2        14.811    17,070    all eleven pass, malformed included
3        15.203    16,630    ten pass, malformed fails on the ID readback
4        15.241    16,589    ten pass, malformed fails on the ID readback
=======  ========  ========  =================================================

Two engines miss the goal by 215 cycles of window, almost all of them in
``engine_parsing`` (672 cycles against 279 at three engines), so the
derivative runs three engines. The malformed run reads the ID register,
whose bits 35:32 hold the engine count, and its locked case expects the
release's 2. That run fails at every other engine count, on that word
alone, and stands in the pending list.

The probe sets the window against the plan's budget of 740 cycles for held
ingress cycles and the drain after the last beat. At three engines the
figures are as follows.

==============  ======  ======================================================
budget row      cycles  meaning
==============  ======  ======================================================
held               268  ingress stall rows: 184 buffer_full, 53 spill_line,
                        27 end_descriptor, 4 config_hold
drain              333  tvalid low after the last beat, while the mover
                        works off its backlog
host_idle            0  tvalid low before the last beat
spent              601  held and drain, against 740
==============  ======  ======================================================

The host never idles inside the window. The 84 cycles that the plan took as
host idle in release 1.1 are that build's drain. The mover sets the rate:
it issues a slot or drains re-inserted bytes in 16,060 of the 16,630
cycles, and its largest idle rows are ``engine_parsing`` (279, mostly the
start-up parse of the first SPS, PPS and PH), ``lost_grant`` (93) and the
wait for end descriptors (``header_gate`` 74 and ``length_unknown`` 50).
The margin to the goal is 225 cycles of window, about 1.4%.
