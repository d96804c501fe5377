Setup correlation of the flow and sign-off
==========================================

On the layout of release 1.0 the flow's final report and sign-off disagree
on setup at SS in ``func``. The flow's last stage (``flow/11_finish.tcl``)
extracts the finished database in the router and reads +5.1 ps. Sign-off's
slack check in run release-1 reads +14.5 ps on its own SPEF. The post-route
repair judges by the flow's figure with a setup margin of 5 ps, so this
difference decides how much the flow repairs paths that sign-off already
passes.

Run setup-correlation-1 read the output of release-1 (commit 0265b5e, whose
layout is byte for byte that of route-4): the final database and DEF, the
flow's reports, and sign-off's SPEF, library copies and slack report. It
changed no margin, constraint or stage script. You repeat it after the flow
and sign-off have run with::

  make -j3 setup-correlation

It takes 18 minutes with two threads a session and three sessions at a
time, and writes ``build/flow/correlation/table.txt`` and ``spef.txt``.

Method
------

``scripts/setup_correlation.tcl`` times the final layout in one session and
reads each path from a ``full_clock_expanded`` report: the launch and
capture clock arrivals, the reconvergence credit, the uncertainty, the setup
time, the cell and wire delays of the data path, the loads and the largest
slew. It stops on any line of the report that it cannot place, and when the
parts do not add up to the reported slack within 0.01 ps.

Two sessions first list the 20 worst setup endpoints of each side. The flow
session gives exactly the 20 endpoints and slacks of
``build/flow/reports/final_paths.txt`` (worst +5.059 ps), and the sign-off
session gives sign-off's worst, +14.502 ps, and the same 20 endpoints as its
slack check. The two lists share 14 endpoints, so 26 paths were traced, each
from the startpoint of its worst path on the side that lists it (the flow's
first). Seven sessions then traced the 26 paths, each differing from its
neighbour in one input:

==================== ========== ======================= ===================== ============== ==========
Session              Timer      Loaded as               Parasitics            Libraries      Worst (ps)
==================== ========== ======================= ===================== ============== ==========
flow                 router     the final stage         router's extraction   kit            +5.06
router_flow_rc       router     sign-off                router's extraction   kit            +5.06
opensta_flow_rc      OpenSTA    sign-off                router's extraction   kit            +5.12
opensta_signoff_rc   OpenSTA    sign-off                sign-off's SPEF       kit            +14.50
signoff              OpenSTA    sign-off                sign-off's SPEF       sign-off's     +14.50
router_signoff_rc    router     sign-off                sign-off's SPEF       kit            +13.08
opensta_extraction   OpenSTA    sign-off                the flow's commands   kit            +14.50
==================== ========== ======================= ===================== ============== ==========

"The final stage" reads the database in both modes at SS and FF and the
constraints before the wires, as ``flow/load.tcl`` does. "Sign-off" reads
the slow corner alone, and the parasitics before and after the constraints.
The router's extraction is written once as a SPEF and read back, which gives
the same report as the flow's own extraction. OpenSTA runs inside OpenROAD
on the final DEF. The last session runs the flow's extraction commands
(``source $rc_script`` and ``extract_parasitics -ext_model_file``) in
OpenROAD instead of the router.

Cause
-----

The difference is the extraction. From the same rules file and the same
``setRC.tcl``, the router's extractor gives more capacitance than OpenRCX,
which sign-off runs. OpenSTA reads the worst slack as +5.12 ps on the
router's parasitics and +14.50 ps on sign-off's, so the parasitics alone
account for the whole 9.4 ps at the worst endpoint. The flow's extraction
commands in OpenROAD reproduce sign-off's figure exactly, on all 26 paths. Summed over the SPEF files
(``spef.txt``):

============================ ============ ============ ==========
Nets                         Router       Sign-off     Difference
============================ ============ ============ ==========
Capacitance, all 157,785     182.3 pF     166.0 pF     +9.8%
Capacitance, 3,204 tree nets 15.8 pF      14.8 pF      +6.9%
Resistance, all              50.47 Mohm   51.45 Mohm   -1.9%
============================ ============ ============ ==========

A net's capacitance is 18% higher in the router's extraction at the median.
The data paths are short, so their load with the pins rises by 1.4 to 2.9%
on register paths, and the cells slow down with it. The flow's worst path
read in both (one digit, load in fF):

.. code-block:: text

   flow (router's extraction)                   sign-off's SPEF in OpenSTA
   3.5  61.9  114.3  507.6 v terms[593]/QN      3.3  60.0  112.5  508.4 v terms[593]/QN
   2.0  78.9   54.4  562.0 ^ _130903_/CON       1.9  77.9   53.6  561.9 ^ _130903_/CON
   1.8  70.3   83.7  645.8 v _130907_/SN        1.7  66.5   81.0  643.0 v _130907_/SN
                  1017.9   data arrival time                   1010.4   data arrival time
   334.9  clock network delay (capture)         338.0  clock network delay (capture)
     5.1  slack (MET)                            15.7  slack (MET)

Sign-off's worst path into ``u_encoder.partials[142]`` starts at
``terms[562]`` (+14.5 ps). From ``terms[593]`` it reads +15.7 ps.

Two smaller effects work on single paths:

* The router's timer adds a delay where several inputs of one gate switch
  together, and OpenSTA does not. On ``_198879_`` (AO331x1, A1 rising, on
  sign-off's SPEF) it adds 3.6 ps to the table's 42.3 ps. This costs the
  flow 4.5 ps on ``u_encoder.terms[511]`` and 6.0 ps on ``terms[507]``, and
  at most 0.7 ps elsewhere. The worst path has no such gate.
* The flow reads the constraints before it extracts, in four scenes, so its
  port budgets count from ``u_point_in.slot_data_0[144]``, while sign-off's
  count from ``u_sort_window.pipe[2].sorter.out_payload[465]``. The
  ``bb_*`` input paths lose 3.6 ps to this in sign-off's order. On the two
  ``bb_req_id`` paths, where extraction counts for little, the flow reads
  1.8 and 2.0 ps more slack than sign-off.

The other candidates were ruled out:

* Via resistance is counted in both. The summed resistance differs by 1.9%.
  OpenRCX without the cut resistances gives half of it (25.4 Mohm), so the
  vias make up about half of all wire resistance.
* The clock wires carry a little more delay in sign-off's parasitics, but
  launch and capture move together. The clock side (launch, capture and
  reconvergence credit together) moves register paths by -0.8 to +1.6 ps,
  0.0 at the median.
* The derates, the SRAMs' 10% included, are read the same in every session.
  No traced path passes an SRAM. The reconvergence credit differs by at most
  0.2 ps and the setup time by at most 0.4 ps.
* Sign-off's copies of the three SEQ libraries at SS drop the ``when``
  condition of the falling CLK to GCLK arc of each of the ten clock gate
  cells. The copies move no path in ``func``.

Per endpoint
------------

None of the 26 endpoints agrees within 1 ps. On the flow's 20, sign-off
reads 2.1 to 11.1 ps more slack (median 9.4). On sign-off's 20 it reads -2.0
to +10.6 ps more (median 6.0), the two ``bb_req_id`` port paths being the
ones where the flow is better. The slacks, each endpoint's worst on either
side and the traced path in both (ps):

=================================== ===== ========== ============== =============================== ==== ======== =====
Endpoint                            Lists Flow worst Sign-off worst Traced from                     Flow Sign-off Diff
=================================== ===== ========== ============== =============================== ==== ======== =====
u_encoder.partials[142]             FS    5.1        14.5           u_encoder.terms[593]            5.1  15.7     +10.6
quantizer[0].u_quant_lane.low_x[12] FS    6.3        15.7           u_cfg_core.quantizer_copy[1]    6.3  15.7     +9.4
u_encoder.terms[511]                FS    7.1        17.6           u_encoder.operand_weights[249]  7.1  17.6     +10.6
quantizer[0].u_quant_lane.low_x[15] FS    9.5        19.2           u_cfg_core.quantizer_copy[1]    9.5  19.2     +9.7
quantizer[0].u_quant_lane.low_x[13] FS    9.6        19.1           u_cfg_core.quantizer_copy[1]    9.6  19.1     +9.5
u_encoder.pieces_low[69]            F     9.6        20.7           u_encoder.recip[2]              9.6  20.7     +11.1
u_encoder.pieces_low[63]            F     9.8        20.3           u_encoder.recip[2]              9.8  20.3     +10.6
u_encoder.pieces_low[96]            FS    10.3       18.0           u_encoder.recip[1]              10.3 18.0     +7.7
u_encoder.pieces_low[49]            FS    10.5       17.3           u_encoder.recip[1]              10.5 17.3     +6.7
u_encoder.terms[507]                F     10.8       20.6           u_encoder.operand_weights[249]  10.8 20.6     +9.7
quantizer[0].u_quant_lane.low_x[8]  F     10.9       21.1           u_cfg_core.quantizer_copy[1]    10.9 21.1     +10.2
u_encoder.scaled[131]               FS    11.7       14.9           u_encoder.scale_pieces[164]     11.7 14.9     +3.2
quantizer[0].u_quant_lane.low_x[14] F     12.3       21.7           u_cfg_core.quantizer_copy[1]    12.3 21.7     +9.4
u_encoder.pieces_low[62]            F     12.9       23.8           u_encoder.recip[2]              12.9 23.8     +10.9
u_bb_port.read_pointer[2]           FS    13.0       15.1           bb_rsp_ready                    13.0 15.1     +2.1
u_encoder.terms[494]                FS    13.1       19.7           u_encoder.operand_weights[243]  13.1 19.7     +6.6
u_encoder.scaled[64]                FS    13.2       16.1           u_encoder.scale_pieces[78]      13.2 16.1     +3.0
u_encoder.pieces_low[46]            FS    13.3       20.2           u_encoder.recip[1]              13.3 20.2     +6.9
quantizer[1].u_quant_lane.low_z[10] FS    13.5       19.0           u_cfg_core.quantizer_copy[32]   13.5 19.0     +5.5
u_encoder.scale_pieces[202]         FS    13.9       20.3           u_encoder.accumulator_scale[59] 13.9 20.3     +6.3
u_bb_port.request_id_sampled[5]     S     21.4       19.4           bb_req_id[5]                    21.4 19.4     -2.0
u_encoder.pieces_low[73]            S     14.5       19.5           u_encoder.recip[2]              14.5 19.5     +4.9
u_encoder.pieces_low[48]            S     14.3       19.9           u_encoder.recip[1]              14.3 19.9     +5.7
u_encoder.pieces_low[42]            S     14.5       20.0           u_encoder.recip[1]              14.5 20.0     +5.5
u_bb_port.request_id_sampled[4]     S     21.9       20.1           bb_req_id[4]                    21.9 20.1     -1.8
u_encoder.pieces_low[74]            S     15.3       20.3           u_encoder.recip[2]              15.3 20.3     +4.9
=================================== ===== ========== ============== =============================== ==== ======== =====

The parts of each difference, as they move the traced path's slack from the
flow's figure to sign-off's (ps). Clock is launch, capture and
reconvergence credit together, and the launch clock wires are the wire
delays of the launching clock path. The loads are summed over the data path
and the clock paths, flow over sign-off, and the data slew is the path's
largest, flow and sign-off:

=================================== ====== ======= ==== ===== ===== ===== ===== ================== ========= ========== =========
Endpoint                            Launch Capture CRPR Setup Cells Wires Clock Launch clock wires Data load Clock load Data slew
=================================== ====== ======= ==== ===== ===== ===== ===== ================== ========= ========== =========
u_encoder.partials[142]             -2.6   +3.1    +0.1 -0.1  +10.1 -0.0  +0.6  -1.1               +2.8%     -0.0%      79/78
quantizer[0].u_quant_lane.low_x[12] -4.5   +5.2    +0.1 +0.0  +8.7  -0.0  +0.8  -1.9               +2.7%     -1.1%      83/80
u_encoder.terms[511]                -3.0   +2.8    +0.1 +0.1  +10.6 -0.0  -0.0  -1.3               +2.2%     -0.2%      71/71
quantizer[0].u_quant_lane.low_x[15] -4.5   +5.1    +0.1 -0.0  +9.0  -0.0  +0.7  -1.9               +2.8%     -1.1%      81/79
quantizer[0].u_quant_lane.low_x[13] -4.5   +5.1    +0.1 -0.0  +8.9  -0.0  +0.7  -1.9               +2.7%     -1.1%      83/80
u_encoder.pieces_low[69]            -4.2   +3.9    +0.2 -0.0  +11.3 -0.1  -0.1  -1.8               +2.2%     -0.7%      99/93
u_encoder.pieces_low[63]            -4.2   +3.9    +0.2 -0.2  +11.0 -0.1  -0.1  -1.8               +2.0%     -0.7%      99/93
u_encoder.pieces_low[96]            -4.2   +3.9    +0.2 +0.0  +7.7  -0.0  -0.1  -1.8               +2.5%     -0.7%      81/79
u_encoder.pieces_low[49]            -4.2   +4.0    +0.2 +0.2  +6.5  -0.0  +0.0  -1.8               +2.3%     -0.7%      70/69
u_encoder.terms[507]                -3.0   +2.8    +0.1 +0.0  +9.8  -0.0  -0.0  -1.3               +1.8%     -0.2%      77/76
quantizer[0].u_quant_lane.low_x[8]  -4.5   +5.1    +0.1 -0.0  +9.5  -0.0  +0.8  -1.9               +2.9%     -1.1%      81/79
u_encoder.scaled[131]               -4.0   +3.2    +0.0 -0.0  +4.0  -0.0  -0.8  -1.6               +1.5%     -0.7%      72/72
quantizer[0].u_quant_lane.low_x[14] -4.5   +5.1    +0.1 +0.1  +8.6  -0.0  +0.7  -1.9               +2.8%     -1.1%      83/80
u_encoder.pieces_low[62]            -4.2   +3.9    +0.2 +0.1  +11.0 -0.1  -0.1  -1.8               +2.1%     -0.7%      99/93
u_bb_port.read_pointer[2]           -7.6   +4.2    +0.0 +0.1  +5.3  +0.1  -3.4  -12.4              +6.2%     -2.1%      47/45
u_encoder.terms[494]                -3.0   +2.9    +0.1 +0.1  +6.6  -0.0  -0.0  -1.3               +2.4%     -0.2%      100/100
u_encoder.scaled[64]                -4.0   +3.1    +0.0 -0.0  +3.8  -0.0  -0.8  -1.6               +1.4%     -0.6%      67/67
u_encoder.pieces_low[46]            -4.2   +4.0    +0.2 +0.4  +6.5  -0.0  +0.0  -1.8               +2.4%     -0.7%      70/69
quantizer[1].u_quant_lane.low_z[10] -4.4   +4.3    +0.2 +0.1  +5.3  -0.0  +0.2  -1.8               +1.8%     -1.0%      91/90
u_encoder.scale_pieces[202]         -2.4   +3.9    +0.0 -0.0  +4.8  -0.0  +1.6  -1.3               +1.9%     -0.5%      89/88
u_bb_port.request_id_sampled[5]     -7.6   +3.6    +0.0 -0.2  +2.1  +0.1  -3.9  -12.4              +4.6%     -1.7%      29/28
u_encoder.pieces_low[73]            -4.2   +3.9    +0.2 -0.1  +5.3  -0.1  -0.1  -1.8               +1.9%     -0.7%      77/77
u_encoder.pieces_low[48]            -4.2   +4.0    +0.2 -0.1  +5.7  -0.0  +0.0  -1.8               +2.3%     -0.7%      77/77
u_encoder.pieces_low[42]            -4.2   +4.0    +0.2 -0.1  +5.6  -0.0  +0.0  -1.8               +2.2%     -0.7%      70/69
u_bb_port.request_id_sampled[4]     -7.6   +3.6    +0.0 -0.3  +2.3  +0.0  -3.9  -12.4              +4.8%     -1.7%      27/26
u_encoder.pieces_low[74]            -4.2   +3.9    +0.2 -0.1  +5.2  -0.1  -0.1  -1.8               +1.9%     -0.7%      77/77
=================================== ====== ======= ==== ===== ===== ===== ===== ================== ========= ========== =========

The same differences by the input that was swapped, along the chain of
sessions from flow to signoff (ps). Extraction (router) swaps the
parasitics in the router's timer instead (router_flow_rc to
router_signoff_rc), and the last column sets opensta_extraction against
signoff:

=================================== ======= ===== ========== ========= =================== ===== ===================
Endpoint                            Loading Timer Extraction Libraries Extraction (router) Total OpenROAD extraction
=================================== ======= ===== ========== ========= =================== ===== ===================
u_encoder.partials[142]             +0.0    +0.1  +10.6      +0.0      +10.6               +10.6 +0.0
quantizer[0].u_quant_lane.low_x[12] +0.0    +0.3  +9.1       +0.0      +9.1                +9.4  +0.0
u_encoder.terms[511]                +0.0    +4.5  +6.0       +0.0      +6.0                +10.6 +0.0
quantizer[0].u_quant_lane.low_x[15] +0.0    +0.2  +9.5       +0.0      +9.5                +9.7  +0.0
quantizer[0].u_quant_lane.low_x[13] +0.0    +0.3  +9.3       +0.0      +9.2                +9.5  +0.0
u_encoder.pieces_low[69]            +0.0    +0.2  +10.9      +0.0      +10.9               +11.1 +0.0
u_encoder.pieces_low[63]            +0.0    +0.3  +10.3      +0.0      +10.3               +10.6 +0.0
u_encoder.pieces_low[96]            +0.0    +0.1  +7.6       +0.0      +7.6                +7.7  +0.0
u_encoder.pieces_low[49]            +0.0    +0.0  +6.7       +0.0      +6.7                +6.7  +0.0
u_encoder.terms[507]                +0.0    +6.0  +3.7       +0.0      +3.7                +9.7  +0.0
quantizer[0].u_quant_lane.low_x[8]  +0.0    +0.1  +10.1      +0.0      +10.1               +10.2 +0.0
u_encoder.scaled[131]               +0.0    +0.1  +3.1       +0.0      +3.1                +3.2  +0.0
quantizer[0].u_quant_lane.low_x[14] +0.0    +0.3  +9.1       +0.0      +9.0                +9.4  +0.0
u_encoder.pieces_low[62]            +0.0    +0.4  +10.5      +0.0      +10.5               +10.9 +0.0
u_bb_port.read_pointer[2]           -3.6    +0.6  +5.2       +0.0      +6.0                +2.1  +0.0
u_encoder.terms[494]                +0.0    +0.0  +6.6       +0.0      +6.6                +6.6  +0.0
u_encoder.scaled[64]                +0.0    +0.7  +2.3       +0.0      +2.3                +3.0  +0.0
u_encoder.pieces_low[46]            +0.0    +0.0  +6.9       +0.0      +6.9                +6.9  +0.0
quantizer[1].u_quant_lane.low_z[10] +0.0    +0.0  +5.4       +0.0      +5.4                +5.5  +0.0
u_encoder.scale_pieces[202]         +0.0    +0.1  +6.2       +0.0      +6.2                +6.3  +0.0
u_bb_port.request_id_sampled[5]     -3.6    +0.5  +1.1       +0.0      +2.0                -2.0  +0.0
u_encoder.pieces_low[73]            +0.0    +0.0  +4.9       +0.0      +5.0                +4.9  +0.0
u_encoder.pieces_low[48]            +0.0    +0.0  +5.6       +0.0      +5.7                +5.7  +0.0
u_encoder.pieces_low[42]            +0.0    +0.5  +5.0       +0.0      +5.1                +5.5  +0.0
u_bb_port.request_id_sampled[4]     -3.6    +0.5  +1.3       +0.0      +2.2                -1.8  +0.0
u_encoder.pieces_low[74]            +0.0    +0.0  +4.9       +0.0      +5.0                +4.9  +0.0
=================================== ======= ===== ========== ========= =================== ===== ===================

What it means for the repair
----------------------------

Sign-off's figure is the one to trust. It judges the block, and the flow's
own extraction commands give it exactly when OpenROAD runs them. The
flow's figure is pessimistic on register paths, so a register path that the
post-route repair leaves at its 5 ps margin stands at 8.0 to 16.1 ps at
sign-off. On route-4 the repair found no setup miss (its figure was +5.1 ps
before and after), so it added no setup cells this time. On port paths the
flow reads up to 2 ps optimistic, which the 5 ps margin covers. The
floorplan document (*Timing margins*) now says so.

What was run and what was not
-----------------------------

Run setup-correlation-1 ran the make target above on commit 642165f: nine
timing sessions (two to list the endpoints, seven to trace them) and the
tables. Two more sessions were run by hand in scratch scripts that were not
kept. The router's timer with its model of inputs switching together turned
off matched OpenSTA within 0.55 ps on all 26 paths (``terms[511]`` +11.6 ps
against OpenSTA's +11.6, ``terms[507]`` +16.8 against +16.9). OpenRCX
without the cut resistances of ``setRC.tcl`` gave a worst setup slack of
+16.9 ps and the summed resistance of 25.4 Mohm quoted above. The delay
calculation of ``_198879_`` was reported in both timers on sign-off's SPEF,
and the worst path above was reported in OpenSTA on sign-off's SPEF.

Only setup at SS in ``func`` was compared. Hold at FF, the ``shift`` mode and
the TT corner were not, and the library copies may matter in ``shift``,
where the clock gates' test enable is held at 1. Why the router's extractor
reads more capacitance from the same rules was not traced further than the
totals above. Sign-off was not run again, and no flow stage was run.
