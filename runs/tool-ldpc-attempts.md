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
