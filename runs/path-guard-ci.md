# The path guard on the CI start

The first tool run on the LDPC start refused 459 of 487 trials as worse,
and its record put the cause mainly on the guard band, which every set A
endpoint of a trial that estimates a net took in full
(runs/tool-ldpc-attempts.md, section 1). Commit bb24822 takes the band path
by path instead: a trial that fails is timed again with its estimated
wiring slowed by the band (specification, section 8), so an endpoint of a
shared cone whose worst path crosses no estimated net keeps its slack.
Commit af188ad bounds the value below by the whole band where the coupling
guard is larger, which the CI start's configuration never reaches.

## 1 Run

`make eco-ci` ran on the same CI start (build folder of a clean clone of
8b4c9d5, whose CI passed in 934 s) at commit 8b4c9d5 and at bb24822,
NUM_CORES=4, with a full-size tool run and three stock flows beside them.

| Figure | 8b4c9d5 | bb24822 |
|---|---|---|
| Round 1 trials, candidates, accepted | 114, 106, 7 | 114, 106, 7 |
| Round 1 repair (s) | 54.4 | 58.0 |
| Failed trials timed again path by path, passed | (none) | 96, 0 |
| func/SS TNS start, end (ps) | -173.2, -173.3 | -173.2, -173.3 |
| Hold endpoints start, end (each scenario) | 9, 2 | 9, 2 |
| run_block | listed misses only, status 0 | listed misses only, status 0 |

The setup counts by kind are equal in both runs:

    setup candidates: tried buffer 15 (worse 14, met 1, guarded 2), clone 6 (worse 4, met 2, guarded
        1), downsize 1 (met 1), pin_swap 25 (worse 25, guarded 16), resize 17 (worse 17, guarded 8);
        timed again path by path 96 (passed 0)

## 2 Reading

On this start the path guard changes nothing. Of the 27 single candidates
that the guards alone refused, none passes when only the paths across the
estimated wiring take the band, so their failing endpoints lie behind the
candidates' own nets: a pin swap estimates both input nets of its cell,
and every path through the cell crosses one. There the band itself, 5 ps
in round 1 against the measured estimate error of 5.5 ps at the 95%
quantile on the first start (runs/tool-full-attempts.md, section 16),
exceeds what the candidate gains. The round's repair took 58.0 s against
54.4 s, on a machine whose load changed between the two runs. Whether the LDPC start's refusals are of the other kind,
endpoints of a shared cone left where they were, is decided only by a run
on that start.
