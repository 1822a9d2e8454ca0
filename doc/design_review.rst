.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

============================
Bilene-BSR Design Review
============================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each fault below was shown by a failing case, and the plan was fixed before
the RTL was written. A bench run is named by its plusargs.

1 Findings of the first review
==============================

The table below gives each finding, its severity, the fix and the test or run
that covers it.

====  ==================================  ========  =============================================  ==================================  ===============================
#     failing case                        severity  fix                                            covering test or run                status
====  ==================================  ========  =============================================  ==================================  ===============================
1     Round-robin dispatch by source      serious   Oldest-first dispatch by arrival; the last     ``+test=interleave`` (two           covered at 2 engines: passes in run 6; no other engine count is run
      fills every engine with items                 free engine only goes to an item that will     sessions, all engines busy)
      that are not next, so the awaited             not be held (specification 3.3, 4.3)
      items of two sessions never get
      an engine
2     A table write applied at dispatch   serious   A write to a table or session register is      ``+test=layout_change``             covered: passes in run 6
      gives an old slice the new                    held at ingress until every earlier NAL unit
      subpicture ID                                 has been emitted or discarded, or waits for a
                                                    NAL unit behind the write, and then one still
                                                    waiting for an engine takes the new values
                                                    (interface 4.5)
3     A clock gate closed during reset    serious   Every clock gate's enable includes its         scripts/run_xcheck.sh; gate-level   covered: passes (run 6, four-state and gate-level runs)
      leaves gated flops unreset                    domain's reset                                 runs from random and all-ones
4     The watchdog fires under a long     serious   The watchdog counts only while the awaited     ``+test=egress_stall``,             covered: passes in run 6
      egress stall and misses real                  item is absent and a later item is held, and   ``+test=missing``
      hangs                                         is frozen while the FIFO is full or egress
                                                    is in reset (specification 4.2)
5     A core reset mid-packet lets the    serious   s_axis_tready is gated by the asynchronously   ``+test=core_reset``                covered: passes in run 6
      packet's tail be taken as a new               asserted reset; ingress discards through the
      NAL unit                                      first TLAST after reset (interface 5)
6     An egress reset loses complete      serious   The egress reset is the link reset; each       ``+test=egress_reset``,             covered: passes in run 6
      NAL units without the core                    session restarts at its next IRAP picture      ``+test=both_resets``
      knowing                                       with templates; responses carry tags
7     A lost slice shifts every later     serious   NAL units carry picture counts; an older       ``+test=missing``                   covered: passes in run 6
      slice of its source by one                    item is dropped and a newer one abandons the
      picture                                       awaited slot (specification 3.1, 4.2)
8     ALF APS IDs collide between         serious   ALF APS and slice-header APS IDs are           ``+test=alf_aps``                   covered: passes in run 6
      sources; picture-header tools                 remapped per source; tool information must
      survive only from slot 0                      be in slice headers; LMCS and scaling lists
                                                    mark the source in error
9     A slice larger than its buffer      serious   Mover read first, header read second,          ``+test=big_slices``,               covered: passes in run 6
      moves at half rate                            ingress write last, with forwarding of the     ``+test=workload``
                                                    line being written
10    Seven payload stages miss the       serious   Six stages, the packer's register drives the   scripts/run_unit_benches.sh         covered: 8 cycles (unit bench, run 6)
      8-cycle bound                                 FIFO pins; contention is reported apart        (``FIGURE
                                                                                                   mover_max_latency_cycles``)
11    The template store does not fit     serious   Template store in the band's east end, FIFO    floorplan check in CI               covered: passes (CI and run 6)
      the north row                                 macros in the south-east corner, map and
                                                    queue at the band's west end
12    Placed cells omit hold buffers      moderate  NUM_ENGINES is set from synthesis plus the     runs/ table (cells at synthesis,    covered: runs table
                                                    buffers measured at placement                  placement, routing)
13    IR drop depends on an unstated      moderate  Bumps stated as 16 um pads per rail on a       ``signoff`` ir with the bump        run 7: passes, 2.15% VDD, 1.80%
      bump model                                    50 um pitch; M7 straps join M6 to M8           sources                             VSS
====  ==================================  ========  =============================================  ==================================  ===============================

2 Findings of the second review
===============================

The second review worked further cases through the plan. The table below gives
those that held, with the fix taken into the specification and the reference
model.

====  ==================================  ========  =============================================  ==================================  ===============================
#     failing case                        severity  fix                                            covering test or run                status
====  ==================================  ========  =============================================  ==================================  ===============================
14    A slice that has arrived is         serious   Only the item of the awaited slot's own        ``+test=missing``                   covered: passes in run 6
      abandoned when another source's               source can abandon the slot, when it carries
      slice of the next picture                     a newer picture count (specification 4.2)
      finishes parsing first
15    Per-source APS ID offsets leave     serious   A configured APS ID base and count per         ``+test=alf_aps``                   covered: passes in run 6
      the 0 to 7 range of ALF APS IDs               source, disjoint within 0 to 7; an ID at or
                                                    beyond the count is a source error
16    After one lost picture every later  serious   A source's picture count is loaded from the    ``+test=missing``                   covered: passes in run 6
      slice of its source looks old                 session's latest slot 0 PH in ingress order
                                                    (specification 3.1)
17    Picture headers that differ in      serious   Every PH element but the PPS ID is folded      ``+test=alf_aps``                   covered: passes in run 6
      fields other than POC and picture             into a signature that is compared with slot
      type are merged undetected                    0's; on a mismatch the source's items of the
                                                    picture are dropped
18    An RBSP that ends in 0x00 loses     serious   A final 0x03 is appended; the insertion lane   ``+test=big_slices``;               covered: passes in run 6
      its final 0x03, and the insertion             takes 9 insertions per beat                    mover unit bench
      lane is one byte short
19    After a lost slot 0 PH, slices go   serious   Items of a picture whose slot 0 PH was lost    ``+test=missing``                   covered: passes in run 6
      out without a picture header                  carry the previous picture's count and are
                                                    dropped as older
====  ==================================  ========  =============================================  ==================================  ===============================

3 Weaknesses found in the work
==============================

The table below lists the weaknesses found while the design was built and
tested, which stay open.

====  ==================================  ========  =============================================  ==================================  ===============================
#     failing case                        severity  fix                                            covering test or run                status
====  ==================================  ========  =============================================  ==================================  ===============================
20    At two engines a slice dropped in   serious   A dropped slot 0 PH or slice reaches the       ``+test=malformed`` at two          fixed
      its engine left its slot waiting              sequencer as a lost item (specification 4.2)   engines
      for the watchdog, and ingress
      stalled behind the held items
21    A NAL unit of slot k's source with  moderate  No change, since no complete item is lost. In  ``+test=missing`` (a slice dropped  open: slower recovery only, no
      a newer count can be refused the              error-free traffic the case cannot arise. A    by the host, abandoned by its       item lost
      last free engine, although its                source has one NAL unit in an engine at a      source's next picture)
      parsing is what abandons slot k               time, and a held item keeps its engine until
                                                    the sequencer releases it, so a NAL unit of
                                                    count p + 1 reaches the source's queue head
                                                    only after the source's slice of count p has
                                                    been handled, and that slice ends slot k. The
                                                    case needs a slice that never arrived or was
                                                    cut. Slot k then waits for the watchdog, or
                                                    for the NAL unit to take an engine that is
                                                    not the last free one, and that NAL unit is
                                                    handled by its count afterwards

22    Ingress loses buffer writes while   moderate  The mover takes its next command at the end    ``+test=workload``,                 open: 12.21 on the workload
      the mover catches up on the same              of the last one and awaited sources are        ``make workload-probe``             case against 15.0; 20 draws of
      buffer, and the payload rate                  dispatched first (12.21 bytes per cycle).                                          the workload give 11.16 to
      misses its goal                               s_axis_tready is still low in 4,594 of the                                         12.21 (specification 8.2)
                                                    workload window's 20,707 cycles, 3,689 of
                                                    them while the mover reads back the lines of
                                                    a slice that ingress wrote during the slice's
                                                    header parse and takes the buffer's single
                                                    port first. Insertion holds cost no cycle.
                                                    Modified RTL copies, not kept, reached 12.43
                                                    at four engines and 12.48 at six, and with
                                                    every buffer access granted 14.13 at two
                                                    engines and 14.93 at six, so the goal needs a
                                                    new memory plan and more engines together
23    m_axis_tvalid is also gated by the  moderate  The egress side takes the core reset only      ``+test=core_reset`` and            fixed after the freeze
      raw core reset, a clk_core path               through the two-flop copy of the FIFO's reset  ``+test=both_resets`` (a core
      into egress state (packet_open,               handshake, so ``m_axis_tvalid`` falls two or   reset at every cycle of an open
      open_tid) that a reset edge near a            three ``clk_egress`` cycles after              egress packet), ``signoff``
      clk_egress edge can leave                     ``rst_core_n`` (specification 5 and 9.2,       crossings
      metastable                                    interface 5)

24    The map and the template store are  moderate  The interface states that both are undefined   ``+test=malformed``, gate-level     fixed
      not cleared, so a readback of an              until written and that no traffic depends on   runs from random starts
      unwritten map entry returned                  an unwritten entry; the case reads back only
      random data from a random start               written entries
25    The final netlist did not match     moderate  Synthesis renames each state register that it  ``signoff`` rtl                     fixed: passes in run 9
      the RTL: 3,460 registers differed,            recodes to one-hot (suffix _onehot) and keeps
      because one-hot state registers               every register (specification, section 9.1)
      kept the binary RTL registers'
      names and synthesis dropped
      constant registers
====  ==================================  ========  =============================================  ==================================  ===============================

4 Findings of the derivative's review
=====================================

The plan of the payload-rate derivative, ``bilene_bsr_v2``, was reviewed in
the same way against the requirements, the released specification and the
workload probe. Its three faults and their answers are listed below.

====  ==================================  ========  =============================================  ==================================  ===============================
#     failing case                        severity  fix                                            covering test or run                status
====  ==================================  ========  =============================================  ==================================  ===============================
26    With the mover first on a bank      serious   The ingress write goes first on each pair,     tb/unit/bsr_payload_banks_tb.v      covered: no ingress hold beyond
      pair, every one-cycle pause of its            the mover read second and the header read      (two sources at full rate, a mover  the queue in the bench; the
      read issue puts ingress one pair              last, and a lost mover grant counts as         that pauses one read in seven),     mover-first patch holds ingress
      behind again, the write queue                 contention (Bilene-BSR Pooled Payload Banks)   make tb-banks-bad, make workload-   82 cycles and fails; the queue
      fills and s_axis_tready falls with                                                           probe-v2                            rows of the probe are 0 at
      no buffer full                                                                                                                   1c0241a
27    A header winner chosen after the    serious   The pair indices of the mover's next read and  Trial placement of bilene_bsr_v2    covered: the worst path into a
      mover's and the queue head's pairs            of the queue head are registered a cycle       at SS (Trial Placement of the       bank address pin, from the
      are known puts the arbitration in             ahead, and the header winner is chosen a       Derivative at Three Engines)        mover's source register, has
      front of the bank address pins in             cycle ahead from the engine requests alone                                         +75.7 ps at placement
      P0, where release 1.1's four-
      engine trial missed by 275.6 ps
28    The measures of the plan stop       serious   Shared descriptor entries, a two-entry         +test=workload on bilene_bsr_v2,    covered: 15.203 at three
      short of 15.0: every buffer access            command queue whose entries hold a copy of     make workload-probe-v2 (Cycle       engines, held and drain 601
      granted gave 14.82 at four engines            the header buffer so that the engine is freed  Attribution of the Sustained        cycles against 740; 14.811 at
      and 14.93 at six, and the command             when its command is queued, and the window     Workload, sections 5 to 8)          two engines
      overlap was already in release 1.1            budget in the workload probe
====  ==================================  ========  =============================================  ==================================  ===============================
