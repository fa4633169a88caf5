# Setup trial counts and side losses on the CI start

The tool was run on the CI start (runs/fft-ci-start.md), as make
fft-ci-start had built it on this machine (6_final.v SHA-256 b6252322…),
with tests/cases/fft/eco-ci.toml, only its output folder changed, at three
commits: 77f0fa3 before this work, 14ad557 with the
setup trials counted by kind, and 15fc517 with the side-loss test of the
specification's section 11.2.2. Each run was held to two cores and waited
for the route turn behind other runs of the machine. A fourth run at
b531255, which logs the side-loss test's nearest candidate, was stopped
after its first setup draw. Replay, sign-off and the judge were not run.

## 1. Trial counts

The wiring round made one setup draw over the 11 failing endpoints, tried
64 candidates in 93 batch trials and accepted none, at all three commits. The
counts of 14ad557 and 15fc517 are equal and are given below. Guarded
counts the rejected candidates whose trial passes the acceptance rule
with every guard taken as zero.

| Kind | Tried | Worse | Met | Guarded | Left out |
|---|---|---|---|---|---|
| pin_swap | 25 | 25 | 0 | 16 | 0 |
| resize | 17 | 17 | 0 | 8 | 0 |
| buffer | 15 | 14 | 1 | 2 | 0 |
| clone | 6 | 4 | 2 | 1 | 0 |
| downsize | 1 | 0 | 1 | 0 | 0 |
| All | 64 | 60 | 4 | 27 | 0 |

```
round 1: setup draw 1 over 11 failing endpoints accepted 0; tried buffer 15 (worse 14, met 1, guarded 2),
  clone 6 (worse 4, met 2, guarded 1), downsize 1 (met 1), pin_swap 25 (worse 25, guarded 16),
  resize 17 (worse 17, guarded 8)
```

The change lists of the three runs are byte-equal, and their reports
differ only in setup_trials, paths, process ids, peak memory and times.
The tool ended with status 1 on the TNS bar of func/SS (-173.3 ps against
a start of -173.2 ps), as runs/tool-ci.md records.

## 2. Cause

Nearly half of the refusals are made by the round's guard band alone. In
round 1 every endpoint of set A of a wiring candidate's trial is taken
5 ps below its predicted slack (section 8), so a failing endpoint of the
cone that the candidate does not move ends 5 ps below its start, beyond
the 0.5 ps tolerance. The reasons of the violations left name the binding
endpoint of 17 rejected pin swaps. Each lies 3.0 to 7.0 ps below its
start, and 4 of them exactly 5.0 ps below it, on an endpoint that the
swap leaves as it was (g_multiply[1].v_im_q[5] at -19.37 ps, predicted
-24.37 ps). The levers' first draw on the reduced start
(runs/levers-reduced-draw.md) showed the same.

## 3. Side losses

The side-loss test of 15fc517 left nothing out. At b531255 it tested 34
of the draw's candidates and logged the nearest of them.

```
round 1: setup side losses tested on clone 5, pin_swap 25, resize 4; none left out, the nearest 3.4 ps
  inside its floor at place713/A in func/SS
```

A pin swap that gains where its targets fail passes the test there by
construction, since the other signal's paths leave the cell by the same
output. On this start the test could act on the swaps only in bringup and
at TT and FF, where none came near its floor. Of the 17 resizes, 4 had a
side pin to test (another load on the net of the driver on the drawing
path, with added capacitance), and none of the 15 buffers had one.

## 4. Not checked

Replay, sign-off and the judge of make eco-ci were not run, so the judge's
figures of runs/tool-ci.md were not measured again. They are expected to
hold, because the change lists are equal. The test has not been run on
the LDPC start or any full-size start, where the figures that it was
written for lie.
