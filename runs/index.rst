Runs
====

========  ==========================  ==========  =========  =========  =========  =========  =============  =================
run       stage reached               WNS (ps)    TNS (ps)   hold (ps)  overflow   DRC        cell area µm²  record
========  ==========================  ==========  =========  =========  =========  =========  =============  =================
R01       synthesis (trial)           not run     not run    not run    not run    not run    7,216          r01_first_synthesis
R02       detailed placement          +5.2        0          +18        0 (trial)  not run    9,302          r02_first_placement
R03       bench on RTL                not run     not run    not run    not run    not run    not run        r03_bench
R04       detailed route, pass 1      +8.3        0          +9.8 (FF)  0          4,948      10,239         r04_first_route
R05       detailed placement (CI)     +12.6       0          +17.6      0 (trial)  not run    not measured   below
R06       detailed route, pass 4      +9.4        0          +10.0 FF   0          79         not measured   r06_gated_clocks_and_preview
R07       bench on RTL                not run     not run    not run    not run    not run    not run        r07_bench
R08       final, whole sign-off       -30.0       -81.9      -35.0      0          56         10,054         r08_first_signoff
R09       detailed placement (CI)     +52.5       0          +17.7      0 (trial)  not run    not measured   below
R10       bench on RTL                not run     not run    not run    not run    not run    not run        r10_bench
R11       final, whole sign-off       -2.2        -3.7       -25.4      0          48         10,076         r11_grid_mesh_and_scan_heads
R12       detailed placement (CI)     +82.2       0          +18.2      0 (trial)  not run    not measured   below
R13       final, whole sign-off       -4.5        -4.5       -5.3       0          200        10,020         r14_mesh_signoff
R14       grid repair, sign-off       -4.5        -4.5       -5.4       0          1          10,020         r14_mesh_signoff
R15       swaps on R14's database     +25.5       0          -3.2       not run    not run    not measured   r15_closure_diagnosis
R16       swap stage, part sign-off   +4.5        0          -15.1      0          not run    not measured   r16_swap_stage
R17       detailed placement (CI)     not read    not read   not read   0 (trial)  not run    not measured   below
R18       final, whole sign-off       +11.6       0          +5.2       0          1          10,211         r18_closure
R19       final, whole sign-off       +10.3       0          +5.3       0          6          10,211         r19_line_end_rule
R21       detailed route, sign-off    +11.6       0          +5.3       0          0          10,211         r23_closure
R22       final, whole sign-off       +11.6       0          +5.3       0          1          10,211         r23_closure
R23       final, whole sign-off       +11.6       0          +5.3       0          0          10,211         r23_closure
R25       A0 from an empty cache      +11.6       0          +5.3       0          0          10,211         r26_a1_respin
R26       A1 trial (first round)      +11.6       0          +5.3       0          27 (5)     10,211         r26_a1_respin
R27       A0 record, A1 respin        +11.6       0          +5.3       0          0; A1 7    10,211         r26_a1_respin
R28       A0 release verdict          +11.6       0          +5.3       0          0          10,211         r26_a1_respin
R29       A1 respin (stopped)         not run     not run    not run    0          7 (A1)     10,211         r26_a1_respin
R30       A1 respin, both releases    +11.6       0          +5.3       0          2 (0)      10,211         r26_a1_respin
R32       A0 from an empty build      +11.6       0          +5.3       0          0          10,211         r32_clean_build
R33       A1 patches, A0 release      +11.6       0          +5.3       0          0 (0)      10,211         r32_clean_build
R34       A1 respin, A1 release       +11.6       0          +5.3       0          0 (0)      10,211         r32_clean_build
R36       release run, A0 and A1      +11.6       0          +5.3       0          0 (0)      10,211         r36_release
R37       DRC draws of A0             not run     not run    not run    not run    0          not measured   r36_release
R38       detailed placement (CI)     +46.9       0          +17.9      0 (trial)  not run    not measured   below
R39       release run, A0 and A1      +11.6       0          +5.3       0          0 (0)      10,211         r39_release
R40       DRC draws of A1             not run     not run    not run    not run    0          not measured   r39_release
R41       detailed placement (CI)     +46.9       0          +17.9      0 (trial)  not run    not measured   r39_release
R42       detailed placement (CI)     +46.9       0          +17.9      0 (trial)  not run    not measured   r39_release
R43       final, A0 of 9185f03        +5.9        0          +5.9       0          0          10,275         r43_config_fix
R44       bench on RTL                not run     not run    not run    not run    not run    not run        r43_config_fix
R45       whole sign-off, A1 respin   +5.9        0          +5.9       0          0; A1 2    10,275         r43_config_fix
R46       A0 release verdict          +5.9        0          +5.9       0          0          10,275         r43_config_fix
R47       detailed placement (CI)     +82.3       0          +18.0      0 (trial)  not run    not measured   r43_config_fix
R48       DRC draws of A0             not run     not run    not run    not run    0          not measured   r43_config_fix
R49       A1 route trials             not run     not run    not run    0          2, 1, 0    10,275         r49_a1_respin
R50       A1 layout of 57f663c        +5.9        0          +5.9       0          not run    10,275         r49_a1_respin
R51       A1 sign-off                 +5.9        0          +5.9       0          0 (0)      10,275         r49_a1_respin
R52       release verdicts            +5.9        0          +5.9       0          0          10,275         r49_a1_respin
R53       detailed placement (CI)     +82.3       0          +18.0      0 (trial)  not run    not measured   r49_a1_respin
========  ==========================  ==========  =========  =========  =========  =========  =============  =================

Slack is at SS for setup and hold, with ideal clocks before the clock tree. R06 gives global-route slack, and R08 the sign-off's extracted slack, whose hold figure is in capture and shift. R08's DRC count is the router's markers; the deck's count is in its record. Cell area counts standard cells without macros. R04's DRC count is the router's after its second pass, on a trial database that it stopped. From R26 on, the DRC column of an A1 run gives the routing check's markers and, in brackets, the deck's in its windows.

R05 is the continuous-integration flow (``make ci``, eight threads, 959 s in all) run from a fresh clone of commit 92ff0ca, the first with the macro pins on the M4 tracks. It passed the function checks, ``signoff --early`` and ``make flow-check``, and its trial global route had no overflow (21.4% usage, 895,622 µm of wire). It has no record of its own because it decided nothing new.

``signoff.csv`` holds the figures of R32's recording run for ``lce`` (equal to R25's) and of R34's for ``lce_a1``, each written by ``signoff run ... --record``. R36's recording runs, from an empty build of the release commit, wrote the same figures and left the file unchanged.

R09 is ``make ci`` from a fresh clone of commit 0a6fa38 with an empty HOME, the first with the round-robin scan and coverage in CI (1,332 s on eight threads beside a routing run). The function checks ended in ``SIGNOFF PARTIAL`` with bench, coverage and mutants open on ``test=latency``, and placement, ``signoff --early``, ``make flow-check`` and ``make flow-check-fails`` passed.

R15's slack is the swap stage's own extraction on R14's database after its swaps. R16's setup is the flow's extraction after the swaps, and its hold the sign-off's worst (the reset pin in capture and shift at FF), from a run stopped after ``lvs`` failed.

R17 is ``make ci`` from a fresh clone of commit 9334b45 with an empty HOME (1,005 s on seven cores beside a routing run), the first with the A1 function checks and ``make floorplan-fails``. The A0 function checks passed in full (lock not applicable in a clone), as did placement, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails`` and the A1 function checks (design, bench with 12 runs, coverage).

Utilization is given two ways. The specification's measure is the cell area over the free area outside macros, halos and the notch, which ``make flow-check`` holds to 50% plus or minus 3% at placement (R16: 49.6% of 18,754 µm²). The flow's ``report_design_area`` counts cells and macros over the whole core (R16 at placement: 57%, after the tree 59%), and that is the figure that R08's record gave for placement.

R12 is ``make ci`` from a fresh clone of commit dee99f8 with an empty HOME (771 s on seven cores beside a routing run), the first in which the bench passes. The function checks passed in full (lock not applicable in a clone without the lock), as did ``signoff --early`` on the placed database (placement, constraints, exceptions, SDC), ``make flow-check`` and ``make flow-check-fails``. Placed slack at SS with ideal clocks was +82.2 ps for setup and +18.2 ps for hold.

R20 is ``make ci`` from a fresh clone of commit eacaaf0 with an empty HOME (960 s on seven cores beside the detailed route of R19). The A0 function checks passed in full (lock not applicable in a clone), as did placement, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails`` and the A1 function checks (``SIGNOFF PARTIAL lce_a1`` with design, bench and coverage passed).

R19's own checks stopped after ``make layout-check-fails``: the next one, ``make scan-sim``, found the detailed-route key changed by the commit of R21's flow and began to route ``build/flow`` again, and the run was stopped. ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails``, ``make layout-check`` and ``make layout-check-fails`` had passed on R19's databases. Editing a stage's script while ``make signoff`` runs restarts the flow in its own checks, so flow changes wait for the run to end.

R24 is ``make ci`` from a fresh clone of commit 106f1a3 with an empty HOME (931 s on seven cores beside the placement, clock tree and global route of this session's A0 rebuild). The A0 function checks passed in full (lock not applicable in a clone), as did placement, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails`` and the A1 function checks (``SIGNOFF PARTIAL lce_a1`` with design, bench and coverage passed).

R31 is ``make ci`` from a fresh clone of commit b456bac with an empty HOME (900 s on seven cores beside the respin route of R29). The A0 function checks passed in full (lock not applicable in a clone), as did placement, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails`` and the A1 function checks (``SIGNOFF PARTIAL lce_a1`` with design, bench and coverage passed). The commits after it change only the respin's route scripts, records and documents, which ``make ci`` does not run.

R35 is ``.ci/run`` (``make ci``) from a fresh clone of commit 477a0f7 with an empty HOME (950 s on seven cores, alone on the machine). The A0 function checks passed in full (lock not applicable in a clone), as did placement, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails`` and the A1 function checks (``SIGNOFF PARTIAL lce_a1`` with design, bench and coverage passed).

R38 is ``.ci/run`` (``make ci``) from a fresh clone of commit 894c4c5 with an empty HOME (752 s on seven cores, beside four DRC draws of R37). The A0 function checks passed in full, the lock among them, as did placement, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails`` and the A1 function checks (``SIGNOFF PARTIAL lce_a1`` with lock, design, bench and coverage passed). Placed slack at SS with ideal clocks was +46.9 ps for setup and +17.9 ps for hold, and the trial global route had no overflow (17.5% usage, 797,713 µm of wire). The commits after 894c4c5 up to 8d14494 change records and documents only.
