.. ============================================================================
.. shared_descriptors.rst
.. Workload rate with shared descriptor entries
.. ============================================================================

==========================================
Shared Descriptor Entries on the Workload
==========================================

The derivative, ``bilene_bsr_v2``, shares the 32 descriptor entries among all
sources (Bilene-BSR Design Specification, section 2.1), so that the many small
NAL units of one source at an IRAP picture no longer hold ingress at four
descriptors. It was measured on the sustained workload with the locked
top-level testbench built with ``-DBSR_V2``, and its ingress rows come from
``make workload-probe-v2``. The payload buffers are still those of release
1.1, because the pooled banks are built apart.

1 Result
========

The workload gives 12.430 bytes per cycle with shared entries, against 12.430
at four engines with four entries per source. The runs below were made on
the same case. The trials are modified copies of the RTL that are not kept:
the derivative at two engines, and payload buffers that grant every access in
the cycle of the request (granted), with four entries per source or shared
entries.

======================  =======  ======  =======  ======  ===========  ======
level                   engines  figure  window   tready  descriptors  buffer
                                         cycles   low     full or      full
                                                          pool empty
======================  =======  ======  =======  ======  ===========  ======
release 1.1             2        12.210  20,707   4,594   582          3
trial, shared           2        12.391  20,404   4,292   0            296
four per source         4        12.430  20,340   4,228   33           0
derivative, shared      4        12.430  20,339   4,227   0            0
trial, granted          4        14.819  17,060   673     124          470
trial, granted, shared  4        14.844  17,033   645     0            570
======================  =======  ======  =======  ======  ===========  ======

The probe's ingress table of the derivative reads as follows.

.. code-block:: text

   PROBE ingress      beat_taken              16029
   PROBE ingress      tvalid_low                 83
   PROBE ingress      catch_up                 3905
   PROBE ingress      older_nal_unit             25
   PROBE ingress      header_read               160
   PROBE ingress      end_descriptor             60
   PROBE ingress      spill_line                 73
   PROBE ingress      buffer_full                 0
   PROBE ingress      config_hold                 4
   PROBE ingress      config_wait                 0
   PROBE ingress      unattributed                0
   PROBE ingress      pool_dispatch               0
   PROBE ingress      pool_parsing                0
   PROBE ingress      pool_item                   0
   PROBE ingress      pool_mover                  0
   PROBE ingress      total                   20339

2 Cause
=======

Shared entries remove every cycle in which ingress waits for a descriptor, but
the held cycles move to the next limit instead of leaving the window. With
the release's buffers that limit is the catch-up of the mover on the buffer
port, and the figure is that of four engines alone. With every access
granted it is the 256 lines of a buffer on the largest slices, whose row
gains 100 of the 124 freed cycles, so the window shrinks by 27 cycles only.
The goal of 15.0 therefore depends on the pooled payload banks and the
command queue, and shared entries matter once the buffers stop holding
ingress.

3 Probe rows
============

In the derivative the row ``descriptors_full`` gives way to four rows for
the cycles in which the pool is empty, charged by the state of the oldest
entry in use: not yet dispatched (``pool_dispatch``), in an engine
(``pool_parsing``), reported by its engine and not yet taken by the
sequencer (``pool_item``), or handed to the mover (``pool_mover``). The
probe follows every entry from its take to its retire through the nets of
the top. All four rows are 0 on the workload. A trial copy whose pool starts
with 8 free entries gave 303, 35 and 65 cycles in the last three rows, and
the tables still added up. ``make workload-probe-v2-bad`` fails as the
release's bad case does.

4 Timing and size
=================

The pool and the dispatcher of the derivative were not taken through the
flow. A trial synthesis in Yosys with ABC at 1,111 ps and the RVT SS
libraries, with no wires, no sizing and no SLVT cells, gives the figures
below for each unit alone, at four engines. It marks the worst paths, and
its slacks are far below what the flow's repair reaches.

============================  ======  ==========  ================
unit                          cells   worst       engine states to
                                      reg-to-reg  pick_source
                                      (ps)        (ps)
============================  ======  ==========  ================
dispatcher, four per source   3,355   -171        -134
dispatcher, shared entries    5,792   -266        -266
pool (bsr_descriptors)        4,304   +127        --
============================  ======  ==========  ================

The pool's search and list updates meet the period with margin. The
dispatcher's worst path in the derivative runs from the engine states
through the eligible heads and the arrival-order tree into ``pick_source``,
and it is 132 ps longer than the same path of release 1.1, although the head
stamps are registered there. Its cause was not found. Together the two units add about 6,700 cells, most of them in the
eight 32-way selects of the head stamps and of the pool's retires.

5 Not checked
=============

Without the define, the changed units were proven equal to release 1.1 on
the RTL in Yosys, with the new ports left open, and not on synthesized
netlists. The timing of ``pool_take``, which ingress derives late from the
stage 3 acceptance, was not measured. The trial rows were run on the
workload alone.
