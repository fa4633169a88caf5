# Tool runs on the LDPC decoder's start

The LDPC start (runs/ldpc-start.md) fails setup in func/SS at 684
endpoints, with a WNS of -164.08 ps and a TNS of -67,090.34 ps, and has
eight slew misses at SS and four at FF. The cause table
(runs/setup-causes-ldpc.md) was committed before the tool first ran on it.

## 1 First run, commit c0e5ca4, stopped in its first repair

A clean clone of commit c0e5ca4 ran tests/eco/run_block.py on
tests/cases/ldpc/eco-check-full.toml at NUM_CORES=4, with the frozen start
read from another build folder (its digests equal to runs/ldpc-start.md).
The run configuration had the first FFT start's full-size settings (16
draws, 3,000 trials and 20,000 candidates a round, a 7,200 s safety stop,
cut candidates), set in that commit before the run. The machine ran the
first FFT start's tool run, a rebuild of the LDPC start and sign-off of
the drop start beside it, at a load of 20 to 25 on 15 cores.

The start's check, sign-off and judge read the figures above. The tool's
first wiring round opened after 206 s and trialled candidates one batch
after another. After 3,200 s it had run 487 trials, and not one draw had
ended:

| Outcome of the trial | Trials |
|---|---|
| Accepted (11 pin swaps, 8 Vt swaps) | 19 |
| Rejected, a failing endpoint worse than at the start | 459 |
| Rejected, an endpoint that met now fails | 5 |
| Rejected, no gain | 4 |

Each accepted pin swap recovered 90 to 110 ps of TNS. The first batch of
eight took 114 s, 108 s of it timing its fanout cone, and 458 of the 487
trials were of one candidate. The log names no kind for a rejected
trial, and the report lists kept, reverted and dropped changes alone, so
which kinds were refused could not be read.

At that pace the round's 3,000 trials would take about 5 h, so the
7,200 s safety stop, not the counts, would end each wiring round, and
the result would depend on the machine's load. The run was stopped by
hand at 3,200 s, to give its memory to the LDPC rebuild beside it, and
wrote no result.

The paths share their cells heavily (runs/setup-causes-ldpc.md, section
3): a candidate on one path slows others, or stands beside them in the
trial. Three causes follow from the code.

- A pin swap moves the other input to the slower pin, and pin_swaps asks
  only that the other pin have more slack than the late one, so where the
  other input is itself on a failing path the swap can worsen it. Pin
  swaps cost nothing and rank first.
- A resize, clone or buffer raises the load of the cell's driver, which
  slows the driver's other loads, on failing paths here.
- In a wiring round every endpoint of a trial's set A (the fanout cone of
  the nets that a candidate changes) is taken the round's guard band
  (5 ps in round 1) below its predicted slack before the acceptance rule
  is applied (specification, section 8). A failing endpoint of the cone
  that the candidate leaves as it was then ends 5 ps below its start,
  beyond the 0.5 ps tolerance, and the trial is refused as worse. Where
  every endpoint of a shared cone fails, a wiring candidate is kept only
  if it raises each of them by 4.5 ps.

The fix that followed (commit 7736a5e) counts each round's setup trials
by kind and outcome in the report, with the refusals that the guards
alone make (`guarded`), and leaves out of the queue a candidate whose
estimated loss on a side path already breaks the acceptance rule
(specification, section 11.2.2). On the CI start the side-loss test left
nothing out, and the guards alone made 27 of the 64 refusals, 16 of them
of the 25 pin swaps (runs/side-loss-ci.md), so the third cause is
expected to weigh most on the LDPC start as well. That is not measured:
the counts have not been taken on this start, and the guard band's rule
was not changed. A rule that gives the guard band only to the paths that
cross an estimated net needs the slack of those paths at each endpoint,
which the workers do not report.

## 2 Second run, commit bb24822, stopped by a worker's memory limit

The path guard of commit bb24822 takes the guard band only on the paths
that cross a trial's estimated wiring (specification, section 8;
runs/path-guard-ci.md). A clean clone of commit 8b4c9d5, whose build
folder held the LDPC start rebuilt with equal digests that morning
(runs/ldpc-start.md, section 5), was moved to bb24822 and ran `make
ldpc-eco` at NUM_CORES=4, beside the first FFT start's tool run and a
stock flow. The run configuration was that of the first run. The start's
check, sign-off and judge read the figures of the start again.

The first wiring round opened after 102 s and began its repair at 320 s,
after the side-loss test had left out 124 of 2,363 candidates. At 2,773 s,
still in its first draw, the SS scenario worker passed its memory limit
of 4.0 GB in a trial, and the run stopped as a failed step, wrote the
start's database as its output and exited with status 1:

    status 1: failed step trial: worker func_SS: trial: peak memory 4.00 GB is over the limit of 4.0 GB

Its coordinator log and the SS worker's requests give the trials up to
then, against the first run's 3,200 s.

| Figure | First run (c0e5ca4) | Second run (bb24822) |
|---|---|---|
| Trials | 487 | 1,876 |
| Candidates kept | 19 | 744 (600 pin swaps, 137 Vt swaps, 4 resizes, a buffer, a clone, a load split) |
| Trials refused as worse or met | 464 | 251 |
| Trials refused for their gain | 4 | 938 |
| Failed trials timed again path by path | (none) | 599, of which 153 were then kept |
| Predicted TNS recovered by kept trials | not recorded | 31,336 ps of 67,090 ps |
| Mean trial time | about 6.5 s | about 1.3 s |

The path guard decided 153 of the 685 commits, about a fifth of the kept
changes. The remainder of the gain over the first run has other causes
that this run does not separate: the side-loss test of commit 7736a5e,
which the first run lacked, and a faster, less loaded machine, which also
explains the shorter trials. No draw ended, so nothing was routed or
extracted, and the predicted TNS above is the coordinator's estimate, not
a measured figure.

### 2.1 The worker's memory

The SS worker held 3.85 GB twelve minutes into the run, before most of
its trials, so the limit was not reached by the trials alone. A probe on
the same start (scratch scripts, not committed) timed the requests in a
worker and in a bare OpenROAD session:

| Requests | Resident size |
|---|---|
| Load | 1.17 GB |
| 377 trials, each estimating one random net, and their undos | 1.31 GB, flat |
| `paths` (3 paths) for each of the 684 failing endpoints at SS | from 1.31 to 3.50 GB, 3.2 MB an endpoint |
| find_timing_paths -to one endpoint, 200 endpoints, count 1 | +0.94 GB, and +0.00 GB when the same 200 are asked again |
| The same with count 3 | +0.8 GB more |
| One find_timing_paths -to all 346 worst endpoints, count 3 | +0.9 GB on every repeat |
| sta::vertex_worst_slack_path for 200 endpoints | +0.00 GB |

The timer keeps the search state of each endpoint whose paths are asked
for, so a worker's memory grows with the number of distinct failing
endpoints, about 3.3 MB each here, and stays once each has been asked.
The FFT engine's 47 failing endpoints cost it little; the LDPC start's 684
took the SS worker to the limit. The LDPC run configuration now sets
run.scenario_memory_gb to 8.0, from 1.3 GB at load, 684 endpoints at up to
5 MB each and room for the trials. Whether the state stays bounded after
many edits and extractions is not shown, and the run has not been
repeated with the new limit. Asking for several endpoints in one call is
no cure, since it grows on every repeat.

## 3 Third run, commit 2308e78, with 8 GB a scenario worker

The same clone, moved to commit 2308e78 (the limit of section 2.1 and the
path guard's bound of commit af188ad, which changes nothing while the
coupling guard is below the guard band), ran `make ldpc-eco` again at
NUM_CORES=4. The first wiring round's repair ended at its limit of 3,000
trials after 3,245 s, within its first draw:

    round 1: setup draw 1 over 684 failing endpoints, tried buffer 186 (accepted 2, worse 43, no_gain 141, guarded 16), clone 51 (accepted 5, worse 2, no_gain 44, guarded 2), downsize 1 (worse 1), pin_swap 1349 (accepted 627, worse 142, no_gain 580, guarded 117), resize 126 (accepted 60, worse 1, no_gain 65, guarded 1), vt_swap 1213 (accepted 701, no_gain 512); left out clone 87 (would_worsen 87), resize 37 (would_worsen 37); accepted 1395

The SS worker asked for guarded slacks 630 times. Its resident size,
read once a minute, rose from 3.93 GB at 05:08 to 4.25 GB at 05:43 and
stayed there through the rest of the repair and the first route, so the
timer's search state did level off once each failing endpoint had been
asked for, as section 2.1 expects; whether it stays so after an
extraction is not yet shown.

Its routes went as below, each taking about 23 minutes. The log lists
at most 20 failing nets a step, with one or two markers each.

| Step | Failing nets | Action before the next step |
|---|---|---|
| Route 1 | 20 or more | route again with blockers released |
| Route 2 | 20 or more | 65 changes dropped in all by then, wiring given back to 70 nets |
| Route 3 | 20 or more, none of those listed after route 2 | settling: 26 changes dropped, wiring given back to 60 nets |
| Deck check of the 64 nets given back or failing | 17 markers | route check 4, not reached |

This commit settles without routing, as the full-size FFT run of
runs/tool-full-attempts.md, section 26, did, and the deck check already
found 17 markers on wiring given back after route 3, the start of the
spread that section records. The settling route of commit e56f62b, which
would route those nets once more, came after this commit. The run was
stopped there, at 7,664 s, when the working session had to end, without
a result.
