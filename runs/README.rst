====
Runs
====

Each run that decided something has a record in this folder. The table
below gives every layout run by stage reached. Slack is at the slow
corner in the functional mode unless stated; hold is the worst of the
slow and fast corners. Area is standard-cell area without macros.

==== ============= ========== ========== =========== ========== ========== ============ ===================
Run  Commit        Stage      WNS (ns)   TNS (ns)    Hold (ns)  Overflow   DRC markers  Cell area (um2)
==== ============= ========== ========== =========== ========== ========== ============ ===================
02   498e816       placement  +0.68      0           n/r        26,700     n/r          n/r
05   116faa5       placement  +0.47      0           n/r        n/r        n/r          n/r
05   116faa5       global rt  +0.16      0           +0.10      7          n/r          n/r
05   116faa5       routed     +0.41      0           +0.09      n/r        0            945,792
06   ce5b816       sign-off   +0.489     0           +0.092     n/r        0            938,470
07   e28ed13       placement  +0.13      0           n/r        n/r        n/r          n/r
07   e28ed13       global rt  +0.28      0           +0.10      4          n/r          n/r
07   e28ed13       routed     +0.30      0           +0.10      n/r        0            n/r
07   e28ed13       sign-off   +0.330     0           +0.096     n/r        0            1,028,435
08   d3397c4       sign-off   +0.330     0           +0.096     n/r        0            1,028,435
09   71341ba       placement  +0.19      0           n/r        n/r        n/r          n/r
09   71341ba       global rt  +0.13      0           +0.10      6          n/r          n/r
09   71341ba       routed     +0.37      0           +0.06      n/r        0            n/r
09   71341ba       sign-off   +0.327     0           +0.073     n/r        0            1,035,005
10   71341ba       ECO        +0.371     0           +0.101     n/r        0            n/r
11   4fade0b       global rt  n/r        n/r         n/r        54         n/r          n/r
11   1522987       global rt  n/r        n/r         n/r        8          n/r          n/r
11   1522987       routed     +0.320     0           +0.077     n/r        0            1,060,698
12   42ad80c       placement  +0.27      0           n/r        n/r        n/r          n/r
12   42ad80c       global rt  -0.42      -2.14       +0.10      6          n/r          n/r
12   42ad80c       ECO        +0.012     0           +0.087     n/r        0            n/r
12   42ad80c       sign-off   +0.178     0           +0.095     n/r        0            1,064,030
14   14e6468       placement  +0.40      0           n/r        n/r        n/r          n/r
14   14e6468       global rt  +0.21      0           +0.12      12         n/r          n/r
14   14e6468       ECO        +0.282     0           +0.101     n/r        0            n/r
14   14e6468       sign-off   +0.283     0           +0.101     n/r        0            986,328
15/8 8265d09       global rt  -0.71      -7.25       +0.11      3,993      n/r          n/r
15/8 4af2dfd       routed     +0.30      0           +0.106     7          0            1,119,316
15   1abe2f1       placement  +0.40      0           n/r        n/r        n/r          n/r
15   1abe2f1       global rt  -0.09      -0.13       +0.12      7          n/r          n/r
15   1abe2f1       ECO        +0.264     0           +0.115     n/r        0            n/r
15   1abe2f1       sign-off   +0.265     0           +0.115     n/r        0            977,653
15/8 1abe2f1       placement  +0.45      0           n/r        n/r        n/r          n/r
15/8 1abe2f1       global rt  +0.26      0           +0.12      3          n/r          n/r
15/8 1abe2f1       ECO        +0.288     0           +0.113     n/r        0            n/r
15/8 1abe2f1       sign-off   +0.299     0           +0.113     n/r        0            1,118,904
16   83527f7       ECO        +0.212     0           +0.116     n/r        0            n/r
16   83527f7       sign-off   +0.254     0           +0.114     n/r        0            978,551
16/8 83527f7       ECO        +0.195     0           +0.108     n/r        0            n/r
16/8 83527f7       sign-off   +0.236     0           +0.113     n/r        0            1,121,254
17   5ef8bb0       global rt  +0.04      0           +0.12      0          n/r          n/r
17   5ef8bb0       ECO        +0.156     0           +0.097     n/r        0            n/r
17   5ef8bb0       sign-off   +0.156     0           +0.097     n/r        0            982,846
17/8 5ef8bb0       global rt  +0.06      0           +0.12      10         n/r          n/r
17/8 5ef8bb0       ECO        +0.289     0           +0.103     n/r        0            n/r
17/8 5ef8bb0       sign-off   +0.290     0           +0.103     n/r        0            1,134,646
18/G trial D       global rt  -0.98      -3.76       +0.12      24         n/r          n/r
18/G trial D (B)   global rt  -1.42      -9.30       +0.12      1,786      n/r          n/r
18/G trial I       ECO        -0.051     n/r         +0.100     n/r        0            n/r
18/G trial L       ECO        +0.089     n/r         +0.097     n/r        0            n/r
18   29bdf20       global rt  +0.26      0           +0.12      2          n/r          n/r
18   29bdf20       sign-off   +0.364     0           +0.100     n/r        0            995,540
18/8 29bdf20       global rt  +0.49      0           +0.12      6          n/r          n/r
18/8 29bdf20       sign-off   +0.440     0           +0.084     n/r        0            1,141,905
18/G 29bdf20       global rt  -0.18      n/r         +0.12      0          n/r          n/r
18/G 29bdf20       sign-off   +0.089     0           +0.097     n/r        0            1,139,802
19   trial D       placement  +0.31      0           n/r        n/r        n/r          n/r
19/8 trial C       global rt  n/r        n/r         n/r        245        n/r          n/r
19/8 trial D       placement  +0.46      0           n/r        n/r        n/r          n/r
19/G trial D       placement  +0.07      0           n/r        n/r        n/r          n/r
19   a2c2fc6       global rt  +0.79      0           +0.12      4          n/r          n/r
19   a2c2fc6       sign-off   +0.450     0           +0.099     n/r        0            1,013,301
19/8 a2c2fc6       global rt  +0.22      0           +0.12      216        n/r          n/r
19/8 a2c2fc6       sign-off   +0.399     0           +0.101     n/r        0            1,180,167
19/G a2c2fc6       global rt  -0.15      n/r         +0.12      3          n/r          n/r
19/G a2c2fc6       sign-off   +0.109     0           +0.099     n/r        0            1,180,498
20/G d2aabf9       routed     +0.111     0           +0.095     n/r        0            n/r
20/8 269aea0       global rt  n/r        n/r         n/r        904        n/r          n/r
20/8 269aea0       routed     +0.352     0           -0.649     n/r        0            n/r
20   49bb722       global rt  n/r        n/r         n/r        4          n/r          n/r
20   49bb722       routed     -0.669     n/r         +0.099     n/r        0            n/r
20   49bb722       ECO again  +0.326     0           +0.104     n/r        0            n/r
20/8 5a8de72       global rt  n/r        n/r         n/r        33         n/r          n/r
20/8 5a8de72       routed     +0.217     0           +0.098     n/r        0            n/r
20/G 5a8de72       global rt  n/r        n/r         n/r        263        n/r          n/r
20/G 5a8de72       routed     +0.078     0           +0.076     n/r        0            n/r
20   6aa8cf7       global rt  n/r        n/r         n/r        0          n/r          n/r
20/8 6aa8cf7       global rt  n/r        n/r         n/r        33         n/r          n/r
20/G 6aa8cf7       global rt  n/r        n/r         n/r        263        n/r          n/r
20   6aa8cf7       sign-off   +0.482     0           +0.119     n/r        0            1,042,739
20/8 6aa8cf7       sign-off   +0.291     0           +0.098     n/r        0            1,213,852
20/G 6aa8cf7       sign-off   +0.078     0           +0.122     n/r        0            1,225,253
21/G trial A       routed     +0.076     0           +0.137     199        0            n/r
21/G trial B       routed     -0.005     n/r         +0.144     n/r        0            n/r
21/G trial C       routed     -0.013     n/r         +0.134     n/r        0            n/r
21/G trial D       routed     +0.012     0           +0.134     n/r        0            n/r
21/G trial E       routed     +0.046     0           +0.142     n/r        0            n/r
21   trial D       routed     +0.301     0           +0.091     n/r        0            n/r
21   f096ff5       global rt  n/r        n/r         n/r        2          n/r          n/r
21/8 f096ff5       global rt  n/r        n/r         n/r        25         n/r          n/r
21/G f096ff5       global rt  n/r        n/r         n/r        47         n/r          n/r
21   f096ff5       routed     +0.319     0           +0.103     n/r        0            1,046,132
21/8 f096ff5       routed     +0.362     0           +0.094     n/r        0            1,155,366
21/G f096ff5       routed     +0.057     0           +0.140     n/r        0            1,173,436
21   f096ff5       sign-off   +0.320     0           +0.103     n/r        0            1,046,132
21/8 f096ff5       sign-off   +0.368     0           +0.094     n/r        0            1,155,366
21/G f096ff5       sign-off   +0.057     0           +0.141     n/r        0            1,173,436
22   c3b0b85       global rt  n/r        n/r         n/r        2          n/r          n/r
22/8 c3b0b85       global rt  n/r        n/r         n/r        11         n/r          n/r
22/G c3b0b85       global rt  n/r        n/r         n/r        6          n/r          n/r
22   c3b0b85       routed     +0.379     0           +0.100     n/r        0            1,041,927
22/8 c3b0b85       routed     +0.358     0           +0.102     n/r        0            1,197,715
22/G c3b0b85       routed     +0.123     0           +0.143     n/r        0            1,224,114
22   c3b0b85       sign-off   +0.380     0           +0.100     n/r        0            1,041,927
22/8 c3b0b85       sign-off   +0.359     0           +0.102     n/r        0            1,197,715
22/G c3b0b85       sign-off   +0.124     0           +0.143     n/r        0            1,224,114
23   96743d2       routed     +0.492     0           +0.098     n/r        0            1,051,677
23/8 96743d2       routed     +0.296     0           +0.101     n/r        0            1,203,482
23/G 96743d2       routed     +0.052     0           +0.136     n/r        0            1,211,571
23   0fb7f2b       sign-off   +0.380     0           +0.100     n/r        0            1,041,927
23/8 0fb7f2b       sign-off   +0.359     0           +0.102     n/r        0            1,197,715
23/G 0fb7f2b       sign-off   +0.124     0           +0.143     n/r        0            1,224,114
24   e9cb58c       global rt  n/r        n/r         n/r        2          n/r          n/r
24/8 e9cb58c       global rt  n/r        n/r         n/r        16         n/r          n/r
24/G e9cb58c       global rt  n/r        n/r         n/r        199        n/r          n/r
24   e9cb58c       routed     +0.415     0           +0.100     n/r        n/r          n/r
24/8 e9cb58c       routed     +0.346     0           +0.096     n/r        n/r          n/r
24/G e9cb58c       routed     +0.145     0           +0.111     n/r        n/r          n/r
25   831699b       placement  +0.36      0           n/r        n/r        n/r          n/r
25/8 831699b       placement  +0.39      0           n/r        n/r        n/r          n/r
25/G 831699b       placement  -3.10      -701.28     n/r        n/r        n/r          n/r
25   831699b       global rt  -0.56      -2.61       +0.12      6          n/r          n/r
25/8 831699b       global rt  -0.37      -3.46       +0.12      4          n/r          n/r
25   831699b       routed     +0.345     0           +0.104     n/r        0            1,147,737
25/8 23644d8       routed     +0.298     0           +0.103     n/r        0            1,316,719
25   831699b       sign-off   +0.353     0           +0.103     n/r        0            1,147,737
25/8 23644d8       sign-off   +0.299     0           +0.103     n/r        0            1,316,719
==== ============= ========== ========== =========== ========== ========== ============ ===================

"n/r" marks a figure that the run did not report. Run 02's overflow is
that of a trial global route read only for congestion. Run 10's row is
the ECO stage on run 09's database with the hold margin widened to
0.10 ns. From run 12 on, the ECO row is timed as sign-off extracts and
scales each corner; earlier routed rows are at nominal capacitance.
From run 14 on, the ECO row is the flow's final timing, read in a
session of its own with the platform's Liberty files as sign-off reads
them. Rows marked 15/8 are those of the eight-lane block newent_flc8:
its first global route with four stacked bank pairs (trial T1 of
runs/15), its first routed trial with the pair apart, and its clean
run beside newent_flc's. Run 16 is ECO 1 on release 1.2's routed
databases of both blocks: its ECO rows are the flow's final timing of
the ECO's layout, and its sign-off rows the clean runs of the ECO
configurations. Run 17 is revision B, both blocks built again from the
merged sources; its rows are the clean runs of release 1.4, and the
trials that led to them are listed in runs/17.
Rows marked 18/G are those of the speed grade newent_flc8_135: its
two candidate floorplans at global route (the pair apart 260 um and
180 um west of the column, trial D and its copy, both before the fixes
of runs/18 section 5), the ECO stage of trials I and L, and its clean
run. Trial rows name the trial of runs/18, which ran on the working
tree of its day, not on a commit. Run 18's other rows are the clean
runs of release 1.5. Run 19 is release 1.6 (revision C): its trial
rows name the spare-plan trials of runs/19, section 2, run on the
working tree of their day, and its other rows are the clean runs of
a2c2fc6.
Run 20 is release 1.7 (revision D): its rows of d2aabf9 to 5a8de72 are
the layout trials of runs/20, section 5, on the commits named, where
routed gives the final timing of the trial's ECO stage and ECO again
the same layout's ECO without the power recovery; its other rows are
the clean runs of 6aa8cf7.
Run 21 is release 1.8 (revision E): its trial rows name the layout
trials of runs/21, section 4, run on the working tree of their day,
where routed gives the final timing of the trial's ECO stage; its other
rows are the clean runs of f096ff5.

Run 22 is release 1.9 (revision F): its rows are the clean runs of
c3b0b85, where routed gives the flow's final timing after the ECO stage.

Run 23 is release 1.9.1: its rows of 96743d2 are the last clean run of
revision G, taken back (runs/23, section 3), where routed gives the
flow's final timing after the ECO stage and the grade missed its limit
on one net; its sign-off rows are the sign-off of 0fb7f2b on run 22's
layouts.

Run 24 is revision G before the older sweep, at commits 3a3a0d0 to
fb7a8ef. Its rows of e9cb58c are its clean layouts, where routed gives
the flow's final timing after the ECO stage, as read from its reports
when it ran. Its build folder was lost with the machine before any
excerpt was committed, so no record of it stands in this folder: the
sign-off command passed newent_flc at fb7a8ef, newent_flc8's run had
not ended, and the grade missed the clock check's insertion limit
(3.021 ns against 3.0). Run 25 laid the three levels out again.

Run 25 is release 1.10 (revision G with the older sweep). Its rows are
the clean runs of one clone of 831699b, where routed gives the flow's
final timing after the ECO stage. The eight-lane ECO stage and what
follows it were redone at 23644d8, which changes that stage alone
(runs/25, section 3). The grade's row is its placement; its layout was
stopped after the clock tree.
