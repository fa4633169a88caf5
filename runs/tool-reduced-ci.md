# Tool run on the reduced start, as CI runs it

`make eco-reduced` (tests/eco/run_block.py with
tests/cases/fft/eco-check-reduced.toml) ran at commit 628929f with the
files of the next commit, on the reduced start of runs/fft-reduced-start.md,
on a machine loaded by three full-size flows. The start meets timing at its
flow period of 1,600 ps, so the run configuration, sign-off and the judge
time it at a core period of 1,450 ps. The run configuration has the
wire-free round alone (rounds.wiring = 0, README known issues).

## Steps

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 66 |
| tregaron-eco run | 0 | 395 |
| tregaron-eco replay (netlist and wiring digests equal to final.odb) | 0 | 41 |
| signoff, start at 1,450 ps (timing; slack on the pending list) | 0 | 178 |
| signoff, result (timing, frozen, placement, routing) | 0 | 209 |
| judge measure, start | 0 | 46 |
| judge measure, result | 0 | 47 |
| judge compare | 0 (JUDGE PASS) | 0.4 |

## Figures

The tool's round accepted 198 Vt swaps (RVT to LVT) of 585 candidates. The
judge's figures, on sign-off's extraction of each layout:

| Scenario | WNS before (ps) | WNS after (ps) | TNS before (ps) | TNS after (ps) | Hold failures | Electrical |
|---|---|---|---|---|---|---|
| func/SS | -75.27 | 0 | -1,395.28 | 0 | 0, 0 | 0, 0 |
| other five | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 |

| Figure | Before | After | Bar |
|---|---|---|---|
| Standard-cell area (um2) | 2,333.369 | 2,333.369 | at most 103% |
| Leakage at FF (nW) | 7,077.9 | 7,169.1 (+1.29%) | at most 110% |
| RVT cells | 18,871 | 18,673 | |
| LVT cells | 695 | 893 | |

Sign-off's result run passed every check it ran: slack (48 of 48), frozen
(ports, logic, placement, clock tree, pins, outline), placement, routing,
electrical, clocks, constrained, exceptions and sdc, with a setup slack of
+4.1 ps and a hold slack of +0.3 ps.

The tool's own ledger put the leakage at FF at 6,391.7 nW before and
+80.7 nW after, where the judge read 7,077.9 nW and +91.1 nW. The judge
takes each cell's cell_leakage_power (or its leakage group without a
condition), while the tool weighs the state-dependent groups by the pin
duties that OpenSTA propagates; the README lists the difference.

## Not covered

No wiring round ran, so this run did not exercise routing, extraction or
the replay of a route. Run time and peak memory of the workers were not
measured apart from the step times above.
