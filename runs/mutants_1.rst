Mutants of the hash lookup's shortcuts
======================================

Three mutants of the hash unit had survived sign-off's mutants check in
signoff-1 and in CI. Each one only costs extra lookups, so every run still
produced the right voxels:

* ``ring_valid[12]`` of the recent-key table stuck at 0, so a key in entry 12
  is read from its bank again.
* Lane 1's compare of its fetch stage with its own read in the same cycle
  stuck at 0, so the second of two points of one key in consecutive groups
  reads the slot again instead of parking.
* Lane 1's in-flight flag held only in the point's first cycle in the
  compare stage, so a point that has to wait a cycle reads again instead of
  parking.

Measuring, for each sector, the cycles from its last beat to the backbone
offer had not told them apart (153, 156 and 154 cycles with and without
each mutant). The cycle counts of whole runs do differ, but not always in
one direction: the workload ran 29,663 cycles with the second mutant and
29,558 with the third, against 29,641.

Cause and fix
-------------

Every extra read that these mutants cause is either a macro access or a
row added to the recent-key table, which pushes an older key out and costs
a macro access later. The 256x34 SRAM model now adds up the reads of its
four instances, so the testbench can count the hash bank reads of a sector
on the RTL and on every netlist without looking into the design. The
specification (*Hash lookup*) now states the parking places, that every row
read enters the table, and how many reads a paced stream makes, and the
reference model's ``bank_reads`` counts them.

``test=collide`` ends with one directed sector that checks the reads of
each of its five steps against the model: 16 inserts, 16 lookups of the
same keys, four inserts that push keys 0 to 3 out, key 0 twice on lane 1,
and key 1 three times on lane 1 with keys 2 and 3 (one bank) on lane 0 and
key 2 again on lane 1. Keys 5 and 8, the next to leave the table, are
looked up last.

The mutated bench (sign-off's ``mutated.v`` of the frozen RTL, with this
testbench) read the banks as follows:

========================= ======= ======= ======= ======= =======
Run                       step 0  step 1  step 2  step 3  step 4
========================= ======= ======= ======= ======= =======
model and unmutated RTL   0       0       0       1       3
table entry 12            0       1       0       2       4
lane 1 fetch compare      0       0       0       2       4
lane 1 in-flight flag     0       0       0       1       5
========================= ======= ======= ======= ======= =======

Sign-off
--------

``signoff run signoff/vfe.toml --only bench,mutants -j 4`` on 3feceaa:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1564 s
   figures: bench_points_per_cycle=1.742 bench_cycles=29641

========================= ================== ==================
Check                     signoff-1          this run
========================= ================== ==================
mutants, all modules      29 of 30           30 of 30
mutants, control logic    18 of 20           20 of 20
========================= ================== ==================

The twelve runs took 18.8 s with ``tb/run_bench.sh`` on the RTL, against
16.9 s before the change, and 19.2 s in sign-off's bench check.

All twelve runs also pass with ``tb/run_bench.sh`` on the RTL, as do the
model's self-checks, the unit testbench of the hash unit and the four-state
reset check of the RTL, which read the same SRAM model. Coverage and the
gate-level runs were not repeated. The bench's behaviour on a netlist is
unchanged, and the count comes from the SRAM model that every netlist uses.

The check relies on the groups of step 4 reaching the lanes one a cycle,
so a change in the timing of the input path can let the third mutant
through again.
