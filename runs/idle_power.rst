=========================
Idle power on the top-11f
=========================

The idle-power figure compares the standard-cell power of two runs of the top
testbench on the routed netlists of the top and its four lanes. The workload
run (``+test=workload``) offers the packet list back to back over four links
at line rate, and its window starts once the retransmit queues have filled.
The idle run (``+test=idle``) brings the session up, waits for the root clock
gate to close, and then holds four links carrying IDLE symbols with no user
traffic. The Statement of Work (section Targets) and the Wexford-MTE
specification (section Root gate and always-on branch) hold idle to at most
15% of full load.

``make idle-power`` takes the bench's window of each run from the RTL,
simulates both runs on the netlists with Verilator, and turns each net's
toggles over the window into a toggle density and duty. OpenSTA then gives
every pin of that net the activity, reads the parasitics of the top and of
each lane instance, and sums the power of every standard cell at the slow and
typical corners.

Run
===

The run read the top-11f database ``build/wexford_mte/final.odb`` (written
2026-12-25 22:05) with ``build/wexford_mte/final.spef``, and each lane
instance as ``build/mte_lane/eco.odb`` with ``build/mte_lane/eco.spef``. It was
made on commit 3018443 with the script changes that this record comes with.
The makefile now takes both databases from the signed database names of the
back end, so the run follows the top when its signed database changes.

.. code-block:: text

   idle-power: level  corner run        cells mW   top mW  lanes mW  leak mW  SRAM mW  top ann. lanes ann.  unmatched  no RC
   idle-power: flat   slow   workload    114.349   58.245    56.103   0.2098   13.910     99.7%      99.8%        685    929
   idle-power: flat   slow   idle          7.961    2.352     5.610   0.2088    0.032     99.7%      99.8%        685    929
   idle-power: flat   typ    workload    144.133   73.470    70.662   0.0456   16.890     99.7%      99.8%        685    929
   idle-power: flat   typ    idle          9.910    2.909     7.001   0.0452    0.005     99.7%      99.8%        685    929
   idle-power: final flat slow: idle 7.961 mW over workload 114.349 mW is 7.0%, meets 15.0%
   idle-power: final flat typ: idle 9.910 mW over workload 144.133 mW is 6.9%, meets 15.0%

.. list-table::
   :header-rows: 1

   * - Corner
     - Workload (mW)
     - Idle (mW)
     - Idle share
     - Limit
   * - Slow, 1.08 V, 125 C
     - 114.349
     - 7.961
     - 7.0%
     - 15%
   * - Typical, 1.2 V, 25 C
     - 144.133
     - 9.910
     - 6.9%
     - 15%

Of the idle power at the slow corner, 2.352 mW is in the top and 5.610 mW in
the four lanes.

Annotation and SRAMs
====================

The report now gives the share of standard-cell pins that took their activity
from the simulation for each level, and it fails when a level's share is
under 95% or cannot be read from the OpenSTA session. The shares were the
same in both runs and at both corners:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Annotated
     - Share
   * - Top
     - 202,577
     - 202,045
     - 99.74%
   * - Lanes (four copies, 66,935 pins each)
     - 267,740
     - 267,228
     - 99.81%

The 13 SRAM macros are left out of the figure. Their power comes from the
kit's Liberty at the activity of their pins and is printed apart (13.910 mW in
the workload at the slow corner, 0.032 mW idle), their pins are not counted
in the shares, and the simulation does not trace their insides.

Before this change the report gave one share over all pins (99.8%) and said
nothing of the SRAMs, and its OpenSTA sessions ran two at a time. They now run
one at a time on two threads, and the figures came out the same as on the
earlier run of the same databases.

Fault cases
===========

``make own-layout-faults`` gives the idle-power check three faulty inputs.
They now start from the activity files of this run and read the same
databases, so that the fault is the only thing wrong with each input. Until
this change they used activity from a rehearsal on an earlier placement of the
top, which left 13% of the top's pins unannotated in the workload run of
every case.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - Result at the slow corner
   * - Idle activity taken from the workload
     - ``idle 114.349 mW over workload 114.349 mW is 100.0%, MISSES 15.0%``
   * - Idle activity under an instance the design lacks
     - ``the simulation annotates 0 of 202577 top pins, under 95.0%``
   * - The top read with the lane's SPEF
     - ``OpenSTA gave 250479 warnings, the first: Warning 1648 ...``

All three were caught. The third case is new. On its first try the busy case
reused a top netlist that an earlier fault run had written from the placed
database into the same folder, and OpenSTA printed 133,102 SPEF warnings while
the report still gave power. The script now fails on any OpenSTA warning and
writes a netlist again when its script names another database. The third case
shows why the warning check is needed: with the lane's SPEF on the top, the
ratio comes out at 7.3%, inside the limit, and only the warnings fail it.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - Top netlist of another database in the out folder
     - reused
     - written again from the named database
   * - SPEF that does not match the netlist
     - warnings not checked
     - ``FAIL ... OpenSTA gave 250479 warnings``

Open points
===========

- 685 nets of the activity files have no net of that name in the netlists.
  They were not traced to their cause.
- 929 drivers have no parasitics. Flat timing on the same top finds 929
  drivers that drive nothing, but the two lists were not compared.
- About 0.3% of the top's pins and 0.2% of the lanes' pins take OpenSTA's
  default activity. They were not listed.
- The failure on an unreadable annotation share was seen only as a session
  that printed no power at all (an error in the script during this work), not
  with its own message.
- The idle window contains the bench's status reads over AHB every 5 us,
  and the SRAMs are simulated with the kit's behavioral models.
- The figure was measured on the top-11f database before its ECO, so it will
  be run again on the signed top.
