Runs
====

Each row is a run that reached the stage named, with its worst figures. Setup
is at SS and hold at FF, both in mode ``func``; "sign-off" rows are the sign-off
command's own figures, the others the flow's. Records of the runs that decided
something are beside this table.

=====  ==================  ==============  =========  ======  =========  ========  =====  ===========  ==============================
run    level               stage reached   WNS (ps)   TNS     hold (ps)  overflow  DRC    cell um2     record
=====  ==================  ==============  =========  ======  =========  ========  =====  ===========  ==============================
1      slice, 8 rows       placement       +16.5      0       +4.1 (1)                    1,610        001_slice_trial_placement
2      top                 placement       -977       (2)                                              002_top_trial_placement
3      top                 placement       -652       (2)                                              002_top_trial_placement
4      top                 placement       +41.8      0       -19.7 (1)                   1,366        002_top_trial_placement
5      slice, 10 rows      sign-off        +68.7      0       +11.1      0         0      2,039        004_slice_clock_tree_and_route
6      slice, 10 rows      sign-off        +65.6      0       +10.7      0         0      2,036        004_slice_clock_tree_and_route
7      top                 sign-off        +83.0      0       +11.8      0         127    2,038        006_top_route_and_fixes
8      top                 sign-off        +70.2      0       +11.4      0         112    2,044        006_top_route_and_fixes
9      slice, port fix     sign-off        +80.6      0       +11.7      0         0      2,036        006_top_route_and_fixes
10     top                 sign-off        +66.9      0       +6.9       0         0      1,946        006_top_route_and_fixes
11     top, 15 ps hold     sign-off        +71.9      0       +14.8      0         0      1,951        007_flat_hold
12     slice, two bands    sign-off        +93.6      0       +10.4      0         0      1,997        008_filled_die_and_clock_balance
13     top, filled die     sign-off        +71.9      0       +8.2       0         0      2,102        008_filled_die_and_clock_balance
14     slice, own bench    sign-off        +93.6      0       +10.4      0         0      1,997        005_mutants
15     slice, release      sign-off        +93.6      0       +10.4      0         0      1,997        009_release_1_0
16     top, release        sign-off        +71.9      0       +8.2       0         0      2,102        009_release_1_0
17     slice, --release    sign-off        +93.6      0       +10.4      0         0      1,997        009_release_1_0
18     top, --release      sign-off        +71.9      0       +8.2       0         0      2,102        009_release_1_0
19     top, release 1.1    sign-off, fail  +71.9      0       +7.5       0         0      2,117        010_release_1_1_eco
20     top, release 1.1    sign-off        +71.9      0       +7.4       0         0      2,117        010_release_1_1_eco
21     slice, clean        sign-off        +93.6      0       +10.4      0         0      1,997        010_release_1_1_eco
22     top, clean          sign-off        +71.9      0       +8.2       0         0      2,102        010_release_1_1_eco
23     top 1.1, clean      sign-off        +71.9      0       +7.4       0         0      2,117        010_release_1_1_eco
24     slice, --release    sign-off        +93.6      0       +10.4      0         0      1,997        010_release_1_1_eco
25     top 1.1, --release  sign-off        +71.9      0       +7.4       0         0      2,117        010_release_1_1_eco
26     slice 2.0           sign-off, fail  +71.1      0       +11.6      0         0      2,043        011_release_2_0
27     slice 2.0           sign-off        +71.1      0       +11.6      0         0      2,043        011_release_2_0
28     top 2.0             sign-off, fail  +73.8      0       -0.8       0         0      2,061        011_release_2_0
29     top 2.0             sign-off        +73.9      0       +2.8       0         0      2,061        011_release_2_0
30     slice 2.0, clean    sign-off        +71.1      0       +11.6      0         0      2,043        011_release_2_0
31     top 2.0, clean      sign-off        +73.9      0       +2.8       0         0      2,061        011_release_2_0
32     slice 2.0, release  sign-off        +71.1      0       +11.6      0         0      2,043        011_release_2_0
33     top 2.0, release    sign-off        +73.9      0       +2.8       0         0      2,061        011_release_2_0
34     top 2.1             sign-off        +58.7      0       +2.8       0         0      2,061        012_release_2_1
35     top 2.1, clean      sign-off        +58.7      0       +2.8       0         0      2,061        012_release_2_1
36     top 2.1, release    sign-off        +58.7      0       +2.8       0         0      2,061        012_release_2_1
37     slice 3.0           sign-off        +55.8      0       +9.3       0         0      2,046        013_release_3_0
38     top 3.0, trial B    sign-off        +18.9      0       +2.9       0         0      2,043        013_release_3_0
39     slice 3.0           sign-off        +55.8      0       +9.3       0         0      2,046        013_release_3_0
40     top 3.0, trial H    stopped                                                                     013_release_3_0
41     top 3.0             sign-off        +46.5      0       +9.9       0         0      2,056        013_release_3_0
42     slice 3.0, clean    sign-off        +55.8      0       +9.3       0         0      2,046        013_release_3_0
43     top 3.0, clean      sign-off        +46.5      0       +9.9       0         0      2,056        013_release_3_0
44     slice 3.0, release  sign-off        +55.8      0       +9.3       0         0      2,046        013_release_3_0
45     top 3.0, release    sign-off        +46.5      0       +9.9       0         0      2,056        013_release_3_0
46     slice 4.0           global route    +32.4      0       +8.4       3                             014_release_4_0
47     slice 4.0           sign-off        +83.4      0       +12.1      0         0      1,691        014_release_4_0
48     top 4.0             sign-off        +85.0      0       +5.4       0         0      2,025        014_release_4_0
49     slice 4.0           sign-off        +83.4      0       +12.1      0         0      1,691        014_release_4_0
50     top 4.0             sign-off        +85.0      0       +5.4       0         0      2,025        014_release_4_0
51     slice 4.0, clean    sign-off        +83.4      0       +12.1      0         0      1,691        014_release_4_0
52     top 4.0, clean      sign-off        +85.0      0       +5.4       0         0      2,025        014_release_4_0
53     slice 4.0, release  sign-off        +83.4      0       +12.1      0         0      1,691        014_release_4_0
54     top 4.0, release    sign-off        +85.0      0       +5.4       0         0      2,025        014_release_4_0
55     slice 4.1           global route                                  2                             015_release_4_1
56     slice 4.1           global route                                  1                             015_release_4_1
57     slice 4.1           routed, power   +58.5      0       +11.6      0         0                   015_release_4_1
58     slice 4.1           global place                                                                015_release_4_1
59     slice 4.1           global route                                  1                             015_release_4_1
60     slice 4.1           routed, power   +41.3      0       +11.0      0         0                   015_release_4_1
61     slice 4.1           global route                                  1                             015_release_4_1
62     slice 4.1           global route                                  1                             015_release_4_1
63     slice 4.1           sign-off        +78.8      0       +9.9       0         0      1,695        015_release_4_1
64     slice 4.1           sign-off        +60.6      0       +8.6       0         0      1,698        015_release_4_1
65     top 4.1             clock tree                                                                  015_release_4_1
66     top 4.1             routed          +33.4      0       -27.6      0                             015_release_4_1
67     top 4.1             routed          +32.5      0       -39.7      0                             015_release_4_1
68     top 4.1             routed          +39.4      0       -49.2      0                             015_release_4_1
69     top 4.1             routed, power   +23.3      0       +7.9       0                             015_release_4_1
70     top 4.1             sign-off        +48.9      0       +7.2       0         0      2,000        015_release_4_1
71     top 4.1             routed          +36.5      0       -30.0      0                             015_release_4_1
72     top 4.1             sign-off        +47.6      0       +8.0       0         0      2,008        015_release_4_1
73     slice 4.1, clean    sign-off        +60.6      0       +8.6       0         0      1,698        015_release_4_1
74     top 4.1, clean      sign-off        +47.6      0       +8.0       0         0      2,008        015_release_4_1
75     slice 4.1, release  sign-off        +60.6      0       +8.6       0         0      1,698        015_release_4_1
76     top 4.1, release    sign-off        +47.6      0       +8.0       0         0      2,008        015_release_4_1
77     top 4.2, trial      stopped                                                                     016_release_4_2
78     top 4.2, trial      routed          -7.2       -7.2    +8.9                 0      2,008        016_release_4_2
79     top 4.2, trial      routed          -31.4      -34.6   +8.9                 0      2,008        016_release_4_2
80     top 4.2, trial      routed          -1.6       -1.6    +8.9                 0      2,008        016_release_4_2
81     top 4.2, trial      routed          +15.7      0       +8.9                 0      2,008        016_release_4_2
82     top 4.2, M2 and M3  stopped                                                                     016_release_4_2
83     top 4.2             sign-off, fail  +39.0      0       +8.0       0         0      2,008        016_release_4_2
84     top 4.2             sign-off, fail  +39.0      0       +8.0       0         0      2,008        016_release_4_2
85     top 4.2, proof      undecided                                                                   016_release_4_2
86     top 4.2             sign-off        +39.0      0       +8.0       0         0      2,008        016_release_4_2
87     top 4.2, clean      sign-off        +39.0      0       +8.0       0         0      2,008        016_release_4_2
88     top 4.2, release    sign-off        +39.0      0       +8.0       0         0      2,008        016_release_4_2
89     slice 5.0, trial    global route                                  2                             017_release_5_0
90     slice 5.0, trial    sign-off, fail  +60.0      0       +12.2      0         0      1,709        017_release_5_0
91     top 5.0, trial      sign-off, fail  +42.6      0       -0.2       0                             017_release_5_0
92     top 5.0, trial      sign-off, fail  +46.2      0       +4.8       0                             017_release_5_0
93     top 5.0, trial      sign-off, fail  +47.7      0       +3.7       0                             017_release_5_0
94     top 5.0, trial      sign-off, fail  +49.9      0       +5.3       0                             017_release_5_0
95     slice, band trials  global route                                  0 to 12                       017_release_5_0
96     slice 5.0, band     sign-off, fail  +53.1      0       +10.6      0         0      1,680        017_release_5_0
97     slice 5.0, trial    global route                                  1                             017_release_5_0
98     slice 5.0           sign-off        +73.0      0       +10.3      0         0      1,680        017_release_5_0
99     top 5.0, trial      stopped                                                                     017_release_5_0
100    top 5.0, trial      sign-off, fail  +42.8      0       +2.8       0                             017_release_5_0
101    top 5.0, trial      sign-off, fail  +57.9      0       -31.1      0                             017_release_5_0
102    top 5.0, trial      sign-off, fail  +65.4      0       -11.5      0                             017_release_5_0
103    top 5.0, trial      sign-off, fail  +65.4      0       +1.8       0                             017_release_5_0
104    top 5.0, trial      sign-off, fail  +56.4      0       +3.5       0                             017_release_5_0
105    top 5.0, trial      sign-off, fail  +56.4      0       +3.6       0                             017_release_5_0
106    top 5.0, trial      sign-off        +56.4      0       +3.9       0                             017_release_5_0
107    slice 5.0           sign-off        +73.0      0       +10.3      0         0      1,680        017_release_5_0
108    top 5.0             sign-off        +56.4      0       +3.9       0         0      2,022        017_release_5_0
109    slice 5.0, release  sign-off        +73.0      0       +10.3      0         0      1,680        017_release_5_0
110    top 5.0, release    sign-off        +56.4      0       +3.9       0         0      2,022        017_release_5_0
111    slice 5.0, clean    sign-off        +73.0      0       +10.3      0         0      1,680        017_release_5_0
112    top 5.0, clean      sign-off        +56.4      0       +3.9       0         0      2,022        017_release_5_0
113    slice 2.0           sign-off        +71.1      0       +11.6      0         0      2,043        019_slice_edges
114    top 2.0, edges      sign-off        +73.9      0       +2.8       0         0      2,061        019_slice_edges
115    top 2.1, edges      sign-off        +58.7      0       +2.8       0         0      2,061        019_slice_edges
116    top 2.0, release    sign-off        +73.9      0       +2.8       0         0      2,061        019_slice_edges
117    top 2.1, release    sign-off        +58.7      0       +2.8       0         0      2,061        019_slice_edges
118    slice 2.0, clean    sign-off        +71.1      0       +11.6      0         0      2,043        019_slice_edges
119    top 2.0, clean      sign-off        +73.9      0       +2.8       0         0      2,061        019_slice_edges
120    top 2.1, clean      sign-off        +58.7      0       +2.8       0         0      2,061        019_slice_edges
=====  ==================  ==============  =========  ======  =========  ========  =====  ===========  ==============================

Record 018 times CI with release 5.0's bench sign-off at both levels, with
coverage and mutants. It made no layout and has no row.

Runs 89 to 108 are release 5.0's, new layouts of both levels from release
4.2's RTL (*Plan*, *Release 5.0*). The top's trials (runs 91 to 106) are
sign-off runs of the timing, clock and electrical checks alone, which give
the slack figures and the parasitics for the own checks of the clock spread
and flat timing; run 95 stands for the band's trials, fourteen layouts at
global route in a build of their own; run 99 stands for three layouts whose
last repair stopped. Runs 107 and 108 are the whole sign-off runs that wrote
release 5.0's rows of ``signoff.csv``, and runs 109 and 110 the ``--release``
runs on the same layouts, excerpted in ``signoff/``. Runs 111 and 112 come
from a clean checkout of commit 0be1ab5, whose ``make signoff`` built and
signed off releases 1.0 to 4.2 again and release 5.0, with the same DEFs and
netlists of release 5.0 as the working build.

Runs 77 to 86 are release 4.2's, the metal-only change of release 4.1's
routed top (*Plan*, *Release 4.2*), in the working build. Runs 77 to 82 are
trials of its ECO stages on the flow's extraction (DRC counts the router's
markers on the changed nets); 77 and 82 stopped in the spare stage, on an
input wired above the layers that may change. Run 83 failed ``design`` (13
bench runs) and ``frozen`` (the averages' logic), run 84 only ``record``,
run 85 is the own equivalence proof that ended undecided from any power-up
state, and run 86 is the top signed off and recorded. Runs 87 and 88 come
from a clean checkout of commit df07bb7, whose ``make signoff`` also signed
off releases 1.0 to 4.1 again with the same netlists; run 88 is its
``--release`` run, excerpted in ``signoff/``.

Runs 55 to 72 are release 4.1's, the power recovery, in the working build.
The slice's trials 55 to 62 stopped at global route or placement, or were
routed at 5 % only to measure power with sign-off's ``power`` check (57:
43.426 mW, 60: 43.576 mW); run 63 failed only ``record`` at a slice 0.270
um too wide, and run 64 is the slice signed off and recorded (43.116 mW).
The top's runs 65 to 68 and 71 stopped at the clock tree or left hold
misses after the repair on extracted wires (the flow's hold at FF is
given); run 69's trial failed ``equiv`` on spare flops behind a gate, run
70 failed only ``clocks`` (61.8 ps at TT), and run 72 is the top signed off
and recorded (352.8 mW). Runs 73 to 76 come from a clean checkout of
commit e525d3e: 73 and 74 are its ``make signoff``, 75 and 76 its
``--release`` runs, excerpted in ``signoff/``.

Runs 46 to 50 are release 4.0's, the eight-row part, in the working build.
Run 46 stopped at global route on three gcells one track short and was not
kept; run 47 failed only ``record`` and run 48 failed ``frozen``, ``levels``
and ``record`` (see the record); runs 49 and 50 are the same layouts, signed
off and recorded. Runs 51 to 54 come from a clean checkout of commit
81861fa, whose ``make signoff`` rebuilt every release; runs 53 and 54 are
its ``--release`` runs.

Runs 37 to 41 are release 3.0's, new layouts of both levels at 909 ps
(*Plan*, *Release 3.0*). Run 37 failed only ``record`` and run 39 recorded
the same slice; run 38 signed off an earlier top that failed flat hold in
the project's own check, and run 40 was stopped when its layout was
replaced; the flow trials are in the record. Runs 42 to 45 come from a
clean checkout of commit 05651ae, whose ``make signoff`` also signed off
releases 1.0, 1.1, 2.0 and 2.1 again; runs 44 and 45 are its ``--release``
runs, excerpted in ``signoff/``.

Runs 34 to 36 are release 2.1's, the metal-only change of release 2.0's
routed top (*Plan*, *Release 2.1*); the flow trials before them are in the
record. Runs 35 and 36 come from a clean checkout of commit b6bf1b2, whose
``make signoff`` also signed off releases 1.0, 1.1 and 2.0 again with the same
netlists; run 36 is its ``--release`` run, excerpted in ``signoff/``.

Runs 113 to 117 are those of release 2.0's and 2.1's tops with the stage
that routes the top's wires clear of the slices' rails (*Plan*, *Release
2.0*, *Slice edges*), on the working build of commit a6b7068; runs 116 and
117 are their ``--release`` runs, excerpted in ``signoff/``, where they
replace runs 33 and 36. Runs 118 to 120 come from a clean checkout of commit
20f29bd, whose ``make signoff`` signed off all fifteen configurations of
releases 1.0 to 5.0 again, own checks included.

Runs 26 to 33 are release 2.0's, new layouts of both levels with spare cells
(*Plan*, *Release 2.0*). Run 26 failed ``frozen`` and ``record``, run 28
missed hold at FF by 0.8 ps on four inputs (see its record), and the flow
trials between them are in the record's table. Runs 30 to 33 come from a clean
checkout of commit 4e75106, whose ``make signoff`` also signed off releases
1.0 and 1.1 again with the same netlists; runs 32 and 33 are its ``--release``
runs, excerpted in ``signoff/``.

Runs 19 to 25 are those of release 1.1, the functional ECO on the routed top
of release 1.0; runs 21 to 25 come from a clean checkout of its commit
0ea93ae, whose ``make signoff`` rebuilt and signed off release 1.0 (runs 21
and 22) and then release 1.1 (run 23). Run 19 failed ``parasitics``, ``frozen``
and the bench (see its record).

(1) ideal clocks. (2) not recorded. DRC counts the router's markers (shorts and
spacing); the KLayout deck found no marker beyond those that stock blocks also
break in any run. Runs 5 to 18 are whole sign-off runs; runs 15 to 18 are those
of release 1.0, from a clean checkout, and runs 17 and 18 are excerpted in
``signoff/``. Run 13 failed only ``goals``, on a row of the pending list that
no longer failed; the row was removed.
