# Release 1.0 run on the full-size FFT engine

The release run rebuilt the full-size start from a clean clone with an
empty build folder, ran the tool's full-size target on it, and put start
and result through every sign-off group. It began at the start of a
session, on a machine of 15 cores and 48 GB that ran nothing else of
weight but the CI run of runs/ci-time.md (sixth run) and, beside the
flow, one tool run on the earlier build of the same start
(runs/tool-full-attempts.md, section 10).

## 1 Checkouts

Two clean clones were used, each with an empty build folder of its own.

| Clone | Commit | Steps |
|---|---|---|
| First | fd4a560, then 85f8530 (git pull) | `make fft-start`, the sign-off of the start, the first `make fft-eco` |
| Second | 16dd794, restarted at f2aec1c | the second `make fft-eco`, on the first clone's start (its build/fft-full linked) |

The first `make fft-eco` fell back to the start, for a fault that commit
16dd794 fixes (section 4), so the tool ran again in the second clone. Its
first try at 16dd794 was stopped in its repair step, 17 minutes in, when
commit f2aec1c mended the route check of restored wiring, and it was run
again from the beginning at f2aec1c. The flow's inputs are the same at all
these commits, so the second clone's `make fft-eco` found every stage of
the linked start up to date by its stamps and ran no flow step.

## 2 The start

`make fft-start` ran at NUM_CORES=10 in 2,464 s (41 minutes), with a
peak of 12.8 GB in detailed routing. The stage times follow.

| Stage | Time (s) |
|---|---|
| Synthesis | 123 |
| Floorplan | 206 |
| Placement | 198 |
| Clock tree, with repair | 467 |
| Global and detailed route, with repair | 1,370 |
| Fill and final report | 100 |

Its netlist (6_final.v), DEF (6_final.def) and SDC are byte for byte
those of the build that the tool was tuned on, and its SPEF differs only
in the date line (SHA-256 of each, compared with that build). The
databases (6_final.odb) differ in their bytes; their DEF is equal. The
global-route log differs from that build's only in its run times.

Of the frozen files of runs/fft-start.md, three differ from their frozen
digests, and none changes the full size's flow commands. designs/fft.json
and signoff/fft.toml gained the testbench and the GDS path that sign-off
needs (runs/signoff-full.md, section 8). run_flow.sh gained the CI size
(commit 5fc5312), a stop after synthesis for CI's parallel make (82c1ad9)
and stage stamps counted from the case folder (2f2b3a5). `signoff lock`
passes (none of its four locked files missing or changed).

## 3 Sign-off of the start

tests/signoff/run_groups.py ran every group on the start at two jobs in
58 minutes, with a peak of 7.2 GB.

| Group | Verdict | Time (s) |
|---|---|---|
| function (design, bench, coverage, mutants, gatesim) | pass | 378 |
| logic (size, equiv, rtl, structure, crossings; frozen N/A) | pass | 73 |
| timing | open (slack, the tool's work) | 388 |
| layout (placement, macros, grid, routing, power, ir; antenna N/A) | pass | 282 |
| decks (drc on sign-off's sample, lvs) | pass | 563 |
| DRC deck on every window | 32,962 markers | 1,815 |

The figures are those of the frozen start: func/SS WNS -115.89 ps, hold
slack +3.4 ps, power 34.252 mW at TT, 32,962 markers of the flow's deck
in 16 rules over the 169 windows, as before.

## 4 First make fft-eco, commit 85f8530

The tool's wiring round failed its routes and the run fell back to the
start, so the result holds the wire-free round's Vt swaps alone: func/SS
TNS -851.82 ps (a 61.7% cut), the figures of attempt 8. The cause was a
supply net released as a blocker and given signal wiring by the router
(runs/tool-full-attempts.md, section 11). The target took 88.8 minutes,
with a peak of 30.2 GB in the route check.
