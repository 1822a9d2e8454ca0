.. ============================================================================
.. release_proof.rst
.. Netlist proof of release 1.1 against the define-off RTL
.. ============================================================================

============================
Netlist Proof of Release 1.1
============================

``make formal-release`` proves that the synthesized netlist of today's RTL
without the ``BSR_V2`` define equals release 1.1's netlist, which the
Makefile rebuilds from commit 1e6d394 with the release's own RTL and
synthesis settings. Each netlist holds 10,282 registers, 23 of them without
an RTL name. The proof pairs the registers of the two netlists, joins them
in Yosys (``equiv_make``) and proves every equivalence point by induction
in eleven shards, one per unit and one for the ports and the top level.
The figures below are those against 1e6d394. Since the repairs that both
levels share, the reference is the release's netlist at 42f084d, which
carries them, and the proof passes with all 18,690 points and 10,305
registers paired (Bilene-BSR Design Specification, section 9.2).

1 Cause of the unproven points
==============================

The proof matched registers by name, and synthesis names some registers
differently in the two netlists. The 23 registers without an RTL name were
numbered in netlist order, and that order differs between the netlists
(two such registers sit in each engine). The mover's ``retired`` array was
merged into eight words of 3 bits in release 1.1's netlist and into two
words of 12 bits in today's. A wrong pair becomes a cut point that both
halves read, so every point that depends on it fails. The run at 1d86183
proved 18,292 of 18,819 points and left 527 unproven in eight shards. The
mover's ``free_line`` and ``start_line`` words carry the same names in both
netlists and failed only downstream of wrong pairs.

2 Pairing by simulation
=======================

``formal/normalize_netlist.py`` now simulates both netlists side by side
from one random stimulus and pairs registers by their traces. Cells are
evaluated from their Liberty functions, clock gates as the AND of the
clock with the enables (as in the proof), and the outputs of the memory
macros as random values alike in both netlists. The stimulus below was
chosen so that most registers leave their reset values.

================================  ==========================================
setting                           value
================================  ==========================================
parallel lanes                    256
cycles                            96, traces recorded from cycle 8
``rst_core_n``, ``rst_egress_n``  low for 2 cycles, then low in one cycle
                                  of 64 in each lane
``scan_en``                       low
clocks                            every cycle, both domains
other inputs                      random
================================  ==========================================

Registers are paired in the order of the table below. Equal traces are
told apart by the registers already paired in their D cones, repeated
until no pair is added. A register left without a partner fails the check
before any proof runs. The pairing is only a proposal: a wrong pair leaves
its points unproven, so it can fail the check but never pass it.

=========================  =========
paired by                  registers
=========================  =========
name and trace             10,238
trace alone                39
trace and D cone           5
name against the traces    0
equal traces in order      0
=========================  =========

The 44 pairs found by trace are the 23 registers without an RTL name and
21 bits of ``retired``, each printed in ``normalize.log``, for example::

   normalize_netlist: paired \unnamed_register_20 <- \unnamed_register_0 by trace
   normalize_netlist: paired \u_mover.u_release.retired[3][1] <- \u_mover.u_release.retired[0][10] by trace
   normalize_netlist: paired \u_mover.u_release.retired[7][2] <- \u_mover.u_release.retired[1][11] by trace

3 Results
=========

``make NUM_CORES=3 formal-release`` at 564f066 took 15 min 0 s, on a
machine share of three threads: 45 s to pair the registers, 164 s to join
the netlists and 690 s for the shards. The join peaked at 3.4 GB and each
shard at 0.5 GB. It ended::

   FORMAL PASS netlists: 18797 equivalence points proven, 10282 registers paired, in 900 s

The points of each shard before and after the change are listed below,
with the time of each shard in the 3-job run.

==========  ============  ================  ============  ========
shard       unit          before            after         time (s)
==========  ============  ================  ============  ========
0           engine 0      2,511 of 2,641    2,641         344
1           engine 1      2,336 of 2,466    2,466         494
2           mover         3,706 of 3,850    3,850         86
3           ingress       2,553 of 2,577    2,577         596
4           config        2,596 of 2,628    2,628         27
5           sequencer     1,330 of 1,347    1,347         32
6           dispatcher    655 of 679        679           21
7           context       1,042             1,042         12
8           buffers       374               374           23
9           egress        473               473           12
10          top level     716 of 742        720           16
total                     18,292 of 18,819  18,797
==========  ============  ================  ============  ========

The top-level shard holds 22 points fewer than before. Its points are the
nets that carry the same name in both paired netlists, and that set
changed with the new pairing. Which 22 nets dropped out was not traced. At 8 jobs the first eight shards start
together, so a run should take the pairing, the join and the ingress
shard, about 14 minutes if the shards do not slow each other.

4 Checks on bad inputs
======================

Each failure below was seen once.

=================================  ================================================
bad input                          result
=================================  ================================================
inverted ``m_axis_tvalid`` driver  top level: ``m_axis_tvalid`` unproven, the check
                                   fails (``make formal-release-bad``, 3 min 31 s)
two ``retired`` bits swapped       mover shard: 2 points unproven (``retired[5][2]``
                                   and ``retired[7][2]`` in the paired gate netlist)
one register added to the gate     ``FORMAL FAIL netlists: registers not paired``,
                                   1 of 10,283 gate registers unpaired
=================================  ================================================

5 Limits
========

The induction proves the netlists equal from every state in which paired
registers hold equal values. It does not check the reset state on its own,
as before. 6,337 registers never left their first value in the simulation
and were paired by name in effect. A wrong name among them would show as
an unproven point, not as a pass. No run at 8 jobs was made.
