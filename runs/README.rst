Runs
====

Each row is one run of the flow that decided something, on the RTL of its time. Setup is
timed at the slow corner (0.63 V, 100 C) with 5% derates and 28 ps of uncertainty, and
hold at the fast corner with 8 ps. Up to detailed placement the clocks are ideal; after
the clock tree they are propagated, with placement parasitics. The memories have typical
views only, so every figure on a path through them is an estimate. WNS is the worst
negative slack, and the worst slack itself follows in brackets where it is positive.
Area is that of the standard cells without taps.

=== ======= ================== ============ ======== ========== ========== ======== ========== =========================
Run N_COL   Stage reached      WNS (ps)     TNS (ps) Hold (ps)  Overflow   DRC      Area (um2) Record
=== ======= ================== ============ ======== ========== ========== ======== ========== =========================
1   8       detailed placement 0 (+34)      0        -7.2       0.099 (gp) not run  6,378      ``01_first_layout.rst``
1   8       clock tree         0 (+16.8)    0        +10.0      not run    not run  not made   ``01_first_layout.rst``
2   8       detailed route     not timed    not run  not run    1 edge     823      not made   ``02_register_file_pins.rst``
2   8       detailed route     not timed    not run  not run    1 edge     895      not made   ``02_register_file_pins.rst``
3   10      detailed placement 0 (+17.2)    0        -7.0       0.099 (gp) not run  7,769      ``03_ten_columns.rst``
3   10      clock tree         0 (+19.5)    0        +9.9       not run    not run  not made   ``03_ten_columns.rst``
4   10      detailed route     not timed    not run  not run    6 edges    1,339    not made   ``04_register_file_tracks.rst``
4   10      sign-off, partial  0 (+24.2)    0        -104.6     2 edges    0        not kept   ``04_register_file_tracks.rst``
5   10      detailed route     not timed    not run  not run    7 edges    3        not made   ``06_power_grid.rst``
6   10      detailed route     not timed    not run  not run    1 edge     3        not made   ``06_power_grid.rst``
7   10      detailed route     not timed    not run  not run    7 edges    6        not made   ``06_power_grid.rst``
8   10      sign-off           0 (+39.1)    0        +11.0      1 edge     0        8,036      ``07_first_signoff.rst``
9   10      sign-off           0 (+34.7)    0        +10.0      1 edge     0        8,022      ``07_first_signoff.rst``
10  10      sign-off, clean    0 (+34.7)    0        +10.0      1 edge     0        8,022      ``08_clean_rebuild.rst``
11  10      sign-off, partial  0 (+29.5)    0        +10.7      not kept   0        8,095      ``09_reset_retiming.rst``
12  10      sign-off, clean    0 (+21.4)    0        +10.7      6 edges    0        8,072      ``09_reset_retiming.rst``
13  10      sign-off           0 (+21.4)    0        +10.7      6 edges    0        8,072      ``09_reset_retiming.rst``
14  10      ECO, partial       0 (+18.6)    0        +10.6      6 edges    0        8,072      ``10_kit_update_eco.rst``
15  10      ECO sign-off       0 (+32.1)    0        +10.6      6 edges    0        8,072      ``10_kit_update_eco.rst``
16  10      sign-off, clean    0 (+21.4)    0        +10.7      6 edges    0        8,072      ``11_clean_rebuild.rst``
16  10      ECO, clean         0 (+32.1)    0        +10.6      6 edges    0        8,072      ``11_clean_rebuild.rst``
17  10      ECO sign-off       0 (+32.1)    0        +10.6      6 edges    0        8,072      ``10_kit_update_eco.rst``
18  10      sign-off, clean    0 (+21.4)    0        +10.7      6 edges    0        8,072      ``12_clock_tree_drift.rst``
18  10      ECO, clean         0 (+32.1)    0        +10.6      6 edges    0        8,072      ``12_clock_tree_drift.rst``
19  10      sign-off, partial  0 (+34.7)    0        +10.0      1 edge     0        8,022      ``12_clock_tree_drift.rst``
20  10      sign-off, partial  0 (+42.5)    0        +11.2      1 edge     0        8,100      ``12_clock_tree_drift.rst``
21  10      function checks    not timed    not run  not run    not run    not run  not made   ``13_mutants_trace.rst``
22  10      function checks    not timed    not run  not run    not run    not run  not made   ``14_mutants_attempt1.rst``
23  10      function checks    not timed    not run  not run    not run    not run  not made   ``15_mutants_attempt2.rst``
24  10      sign-off, clean    0 (+42.5)    0        +11.2      1 edge     0        8,100      ``19_release.rst``
25  10      ECO trial          0 (+24.2)    0        +11.8      not kept   0        not kept   ``18_eco_trial.rst``
26  10      views read back    see record   not run  see record not run    not run  not made   ``17_views_read.rst``
27  10      sign-off, clean    0 (+42.5)    0        +11.2      1 edge     0        8,100      ``19_release.rst``
27  10      ECO, clean         0 (+41.2)    0        +11.8      1 edge     0        8,100      ``19_release.rst``
28  10      release run        0 (+42.5)    0        +11.2      1 edge     0        8,100      ``19_release.rst``
29  10      ECO release run    0 (+41.2)    0        +11.8      1 edge     0        8,100      ``19_release.rst``
30  10      sign-off, trial    0 (+32.1)    0        +11.4      4 edges    0        7,970      ``16_hold_buffers.rst``
31  10      detailed route     0 (+12.4)    0        not read   not read   0        not read   ``20_scan_order_and_memory_clocks.rst``
32  10      detailed route     0 (+48.2)    0        not read   not read   0        not read   ``20_scan_order_and_memory_clocks.rst``
33  10      sign-off, partial  0 (+61.0)    0        +9.2       not read   0        7,941      ``20_scan_order_and_memory_clocks.rst``
34  10      sign-off, partial  0 (+59.1)    0        +10.0      not read   0        7,934      ``20_scan_order_and_memory_clocks.rst``
35  10      detailed route     0 (+42.0)    0        +10.4      not read   0        not read   ``20_scan_order_and_memory_clocks.rst``
36  10      sign-off, partial  0 (+57.5)    0        +10.2      not read   0        7,940      ``20_scan_order_and_memory_clocks.rst``
37  10      sign-off, clean    0 (+57.5)    0        +10.2      not read   0        7,940      ``20_scan_order_and_memory_clocks.rst``
38  10      detailed route     0 (+55.8)    0        +12.1      not read   0        not read   ``20_scan_order_and_memory_clocks.rst``
39  10      sign-off, partial  0 (+42.9)    0        +9.7       not read   0        7,966      ``21_hold_repair.rst``
40  10      sign-off, partial  0 (+42.9)    0        +11.6      not read   0        7,968      ``21_hold_repair.rst``
41  10      sign-off, partial  0 (+57.3)    0        +13.0      not read   0        7,929      ``21_hold_repair.rst``
42  10      detailed route     not timed    not run  not run    not read   not run  not made   ``20_scan_order_and_memory_clocks.rst``
43  10      sign-off, partial  0 (+53.1)    0        +11.9      not read   0        7,973      ``20_scan_order_and_memory_clocks.rst``
44  10      sign-off, partial  0 (+37.1)    0        +12.8      not read   0        7,985      ``20_scan_order_and_memory_clocks.rst``
45  10      sign-off, partial  0 (+44.9)    0        +11.1      not read   0        7,998      ``20_scan_order_and_memory_clocks.rst``
46  10      detailed route     not timed    not run  not run    not read   not run  not made   ``20_scan_order_and_memory_clocks.rst``
47  10      sign-off, clean    0 (+40.6)    0        +11.1      not read   0        7,998      ``22_release_1_1.rst``
47  10      ECO, clean         0 (+35.2)    0        +11.8      not read   0        7,998      ``22_release_1_1.rst``
48  10      release run        0 (+40.6)    0        +11.1      not read   0        7,998      ``22_release_1_1.rst``
49  10      ECO release run    0 (+35.2)    0        +11.8      not read   0        7,998      ``22_release_1_1.rst``
50  10      sign-off, clean    0 (+40.6)    0        +11.1      not read   0        7,998      ``22_release_1_1.rst``
50  10      ECO, clean         0 (+35.2)    0        +11.8      not read   0        7,998      ``22_release_1_1.rst``
51  10      clock tree         see record   not run  not run    not run    not run  not made   ``23_clock_tree_power.rst``
52  10      clock tree         see record   not run  not run    not run    not run  not made   ``23_clock_tree_power.rst``
53  10      sign-off, partial  0 (+39.6)    0        +10.7      2 edges    0        7,953      ``23_clock_tree_power.rst``
54  10      sign-off, partial  0 (+34.9)    0        +11.2      1 edge     0        7,914      ``23_clock_tree_power.rst``
55  10      global route       not timed    not run  not run    see record not run  not made   ``23_clock_tree_power.rst``
56  10      sign-off, partial  0 (+38.7)    0        +12.1      0 edges    0        7,917      ``23_clock_tree_power.rst``
57  10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``24_release_1_2.rst``
57  10      ECO, stopped       not timed    not run  not run    0 edges    0        not read   ``24_release_1_2.rst``
58  10      stopped            not timed    not run  not run    0 edges    0        not read   ``24_release_1_2.rst``
59  10      ECO, partial       0 (+31.0)    0        +12.3      0 edges    0        7,922      ``24_release_1_2.rst``
60  10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``24_release_1_2.rst``
60  10      ECO, clean         0 (+27.4)    0        +12.3      0 edges    0        7,919      ``24_release_1_2.rst``
61  10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``24_release_1_2.rst``
61  10      ECO, clean         0 (+31.0)    0        +12.3      0 edges    0        7,922      ``24_release_1_2.rst``
62  10      release run        0 (+38.7)    0        +12.1      0 edges    0        7,917      ``24_release_1_2.rst``
63  10      ECO release run    0 (+31.0)    0        +12.3      0 edges    0        7,922      ``24_release_1_2.rst``
64  10      grade, routing     not timed    not run  +8.4       0 edges    24       not made   ``25_speed_grade_1200.rst``
65  10      grade, routing     0 (+59.1)    0        +14.0      0 edges    0        not read   ``25_speed_grade_1200.rst``
66  10      grade, sign-off    0 (+40.1)    0        +11.7      0 edges    0        8,049      ``25_speed_grade_1200.rst``
67  10      grade, routing     not timed    not run  not run    0 edges    9        not made   ``25_speed_grade_1200.rst``
68  10      grade, routing     not timed    not run  not run    0 edges    8        not made   ``25_speed_grade_1200.rst``
69  10      ECO, flow          0 (+22.7)    0        +10.2      0 edges    0        not read   ``25_speed_grade_1200.rst``
70  10      ECO, flow          0 (+22.7)    0        +10.2      0 edges    0        7,922      ``26_release_1_3.rst``
71  10      grade, routing     0 (+33.8)    0        +10.2      0 edges    0        not read   ``25_speed_grade_1200.rst``
72  10      grade, routing     0 (+30.6)    0        +13.8      0 edges    0        not read   ``25_speed_grade_1200.rst``
73  10      grade, stopped     not read     not read not read   0 edges    0        not read   ``25_speed_grade_1200.rst``
74  10      grade, stopped     0 (+31.5)    0        +13.7      0 edges    0        not read   ``25_speed_grade_1200.rst``
75  10      grade, routing     0 (+32.1)    0        +13.6      0 edges    0        not read   ``25_speed_grade_1200.rst``
76  10      grade, partial     0 (+24.8)    0        +10.1      0 edges    0        8,141      ``25_speed_grade_1200.rst``
77  10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``26_release_1_3.rst``
77  10      ECO, clean         0 (+31.0)    0        +12.3      0 edges    0        7,921      ``26_release_1_3.rst``
77  10      grade, clean       0 (+24.8)    0        +10.1      0 edges    0        8,141      ``26_release_1_3.rst``
78  10      release run        0 (+38.7)    0        +12.1      0 edges    0        7,917      ``26_release_1_3.rst``
79  10      ECO release run    0 (+31.0)    0        +12.3      0 edges    0        7,921      ``26_release_1_3.rst``
80  10      grade release run  0 (+24.8)    0        +10.1      0 edges    0        8,141      ``26_release_1_3.rst``
81  10      grade, sign-off    0 (+22.8)    0        +11.4      0 edges    0        8,077      ``27_link_register_rule.rst``
82  10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``26_release_1_3.rst``
82  10      ECO, clean         0 (+31.0)    0        +12.3      0 edges    0        7,921      ``26_release_1_3.rst``
82  10      grade, clean       0 (+22.8)    0        +11.4      0 edges    0        8,077      ``26_release_1_3.rst``
83  10      release run        0 (+38.7)    0        +12.1      0 edges    0        7,917      ``26_release_1_3.rst``
84  10      ECO release run    0 (+31.0)    0        +12.3      0 edges    0        7,921      ``26_release_1_3.rst``
85  10      grade release run  0 (+22.8)    0        +11.4      0 edges    0        8,077      ``26_release_1_3.rst``
86  10      grade, sign-off    0 (+14.5)    0        +11.8      0 edges    0        8,155      ``28_spare_cells.rst``
87  10      metal ECO, partial 0 (+14.5)    0        +11.8      0 edges    0        8,155      ``29_metal_eco.rst``
88  10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``30_release_1_4.rst``
88  10      ECO, clean         0 (+31.0)    0        +12.3      0 edges    0        7,921      ``30_release_1_4.rst``
88  10      grade, clean       0 (+14.5)    0        +11.8      0 edges    0        8,155      ``30_release_1_4.rst``
88  10      metal ECO, clean   0 (+14.5)    0        +11.8      0 edges    0        8,155      ``30_release_1_4.rst``
89  10      release run        0 (+38.7)    0        +12.1      0 edges    0        7,917      ``30_release_1_4.rst``
90  10      ECO release run    0 (+31.0)    0        +12.3      0 edges    0        7,921      ``30_release_1_4.rst``
91  10      grade release run  0 (+14.5)    0        +11.8      0 edges    0        8,155      ``30_release_1_4.rst``
92  10      metal ECO release  0 (+14.5)    0        +11.8      0 edges    0        8,155      ``30_release_1_4.rst``
93  10      wide A, sign-off   0 (+37.6)    0        +11.8      not kept   not kept 8,070      ``33_wide_floorplans.rst``
94  10      wide B, global pl. not timed    not run  not run    not kept   not run  not kept   ``33_wide_floorplans.rst``
95  10      wide B, routed     not signed   not run  not signed not kept   not kept not kept   ``33_wide_floorplans.rst``
96  10      wide A, routed     not signed   not run  not signed 0 edges    0        not kept   ``33_wide_floorplans.rst``
97  10      wide A, routed     not signed   not run  not signed not kept   not kept not kept   ``33_wide_floorplans.rst``
98  10      wide A, tree stage not timed    not run  not run    not run    not run  not made   ``33_wide_floorplans.rst``
99  10      wide A, routed     not signed   not run  not signed not kept   0        not kept   ``33_wide_floorplans.rst``
100 10      wide A, routed     not signed   not run  not signed 0 edges    0        8,071      ``33_wide_floorplans.rst``
101 10      sign-off, clean    0 (+38.7)    0        +12.1      0 edges    0        7,917      ``34_release_1_5.rst``
101 10      ECO, clean         0 (+31.0)    0        +12.3      0 edges    0        7,921      ``34_release_1_5.rst``
101 10      grade, clean       0 (+14.5)    0        +11.8      0 edges    0        8,155      ``34_release_1_5.rst``
101 10      metal ECO, clean   0 (+14.5)    0        +11.8      0 edges    0        8,155      ``34_release_1_5.rst``
101 10      wide, clean        0 (+35.0)    0        +13.4      0 edges    0        8,071      ``34_release_1_5.rst``
102 10      release run        0 (+38.7)    0        +12.1      0 edges    0        7,917      ``34_release_1_5.rst``
103 10      ECO release run    0 (+31.0)    0        +12.3      0 edges    0        7,921      ``34_release_1_5.rst``
104 10      grade release run  0 (+14.5)    0        +11.8      0 edges    0        8,155      ``34_release_1_5.rst``
105 10      metal ECO release  0 (+14.5)    0        +11.8      0 edges    0        8,155      ``34_release_1_5.rst``
106 10      wide release run   0 (+35.0)    0        +13.4      0 edges    0        8,071      ``34_release_1_5.rst``
107 10      sign-off, clean    0 (+36.2)    0        +11.8      0 edges    0        7,917      ``35_reset_synchronizers.rst``
107 10      ECO, clean         0 (+34.8)    0        +12.5      0 edges    0        7,918      ``35_reset_synchronizers.rst``
107 10      grade, clean       0 (+35.0)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
107 10      wide, clean        0 (+41.0)    0        +6.9       0 edges    0        8,144      ``35_reset_synchronizers.rst``
108 10      sign-off, clean    0 (+35.5)    0        +12.2      0 edges    0        7,993      ``35_reset_synchronizers.rst``
108 10      ECO, clean         0 (+33.4)    0        +13.5      0 edges    0        7,993      ``35_reset_synchronizers.rst``
108 10      grade, clean       0 (+35.0)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
108 10      metal ECO, clean   0 (+35.4)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
108 10      wide, clean        0 (+41.0)    0        +12.2      0 edges    0        8,147      ``35_reset_synchronizers.rst``
109 10      sign-off, clean    0 (+35.5)    0        +12.2      0 edges    0        7,993      ``35_reset_synchronizers.rst``
109 10      ECO, clean         0 (+33.4)    0        +13.5      0 edges    0        7,993      ``35_reset_synchronizers.rst``
109 10      grade, clean       0 (+35.0)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
109 10      metal ECO, clean   0 (+35.4)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
109 10      wide, clean        0 (+41.0)    0        +12.2      0 edges    0        8,147      ``35_reset_synchronizers.rst``
110 10      release run        0 (+35.5)    0        +12.2      0 edges    0        7,993      ``35_reset_synchronizers.rst``
111 10      ECO release run    0 (+33.4)    0        +13.5      0 edges    0        7,993      ``35_reset_synchronizers.rst``
112 10      grade release run  0 (+35.0)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
113 10      metal ECO release  0 (+35.4)    0        +11.8      0 edges    0        8,185      ``35_reset_synchronizers.rst``
114 10      wide release run   0 (+41.0)    0        +12.2      0 edges    0        8,147      ``35_reset_synchronizers.rst``
115 10      sign-off, clean    0 (+35.5)    0        +12.2      0 edges    0        7,993      ``36_fab_reset_testbench.rst``
115 10      ECO, clean         0 (+33.4)    0        +13.5      0 edges    0        7,993      ``36_fab_reset_testbench.rst``
115 10      grade, clean       0 (+35.0)    0        +11.8      0 edges    0        8,185      ``36_fab_reset_testbench.rst``
115 10      metal ECO, clean   0 (+35.4)    0        +11.8      0 edges    0        8,185      ``36_fab_reset_testbench.rst``
115 10      wide, clean        0 (+41.0)    0        +12.2      0 edges    0        8,147      ``36_fab_reset_testbench.rst``
116 10      release run        0 (+35.5)    0        +12.2      0 edges    0        7,993      ``36_fab_reset_testbench.rst``
117 10      ECO release run    0 (+33.4)    0        +13.5      0 edges    0        7,993      ``36_fab_reset_testbench.rst``
118 10      grade release run  0 (+35.0)    0        +11.8      0 edges    0        8,185      ``36_fab_reset_testbench.rst``
119 10      metal ECO release  0 (+35.4)    0        +11.8      0 edges    0        8,185      ``36_fab_reset_testbench.rst``
120 10      wide release run   0 (+41.0)    0        +12.2      0 edges    0        8,147      ``36_fab_reset_testbench.rst``
=== ======= ================== ============ ======== ========== ========== ======== ========== =========================

Overflow is the density overflow at the end of global placement (gp), or the number of
global-route edges over capacity. DRC is the count of the router's violations. From run 4
on, the routed figures are sign-off's, with extracted parasitics, in both modes at every
corner; the hold of run 4 is that of scan shift, whose repair came in run 5. The first row
of run 4 is its attempt with the register file pins on an M5 track. Rows whose stage is
"detailed route" from run 31 on give the layout flow's own final report, on its own
extraction.

Runs 11 to 17 are on the RTL of commit 22bcfdf, which retimes both edges of every reset
(finding R1 of the second review). Runs 14, 15 and 17 time the layout of run 12 with the kit
update (``doc/eco.rst``): run 14 before the ECO changed anything, runs 15 and 17 after it.

Runs 18 to 29 are on the same RTL. Run 18 rebuilt the layouts of runs 12 to 17 from a clean
clone, and run 19 those of run 9, to find the cause of the clock drift between them. Run 20 is
the first layout with each memory clock pin on a buffer of the full leaf's size. Runs 21 to 23
are the function checks of the mutant attempts, runs 25 and 26 the ECO trial and the views
read back, and runs 24 and 27 ``make signoff`` from a clean build. From run 20 on, the ECO
changes no cell, so its rows give the frozen layout timed on the updated kit. Runs 28 and 29
are the release runs of both configurations on the layouts of run 27. Run 30 is a trial of
the scan chains stitched by clock gate, which release 1.0 does not take.

Runs 31 to 50 lead to release 1.1 on the same RTL. Runs 31 to 38 and 42 to 46 are the
layouts of ``20_scan_order_and_memory_clocks.rst``, run 37 is ``make signoff`` of commit
947b894, which was stopped in its ECO, and runs 39 to 41 are the layouts of
``21_hold_repair.rst`` (39 and 40 on commit 21c2b04 with the routed hold repair at 11 and
14 ps, 41 on commit 947b894). Runs 42 and 46 stopped in the stage that swaps cells to RVT,
whose check found the worst setup slack under the margin. Run 47 is ``make signoff`` of
commit 6740bdf, the layouts of release 1.1, runs 48 and 49 are the release runs of both
configurations on them, and run 50 is ``make signoff`` of commit bf9e760, which rebuilt
the same layouts with every own check passing. "Partial" sign-off runs take the placement, slack, power and
goals checks alone. Runs 31 to 50 did not read the overflow of their routed layouts.

Runs 51 to 63 lead to release 1.2 on the same RTL. Runs 51 and 52 are the clock tree trials
of ``23_clock_tree_power.rst`` on saved placements, runs 53, 54 and 56 its layouts, and run
55 its global route trials on the routes of run 53. Run 57 is ``make signoff`` of commit
e47d6ff, which was stopped in the ECO's sign-off, run 58 that of commit 09d8aef, stopped
before its sign-off, and run 59 the ECO's repair on extracted wires tried on a copy of run
57's build, with its partial sign-off. Run 60 is ``make signoff`` of commit fb8ca76, run 61
that of commit 1578da1, the layouts of release 1.2, and runs 62 and 63 are the release runs
of both configurations on them (``24_release_1_2.rst``). From run 51 on, the overflow is read
from the router's log after the last update of the routes, the state that detailed routing
starts from, and from run 57 on the route stage stops there on any overflow.

Runs 64 to 85 lead to release 1.3 on the same RTL. Rows marked "grade" are of the 1.2 GHz
grade ``glb_tile_1200``, timed against its 833 ps period on the updated kit; where no
sign-off ran, their figures are the flow's own timing of the routed layout. Run 64 stopped
in detailed routing (24 violations at a register file's pins), runs 67 and 68 likewise, and
runs 73 and 74 were whole sign-off runs of the grade stopped after the check that failed
(crossings, and electrical). Run 69 is the ECO with its tie nets held, on release 1.2's
frozen layout, and run 70 release 1.2's own ECO rebuilt from commit 48f8390 for its worst
paths by group. Run 76 is a partial sign-off of the grade (``--only`` placement to goals,
without the bench, so its goals check could not read the throughput). Run 77 is ``make
signoff`` of commit 1b3a79d in a clean clone, and runs 78 to 80 are the release runs of the
three configurations on its layouts. Its grade failed the project's floorplan check, and run
81 rebuilt the grade from global placement on commit 6627bd5, with a whole sign-off in the
project's build (``27_link_register_rule.rst``). Run 82 is ``make signoff`` of commit 6627bd5
in a clean clone, the layouts of release 1.3, and runs 83 to 85 are the release runs of the
three configurations on them (``26_release_1_3.rst``).

Runs 86 to 92 lead to release 1.4. Run 86 rebuilt the grade from the floorplan with spare
cells, the test mode's select repaired as a timed net and the derived hold aim, with a
whole sign-off in the project's build (``28_spare_cells.rst``). Run 87 is the metal-only ECO
of revision 2 on run 86's layout, ``glb_tile_1200-meco``, in five attempts judged by partial
and whole sign-off runs (``29_metal_eco.rst``); its row gives the last attempt's timing. Rows
marked "metal ECO" are of that level, timed at 833 ps on the updated kit. Run 88 is ``make
signoff`` of commit 0191d43 in a clean clone, the layouts of release 1.4, and runs 89 to 92
are the release runs of the four configurations on them (``30_release_1_4.rst``).

Runs 93 to 106 lead to release 1.5 and its wide derivative, ``glb_tile_wide``. Runs 93 to 100
are the derivative's floorplans and settings (``33_wide_floorplans.rst``): floorplan A, its
bank pairs flipped, in runs 93 and 96 to 100, and floorplan B, upright, in runs 94 and 95.
Run 93 alone was signed off, with ``--only`` in the project's build; runs 94 to 98 were made
on a machine that was replaced afterwards, and only the figures that they printed were kept.
Rows marked "wide" are of that level, timed at 943 ps on the updated kit. Run 101 is ``make
signoff`` of commit 9c2d97b in a clean clone, the layouts of release 1.5, and runs 102 to 106
are the release runs of the five configurations on them (``34_release_1_5.rst``). Runs 107
to 109 are ``make signoff`` of commits a31fb9a, 3fd55c7 and d586075 in clean clones, on the
RTL with one reset synchronizer for each pin and domain; run 107 built no revision 2, and run
109's layouts are release 1.6, and runs 110 to 114 are their release runs
(``35_reset_synchronizers.rst``). Run 115 is ``make signoff`` of commit a135996 in a clean
clone, with the testbench's new ``fab_reset`` case; it rebuilt run 109's layouts byte for
byte, and runs 116 to 120 are their release runs (``36_fab_reset_testbench.rst``). The
analyses of ``31_scan_en_tree.rst`` and ``32_hold_breakdown.rst`` read run 88's databases
and reran its grade's tree and global route stages; they made no layout and have no row.

RTL freeze
----------

The RTL was frozen at commit 0064973, whose last change built the reset bypass as an OR
after the synchronizer (the crossings check of run 4 found the raw core reset at 573 pins
through the multiplexer's consensus term). Runs 4 to 10 are on that RTL. The second review
reopened it once, for the reset retiming of commit 22bcfdf, which brought back the bypass
as a multiplexer: the functional case analysis holds its select at 0, and the crossings
check of run 13 found the raw resets only at the four first-stage flops. The frozen
outline is a die of 205.362 x 136.890 um (28,112 um2) and a core of 203.202 x 134.730 um
(27,377 um2) at 51.9% starting utilization, and it did not change.

``runs/signoff.csv`` holds the main figures of the whole sign-off runs of ``make signoff``
in run 109, for all five configurations, which run 115 wrote again unchanged. It is written by ``signoff run CONFIG --record``, which
``make signoff`` calls, and each later whole run compares its figures with it. Release 1.0's
figures in it were those of run 27, release 1.1's those of run 47, release 1.2's those of
run 61, release 1.3's those of runs 77 and 82, release 1.4's those of run 88, which
run 101 gave again for its four builds, and release 1.5's those of run 101. ``runs/eco_table.rst`` is written by ``make eco_table``
from the two runs' reports, and ``runs/meco_table.rst`` by ``make meco_table`` from the grade's
and its metal-only ECO's.
