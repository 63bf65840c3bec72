===================
Ljutomer-STIM runs
===================

The table lists every flow run that decided something. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold,
with ideal clocks before the clock tree, and the worst over all modes and corners at sign-off. Overflow is the global
router's total. A dash means the stage did not reach that
figure.

.. table:: Runs

   ================  ==========  ============  ========  ==========  ======  ========  =====  ===================
   Run               Commit      Stage         WNS (ns)  TNS (ns)    Hold    Overflow  DRC    Std-cell area (um2)
   ================  ==========  ============  ========  ==========  ======  ========  =====  ===================
   synth-reach       c671f87     synthesis     -         -           -       -         -      288,103 (reach 1)
   place-reach2      c671f87     placement     -7.49     -9,489      -       -         -      342,938 (synth)
   place-reach2b     c671f87     global route  -3.28     -14.6       0       1,525     -      -
   place-reach1a     2572131     placement     -0.039    -0.29       0       -         -      288,103 (synth)
   place-reach1      17873f7     global route  -1.359    -46.7       +0.07   1,912     -      -        
   place-reach1b     661043c     placement     -0.131    -1.72       +0.07   3,074     -      288,103 (synth)
   spread C          1902c49     global route  -2.430    -10.7       +0.04   146       -      -
   first-pass        fbfacf1     sign-off      -0.881    -2.857      -1.687  407       0      486,365 (routed)
   first-pass        38d8880     sign-off      -0.881    -2.857      -1.687  407       0      486,365 (routed)
   second-pass       d27c750     sign-off      -0.826    -10.39      -0.030  464       3      507,070 (routed)
   third-pass-a      (working)   placement     -         -           -       -         -      - (DPL-0033)
   third-pass-b      56bbff8     global route  +0.006    0.000       +0.05   802       -      -
   third-pass-c      c7e8ba2     global route  -0.130    -0.130      +0.04   821       -      -
   third-pass-d      cd38f55     global route  -0.068    -0.068      +0.14   0         -      -
   third-pass-e      6e92d8f     detail route  -0.90     -25.9       -0.03   0         0      -
   third-pass-f      6e92d8f     sign-off      -0.472    -0.930      +0.037  0         0      511,732 (routed)
   third-pass-g      d399a1f     sign-off      -0.593    -0.958      +0.037  0         0      514,605 (routed)
   fourth-pass-a     d399a1f     global route  +0.013    0.000       -       400       -      -
   fourth-pass-c     272bffd     global route  +0.002    0.000       -       510       -      -
   fourth-pass-g     39ffd02     global route  +0.002    0.000       -       89        -      -
   fifth-pass-a      838610c     placement     -         -           -       -         -      - (RSZ-3006)
   fifth-pass-b      97eb403     global route  -0.253    -0.253      -       118       -      -
   fifth-pass-c      d3cf1d4     global route  -0.253    -0.253      -       150       -      -
   fifth-pass-d      d3cf1d4     sign-off      -4.596    -220.7      -0.732  150       0      502,272 (routed)
   sixth-pass-a      f8eec6f     placement     -1.244    -9.86       -       -         -      -
   sixth-pass-b      f8eec6f     global route  -1.915    -280.8      -       330       -      - (router crash)
   sixth-pass-b      0a4edd1     global route  -2.49     -           -0.28   330       -      - (detail route stopped)
   sixth-pass-c      2b51b8a     placement     -0.111    -0.11       -       -         -      -
   sixth-pass-c      0a4edd1     global route  -         -           -       19,141    -      - (stopped)
   seventh-pass-a    76b602c     sign-off      -0.560    -0.621      +0.122  127       0      498,023 (routed)
   seventh-pass-b    bdbf16a     global route  -         -           -       866       -      - (stopped)
   seventh-pass-c    10d0740     global route  -         -           -       0         -      - (stopped in repair)
   seventh-pass-d    eded66c     sign-off      -0.392    -0.392      +0.056  0         0      493,334 (routed)
   eighth-pass-a     93405cf     sign-off      -0.037    -0.038      +0.073  0         0      497,626 (routed)
   ninth-pass-a      dc682b8     sign-off      +0.097    0.000       +0.062  48        0      498,350 (routed)
   ninth-pass-b      b1abbe5     sign-off      +0.117    0.000       +0.062  48        0      498,419 (routed)
   tenth-pass-tb     b3df067     repair trial  +0.12     0.000       +0.05   -         0      - (trial b of the third round)
   tenth-pass-tc     def0e66     repair trial  +0.12     0.000       +0.05   -         0      - (trial c of the third round)
   tenth-pass-a      f9d0355     sign-off      +0.117    0.000       +0.065  48        0      499,055 (routed)
   tenth-pass-td     76dd11a     repair trial  +0.05     0.000       +0.05   -         0      - (trial d of the fourth round)
   tenth-pass-te     (working)   repair trial  -0.04     -0.04       +0.05   -         0      - (trial e, not kept)
   tenth-pass-b      76dd11a     sign-off      +0.050    0.000       +0.064  48        0      499,137 (routed)
   tenth-pass-tf     (working)   repair trial  +0.05     0.000       +0.05   -         0      - (trial f, buf_2 at small drivers)
   tenth-pass-c      c459413     repair        -         -           -       48        -      - (stopped; repaired db matches -b)
   tenth-pass-tg     (working)   repair trial  +0.12     0.000       +0.05   -         0      - (trial g, 5 slew pins)
   tenth-pass-th     (working)   repair trial  +0.12     0.000       +0.05   -         0      - (trial h, 19 slew pins)
   tenth-pass-ti     dd3c1d0     repair trial  +0.12     0.000       +0.05   -         0      - (trial i, no slew pin)
   tenth-pass-d      dd3c1d0     sign-off      +0.117    0.000       +0.065  48        0      499,238 (routed; PASS)
   tenth-pass-e      dd3c1d0     sign-off      +0.117    0.000       +0.065  48        0      499,238 (trial i's db; PASS)
   tenth-pass-f      45a088d     sign-off      +0.117    0.000       +0.065  48        0      499,238 (clean clone; PASS)
   eleventh-pass-a   480bfb1     clock tree    -0.453    -1.5        -       -         -      - (stopped; maj3 ripple)
   eleventh-pass-b   07f9a84     global route  -0.98     -           +0.11   90        -      - (SCE pins; detailed route stopped, 21 at it. 51)
   eleventh-pass-c   22acc57     sign-off      -0.408    -0.980      +0.080  0         0      507,659 (routed; FAIL)
   eleventh-pass-tc  (working)   repair trial  +0.16     0.000       +0.07   -         -      - (fifth round on -c, scratch)
   eleventh-pass-d   7beb790     sign-off      -0.786    -2.113      +0.091  0         0      510,080 (routed; FAIL, rb_in[0] open)
   eleventh-pass-e   16522c1     sign-off      -0.361    -1.284      -       0         0      - (-d's build from round 5; FAIL, slew)
   eleventh-pass-f   7dfcb9c     repair        -0.58     -1.56       +0.11   0         0      - (stopped in round 2; machine replaced)
   eleventh-pass-g   29e1d80     repair        -0.69     -1.40       +0.09   -         0      - (stopped in round 1; machine replaced)
   twelfth-pass-a    8a3a95e     repair        -0.99     -1.50       +0.07   23        0      - (running; sign-off)
   twelfth-pass-b    4237f5a     placement     -2.009    -26.36      -       -         -      - (stopped; interpolator split)
   twelfth-pass-c    27fa285     placement     -1.551    -5.16       -       -         -      - (stopped at placement checks)
   twelfth-pass-d    b3a363f     placement     -2.478    -4.77       -       -         -      - (clock tree hook stopped)
   twelfth-pass-e    6f5480d     clock tree    -0.23     -0.45       +0.14   -         -      - (running; global route)
   ================  ==========  ============  ========  ==========  ======  ========  =====  ===================

Records: `synth-reach.rst`_, `place-reach2.rst`_, `place-reach1.rst`_, `spread-and-tree.rst`_, `first-pass.rst`_,
`second-pass.rst`_, `third-pass.rst`_, `fourth-pass.rst`_, `fifth-pass.rst`_, `sixth-pass.rst`_, `seventh-pass.rst`_, `eighth-pass.rst`_, `ninth-pass.rst`_, `tenth-pass.rst`_, `eleventh-pass.rst`_, `twelfth-pass.rst`_. third-pass-f and -g are third-pass-e's routed database
signed off without and with the targeted routed-layout repair; the WNS of the fourth-pass runs and of fifth-pass-b and -c is at
placement. fifth-pass-d and then seventh-pass-d were the database of release 1.0 until eighth-pass-a, a clean clone of the release
commit, took their place (release-1.0.rst). sixth-pass-c's overflow is its congestion report's
at the 25th iteration, when it was stopped; sixth-pass-b's first global-route row is the setup repair before the crash,
its second the stage's close after the run was brought forward (worst over the three corners). seventh-pass-b's overflow
is that of its last congestion report before it was stopped. ninth-pass-a ran its routed-layout repair at commit dc682b8 on the routing of commit 69fb8bf, and ninth-pass-b that of
b1abbe5 on a copy of ninth-pass-a's routed database; tenth-pass-tb and -tc are the third repair round alone on a copy of
ninth-pass-b's repaired database, with the round's own extraction (hold is the worst over the corners); their overflow is the global-route stage's final report, which
detailed routing cleared. tenth-pass-td and -te are the fourth round alone on a copy of tenth-pass-a's third-round
database, read the same way. tenth-pass-a is a clean clone whose stages through detailed routing ran at commit 773be48,
its first and second repair rounds at 0f95554 (the same code as f9d0355's) and the rest at f9d0355; tenth-pass-b is
the same clone with the fourth round, the final stages and the sign-off at 76dd11a. tenth-pass-c is a clean clone of
c459413 with every stage at that commit, stopped in its fourth round's closing reports. tenth-pass-tf to -ti are the
fourth round's later trials on the same third-round database (-tf, -tg and -th not committed as they ran).
tenth-pass-d is a clean clone of ba41fec brought to dd3c1d0 before its fourth round; tenth-pass-e is trial i's
repaired database signed off in tenth-pass-b's build at dd3c1d0; their final databases are byte-identical.
tenth-pass-f is a clean clone of 45a088d with every stage at that commit, whose databases equal tenth-pass-d's byte
for byte; it is the build of release 1.1 (release-1.1.rst). eleventh-pass-c is a clone of 22acc57 whose stages through
placement are eleventh-pass-b's (07f9a84, whose files read by those stages are 22acc57's); its sign-off failed on
setup, the port-register window and the outline (eleventh-pass.rst). eleventh-pass-tc is the fifth repair round
(``flow/eco_fifth.tcl`` before its port-net reroute) run in a scratch folder on eleventh-pass-c's repaired database,
timed by the flow's own extraction; eleventh-pass-d is a clean clone of 7beb790 (the outline capped) whose sign-off
failed on setup and on one open port net (eleventh-pass.rst); eleventh-pass-e is eleventh-pass-d's build taken on from
its fourth repair round at 16522c1, whose sign-off failed on setup and slew (its hold figure was not noted). eleventh-pass-f
is a clean clone of 7dfcb9c brought to 82d71a3 during detailed routing and to 8a3a95e in its first repair round;
eleventh-pass-g is a clone of 82d71a3, brought to 8a3a95e in its first round, on eleventh-pass-f's placement. Their
slack is the flow constraints' in the repair rounds (f after its first two rounds' sizing, g before its first round)
and their hold that of global route; both stopped when the machine was replaced. twelfth-pass-a is a clean
clone of 8a3a95e; twelfth-pass-b, -d and -e are clean clones of their commits (-e brought from 81e73a3 to 6f5480d
before its clock tree step), and twelfth-pass-c took -b's build through the placement of the pins
(twelfth-pass.rst). Their slack at placement and after the tree is the flow constraints' by the placement estimate,
twelfth-pass-a's slack and hold those of its fifth repair round's own extraction. The runs
marked running had not finished when this table was last written.

.. _synth-reach.rst: synth-reach.rst
.. _place-reach2.rst: place-reach2.rst
.. _place-reach1.rst: place-reach1.rst
.. _spread-and-tree.rst: spread-and-tree.rst
.. _first-pass.rst: first-pass.rst
.. _second-pass.rst: second-pass.rst
.. _third-pass.rst: third-pass.rst
.. _fourth-pass.rst: fourth-pass.rst
.. _fifth-pass.rst: fifth-pass.rst
.. _sixth-pass.rst: sixth-pass.rst
.. _seventh-pass.rst: seventh-pass.rst
.. _eighth-pass.rst: eighth-pass.rst
.. _ninth-pass.rst: ninth-pass.rst
.. _tenth-pass.rst: tenth-pass.rst
.. _eleventh-pass.rst: eleventh-pass.rst
.. _twelfth-pass.rst: twelfth-pass.rst

runs/signoff.csv holds the main figures of ninth-pass-b. It was written by ``signoff run signoff/stim.toml --record``
on that run's database at commit 4532bea, and the sign-off's record check compares each later run with it; the records
of eighth-pass-a (commit a5b06ff, the database of release 1.0), seventh-pass-d (commit 4ec3065) and fifth-pass-d
(commit 168f388) are in the history of the file.
