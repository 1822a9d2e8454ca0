.. ============================================================================
.. rebank.rst
.. Rebank record of the payload buffers
.. ============================================================================

===================================
Bilene-BSR Payload Buffer Rebank
===================================

The memory release that Bilene-BSR is closed on withdraws the 256x128 shape,
which the first plan drew for the eight payload buffers. Each buffer is
rebanked on the released 256x64 shape at the same capacity and the same
latency, and the withdrawn views are removed from the kit that the flow reads.

1 Organization
==============

Each payload buffer is built from two ``fakeram_256x64`` macros, as below.

==============  ========================  ========================
property        withdrawn shape           rebanked buffer
==============  ========================  ========================
macros          1 x fakeram_256x128       2 x fakeram_256x64
lines           256                       256
line width      16 bytes                  16 bytes (8 per bank)
capacity        4 KB                      4 KB
read latency    1 cycle                   1 cycle
ports           1 read or write a cycle   1 read or write a cycle
==============  ========================  ========================

Bank 0 holds bytes 0 to 7 and bank 1 bytes 8 to 15 of every line. The two
banks share address, chip enable, write enable and clock gate, so a buffer
behaves exactly as one 256 x 128 memory, and the arbiter, the forwarding path
and the read muxes see no difference. The rebank adds 8 macros (16 in place of
8) and a second pin channel edge per buffer. The two banks of a buffer are
placed as a mirrored pair whose pin edges face one shared channel.

The eight buffers hold 2,048 lines of 16 bytes (32,768 bytes) in all. Read
latency is counted from the clock edge that takes the mover's request
(``move_rd_req``) to the edge at which the mover takes ``move_rd_data``.

2 Removal of the withdrawn views
================================

The flow never reads the installed platform directly. At build time it copies
the ASAP7 platform into the build folder and deletes every view of
``fakeram_256x128`` from the copy (LEF, Liberty, Verilog and GDS where
present). Synthesis, floorplan, placement and every later stage read only the
copy, so an instance of the withdrawn shape cannot be linked.

3 Withdrawn shape check
=======================

3.1 Method
----------

``scripts/check_withdrawn.sh`` takes a list of files and fails on any file
that names ``fakeram_256x128``, and on any file that is missing, empty or
cannot be read. Each kind of file is read as listed below.

=========  ======================  ================================================
kind       reader                  names searched
=========  ======================  ================================================
``.v``     grep                    every whole-word mention (module, cell or
                                   instance)
``.odb``   OpenROAD                masters of every library in the database, and
                                   the master of every instance
``.gds``   KLayout Python module   every cell of the library, including cells that
                                   are referenced but not defined
=========  ======================  ================================================

CI runs the check on the synthesized netlist and the placed database once
placement is done. ``make signoff`` runs it on the final layout, on the five
files of section 3.2, and these are the files that the hand-off is judged on.

3.2 Results on run 9
--------------------

The check was run on run 9's layout (Bilene-BSR Runs, fourth pass) with the
following command.

.. code-block:: sh

   scripts/check_withdrawn.sh build/orfs/results/asap7/bilene_bsr/base/1_2_yosys.v \
       build/bilene_bsr/6_final.v build/bilene_bsr/4_place.odb \
       build/bilene_bsr/6_final.odb build/bilene_bsr/6_final.gds

It passed on every file, as below.

===================  =================================  ======
file                 content                            result
===================  =================================  ======
``1_2_yosys.v``      synthesized netlist                PASS
``6_final.v``        final netlist                      PASS
``4_place.odb``      placed database                    PASS
``6_final.odb``      final database                     PASS
``6_final.gds``      final layout                       PASS
===================  =================================  ======

The output was::

   PASS build/orfs/results/asap7/bilene_bsr/base/1_2_yosys.v: no fakeram_256x128
   PASS build/bilene_bsr/6_final.v: no fakeram_256x128
   PASS build/bilene_bsr/4_place.odb: no fakeram_256x128
   PASS build/bilene_bsr/6_final.odb: no fakeram_256x128
   PASS build/bilene_bsr/6_final.gds: no fakeram_256x128

3.3 Bad inputs
--------------

Every branch of the check was seen to fail on a bad input. The layout and the
database are written at test time by the generators under tests/cases/, so no
binary is kept. The make targets and their failing lines are listed below.

============================  ========================================  ================================================
target                        input                                     failing line
============================  ========================================  ================================================
``check-withdrawn-bad``       ``tests/cases/withdrawn_macro.v``         ``FAIL tests/cases/withdrawn_macro.v: 1
                                                                        references to fakeram_256x128``
``check-withdrawn-gds-bad``   layout from ``withdrawn_macro_gds.py``    ``FAIL .../withdrawn_macro.gds: 1 references
                              (one ``fakeram_256x128`` cell and one     to fakeram_256x128``
                              instance of it)
``check-withdrawn-gds-bad``   the first 100 bytes of that layout        ``FAIL .../truncated.gds: could not be read``
``check-withdrawn-odb-bad``   database from                             ``FAIL .../withdrawn_macro.odb: 2 references
                              ``withdrawn_macro_odb.tcl`` (the master   to fakeram_256x128``
                              and one instance)
============================  ========================================  ================================================

An ``.odb`` file that OpenROAD cannot read also fails with ``could not be
read``. Before this branch was guarded, such a file stopped the script with a
nonzero status and no output line.


3.4 Results on run 10
---------------------

``make signoff`` ran the same check on run 10's files, the closure run
(Bilene-BSR Runs, closure run), and it passed on all five::

   PASS .../base/1_2_yosys.v: no fakeram_256x128
   PASS .../bilene_bsr/6_final.v: no fakeram_256x128
   PASS .../bilene_bsr/4_place.odb: no fakeram_256x128
   PASS .../bilene_bsr/6_final.odb: no fakeram_256x128
   PASS .../bilene_bsr/6_final.gds: no fakeram_256x128

The sixteen fakeram_256x64 banks and the other six macros are placed as in
run 9, since the floorplan is the same.

4 Capacity and read latency
===========================

4.1 Method
----------

The capacity and the read latency are measured by the mover's unit testbench
reading the real banks. Its second build, ``bsr_mover_banks_tb``, defines
``BSR_MOVER_BANKS``. In that build the mover reads through
``bsr_payload_buffers`` with its sixteen ``bsr_sram_256x64`` banks and the
``fakeram_256x64`` simulation model, in place of the testbench's one-cycle
buffer model. The RTL is not changed for the bench.

Lines of complete NAL units are written through the buffers' write port
before the mover's command. Lines of NAL units that arrive during the move
come through the same port from the testbench's ingress model, so the
forwarding path is exercised. The header read port is held idle. The mover's
port has priority over it in the arbiter, so the mover's read latency does
not depend on header traffic.

Every read of the mover is compared with the one-cycle model, and its latency
is the number of cycles until the buffers give the model's data. The run ends
with a pass that writes all 2,048 lines of the eight buffers with random data
and only then moves each buffer out in full, so that every line is held at
the same time. A line counts as held when both of its banks return it one
cycle after the request. The bench fails unless every read is answered in
one cycle and 2,048 lines are held. ``scripts/run_unit_benches.sh``, which
``make tb-unit``, ``make ci`` and ``make signoff`` run, builds both versions
of the bench and checks their figures.

4.2 Results
-----------

The figures were measured by ``scripts/run_unit_benches.sh`` on the RTL of
dc5e85e, whose payload buffers, banks, macro model and mover are those that
run 9 was built from (7f6a3fa). They are compared below with the one-cycle
buffer model of the first build.

================================  ====================  ===================
figure                            one-cycle model       rebanked buffers
================================  ====================  ===================
buffer read latency               1 cycle (by design)   1 cycle
lines held per buffer             not modelled          256 (both banks)
lines held in all                 not modelled          2,048 (32,768 bytes)
mover reads                       1,911                 3,959
mover_max_latency_cycles          8                     8
================================  ====================  ===================

The rebanked build printed::

   lines measured 3959, rotations 16 of 16, packer residues 16 of 16 without contention
   FIGURE mover_max_latency_cycles 8
   buffer reads 3959, 0 answered late, 0 with wrong data
   lines held 2048 (bank 0 2048, bank 1 2048), per buffer 256 256 256 256 256 256 256 256, 32768 bytes
   FIGURE buffer_read_latency_cycles 1
   FIGURE buffer_capacity_lines 2048
   PASS bsr_mover_banks_tb

In the same run the egress unit bench did not build, because its bench still
connects a port that was removed from the egress stage in a488990. The script
therefore ended in ``UNIT FAIL``, while both mover benches passed.

4.3 Bad inputs
--------------

``make tb-mover-banks-bad`` builds the rebanked bench twice, each time with
one RTL file patched in a copy, and expects each run to fail. The patches
and their failing lines are listed below.

===================================  ======================================  =============================================
patch under tests/cases/             change                                  failing line
===================================  ======================================  =============================================
``buffers_two_cycle_read.patch``     mover read data registered once more    ``ERROR buffer read latency 2 cycles, 1
                                     (in place of                            expected``
                                     ``bsr_payload_buffers.v``)
``sram_256x64_half.patch``           address bit 7 of each bank tied low     ``ERROR 1024 lines held, 2048 expected``
                                     (in place of ``bsr_sram_256x64.v``)
===================================  ======================================  =============================================

With the two-cycle read, the mover takes stale data at its first reads and
then stops issuing, so the run ends at the bench's time limit after five
reads, each reported ``data after 2 cycles``. With half the lines, all 1,024
wrong reads fell in the final pass, since no earlier NAL unit held lines 128
apart at the same time.

With either copy in place of its RTL file, ``scripts/run_unit_benches.sh``
also fails, with ``UNIT FAIL buffer_read_latency_cycles 2, 1 expected`` and
``UNIT FAIL buffer_capacity_lines 1024, 2048 expected`` in turn.

5 Limits
========

The check results of section 3.4 are those of the layout that is handed
off (run 10). The bench measures the mover's port only. The
header port reads the same banks through a multiplexer of its own, and its
latency through the rebanked buffers is not measured here. The rebanked bench
was built and run under Icarus Verilog only. The GDS check reads cell names,
not shapes, so a macro streamed in under another name would not be found.
