# Setup trial time on the full-size start

A setup trial applies a batch of candidates in every scenario worker,
times the endpoints in the batch's cones, and either keeps the batch or
undoes it. On the full-size start a trial of a batch of 15 to 16 Vt swaps
took 5 to 8.7 s, so a 20-minute round kept only a few dozen changes. This
record gives the trial's profile before and after the work that cut it.

## 1 Before

The profile run of commit 795eb04, with per-step timing lines added to the
worker's trial reply, tried single candidates and batches on the
full-size start (tests/tool/profile_trial.py). Its log was not kept (the
machine was replaced), and the figures below are those noted from it.

| Trial | Wall time (s) | Largest steps (s) |
|---|---|---|
| single candidate | 0.2 to 1.2 | |
| batch of 15 to 16 swaps | 5.0 to 8.7 | slack query 3.5 to 5.5, fanout cone about 1, electrical cone 1.0 to 1.3, undo digest about 0.2 |
| first trial of a worker | about 10 to 12 more, once | Liberty and pin duties |

The slack query read each cone endpoint's worst path with a path search,
and the electrical cone searched every net in the fanout of the batch.

## 2 What changed

1. Endpoint slacks are read as vertex slack properties in one call
   (commit 6f4d3e2). On every endpoint of the reduced start they agree with
   the path search within 0.0003 ps.
2. Fanout cones are cached for each net and instance until the
   connectivity changes, and a swap's cone comes from its data nets alone.
3. The electrical cone is searched only when the block as a whole is over
   a slew, capacitance or fanout limit. Otherwise the block's worst slack of
   each limit clears the trial at once.
4. The reduced parasitic models of the nets that a trial re-estimates are
   saved before its edits (commit f8f59b4), so an undo does not read the
   SPEF again.
5. Every fanout search of a trial runs before its edits (commit fb69def),
   because searches on a graph that a rewiring edit had changed crashed the
   timer.

Standalone measurements on the full-size start, with 16 swaps and 382
cone endpoints on two threads of a loaded machine, put a floor under a
trial. The delay update took 0.2 to 0.5 s, and any exact slack query,
whether vertex properties or a path search, 1.0 to 1.9 s, because the
timer recomputes required times through the fanin cones of the changed
endpoints. An arrival-only screen was measured and rejected: its error
reached 24 ps.

## 3 After

The full-size run at commit fb69def (tests/cases/fft/eco-full.toml, one
wiring round, four threads a worker, on a machine loaded by flows and
other runs) logged every setup trial of its wiring round with its wall
time and the slowest worker's time in each step. The round tried 1,065
batches in 1,200 s of repair. The admission rule for batches that share
endpoints (doc/specification.rst, section 11.2) let one to three members
into each batch, so the figures are for small batches.

| Members | Trials | Wall time, median (s) | 90th percentile (s) | Largest (s) |
|---|---|---|---|---|
| 1 | 844 | 0.78 | 1.78 | 6.08 |
| 2 or 3 | 221 | 0.74 | 2.03 | 10.62 |

The medians of the steps, in seconds, for a single candidate, follow.

| Step | Median (s) | 90th percentile (s) |
|---|---|---|
| settle (delay update before the cones) | 0.01 | 0.08 |
| fanout cones | 0.02 | 0.57 |
| edit | 0.00 | 0.02 |
| endpoint slacks | 0.15 | 0.77 |
| electrical pins of the changed nets | 0.00 | 0.01 |
| block electrical slack (electrical cone) | 0.54 | 0.61 |

## 4 Result and what is open

A trial of one or two candidates now takes 0.74 to 0.78 s at the median,
against 5 to 8.7 s for a batch before, and the wiring round accepted 350
changes in its 20 minutes of repair, against 32 in the earlier run with one
wiring round (runs/tool-full-start.md). That run then stopped in its route
check, and none of the 350 reached the output (runs/tool-full-attempts.md). The aim of a batch trial well under a
second is not met. The median is under a second, but not well under, and
batches of eight or more were not tried in this run, so their time after
the change is not measured. The largest step is now the block's worst
electrical slack, read on every trial (0.54 s); the endpoint slack query
is next. The acceptance rule is unchanged.

## 5 Two later changes

Commit d3ea1e1 reads only the block's worst slew slack after a trial.
Capacitance and fanout change only on a trial's own nets, whose pins the
trial reads anyway. On the full-size start, alone on the machine, the
three block-wide queries took 90 ms (slew), 116 ms (capacitance) and
54 ms (fanout). Commit 2223016 keeps the endpoint cones across rewiring
edits, since a pin swap, buffer insert or removal and a clone leave the
endpoints that each remaining net reaches unchanged; before it, every
trial of a pin swap or clone emptied the cache.

The first wiring round of each later full-size run gives the sums of the
slowest worker's steps over the round, in seconds. Both rounds ran beside
another full-size run, so their wall times are not those of a quiet
machine.

| Run | Trials | Median (s) | 90th percentile (s) | Cones | Delay update | Slacks | Slew |
|---|---|---|---|---|---|---|---|
| commit d3ea1e1 (runs/tool-full-attempts.md, section 14) | 1,219 | 0.44 | 2.01 | 456 | 19 | 273 | 226 |
| commit 2223016, buffer removal on (section 16) | 1,203 | 0.35 | 1.64 | 183 | 129 | 338 | 208 |

The median trial fell from 0.78 s to 0.44 s with the slew query alone.
Kept cones took 273 s off the cone searches, but the delay update at the
start of each trial, which the searches had carried before, grew by
110 s, so the round's trial time fell by only about 3%, and the round
still tried about 1,200 batches in its 1,200 s. The delay update and the
exact slack query are now most of a trial.
