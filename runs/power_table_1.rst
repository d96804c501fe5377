Power table of release 1.0.1
============================

Release 1.0.1 draws 54.13 mW in sign-off's power check, at the TT corner in
``func`` under the activity of the workload run (``test=workload``).
Release 1.1 must bring that to 48.7 mW or less. Run power-table-1 splits
the figure by class, unit and clock gate, so that the clock tree and gating
work of release 1.1 can be planned against it and judged by the same table.

The table was made by::

  make power-table POWER_RUN=RUN POWER_LABEL=reference-1 POWER_CSV=runs/power_table_1.csv

with ``RUN`` the sign-off output folder of run reference-1, a whole
sign-off of commit 1f6ebb9 on a clean clone, which printed SIGNOFF PASS.
``runs/power_table_1.csv`` is that command's CSV, and the full text table
goes to ``build/power/table.txt``. It takes 12 seconds. The same command
on the output of release-2, the release run of commit cd76692, gave the
same table, because the two runs wrote the same power rows, activity and
final netlist byte for byte.

How the table is made
---------------------

The table reads four files of the sign-off output: the power of every leaf
instance (``power/instances.tsv``), the final netlist that the check judged
(``layout/final.v``), the activity of every pin (``activity/activity.tcl``)
and ``report.json``. It also reads the kit's TT Liberty files and the
SRAM estimates of ``signoff/vfe.limits.toml``.

Each register's clock pin is traced back through the tree's buffers and
inverters. A register whose trace meets a clock gate is gated by the
nearest gate, and one whose trace reaches the clock port is free-running.
The cells that the traces pass are the clock tree of their port. The script
stops on any cell in a clock path that is neither a buffer, an inverter
nor a clock gate, and on a clock path that starts at a port which is no
clock.

================================ ===========================================================
Class                            Cells
================================ ===========================================================
clock tree (of each clock)       buffers and inverters on the path from a clock port to a clock pin
clock gates                      integrated clock gates (``ICG*``)
gated registers                  flops whose nearest clock source is a gate
free-running registers           flops clocked from the port through buffers alone
logic                            all other cells with a function, ``remap`` cells of the repair included
added buffers                    buffers and inverters that the flow added (``rebuffer``, ``hold``, ``load_slew``, ``input``, ``output``, scan enable tree)
SRAM Liberty models              the sixteen macros, as their Liberty views price them
SRAM estimates                   ``power.macro_mw`` of the limits file for each macro
physical cells                   fill, taps and row ends, which have no power
================================ ===========================================================

A unit is the first level of an instance name, or its first two where the
first is a generate scope (``quantizer[0].u_quant_lane``). Synthesis names
only the registers, gates and macros by their hierarchy, so an unnamed cell
takes the unit of the nearest named cell by connection, through nets of at
most 32 pins, as the floorplan document does (*Strip*). The clock tree's
cells belong to no unit and are listed under their clock.

The table fails, with a line that begins with ``FAIL``, when a file or a
figure is missing, a line cannot be read, a row of the power file has no
cell in the netlist or the other way round, a clock pin cannot be traced,
a gate has no enable activity, or its sums miss sign-off's figures by more
than 0.01 mW. ``make power-table-selftest`` spoils one input at a time and
passes only if each spoiled run fails for its own reason. On reference-1's
output, as on release-2's, it printed::

  FAIL totals disagree with sign-off's figures: power_mw, sequential_power_mw
  FAIL instance core_reset.pin_sync.first_stage$_DFF_P_ of the netlist has no power row
  FAIL no enable duty in build/power/selftest/duty.tcl for clock gate quantizer[0].u_quant_lane.partial_gate.gate_cell
  power-table-selftest: PASS (each spoiled input was caught)

The first case raises one register's total by 0.02 mW, the second drops a
register's row, and the third drops one gate's enable activity.

How the total is made up
------------------------

Sign-off's ``power_mw`` is the sum of ``total_w`` over every row of
``instances.tsv`` (35.73 mW, of which 5.29 mW is the sixteen SRAMs'
Liberty models) plus ``power.macro_mw`` of the limits file for each SRAM
instance (8 x 1.6 + 8 x 0.7 = 18.40 mW). Its group figures follow the same
rows: ``clock_power_mw`` is the tree and the gates, ``sequential_power_mw``
the registers, ``combinational_power_mw`` the logic, added buffers and
physical cells, and ``macro_power_mw`` the SRAMs' Liberty power with the
estimates. Internal, switching and leakage power are sums over the rows
alone, so the estimates carry no such split. The table reproduces every
figure:

====================== ======== ======== ==========
Figure                 Sign-off Table    Difference
====================== ======== ======== ==========
power_mw               54.1337  54.1337  +0.0000
clock_power_mw         11.0193  11.0193  +0.0000
sequential_power_mw    13.5909  13.5909  +0.0000
combinational_power_mw 5.8363   5.8363   +0.0000
macro_power_mw         23.6872  23.6872  +0.0000
internal_power_mw      23.5084  23.5084  +0.0000
switching_power_mw     9.6498   9.6498   +0.0000
leakage_power_mw       2.5755   2.5755   +0.0000
====================== ======== ======== ==========

By class
--------

==================================== ======= ======== ========= ======= ======
Class (mW)                           Cells   Internal Switching Leakage Total
==================================== ======= ======== ========= ======= ======
clock tree, ``clk``                  2,782   5.003    5.074     0.212   10.288
clock tree, ``ring_clk``             420     0.168    0.090     0.022   0.280
clock gates, ``clk``                 239     0.335    0.100     0.008   0.443
clock gates, ``ring_clk``            16      0.005    0.003     0.001   0.009
gated registers, ``clk``             28,185  6.222    0.630     0.062   6.914
gated registers, ``ring_clk``        1,968   0.138    0.017     0.001   0.155
free-running registers, ``clk``      3,757   6.424    0.084     0.013   6.521
free-running registers, ``ring_clk`` 8       0.001    0.000     0.000   0.001
logic                                88,834  1.733    2.362     0.137   4.231
added buffers                        26,691  0.302    1.246     0.058   1.605
SRAM Liberty models                  16      3.180    0.045     2.062   5.287
SRAM estimates                       16                                 18.400
physical cells                       506,707 0        0         0       0
total                                        23.508   9.650     2.575   54.134
==================================== ======= ======== ========= ======= ======

A register on a free-running clock draws 1.73 uW on average, and a gated
register 0.23 uW. The clock tree's buffers are all SLVT (``BUFx12f`` and
``BUFx24``). Split at the gates:

============= ================== =========== ======= ===========
Clock         Place              Cell        Count   Power (mW)
============= ================== =========== ======= ===========
``clk``       ahead of the gates ``BUFx12f`` 261     6.189
``clk``       ahead of the gates ``BUFx24``  2       0.082
``clk``       behind a gate      ``BUFx12f`` 2,358   3.573
``clk``       behind a gate      ``BUFx24``  161     0.443
``ring_clk``  ahead of the gates ``BUFx12f`` 39      0.050
``ring_clk``  ahead of the gates ``BUFx24``  2       0.007
``ring_clk``  behind a gate      ``BUFx12f`` 368     0.206
``ring_clk``  behind a gate      ``BUFx24``  11      0.017
============= ================== =========== ======= ===========

The 263 cells ahead of the gates on ``clk`` draw 6.27 mW, because they
switch every cycle and drive the 3,757 free-running registers and the clock
pins of the 239 gates. Leakage by Vt is 0.455 mW in SLVT (23,387 cells),
0.046 mW in LVT (34,004), 0.012 mW in RVT (95,509) and 2.062 mW in the
sixteen SRAM models.

By unit
-------

The units' figures hold the Liberty power of their SRAMs and leave the
estimates out.

========================== ====== ========= ===== ============ ===== ======
Unit                       Cells  Registers Gated Free-running SRAMs mW
========================== ====== ========= ===== ============ ===== ======
clock tree, ``clk``        2,782                                     10.288
``u_acc_file``             33,415 5,976     4,016 1,960        4     8.642
``u_hash_insert``          31,017 7,748     6,424 1,324        4     7.648
``u_sort_window``          23,433 5,557     5,500 57                 1.867
``u_bb_port``              6,603  2,425     2,321 104          8     1.685
``u_encoder``              16,347 2,593     2,485 108                1.316
``u_segment_reduce``       7,147  2,226     2,214 12                 1.263
``u_point_in``             2,949  917       897   20                 0.783
``quantizer[0]`` lane      3,476  254       244   10                 0.595
``quantizer[1]`` lane      2,423  248       244   4                  0.548
``u_cfg_core``             17,083 3,854     3,840 14                 0.351
clock tree, ``ring_clk``   420                                       0.280
``u_cfg_ring``             4,892  1,973     1,968 5                  0.175
``u_status``               310    73        0     73                 0.124
``u_sector_ctrl``          180    57        0     57                 0.093
others                     439    17        0     17                 0.077
========================== ====== ========= ===== ============ ===== ======

"Others" are ``core_reset`` and ``ring_reset`` and 55 cells that no named
cell reaches. The two lanes differ in cells because an unnamed cell between
them goes to the lane that reaches it first.

Free-running registers
----------------------

3,765 registers run on a free clock and draw 6.52 mW: 3,757 on ``clk``
and 8 on ``ring_clk``.

========================== ========= ===== =========
Unit                       Registers mW    uW each
========================== ========= ===== =========
``u_acc_file``             1,960     3.421 1.75
``u_hash_insert``          1,324     2.280 1.72
``u_encoder``              108       0.183 1.70
``u_bb_port``              104       0.174 1.67
``u_status``               73        0.124 1.70
``u_sector_ctrl``          57        0.093 1.63
``u_sort_window``          57        0.108 1.89
``u_point_in``             20        0.039 1.96
``core_reset``             14        0.027 1.93
``u_cfg_core``             14        0.024 1.72
``u_segment_reduce``       12        0.024 2.02
``quantizer[0]`` lane      10        0.017 1.69
``quantizer[1]`` lane      4         0.007 1.72
``u_cfg_ring``             5         0.001 0.13
``ring_reset``             3         0.000 0.13
========================== ========= ===== =========

Two groups hold more than half of them: ``u_hash_insert.valid_bits.valid[]``
(1,024 registers, 1.654 mW) and ``u_acc_file.written[]`` (1,024, 1.619
mW). The next are ``u_acc_file.tag_id[]`` (144, 0.240 mW) and the file's
read and write selects (64 each, 0.110 to 0.175 mW). The CSV lists all
285 groups.

Clock gates
-----------

255 gates are placed, 239 on ``clk`` and 16 on ``ring_clk``, none behind
another. The enable duty is the duty of the gate's ``ENA`` pin in the
workload. These gates have the most power behind them:

=========================================== ========= ====== ================ ========
Gate                                        Registers Duty   Registers (mW)   uW each
=========================================== ========= ====== ================ ========
``u_sort_window.fill_gate``                 784       0.482  0.641            0.82
``u_acc_file.accumulate_gate``              384       0.443  0.372            0.97
``u_point_in.port_gate``                    257       0.714  0.330            1.28
``u_segment_reduce.last_gate``              498       0.222  0.271            0.54
``u_acc_file.head_gate``                    422       0.213  0.217            0.51
``u_encoder.term_gate``                     704       0.089  0.213            0.30
``u_segment_reduce.scan[1].stage.gate``     354       0.222  0.207            0.59
``u_segment_reduce.scan[0].stage.gate``     354       0.222  0.206            0.58
``u_encoder.operand_gate``                  400       0.089  0.137            0.34
``u_hash_insert.link_gate``                 98        0.482  0.135            1.38
=========================================== ========= ====== ================ ========

By enable duty:

============ ===== ========= ============== ========
Enable duty  Gates Registers Registers (mW) uW each
============ ===== ========= ============== ========
below 0.01   52    6,404     0.081          0.01
0.01 to 0.1  155   16,252    2.751          0.17
0.1 to 0.3   13    2,821     1.309          0.46
0.3 to 0.5   33    4,340     2.493          0.57
0.5 and more 2     336       0.434          1.29
============ ===== ========= ============== ========

The sixteen SRAM clock pins hang on gates of their own, with no register
behind them. Their enable duty is 0.11 to 0.12 at the record SRAMs, 0.07
at the hash banks and 0.011 to 0.012 at the backbone port's memories.

Registers beside the SRAMs
--------------------------

Grouped by hierarchy, the accumulator file's ``record_sram`` group reads
2.38 mW for 388 registers, the hash banks' 1.67 mW for 320 and the
backbone port's memory 1.39 mW for 648, which is 2 to 6 uW a register.
The registers are not the cause. Each group holds its wrapper's SRAM
macros, whose Liberty power falls into the group. The macros are counted
as registers too, because the timer's register list (``all_registers``)
takes in every cell with clocked arcs, and the SRAM views have them (388 is
384 flops and 4 macros).

========================== ===== ===== ===== ============== ======== ========
Wrapper                    Flops Gated SRAMs Flops (mW)     uW each  SRAMs (mW)
========================== ===== ===== ===== ============== ======== ========
``u_acc_file.record_sram`` 384   384   4     0.066          0.17     2.313
``u_hash_insert.banks``    316   304   4     0.075          0.24     1.593
``u_bb_port.memory``       640   640   8     0.009          0.01     1.382
========================== ===== ===== ===== ============== ======== ========

Every flop is already gated except the 12 enable flops of the hash banks,
and together they draw 0.15 mW. The SRAMs' figure is the kit's Liberty model
of each macro. It charges 1.345 pJ for every transition of the macro's
clock pin, whatever its size, and a leakage of 128.9 uW for every macro.
The record SRAMs' gated clock makes 3.16e8 transitions a second in the
workload (0.43 mW each), the hash banks' 1.94e8 (0.26 mW) and the
backbone port's 3.1e7 (0.04 mW). The sixteen leakages add 2.06 mW, which
is 80% of all leakage in the table. Note that ``power_mw`` counts these
Liberty models (5.29 mW) and the specification's estimates for the same
sixteen macros (18.40 mW) together. Changing the flops beside the SRAMs
can gain at most 0.15 mW. Only fewer clock transitions at the macros would
lower their share, and their wrapper gates already hold them to the access
cycles.

The flow's quick report
-----------------------

Between sign-off runs, ``make power-flow`` prices a flow database in the
router under a sign-off run's activity, and ``make power-flow-compare``
sets its table against the sign-off table class by class::

  make power-flow POWER_RUN=RUN POWER_FLOW_DB=build/flow/12_ring_eco.odb POWER_FLOW_PARASITICS=extraction
  make power-flow-compare

The session (``scripts/power_flow.tcl``) reads the TT libraries, the
database and the functional constraints, loads the wires
(``POWER_FLOW_PARASITICS`` is ``extraction`` for the flow's own extraction,
``placement`` for wires estimated from placement, or a SPEF file), sets
the activity of every pin and input port whose name is in the activity
file, and writes the power of every instance and the netlist, which the
same script groups. Clock ports keep the activity of their clock. The
session prints how many pins matched, and lists the others in
``unmatched.txt``. It needs the flow's database (``make flow-eco``) and
a sign-off run for the activity. No layout had been built in this run's
own build folder, so the sessions below read the databases that
reference-1 had built. They are release 1.0.1's layout, since
reference-1's final DEF has the sha256 of release-2's input
(004f1a63...). The session on the flow's extraction was run with the
activity of both runs and gave the same figures. Each session took under
40 seconds with two threads.

The three sessions read the final database with the flow's extraction, the
final database with sign-off's SPEF, and the clock tree stage
(``7_clock_tree.odb``) with placement wires. Each column gives the
session's figure less sign-off's.

============================= ======== ========== =========== ============
Class (mW)                    Sign-off Extraction Sign-off    Clock tree
                                                  SPEF        stage
============================= ======== ========== =========== ============
clock tree, ``clk``           10.288   +0.086     +0.000      +0.344
clock tree, ``ring_clk``      0.280    +0.001     +0.000      +0.011
clock gates                   0.452    -0.001     -0.000      +0.010
gated registers               7.069    +0.034     -0.000      +0.048
free-running registers        6.522    +0.002     -0.000      +0.005
logic                         4.231    +0.084     +0.000      +0.129
added buffers                 1.605    +0.042     +0.000      -0.057
SRAM Liberty models           5.287    +0.003     +0.000      +0.004
total with the estimates      54.134   +0.250     +0.000      +0.494
pins matched                           630,970    630,970     614,898
pins in the database                   630,970    630,970     614,898
============================= ======== ========== =========== ============

On the final layout the session agrees with sign-off to 0.0002 mW in every
class when it reads sign-off's SPEF, so the timer, the libraries and the
activity match. With the flow's extraction it reads 0.25 mW more, all of
it switching power (+0.27 mW, internal -0.02 mW), because the router's
extraction gives 9.8% more wire capacitance than sign-off's (*Setup
correlation of the flow and sign-off*). At the clock tree stage every pin
of the database has a name in the final netlist's activity, but the
placement wires price the tree 0.34 mW high, and the 8,036 buffers that
the later repair adds (8,018 of them for hold) are missing from it.

The report cannot agree where names differ. A new synthesis renames the
unnamed cells and most nets, so the activity of release 1.0.1 then reaches
only the registers, gates and macros that keep their names, and the timer
works out the other pins' activity from those pins and its defaults. Read the matched count
before you trust a figure, and take the activity of a new netlist from a
sign-off run of it.

What was not checked
--------------------

* The power check's own simulation and activity were taken as they are.
  Its notes say that the activity comes from a run without cell delays,
  so glitch power is left out.
* The SRAM figures rest on the kit's typical-only placeholder models and
  the specification's estimates, and are estimates.
* The quick report was compared on release 1.0.1's layout alone. Its
  behaviour on a netlist with new names was not measured.
* The table and its self-test run outside CI, since CI has no sign-off
  output to read.
