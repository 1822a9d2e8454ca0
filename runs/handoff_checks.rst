.. ============================================================================
.. handoff_checks.rst
.. Bench survivors, sign-off rerun and view accuracy on run 9
.. ============================================================================

============================================
Bench Survivors, Sign-off and Views on Run 9
============================================

The layout is run 9's final layout (Bilene-BSR Runs, fourth pass), which
no section here changes. The bench gained three checks for the mutants that
had survived the sign-off draw, and the hand-off views were timed against
the layout, first as written by the fourth pass's flow and then as written
by the views flow of commit defa206 (section 4).

1 Mutant survivors
==================

The draw of ``make signoff`` at b81ad99 left four survivors. Each was run
again from its own command with the bench's random start
(``+verilator+rand+reset+1``), and the cause of each is given below.

========  =====================================  ==========================================
mutant    change                                 cause
========  =====================================  ==========================================
14        ``awaited_q[6]`` of the dispatcher     only timing changes: the workload took 22,281
          stuck at 0                             cycles against 22,190
20        read enable of FIFO slice 1 stuck      no output can change, since read data is only
          at 1                                   used one cycle after a read enable
100       egress reset stuck at 1 in the         work_payload keeps the previous command's
          condition of ``work_payload`` at the   value, which only a payload-free NAL unit
          command start                          of unknown length sets to 0
109       ``wr_req`` stuck at 0 in the mover's   only timing changes: the big-slice run fell
          line forwarding                        from 13.83 to 9.01 bytes per cycle
========  =====================================  ==========================================

Mutant 100 failed 10 of the 11 runs when started from zeros, and every run
passed from the bench's random start, because that start sets work_payload
to 1. The answers are listed in the specification (Bilene-BSR Design
Specification, sections 8.4 and 8.5): an ``awaited`` case and run with a
window limit of 450 cycles, a floor of 12.0 bytes per cycle on the
big-slice run, and a passed EOS between a PH and its slice in the
malformed case, whose packet ends with an empty beat 251 cycles late.
Each new check was run on the mutant that it answers before it was
committed. Mutant 20 is answered by an equivalence proof in Yosys
(``make formal-fifo``) over the FIFO and the output stage, which ended::

   FORMAL PASS read enable tied high: 12908 of 12908 equivalence points proven in 77 s
   FORMAL FAIL read enable tied low: 64 unproven (fetched_word 64) in 79 s
   PASS the bad case failed as expected (FORMAL FAIL read enable tied low: 64 unproven)

========  ============================  ===============================
mutant    new run result                without the mutant
========  ============================  ===============================
14        window 554.9 cycles, fails    376.7 cycles, passes
100       malformed fails (payload      passes
          of the slice lost, hang)
109       9.012 bytes per cycle, fails  13.831, passes
========  ============================  ===============================

2 Sign-off with the new bench runs
==================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=10`` at 5e731be judged run
9's layout with the twelve bench runs. Every figure in runs/signoff.csv
came out unchanged::

   PASS  gatesim      24 of 24 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 2310 s
         note: survivor 20 (all): rtl/bsr_regfile_64x64.v:17: u_egress_fifo.g_slice[0].u_ram.re stuck at 1 at pin ren_in of u_egress_fifo.g_slice[1].u_ram.u_ram
   SIGNOFF OPEN bilene_bsr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check now catches 29 of 30 (one proved equivalent) and 20 of
20 in control logic (two proved equivalent), against 28 and 18 before.
Coverage stayed at 98.5% of lines and 97.2% of branches. Every project
script of the target passed.

A separate run of the bench, coverage and mutant checks at the same
commit, beside a DRC draw, reported mutant 8 as a survivor. The full run
proved it equivalent, as the earlier runs had, so the tool's proof of it
is close to its time limit when the machine is loaded.

3 Other draws of the DRC deck
=============================

``signoff run --only drc`` with ``--seed 4`` to ``--seed 7`` on run 9's final
layout passed, each on 89 windows of the die's 442, with 165,890, 160,388,
165,758 and 162,778 markers in the rules that stock blocks break and none
elsewhere. With the draws of section 2 and of the fourth pass, the deck has
passed on seven draws of 89 windows. The windows of different draws can overlap, so part
of the die may still be unchecked.

4 Views against the layout
==========================

``make check-views`` compares the worst setup and hold slack of every port,
timed through each corner's models and flat on run 9's layout with the same
clocks, loads and budgets. On the views first written from run 9 it failed
at every corner. The models read the ingress inputs' setup up to 100 ps
better than the layout at SS, and s_axis_tready's hold 317 ps better. Three
causes were found and each is now mended where the views are written. The
views were then written again from run 9's layout with ``make views
VIEWS=<folder>`` (stages taken as built, nothing rebuilt) and checked with
``make check-views``, ``make check-views-bad``, ``make check-lef`` and
``make check-lef-bad`` on the same folder.

4.1 Clock shift
---------------

The block's constraints drive every input, the two clocks included, with a
BUFx2, and write_timing_model keeps that driving cell in every arc. The
``set_drive 0`` that the views session applied does not remove it. The
check's layout session has ideal inputs. At SS the launch clock of the
path from s_axis_tdata[0] read as follows at the port, first with the
driving cell and then without it (``report_checks``, derated)::

   Cap   Slew  Delay   Time   Description
  17.7  145.7   73.8   73.8 ^ clk_core (in)
  17.7    0.0    0.0    0.0 ^ clk_core (in)

The capture clock of u_ingress.edge_data[0] arrived at 511.0 ps with the
driving cell and at 440.5 ps without it, so the port registers were clocked
about 70 ps later through the models. The data inputs' own BUFx2 (7 ps into
2 fF) took back about 13 ps of it. The views are now written from a copy of
the mode's constraints without set_driving_cell, and the integration notes
state that the top adds its own drivers (Bilene-BSR Integration Notes,
section 10.1).

The first models written so, in a trial at SS (``scripts/check_views.py
--corner ss``), read the m_axis outputs about 30 ps late (setup 31 to 33 ps
worse, hold 24 to 27 ps better). The output loads were in the delays read
back below, and the model's load tables added them a second time. The copy
of the constraints therefore leaves out set_load as well.

4.2 Derates
-----------

write_timing_model sets the SDC's derates aside while it builds the arcs,
together with the port delays, loads and clock insertion. The views session
now writes the layout's cell and net delays to SDF, scales the early values
by 0.95 and the late ones by 1.05 (0.90 and 1.10 on the macros), leaves the
timing checks out, and reads the file back before the model is written. The
factors are compared with the SDC's own, and a mismatch stops the session.
In a separate session at SS in func, with the file read back and the
derates then set to 1.0, the arrivals at every output matched the derated
ones to 0.01 ps, except the resets' paths through the synchronizers'
asynchronous clear, which came back 15.2 ps short. The top applies no
derate to the models.

4.3 Early arcs
--------------

write_timing_model writes every clock-to-output and input-to-output arc
from the latest arrival and has no option for the earliest. Each corner and
mode now has a hold model besides the setup model. It is the same library
with each of these arcs moved by the difference between the earliest and
the latest arrival at its port, measured in the same session with the
derates on. At SS that moves clk_core to s_axis_tready by 287.2 ps on a
rising output and 274.6 ps on a falling one. The check reads the setup
model with ``read_liberty -max`` and the hold model with ``-min``. The
resets are unclocked in func, so their arcs to s_axis_tready and
m_axis_tvalid keep the latest delay in the func hold models.

4.4 Results
-----------

The table below gives the slack read through the models minus the slack of
the layout over each port group in func, in ps, before and after the fixes.

=======================  =========  ============  =========  ============  =========  ============
ports, check             SS before  SS after      TT before  TT after      FF before  FF after
=======================  =========  ============  =========  ============  =========  ============
s_axis inputs, setup     +92..+100  0.0           +55..+61   0.0           +36..+40   0.0
s_axis inputs, hold      -37..-24   0.0           -14..-7    0.0           -4..+2     0.0
s_axis_tready, setup     -35        +1.3          -11        +1.0          +1         +1.0
s_axis_tready, hold      +317       -0.1          +231       -0.2          +186       -0.4
m_axis outputs, setup    -41..-26   +2.2..+9.0    -19..-5    +1.6..+10.3   -10..+5    +1.3..+11.2
m_axis outputs, hold     +77..+144  -7.7..+0.9    +45..+88   -9.0..+0.5    +29..+59   -9.8..+0.2
m_axis_tready, setup     +43        0.0           +28        0.0           +21        0.0
m_axis_tready, hold      -3         0.0           +2         0.0           +5         0.0
result                   FAIL       PASS          FAIL       PASS          FAIL       PASS
=======================  =========  ============  =========  ============  =========  ============

The scan-shift models were written and compared for the first time, with
the results below.

=======================  ==============  ==============  ==============
ports, check             SS              TT              FF
=======================  ==============  ==============  ==============
s_axis inputs            0.0             0.0             0.0
s_axis_tready, setup     +16.3           +11.2           +8.1
s_axis_tready, hold      -15.3           -10.5           -7.5
m_axis outputs, setup    +0.8..+18.2     +0.6..+13.7     +0.5..+10.8
m_axis outputs, hold     -2.4..+0.3      -9.0..+0.2      -10.8..+0.1
m_axis_tready            0.0             0.0             0.0
scan_in                  0.0             0.0             0.0
scan_out, setup          +0.8..+1.5      +0.6..+1.2      +0.5..+1.1
scan_out, hold           -0.2..+0.5      -0.4..+0.2      -0.5..+0.1
rst_core_n, setup        +16.3           +11.2           +8.1
rst_egress_n, setup      +19.2           +14.4           +11.3
resets, hold             0.0             0.0             0.0
result                   PASS            PASS            PASS
=======================  ==============  ==============  ==============

The largest differences left are 11.2 ps in func (m_axis_tvalid's setup
at FF) and 19.2 ps in scan (rst_egress_n's setup at SS). m_axis_tvalid
reads better setup and worse hold through the models because an arc's load
table is the output driver's own delay, which leaves the 22.8 ps wire from
its driver to the pin at no load. The resets' paths read better setup and
s_axis_tready's scan hold worse because of the clear arc noted in section
4.2.

With the FF models timed against the SS layout, the bad case, the check
fails as it must::

  s_axis_tready   setup   +330.9   +330.9
  s_axis_tready    hold   -236.2   -236.2
  VIEWS FAIL m_axis_tdata[0] setup slack 304.0 ps in the model, 186.6 ps in the layout
  VIEWS FAIL func ss: 594 port checks differ by more than 25 ps
  PASS the bad case failed as expected (VIEWS FAIL func ss)

4.5 Abstract
------------

write_abstract_lef gave VDD and VSS pins only on M9, and blocked every
layer from M1 to M9 up to 169.223 um, 0.067 um short of the die. The
abstract now takes the signal pins from it and adds a supply pin on every
M8 and M9 strap and a blockage over the whole die on each of M1 to M7.
``make check-lef`` compares the abstract with the final database. It holds
every pin's layer and shapes to the placed pin and to its edge, requires
M1 to M7 blocked over the die and nothing blocked on M8 and M9, requires
the supply pins to be exactly the layout's M8 and M9 straps, and puts every
feed point of the bump plan on a pin of its net. On the first abstract it
failed as follows::

  PASS outline: SIZE 251.802 x 169.290 um, CLASS BLOCK
  PASS pins: 340 pins on their edges and layers as placed (37 south M5, 152 east M4, 151 west M4)
  FAIL obstructions: M1 is not blocked over the die; [...] M7 is not blocked over the die;
       M8 is blocked over the supply straps (1 rectangles); M9 is blocked over the supply straps (1 rectangles)
  FAIL supply_pins: VDD lacks 27 straps ({M8 3.276 12.210 249.470 14.110} [...]) and has 0 shapes
       off them (); VDD has no pin on M8; VSS lacks 28 straps [...]; VSS has no pin on M8
  PASS feed_points: every feed point on a pin of its net (39 of VDD, 52 of VSS)
  LEF FAIL 2 of 5 items

On the new abstract it passed::

  PASS outline: SIZE 251.802 x 169.290 um, CLASS BLOCK
  PASS pins: 340 pins on their edges and layers as placed (37 south M5, 152 east M4, 151 west M4)
  PASS obstructions: M1 to M7 blocked over the die, none on M8 and M9
  PASS supply_pins: pins on every strap: VDD 27 on M8 and 41 on M9, VSS 28 on M8 and 41 on M9
  PASS feed_points: every feed point on a pin of its net (39 of VDD, 52 of VSS)
  LEF PASS

The bad case moves s_axis_tvalid 2.16 um north along the west edge, and
``make check-lef-bad`` fails on it::

  FAIL pins: s_axis_tvalid at {{M4 0.000 87.552 0.084 87.576}} in the abstract,
       {{M4 0.000 85.392 0.084 85.416}} in the layout
  LEF FAIL 1 of 5 items
  PASS the bad case failed as expected (FAIL pins: s_axis_tvalid at)

5 Not checked
=============

The views in run 9's build folder are still the first ones, since that
folder is kept as built. The new views were written to a folder of their
own from the same databases. The following were not checked.

- The effect of the chip's clock slew at the block's clock pins, since the
  models count from an ideal edge and the check times both sessions so.
- The resets' hold through the func hold models, whose reset arcs keep the
  latest delay. The func constraints time no hold from the resets.
- Why the clear arc of the reset synchronizers comes back from SDF 15.2 ps
  short. The shortfall was measured on the outputs' arrivals, and the arc
  itself was not traced.
- A top that merges corners or reads a setup model without its hold model.
- The abstract against the GDS. The check compares it with the final
  database only.
