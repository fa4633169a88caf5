# Tool run on the reduced start, as CI runs it

`make eco-reduced` (tests/eco/run_block.py with
tests/cases/fft/eco-check-reduced.toml) ran at commit 28ce024 with the
pending row of the next commit, on the reduced start of
runs/fft-reduced-start.md, on a machine loaded by three full-size flows.
The start meets timing at its flow period of 1,600 ps, so the run
configuration, sign-off and the judge time it at a core period of 1,450 ps.
The run configuration has the wire-free round alone (rounds.wiring = 0,
README known issues).

## Steps

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 78 |
| tregaron-eco run | 0 | 475 |
| tregaron-eco replay (netlist and wiring digests equal to final.odb) | 0 | 39 |
| signoff, start at 1,450 ps (timing; slack on the pending list) | 0 | 199 |
| signoff, result (timing, frozen, placement, routing; slack on the pending list) | 0 | 257 |
| judge measure, start | 0 | 62 |
| judge measure, result | 0 | 69 |
| judge compare | 0 (JUDGE PASS) | 0.3 |

## Figures

The tool's round accepted 130 Vt swaps (RVT to LVT) of 615 candidates in
two draws. The judge's figures, on sign-off's extraction of each layout:

| Scenario | WNS before (ps) | WNS after (ps) | TNS before (ps) | TNS after (ps) | Hold failures | Electrical |
|---|---|---|---|---|---|---|
| func/SS | -75.27 | -1.02 | -1,395.28 | -1.02 | 0, 0 | 0, 0 |
| other five | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 |

| Figure | Before | After | Bar |
|---|---|---|---|
| Standard-cell area (um2) | 2,333.369 | 2,333.369 | at most 103% |
| Leakage at FF (nW) | 7,077.9 | 7,148.7 (+1.00%) | at most 110% |
| RVT cells | 18,871 | 18,741 | |
| LVT cells | 695 | 825 | |
| SLVT cells | 343 | 343 | |

One endpoint of func/SS is left 1.02 ps short
(u_core.u_butterfly.g_multiply[2].v_re_q[12]). The tool gives it the
reason path_exhausted: no cell of its worst path, which starts at the
configuration register config_inverse_q, has a faster flavour with equal
pin shapes or a stronger size that the round could use. Sign-off's result
run therefore shows slack open (47 of 48 items, setup slack -1.0 ps, hold
+0.3 ps), with the row eco-fft-reduced:slack on the pending list, and
passed frozen (ports, logic, placement, clock tree, pins, outline),
placement, routing, electrical, clocks, constrained, exceptions and sdc.
The judge's bars hold (WNS and TNS not worse than at the start, TNS within
15% of it, area and leakage within their budgets).

The earlier setup queue, which tried every candidate alone before
accepting any (commit 628929f), cleared this start with 198 swaps at
+1.29% leakage, but it accepted nothing at full size
(runs/tool-full-trials.md). The README lists the endpoint left.

The tool's own ledger put the leakage at FF at 6,391.7 nW before and
+38.4 nW after, where the judge read 7,077.9 nW and +70.8 nW. The judge
takes each cell's cell_leakage_power (or its leakage group without a
condition), while the tool weighs the state-dependent groups by the pin
duties that OpenSTA propagates; the README lists the difference.

## Not covered

No wiring round ran, so this run did not exercise routing, extraction or
the replay of a route. Run time and peak memory of the workers were not
measured apart from the step times above.
